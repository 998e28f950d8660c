.. ============================================================================
.. first_route.rst  First routed design and its whole sign-off run
.. ============================================================================

============================================================
Run records G2, R1 and E1: routing, sign-off and routed ECO
============================================================

1. Global routing (G2)
======================

Global routing of the two-row layout (run C2, commit 01017d5) converged
in 1 minute 20 seconds with no overflow. The 778 trunk nets kept their rule
(no GRT-0273), and the 1,027 diodes at the SRAM edges and 46 from antenna
repair left no antenna violation at that stage::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          273937        152426           55.64%             0 /  0 /  0
    Metal3          479112        237555           49.58%             0 /  0 /  0
    Metal4          674172         92879           13.78%             0 /  0 /  0
    Metal5          824699        142327           17.26%             0 /  0 /  0

Repair on global-route parasitics found no setup violation, and left
+0.135 ns of setup and +0.059 ns of hold at the fast corner.

2. Detailed routing and final timing (R1)
=========================================

Detailed routing of commit d10816b took 48 minutes on 8 threads and ended
with no marker (19,727, 4,368, 3,420, 24 and 0 violations after the
iterations). The wire length is 4.46 m, most of it on Metal3 (1.69 m) and
Metal2 (1.20 m), with 653,169 vias. The flow's own extraction gives the
figures below, in func mode.

=====================  ============  ============
Figure                 Slow corner   Fast corner
=====================  ============  ============
Setup WNS              +0.389 ns     +2.904 ns
Hold WNS               +0.064 ns     -0.013 ns
=====================  ============  ============

Hold at the slow corner binds at the SRAM data inputs, as finding R10
predicted (``u_steer`` ``A_DIN[53]`` +0.06 ns, ``u_snap0`` ``A_DIN[2]``
+0.08 ns).

3. Sign-off runs on R1 and R2
=============================

The whole sign-off run on the database of R1 (``signoff run --record``,
which wrote ``runs/signoff.csv``) passed setup (+0.399 ns) and hold
(+0.001 ns, shift mode at the fast corner) in both modes at every corner,
with its own extraction. DRC with the kit's extra rules, LVS, IR drop,
power (46.4 mW on the workload), routing, equivalence, gate simulation,
coverage and mutants passed too. DRC took just over three hours on a
loaded machine. The verdict was FAIL, because ``signoff/pending`` had been
written before the run and still listed checks that passed. The real
misses are these:

* Electrical: 29 SRAM input pins over the macros' slew limit at the slow
  corner (worst ``u_snap0`` ``A_DIN[20]``, 0.761 ns against 0.595 ns), and 14
  SRAM output pins over 64 fF (worst ``u_white0`` ``A_DOUT[44]``, 84.7 fF).
  Repair had judged both on placement and global-route estimates only.
* Antennas: 12 nets over the ratio of 200 after detailed routing, worst
  239.58 on Metal4. No antenna round followed detailed routing.
* The crossing entries named the core port's registers by their
  hierarchical names, which the flat netlist does not keep, and the
  reserved report bit was not listed as a constant output. Both were
  corrected in commit 87b6293 and passed a rerun of those two checks.

The clean-checkout ``make signoff`` of commit 87b6293 (run R2) rebuilt the
same database and gave the same figures in every check that it had
finished when this record was written, with structure and crossings
passing. Its DRC, LVS, routing and IR checks were still running, so R2 has
no verdict here. The project's clock-tree check
(``scripts/check_clock_tree.tcl``) gave the figures below on R1 and R2.

================================  =========================================
Item                              Result
================================  =========================================
Clock-pin slew, every corner      worst 0.200 ns (slow), limit 0.4 ns, pass
Skew within ``clk_core``, slow    0.667 ns, limit 0.6 ns, fail
Skew, typical and fast            0.391 ns and 0.254 ns, pass
Trunk rule and width              778 trunk nets, all with the rule and at
                                  double width, pass
Trunk layers                      1,170 wires on Metal2 or Metal3 longer
                                  than 1 um, up to 40 um, fail
================================  =========================================

The early end of the skew is five whitener registers at 2.61 ns, and the
late end 252 report FIFO registers behind their entry gates at 3.25 to
3.28 ns, with the bulk of the registers between 2.75 and 3.05 ns. The
trunk wires off Metal4 and Metal5 are the router's jogs at buffer pins.
The global router keeps the trunk nets on Metal4 and Metal5, but the
detailed router leaves the guides near a pin, so the rule is not met yet.
The first run of the trunk check failed with a Tcl error before it judged
any wire, because the routed wire has no shape list in the Tcl interface.
It now reads the wires through the path iterator.

4. Routed ECO trial (E1)
========================

``flow/eco.tcl`` ran on the routed database of R1, reading the routed
parasitics from a separate extraction. It delayed the 5 early leaf buffers,
and repair on the extracted values inserted 51 buffers and resized 6 cells
for 42 slew and 30 load misses, then 17 hold buffers. 268 nets were
rerouted. The incremental detailed route ended with no marker, and one
antenna round (14 diodes) left no violation. The first attempt, with the
extraction in the same session, stopped in detailed routing with DRT-1010
on 64 nets whose pin patches extraction had rewritten.

Sign-off checks were run on E1 for electrical, antenna, slack and clocks
only, with the clock-tree check at the slow corner in func mode.

============================  ==========================  ==========================
Item                          R1                          E1
============================  ==========================  ==========================
Antenna nets                  12                          0
SRAM input slew, slow         29 over, worst 0.761 ns     19 over, worst 0.986 ns
SRAM output load, slow        14 over, worst 84.7 fF      1 over, 68.45 fF
Skew within clk_core, slow    0.667 ns                    0.557 ns
Setup / hold, sign-off        met / met                   +0.200 / +0.031 ns
Trunk nets without the rule   0 of 778                    28 of 809
Trunk wires below 2x width    0                           100
============================  ==========================  ==========================

The ECO clears the antennas and the skew, but the hold buffers that it adds
after the slew repair drive the SRAM enables of ``u_cov_re`` with 0.986 ns
of slew. The ECO stage now repeats the slew and load repair after hold
repair, which has not been run yet. The trunk items failed on E1 for two reasons. The
database of R1 was made before nets into clock gates counted as trunk nets,
so 28 of them (``skew_net_*``) have no rule, and 100 wires of rerouted
clock nets came back at single width, for a cause not analysed yet. E1 was
not taken further, because the fishbone run replaces its database.

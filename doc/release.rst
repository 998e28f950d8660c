.. ============================================================================
.. release.rst  Release notes of the anmf block
.. ============================================================================

========================
Linden-ANMF Release Note
========================

1. Release 1.2
==============

Release 1.2 adds BIN_MASK at ring address 0x08 (Linden-ANMF Interface,
section 5.4). A bit at 1 stops every report of that Doppler bin, while the
statistic is still computed, so back-pressure and the sustained rate do
not change. The register reaches the core over the existing channel with
THRESHOLD's spacing, is re-sent after either reset as the fifth transfer,
and is captured with THRESHOLD at each segment start.

The change is a functional ECO on the release 1.1 database. The RTL,
testbench and flow scripts of release 1.1 stay as they are, and the base
build still gives its GDS bit for bit (0d80cff010f6dbf2). The RTL,
testbench and model changes are patches in ``eco/bin_mask/``. The ECO adds
47 registers, 5 clock gates and a clock buffer behind each gate, and the
patch replaces the ring slice's register cones whole and one load of the
detector's result valid, with 836 cells in and 729 out before repair. No
start cell moves. A buffer behind each new gate drives most of its
registers, and the second ECO round rerouted one release trunk net
(``clock_gate_buffer_net_26``), which stays open.
The method and the runs are recorded in ``runs/bin_mask_eco.rst``.

The ECO layout of 1.2 is run R16c, on the base of run R15, which was built
from an empty build folder in a clean clone of commit 05ca2ec and repeated
run R14's stage outputs and GDS. ``signoff run signoff/anmf_bin_mask.toml
--release`` on R16c gave SIGNOFF PASS, with setup +0.166 ns and hold
+0.060 ns in both modes at every corner, DRC, LVS, antennas, IR drop
0.145%, power 36.71 mW and the frozen comparison with release 1.1. The
project's own checks on the ECO layout are listed in the README. The
layout was built in two parts, the first two ECO rounds at commit 97d51e4
and the third at commit 65d0e9a, so the release run from a clean checkout
(``make signoff``, then ``--release``, in one build) has not been made, and
1.2 is not released. Release 1.1 stays the released block until then. The
hand-off views of 1.2 were written from R16c's database, and their check
fails on one arc of the shift views (see the README). They are not handed over.

The testbench of 1.2 runs 43 to 49 seconds under load, over the 40 seconds
that the sign-off command asks for; the command notes it and passes.

2. Release 1.1
==============

Release 1.1 is the flat ``anmf`` block at commit e1825cc, built by run
R14: ``make signoff`` from a clean checkout of that commit with an empty
build folder, followed by ``signoff run signoff/anmf.toml --release`` on
the same build. The records are in ``runs/release_run.rst``. The RTL is
that of release 1.0.

The release run gave SIGNOFF PASS at ``anmf`` in both modes at every
corner (setup +0.351 ns, hold +0.066 ns, DRC, LVS, antennas, IR drop 0.14%,
power 37.75 mW), and every project check of ``make signoff`` passed (run
as parallel targets of the Makefile, see the run record). The layout is
that of release 1.0, bit for bit. The kit's whole DRC deck,
extra rules included, ran as a configuration of its own
(``signoff/anmf_full_deck.toml``, run D1) on R10's GDS, which has the
release layout, and found no marker in 862 rules.

Release 1.1 changes the hand-off views and the build, for the reasons
below.

* The Liberty views of 1.0 gave each output one clock-to-output arc, from
  its latest path, and carried no derates, because OpenSTA's
  ``write_timing_model`` works that way. A chip timing hold with them was
  optimistic by up to 0.69 ns at fast and 1.74 ns at slow. The views now
  come from a writer of the project's own, an early and a late view for
  each mode and corner, with the long-life derates inside every arc.
  Shift mode has views of its own. The chip must not derate the block's
  instance again (Integration Notes, section 1).
* The LEF now carries each signal pin's antenna figures, and its
  obstruction covers the whole outline on every layer that the block owns,
  so the chip's antenna check sees the block's gates, drivers and wiring,
  and the chip needs no blockage of its own. The blanket instruction to
  place a diode at every pin is withdrawn.
* A rebuild of 1.0 gave a slightly different layout from run R10's. The
  fishbone script removed its unused clock drivers in an order that
  followed the objects' addresses, which change from run to run, and that
  order decided where later cells sat in the database and so how the
  later stages visited them. The order is now fixed
  (``runs/rebuild.rst``), and the layout of 1.1 is R10's, with every stage
  output the same but the global-route database. The GDS and SPEF no
  longer carry the time at which they were written.
* The kit's whole DRC deck, extra rules included, has its own sign-off
  configuration, ``signoff/anmf_full_deck.toml``.

The global-route database still differs between some rebuilds, in data
that did not reach the routed database in any run so far. The routed
database of R14 is R10's, although their global-route databases differ
(``runs/rebuild.rst``, section 5). A rebuild is therefore expected to
repeat the routed and final databases, the GDS and the figures, and its
global-route database may differ. The cause was not found.

3. Release 1.0
==============

Release 1.0 is the flat ``anmf`` block at commit 184aa80, built by
run R10: ``make signoff`` from a clean checkout of that commit with an
empty build folder, followed by ``signoff run signoff/anmf.toml --release``
on the same build. The records of both runs are in ``runs/release_run.rst``.

The release run gave SIGNOFF PASS at ``anmf`` in both modes at every
corner (setup +0.351 ns, hold +0.066 ns, DRC, LVS, antennas, IR drop 0.14%,
power 37.75 mW), and every project check of ``make signoff`` passed,
the clock-trunk layer and width check included (no trunk wire off Metal4
and Metal5, none below double width). The block is signed off at the
long-life grade. DRC ran without the kit's extra rules, as the sign-off
configuration sets.

4. Contents
===========

The release holds the RTL with its testbench and reference model, the
constraints of both modes, the flow from synthesis to GDS with the two ECO
rounds, the sign-off configuration and the documents listed below.

=============================  ==============================================
Document                       Content
=============================  ==============================================
Detector Specification         function, formats, memories, clocks, floorplan
Interface                      ports, registers and their behaviour
Integration Notes              views, pins, supplies, clocks, scan, budgets
Timing Record                  aged timing, transitions and clock layers
Design Review                  faults found in the plan and their cover
=============================  ==============================================

5. Views
========

``make views`` writes the hand-off views of run R14 into
``build/anmf/views``, as given in the following table. The Integration
Notes, section 1, say how each one is made and checked.

====================================================  ==================================================
File                                                  View
====================================================  ==================================================
``anmf.gds``                                          layout
``anmf.lef``                                          abstract with antenna figures and full obstruction
``anmf.v``                                            netlist with the scan chains
``anmf_func_slow_early.lib`` and the other eleven     timing views, early and late, by mode and corner
``anmf_slow.spef``, ``_typical``, ``_fast``           parasitics at maximum, nominal, minimum RC
``anmf_func.sdc``, ``anmf_shift.sdc``                 constraints of each mode
====================================================  ==================================================

6. Known open items
===================

The items below are known and open. None of them is a sign-off failure.

* The router's minimum-area patches at the trunk via stacks are 0.2 um wide
  on Metal4 and Metal5, narrower than the trunk width (Detector
  Specification, section 11).
* No mode times scan capture.
* Two control mutants survive the sign-off testbench. Each is covered by a
  test of its own outside it (an assertion bound inside the covariance
  memory wrappers, and a proof of the whitener's norm-phase launch), which
  run in ``make signoff``.
* The setup and hold checks of the Liberty views are scalars, taken with
  ideal input transitions, and the view check compares the clock-to-output
  tables at 10 fF only. The writer and the check take setup and hold by the
  same formula, so their agreement shows that the Liberty round trip is
  exact, not that the formula is right. Input capacitance and the clock
  tree delays on the clock pins are written but not checked.
* The LEF's partial metal area of a pin is the net's whole wiring on each
  layer, and leaves out the metal inside the cells. No ratio of the
  block's own (``ANTENNAMAXAREACAR``) is given. The pin openings in the
  obstruction are one minimum spacing wide, which assumes a router that
  spaces its wires from an obstruction by the minimum spacing, as
  OpenROAD does.
* The view checks, the internal assertions and the norm-phase proof run in
  ``make signoff`` and not in ``make ci``, to keep CI near 20 minutes.
* The release checkout lay outside the project folder, so the sign-off
  command's lock check was not applicable in the release runs. It passes
  in the project folder and in CI.

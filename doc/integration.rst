.. ============================================================================
.. integration.rst  Linden-ANMF notes for chip integration
.. ============================================================================

=============================
Linden-ANMF Integration Notes
=============================

1. Hand-off views
=================

The detector is handed to chip integration as a flat hard block, ``anmf``,
that sits between the pulse-Doppler block on its north side and the plot
extractor on its south side. ``make views`` builds every view from the
checkout and the installed tools into one folder, ``build/anmf/views``. The
views are given in the following table.

========  ======================  ================================================================  ====
View      File                    Made by                                                           Run
========  ======================  ================================================================  ====
GDS       ``anmf.gds``            the final DEF streamed with the kit's cell and SRAM layouts       R14
LEF       ``anmf.lef``            ``write_abstract_lef`` on the final database, with each signal    R14
                                  pin's antenna figures and an obstruction of the whole outline
                                  added from the same database
Liberty   ``anmf_func_*.lib``,    the project's writer on the flat timing, one session a mode and   R14
          ``anmf_shift_*.lib``    corner, an early and a late view each, with the kit's Liberty
                                  and the SPEF of that corner (slow_1p08V_125C, typ_1p20V_25C,
                                  fast_1p32V_m40C)
Netlist   ``anmf.v``              ``write_verilog`` of the final database, with the scan chains     R14
SPEF      ``anmf_slow.spef``,     one extraction of the final layout, slow with maximum RC,         R14
          ``anmf_typical.spef``,  typical nominal, fast with minimum RC
          ``anmf_fast.spef``
SDC       ``anmf_func.sdc``,      ``write_sdc`` of each mode's constraints, with every value        R14
          ``anmf_shift.sdc``      resolved
========  ======================  ================================================================  ====

The views of release 1.1 come from run R14 at commit e1825cc, whose
layout is that of release 1.0 (run R10). Release 1.2 (BIN_MASK, section
6) passes sign-off on its ECO layout (run R16c), but it has not been
released from a clean build, so the chip keeps the views of release 1.1.
The register adds no port and moves no pin, so the LEF's pins and the
chip's floorplan do not change. Its views are the same files of the same
writers, and its timing arcs on the ring ports may differ. The aged
timing, transition and clock-layer results that go with them are given in
the Linden-ANMF Timing Record, Long-Life Grade.

The three SPEF views come from one OpenRCX extraction of the final layout
with the kit's nominal rules (``IHP_rcx_patterns.rules``), in the same way
as the sign-off corners. Every ground and coupling capacitance is scaled by
1.12 for slow (maximum RC) and by 0.88 for fast (minimum RC), and the
resistance is nominal at all three corners.

Each SDC view holds plain values only, with no file, variable or procedure
of the flow, and was read in OpenSTA with the view netlist and SPEF alone.
Its port budgets name the register whose clock arrival lies nearest the mean
arrival at all three corners.

Each mode and corner has an early and a late Liberty view, for example
``anmf_func_slow_early.lib`` and ``anmf_func_slow_late.lib``. The func views
hold ``scan_en`` and ``test_mode`` at 0. The shift views hold both at 1 with
both clocks at 40 ns, so that the chip can time its scan paths through the
block (``scan_in`` and ``scan_out``, chains 0 to 6 on ``clk_core`` and chain
7 on ``clk_ring``). Every arc is taken from the flat timing of the final
layout with the block's propagated clock tree and the long-life derates
(late cell 1.11, late net 1.05, early 0.95) inside, and without clock
uncertainty. The inputs are driven ideally, so the chip's own drivers count
on top. The arcs of the two views are given in the following table.

===============  =============================================  =============================================
Arc              Early view                                     Late view
===============  =============================================  =============================================
Setup            latest path from each input edge to a          as in the early view
                 register of each clock
Hold             earliest path from each input edge to a        as in the early view
                 register of each clock
Clock-to-output  earliest path to each output edge, delay and   latest path to each output edge, delay and
                 transition tables over the load                transition tables over the load
===============  =============================================  =============================================

The load tables run over seven points from 1 to 300 fF, and the layout is
timed with each load in turn. The earliest output change comes up to
1.74 ns before the latest at slow, 1.06 ns at typical and 0.69 ns at fast
(``sample_ready``), so hold at the chip registers behind the block's
outputs must be timed with the early view.

OpenSTA reads the two views of a corner as a pair, the early view for the
earliest paths and the late view for the latest::

   read_liberty -corner slow -min anmf_func_slow_early.lib
   read_liberty -corner slow -max anmf_func_slow_late.lib

Both views hold the same setup and hold checks, so a tool that reads one
Liberty file per analysis can take the late view for setup and the early
view for hold. The views for each of the chip's analyses are given in the
following table.

===================================  =====  ===================  ===========
Chip analysis                        Mode   Corners              View
===================================  =====  ===================  ===========
Setup into and out of the block      func   slow                 late
Hold into and out of the block       func   fast and slow        early
Scan shift setup                     shift  slow                 late
Scan shift hold                      shift  fast and slow        early
Typical timing                       both   typical              early and late
===================================  =====  ===================  ===========

The block's arcs carry the block's derates already. The chip must not
derate the block's instance again, and must apply its own derates to its
own cells and nets, the nets on the block's pins included. In OpenSTA an
instance derate overrides a global one, so the chip holds the block at 1.0
after setting its own derates (``u_anmf`` stands for the chip's instance)::

   set_timing_derate -early -cell_delay -cell_check 1.0 [get_cells u_anmf]
   set_timing_derate -late  -cell_delay -cell_check 1.0 [get_cells u_anmf]

The chip must time the block with propagated clocks. The views give the
block's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk_core`` and ``clk_ring``, and under ideal clocks OpenSTA counts that
tree into the ideal clock and takes it off the clock-to-output arcs.

Each of the 189 signal pins of the LEF carries the antenna figures that the
kit's model reads. The kit limits the cumulative area ratio of every metal
layer (200, or 3,200 and more once the net holds 0.16 um² of diffusion) and
the area ratio of every cut layer on its own (20, or 80 and more with that
diffusion), and has no side-area rule. The pins therefore give areas, and
no side areas, in the antenna statements of LEF 5.8 for the pins of a
block. The figures computed from the final database of run R14 are given
in the following table, summed over the layers of each pin.

===========================  ============================================  ====  ===================
Statement                    Area                                          Pins  Per pin (um²)
===========================  ============================================  ====  ===================
ANTENNAPARTIALMETALAREA      the block's own wiring of the pin's net, on   189   1.7699 to 160.4411
                             each metal layer
ANTENNAPARTIALCUTAREA        the block's own cuts of the pin's net, on     189   0.0361 to 0.3249
                             each cut layer
ANTENNAGATEAREA              the cell gates on the net                     82    0.1807 to 1.4508
ANTENNADIFFAREA              the driver or the diode on the net            114   0.2992 to 2.0154
===========================  ============================================  ====  ===================

The gate areas are those of the 82 inputs. The diffusion areas are those of
the drivers of the 107 outputs and of the diodes on seven inputs
(``ring_in_data[10]`` to ``ring_in_data[13]``, ``sample_data[11]``,
``sample_data[12]`` and ``sample_first``). A gate or diffusion area is given
on the lowest layer at which the block's own wiring joins that cell pin to
the block pin, because a chip wire on a lower layer is etched before the
join and does not see it. The gate behind ``clk_core``, for example, is
joined through Metal5, so the chip's Metal3 and Metal4 wiring to that pin
sees no gate of the block. No ratio of the block's own (ANTENNAMAXAREACAR)
is given, so the chip's check adds the partial areas to its own wiring and
takes the ratios against these gate and diffusion areas.

The chip's antenna check must read these figures from the LEF. A diode is
needed beside a pin of the block, or beside a chip gate that an output of
the block drives, only where that check reports a violation. The chip must
still check the antenna rules on its own GDS with the block's layout in
place, because the figures stand in for the block's wiring in the abstract
only.

``make check-views`` holds the views to the database and to the flat timing.
It compares the LEF's outline, pins (names, directions, layers, shapes and
edges), supply pins and obstruction with the final database, requires an
opening of the layer's minimum spacing around each signal pin with no other
net's wire in it, and compares every pin's antenna figures with figures it
computes itself from the database's wiring and the cells' LEF, to within
0.00001 um². It compares each SPEF view's capacitance and resistance with
the nominal one. It reads each early and late Liberty view of both modes
alone in a wrapper netlist, under the mode's derates with the block's
instance held at 1.0, and compares every setup, hold and clock-to-output
arc with the flat layout's timing in the same mode at the same corner and
SPEF, with the long-life derates, without clock uncertainty, with ideal
inputs and a 10 fF load. Setup is compared with the latest flat paths and
hold with the earliest in both views, and the clock-to-output and the
output transition with the earliest paths in the early view and the latest
in the late view. A missing view and an arc that has no counterpart on
either side fail the check. It reads each SDC view with the view netlist
and SPEF alone and compares the slack from every input and to every output
at each corner with the project's SDC on the database. The Liberty
tolerance is 5 ps, which covers reading the output tables between their
load points and lies well below the change that a wrong RC corner makes.
A slow view written from the nominal SPEF was off by 30 to 55 ps on
average and by up to 190 ps. The SDC tolerance is 1 ps. The largest
differences for the final database of run R14, with the clock-to-output of
the early and of the late view, are given in the following table.

=====  =======  ==========  =========  ==================  =================  ========
Mode   Corner   Setup (ps)  Hold (ps)  Early output (ps)   Late output (ps)   SDC (ps)
=====  =======  ==========  =========  ==================  =================  ========
func   slow     0.0         0.0        2.0                 2.3                0.0
func   typical  0.0         0.0        1.3                 1.5                0.0
func   fast     0.0         0.0        0.9                 1.0                0.0
shift  slow     0.0         0.0        2.0                 2.3                0.0
shift  typical  0.0         0.0        1.3                 1.5                0.0
shift  fast     0.0         0.0        0.9                 1.0                0.0
=====  =======  ==========  =========  ==================  =================  ========

The output transitions of both views lie within 2.6 ps of the flat timing
at slow, 1.7 ps at typical and 1.0 ps at fast, in both modes.

``make check-views-negative`` damages copies of the views and requires each
of these comparisons to fail. For the Liberty views these are the late slow
func view with moved arcs, a moved transition, another temperature and a
renamed pin, both slow func views without their early arcs, both written
without the derates, and a missing view.

The chip's own paths into and out of the block must be timed with the
long-life derates of the Linden-ANMF Detector Specification, section 6, to
match the block.

2. Physical
===========

2.1 Outline and layers
----------------------

The die is 3,916.32 by 979.02 um, 4:1 with its long edges north and south,
and holds a core of 3,855.84 by 963.90 um. The outline was frozen with the
RTL at commit 01017d5 (Linden-ANMF Detector Specification, section 8.1). The
core lies 30.24 um inside the east and west edges and 7.56 um inside the
north and south edges. The block routes its signals on Metal1 to Metal5 and
its supply on Metal1, Metal5 and TopMetal1.

The chip may route over the block on TopMetal2 only. The abstract obstructs
the whole outline, east margin included, on Metal1 to TopMetal1 and on the
cut layers Via1 to Via4 and TopVia1, so the chip needs no blockage of its
own. Each signal pin lies in an opening that reaches the layer's minimum
spacing beyond the pin (0.21 um on Metal2 and Metal3), so the pin is reached
on its own layer from outside the outline. The supply straps on TopMetal1
are left open for the chip's vias from TopMetal2. The openings rely on the
chip's router spacing its wires from an obstruction by the minimum spacing,
which OpenROAD does because the kit's technology LEF leaves USEMINSPACING
OBS at its default (on).

2.2 Supplies
------------

The block has one supply, VDD, and one ground, VSS. Its supply pins are its
TopMetal1 straps, 2.2 um wide, which run north to south over the core
height with VDD and VSS alternating every 37.8 um. In run R8 each net has 51
full-height straps at a pitch of 75.6 um and one short strap. The chip grid
connects to them from TopMetal2, which is left to the chip, so chip straps
that cross the block from east to west land on every block strap of their
net through TopVia2. Inside the block the macros' VDD!, VDDARRAY! and VSS!
pins join VDD and VSS through Metal5 straps.

The static drop inside the block is at most 3% on each rail, measured from
its TopMetal1 pins. Run R8 measured 0.14% on VDD and 0.10% on VSS, with
37.8 mW on the workload. The drop in the chip grid adds to it, so the chip
must hold its own share of the chip-level limit.

2.3 Pins
--------

Every signal pin is a rectangle of 0.2 by 1.0 um on the die edge. Neighbours
are 0.96 um apart on the north and south edges and 0.84 um apart on the west
edge, and the clock and reset pins are 4.2 um apart. The sample pins sit
over the 80 um stream channel between ``u_snap0`` and ``u_snap1``, and the
report pins over the report channel between ``u_factor1`` and ``u_white0``.
The east edge has no pins. The pins of the final database of run R8 are
given by edge in the following table, with the centres of the first and
last pin of each group. Buses start with bit 0 at the west or south end.

=====  ======  ======================================================  ========================
Edge   Layer   Pins, in order                                          Centres (um)
=====  ======  ======================================================  ========================
north  Metal2  ``sample_data[0]`` to ``sample_data[31]``               x = 739.20 to 768.96
north  Metal2  ``sample_first``, ``sample_ready``, ``sample_valid``    x = 769.92 to 771.84
south  Metal2  ``report_data[0]`` to ``report_data[63]``               x = 2,205.60 to 2,266.08
south  Metal2  ``report_ready``, ``report_valid``                      x = 2,267.04 to 2,268.00
west   Metal3  ``ring_out_data[0]`` to ``ring_out_data[31]``,          y = 408.66 to 435.54
               ``ring_out_valid``
west   Metal3  ``ring_in_data[0]`` to ``ring_in_data[31]``,            y = 436.38 to 463.26
               ``ring_in_valid``
west   Metal3  ``rst_ring_n``, ``clk_ring``, ``clk_core``,             y = 483.42 to 496.02
               ``rst_core_n``
west   Metal3  ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]``       y = 516.18 to 530.46
               to ``scan_out[7]``, ``scan_en``, ``test_mode``
east           none
=====  ======  ======================================================  ========================

2.4 Halos and keep-outs
-----------------------

Inside the block every macro has a halo of 20 um and a hard halo of 30 um on
its pin side, followed by a soft keep-out of whole rows for the hold delay
cells of the SRAM inputs (Linden-ANMF Detector Specification, section 8.2).
These keep-outs lie within the core and ask nothing of the chip. The block
sets no halo of its own around its outline. The chip places no cells inside
the outline, and it needs routing room outside the north, south and west pin
groups to reach the pins on Metal2 and Metal3.

3. Clocks, resets and port timing
=================================

3.1 Clocks
----------

``clk_core`` (115 MHz, 8.695 ns) and ``clk_ring`` (25 MHz, 40 ns) come from
the chip and are asynchronous to each other. In shift mode both run at
25 MHz. Every path between the two domains inside the block passes a
synchronizer or a payload held until acknowledged, so the chip needs no
phase relation between the clocks. The block is timed with 0.26 ns of setup
and 0.05 ns of hold uncertainty on each clock, which must cover the jitter
of the chip's clock sources.

``clk_core`` drives a fishbone tree inside the block and ``clk_ring`` a
levelled tree. The insertion delays of run R8 from the ``clk_core`` pin to
the 7,826 register and SRAM clock pins in func mode are given in the
following table. The Liberty views give the built values by corner.

=========  ===================  =========
Corner     Insertion delay      Skew
=========  ===================  =========
slow       1.571 to 1.988 ns    0.417 ns
typical    1.029 to 1.406 ns    0.376 ns
fast       0.719 to 1.076 ns    0.357 ns
=========  ===================  =========

The port budgets of section 3.3 count from the mean clock arrival at the
block's registers, so the chip's clock tree must bring the clock to the chip
registers at the other end of each port path at that arrival, or charge the
difference to the chip's side of the budget.

3.2 Resets
----------

``rst_core_n`` and ``rst_ring_n`` come from the chip's reset control. They
are asynchronous and active low, assert their domain at once and are
released through two-flop synchronizers inside the block. Each must be held
low for at least 160 ns with both clocks running, alone or together with the
other, because each reset level reaches the other domain through a
synchronizer clocked by that domain. At power-up both resets are asserted
together, and they can be released in either order. The channels to the
core start once both domains have left reset, and the host then programs
the block as in section 6.1.

In functional use the chip needs no timing relation between a reset edge
and either clock, because the path from each reset pin is bounded at 8.0 ns
and has no hold check. ``scan_en`` and ``test_mode`` are then tied or driven
to 0.

3.3 Port budgets
----------------

The SDC of each mode sets the budgets of the ports as delays outside the
block, counted from the mean clock arrival at the block's registers. An
input delay is the time after the clock edge at which the chip's signal
reaches the pin, at the latest (max) and at the earliest (min). An output
delay is the time that the chip needs from the pin to the next edge at its
capturing register (max), and the hold that it needs after the edge (min).
The budgets are given in the following table.

=============================================  ===========  ==========  ==============  ==============
Ports                                          Mode         Clock       Input max/min   Output max/min
=============================================  ===========  ==========  ==============  ==============
``sample_valid``, ``sample_first``,            func         clk_core    3.9 / 0.5 ns    3.9 / 0.0 ns
``sample_data``, ``sample_ready``
``report_ready``, ``report_valid``,            func         clk_core    3.5 / 0.5 ns    3.5 / 0.0 ns
``report_data``
``ring_*``                                     func, shift  clk_ring    16 / 0.5 ns     16 / 0.0 ns
``scan_en``, ``test_mode``, chains 0 to 6      func         clk_core    3.9 / 0.5 ns    3.9 / 0.0 ns
chain 7                                        func         clk_ring    3.9 / 0.5 ns    3.9 / 0.0 ns
sample, report, ``scan_en``, ``test_mode``,    shift        clk_core    16 / 0.5 ns     16 / 0.0 ns
chains 0 to 6
chain 7                                        shift        clk_ring    16 / 0.5 ns     16 / 0.0 ns
``rst_core_n``, ``rst_ring_n``                 func, shift  own clock   0 ns, at most   none
                                                                        8.0 ns inside
=============================================  ===========  ==========  ==============  ==============

Each input is timed as driven by ``sg13g2_buf_4`` and each output as loaded
with 10 fF. The chip therefore places its driver and its first load close to
the pins, or times the ports again with their real drive and load. In func
mode ``scan_en`` and ``test_mode`` are held at 0 by case analysis.

3.4 Derates and transition limits
---------------------------------

The block is timed to the long-life grade, and the chip must time its paths
to and from the block with the same settings (Linden-ANMF Detector
Specification, section 6). They are given in the following table and are
set by ``constraints/long_life.tcl``, which the chip's constraints can
source.

==============================  ==========
Setting                         Value
==============================  ==========
Late cell derate                1.11
Late net derate                 1.05
Early cell and net derate       0.95
Maximum transition, data        0.8 ns
Maximum transition, clock       0.4 ns
==============================  ==========

4. Register ring
================

The ring slice of the block is one stop on the chip's register ring.
``ring_out_valid`` and ``ring_out_data`` of one slice connect to
``ring_in_valid`` and ``ring_in_data`` of the next, and the ring master drives
the first slice and reads the last. Each slice adds one ``clk_ring`` cycle of
latency, and a read's data word returns to the master carrying the register
value.

Each slice on the ring needs its own slice address. The address of this block
is the top parameter ``SLICE_ADDRESS``, 0 as built, and a change needs a
rebuild of the block. The master must send each frame as two consecutive
valid words followed by at least one idle cycle, and must start two writes
that reach the core at least 10 ``clk_ring`` cycles apart. The frame and
register rules are given in the Linden-ANMF Interface, sections 4 and 5.

5. Test
=======

The block has full scan on 8 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses a domain. The chains of the final
netlists of release 1.1 (run R14) and release 1.2 (runs R15 and R16c), whose 47 new
registers join chains of their own clock, are given in the following table.

=========  ==========  ===============  ===============
Chains     Clock       Release 1.1      Release 1.2
=========  ==========  ===============  ===============
0          clk_core    1,115            1,115
1          clk_core    1,115            1,123
2 to 5     clk_core    1,114 each       1,114 each
6          clk_core    1,114            1,145
7          clk_ring    220              228
=========  ==========  ===============  ===============

Shift holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
25 MHz, with the shift budgets of section 3.3. ``test_mode`` opens every
clock gate and lets the reset pins reach the registers directly, past the
reset synchronizers, for the tester to control both resets. Both reset pins
must therefore stay high while the chains shift. No mode times scan capture
(``scan_en`` 0, ``test_mode`` 1), so the capture cycle has no timing
sign-off.

6. Programming
==============

6.1 Start-up
------------

After power-up the host programs the block in the order below. Every write
that reaches the core is started at least 10 ``clk_ring`` cycles after the
previous one.

#. Hold both resets low for at least 160 ns with both clocks running, then
   release them.
#. Wait at least 8 ``clk_ring`` cycles, read STATUS until BUSY is 0, then
   write 0x7 to STATUS to clear the sticky bits.
#. Write GEOMETRY with the number of segments per sweep minus 1, while
   CONTROL.enable is 0.
#. Write LOADING and THRESHOLD, and from release 1.2 BIN_MASK if any bin
   is to be stopped (its reset value 0x00 stops none).
#. Write 0 to STEER_INDEX, then 64 STEER_DATA words in the order bin 0
   element 0 to bin 7 element 7.
#. Write COMMIT.
#. Read STATUS until COMMIT_PENDING is 0 and STEER_VALID is 1. If ERROR is
   set, a write was dropped or the commit was rejected, and the host clears
   ERROR and repeats from step 5.
#. Write 1 to CONTROL.enable. The pulse-Doppler block then sends its stream
   with ``sample_first`` on pulse 0 of cell 0 of each sweep, and RUNNING reads
   1.

6.2 Changes while running
-------------------------

THRESHOLD, LOADING and, from release 1.2, BIN_MASK can be written at any
time and apply from the next segment start. Near a segment boundary the
first segment to use a new value is not defined. A BIN_MASK bit at 1 stops
every report of that Doppler bin (for example bin 0 in sea clutter), while
the statistic is still computed, so back-pressure and the rate do not
change. Reads of BIN_MASK return the ring register, which the core's copy
follows within 86.3 ns. GEOMETRY can be changed only after CONTROL.enable is cleared,
and the stream restarts at the next ``sample_first`` once enable is set again.

A new steering set is loaded into the idle bank and committed as in steps 5
to 7, and takes effect at the next segment. A steering write waits in the core
for at most 8 ``clk_core`` cycles while the whitener reads the steering
memory, and the write spacing of 10 ``clk_ring`` cycles covers that wait
(Linden-ANMF Detector Specification, section 5.3). The host checks ERROR
after the load. With the spacing kept, a steering write is dropped only
while a commit is pending or the core is in reset.

6.3 After a reset
-----------------

The host action after each reset is given in the following table.

=============  ==========================================================================
Reset          Host action
=============  ==========================================================================
core alone     CORE_RESET is set and CONTROL.enable is cleared. THRESHOLD, LOADING and
               GEOMETRY keep their values and are sent to the core again. The host
               waits 8 ``clk_ring`` cycles after the pin rises and then for BUSY to
               read 0, clears the sticky bits, loads and commits all 64 steering
               elements, waits for STEER_VALID and sets enable.
ring alone     The registers return to their reset values and the core stops. The
               steering set in the core stays valid. If a COMMIT was written just
               before the reset, the host loads and commits the set again. The host
               waits 8 ``clk_ring`` cycles after the pin rises and then for BUSY to
               read 0, writes GEOMETRY, LOADING and THRESHOLD again and sets enable.
both           The host follows the start-up sequence of section 6.1.
=============  ==========================================================================

After any reset the pulse-Doppler block restarts its framing, because the
block waits for ``sample_first`` whenever it starts to run.

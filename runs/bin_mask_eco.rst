.. ============================================================================
.. bin_mask_eco.rst  Release 1.2 bin mask ECO runs
.. ============================================================================

==========================
Bin Mask ECO (Release 1.2)
==========================

1. Change and method
====================

Release 1.2 adds BIN_MASK (ring address 0x08), which stops the reports of
chosen Doppler bins (the Linden-ANMF Interface, section 5.4). The RTL and
testbench of release 1.1 stay as they are, and the change is a set of
patches in ``eco/bin_mask/`` that ``make eco-source`` applies to a copy.
The patched RTL adds 47 registers: 8 ring registers with a hold-mux enable
like every ring register, and 39 core registers behind 5 new clock gates
(the core copy, the held mask, the two bank masks and the detector's mask
pipeline of 7 stages).

The layout change is a scripted stage on the release 1.1 final database,
which the base build repeats bit for bit. ``flow/eco_patch.py`` reads the
netlist that the release synthesis script makes of the patched RTL and the
release database, and matches registers, clock gates, macro pins and ports
by name. Every net of both designs is simulated on 8,192 patterns from the
same register and port values, with ``scan_en`` at 0: half uniform, half
with every register or port vector below 16, so that address and state
decodes are reached. An endpoint whose value differs, or that the database
lacks, is patched.

* The ring slice's own registers and the ring output word are replaced in
  any case, with their whole fan-in cones copied from the new netlist down
  to registers and ports. Their change lies behind the write decode of one
  ring address, which random patterns reach too rarely to be trusted
  (section 3).
* Elsewhere, where a net of the new netlist equals a start net with every
  new register at 0, the start net's loads that reach only changed
  endpoints move to the new net, and the downstream start logic is kept.
  The masked result valid replaced one load of ``valid[6]`` and so fixed
  the 88 endpoints of the report FIFO with one new gate.
* The remaining cones are copied down to nets that the database already
  has with the same value. A net that a register, macro or port drives is
  joined only to that driver's start net or a buffered copy, and clock
  gates are copied as registers.
* Cells of the replaced cones that then drive nothing are removed, walking
  back from the replaced connections only. Diodes, fillers and ties are
  never removed.

The patch stage's own lines on the release database are these::

    endpoints: start 18895, new 18999, changed 460 (372 copied whole), added 104, missing in new 0
    point of change: 1 loads of start value u_detector.valid[6] take new net _018664_, a cone of 1 cells, 88 endpoints fixed
    points of change: 1, endpoints left to copy: 372
    cells copied: 836, new nets: 836, reused start nets: 273
    added 836 cells, removed 729, reconnected 370 inputs

The 836 cells are the 47 registers, the 5 clock gates and 784 logic cells.
Sign-off's ``equiv`` check on the patched database, before any layout step,
found no start register whose next state differs from the new netlist. The
47 new registers differed there only because their clocks join the tree in
the layout stage, and two multiplier registers were undecided.

``flow/eco_layout.tcl`` then works in two rounds, as the release's own
routed ECO did. The first removes the fill, locks every start cell, joins
the new sinks to the clock tree, stitches the new registers into the scan
chains, places the new cells, repairs on the start parasitics, and routes
the changed nets round the held clock trunks with antenna repair. The
second repairs on the first round's extraction. The fill goes back at the
end of each round, and the release's final stage and stream-out follow.

2. Clock tree and scan
======================

The free inputs of the release tree were read from the database. Counted
on leaf nets of the normal rule, the ungated ``clk_core`` leaves have 6,
the detector pipeline gate's leaves 3 and the ``clk_ring`` leaves 20. The
new sinks need 5 (the gates) and 8 (the ring registers), so no leaf buffer
was added and no trunk net was released (review finding E2). The 6 free
core inputs lie far apart, so each new gate moves beside the leaf buffer
that it joins and takes its registers with it, and their data nets are
buffered by repair instead. The first round's lines are these::

    clk_core: 6 free leaf inputs
    clk_ring: 20 free leaf inputs
    clock: u_detector.u_mask_gate.u_cell joins clock_leaf_net_942 and moves 663 um to it
    clock: u_engine.u_mask_held_gate.u_cell joins clock_leaf_net_856 and moves 1088 um to it
    clock: u_engine.u_segment_mask0_gate.u_cell joins clock_leaf_net_877 and moves 621 um to it
    clock: u_engine.u_segment_mask1_gate.u_cell joins clock_leaf_net_899 and moves 771 um to it
    clock: u_ring.u_core_port.u_bin_mask_gate.u_cell joins clock_leaf_net_964 and moves 1183 um to it

These are run R15's lines. The ring registers join four ``clk_ring`` leaf
buffers 47 to 75 um away.

Each new register goes into a chain of its own clock, after the nearest
chain register that is not a chain's end, so no chain gains a new end. The
ring registers go into chain 7. The chain lengths that follow are given in
the following table.

=====  ==========  ============  ============
Chain  Clock       Release 1.1   Release 1.2
=====  ==========  ============  ============
0      clk_core    1,115         1,115
1      clk_core    1,115         1,123
2-5    clk_core    1,114 each    1,114 each
6      clk_core    1,114         1,145
7      clk_ring    220           228
=====  ==========  ============  ============

3. Development run F1
=====================

Run F1 took a copy of run R14's final database (the release 1.1 layout)
and the scripts of commit 794a007, and ran every stage by hand. Its first
sign-off run, with every check but the bench, coverage, mutants, DRC and
the project group, found these faults, each fixed before the release run.

* ``equiv`` failed on 107 ring slice registers (threshold, loading,
  geometry, the command word and others). Their next state changes only
  behind a write decode of one ring address, which 4,096 uniform patterns
  did not reach, so the patch had kept them. It had also joined new cones
  to start nets that only looked equal: a register's Q and the output of
  its own hold mux agree on every pattern without that write, and with
  ``test_mode`` held at 0 a reset pin and its synchronized copy agreed too.
  Gate simulation of the final netlist failed the framing run in the same
  logic. The fixes are the small-value patterns, the whole cones of the
  ring slice, the rule for register and port outputs, and ``test_mode`` left
  free (commits cff0b63 and 463b48d).
* Slew up to 1.301 ns (limit 0.8 ns) on 24 pins. Repair had upsized start
  cells into locked neighbours, the script undid those resizes, and the
  nets kept the slew that the resize was to cure. Such cells are now held
  and their nets buffered in a second repair pass (commit 179ebdf).
* 65 changed nets had no wire and 215 loaded nets no parasitics. The patch
  had made those nets before the session, and the incremental global route
  routes only nets that change inside its window. One pin of every
  rerouted net is now joined again inside the window (commit e23b520).
* ``ring_in_data[7]`` met a new cell ahead of its input buffer. A port net
  is now taken only where no buffered copy exists (commit e23b520).
* The new gate of the core copy had a clock slew of 151.79 ps at the
  typical corner against 150 ps, because its 8 registers lay up to 62 um
  from it on 218 um of net. The gates now move to the centre of their
  registers after placement (commit a2aade9).

The other checks of that run passed: frozen (with the exceptions of its
own patch), slack, corners, crossings, constrained, exceptions, sdc,
placement, macros, grid, antenna and structure. F1 also showed that an ECO
script must not be edited while a round runs. OpenROAD reads the script
as it goes, and an edit during the second round cut its extraction line.

4. Release run R15
==================

Run R15 is the release run of 1.2. A clean clone of commit 05ca2ec built
the base from an empty build folder with ``make gds views``: every stage
output from the global route on equals run R14's, and the final GDS is
0d80cff010f6dbf2, R14's hash (review finding E4). The clone was then
advanced to the ECO commits and ``make eco-gds`` built the ECO on that
base. The base stages were not built again, because their inputs' content
did not change, so the ECO did not start from an empty build folder. The
clone went through commits 794a007 to 463b48d while the faults of run F1
were fixed, and each time the ECO stages started again from the patch.

The first round's repair, on the start parasitics, is given by its own
lines::

    1275 nets open to repair
    [INFO RSZ-0034] Found 601 slew violations.
    [INFO RSZ-0039] Resized 369 instances.
    [INFO RSZ-0038] Inserted 1665 buffers in 492 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 4 hold buffers.
    start cells resized by repair: 114 kept in place, 42 restored
    start cells resized by repair: 120 kept in place, 1 restored
    3149 nets rerouted

The repair is large because the copied ring slice cones and the mask
registers, which moved with their gates, have long nets. The new cells of
R15's first round are shown in ``runs/bin_mask_eco.png`` (made by
``flow/eco_picture.py``): the patch's 836 cells in red and the 1,833 repair
cells and diodes in blue, over the start cells in grey and the macros in
dark grey. Most lie along the middle band west of the centre, where the
ring slice's logic sits. The first round
added 1,833 cells to the patch's 836, and routed with 0 markers after
three antenna passes.

The second round, on the first round's extraction, found 93 slew
violations, inserted 112 buffers, added 128 cells in all and rerouted 297
nets with 0 markers. The release's final stage and stream-out followed
(GDS 95d3d9b3ccf98e00). The flow's own figures on that final database are
setup +0.329 ns at slow and hold +0.024 ns at fast, with data slew still
up to 1.00 ns at ``eco_bin_mask_cell_448/A1`` (0.8). The 97 nets of the
first round stay open, since the second round reroutes only its own
changes.

To see the sign-off picture before the second round ended, the first
round's database was taken through the release's final stage and judged
in a scratch folder (run R15a, ``--only logic,timing,layout,lvs,gatesim,
goals``). Its results are given in the following table.

============  ======  ===============================================================
Check         Result  Figure or first failure
============  ======  ===============================================================
equiv         PASS    6 of 6: every register, clock, reset and output of the new netlist
rtl           PASS    6 of 6
gatesim       PASS    24 of 24: every bench run on the final netlist from 4 start states
frozen        PASS    7 of 7: ports, pins, pin order, outline, placement, clock tree
slack         PASS    39 of 39 (setup +0.335 ns slow, hold +0.025 ns fast, flow figures)
structure,    PASS    each check's items all pass
crossings,
constrained,
exceptions,
sdc, corners,
macros, grid,
placement,
antenna
routing       FAIL    97 of 102,063 signal nets open, all of them nets that the patch
                      made (``eco_bin_mask_net_395`` and 96 more)
parasitics    FAIL    231 of 101,934 loaded nets without parasitics, the same opens
electrical    FAIL    slew up to 3.578 ns at ``eco_bin_mask_cell_5/A`` (0.8), load
                      551 fF at ``input34/X`` (300), before the second round's repair
clocks        FAIL    clock slew 152.56 ps at ``u_engine.mask_held[7]_reg/CLK`` at the
                      typical corner (150)
power, ir     ERROR   the parasitics do not fit the layout (``net
                      u_ring.bin_mask\[1\]_reg not found``)
============  ======  ===============================================================

Four faults of the ECO flow remain, and release 1.2 is not signed off.

* The 97 open nets have no guides after the incremental global route,
  although each was in the reroute list and had its pins joined again
  inside the window. They are ordinary two-pin to few-pin nets between new
  cells, 12 to 766 um long. A probe on R15's first-round database showed
  that joining every pin again does not give them guides either. Guides of
  their own, their pins' bounding box and 5 um round it on Metal1 to
  Metal5, were then written into a copy of R15's first-round database, and
  a detailed route with the trunks held routed all 97 with 0 markers. The
  layout script now writes such guides after the global route (commit
  eb22e89), which has not run in a whole ECO yet.
* The new registers and gates were created with plain brackets in their
  names, where the database holds the release's names with escaped
  brackets (``cfg_loading\[0\]_reg``). The netlist and the SPEF then name
  them differently, which stops the power and drop checks. The patch now
  creates them with the database's escapes (commit 292b8aa), and the
  layout script finds them by those names, which a probe on the patched
  database confirmed for all 47. No layout has been built with it yet.
* The gate of the held mask drives 8 registers that legalization spread
  over the rows beside its leaf buffer, and its output slew is 152.56 ps at
  the typical corner. Moving the gate to their centre was not enough. A
  clock buffer after each new gate, or a leaf buffer on a released rib
  (review finding E2), would cure it.
* The whole cones of the ring slice were placed where their connections
  pulled them, up to 2.7 mm of net from a port buffer, and the first round
  needed 1,665 repair buffers. The second round's repair was still running
  at the time of this record.

A sign-off run of routing, electrical and clocks on R15's final database
(commit 292b8aa's configuration, with the pending list) gave these lines::

    OPEN  electrical   17 of 19 items passed, 234 s
            fail slew/func/slow_1p08V_125C: 36 pins over; worst eco_bin_mask_cell_448/A1 0.9932 ns (at most 0.8)
    OPEN  clocks       14 of 16 items passed, 423 s
            fail slew/func/typ_1p20V_25C: 152.38 ps (at most 150), u_engine.mask_held[7]_reg/CLK; 8 of 8067 pins over
    OPEN  routing      5 of 6 items passed, 479 s
            fail opens: 97 of 102175 signal nets open

The second round cured the loads and most of the slew, and the open nets,
the remaining slew and the gate's clock slew stay. The release run's
``signoff run signoff/anmf_bin_mask.toml --release`` was not made, since it cannot pass while the open nets stay. After the
final stage, a script that was meant to judge the layout advanced the
clone to commit 292b8aa and started the ECO stages again, and it was
stopped in the first round. R15's final database and GDS were written
before that and were not touched, but the clone's patch stage output is
now 292b8aa's.

5. Whole-deck DRC
=================

Run D2 is the kit's whole DRC deck, extra rules included
(``signoff/anmf_bin_mask_full_deck.toml``, ``--only drc``), on the first
GDS of run F1 (hash c5786056f335137f), which has the first patch and 63
open nets. It passed (3 of 3 items, 9,116 s). It did not run on a GDS of
R15, whose layout differs from F1's in the ring slice and in every repair
cell.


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

``flow/eco_layout.tcl`` then works in rounds. The first removes the fill,
locks every start cell, joins the new sinks to the clock tree, puts a
buffer behind each new gate, stitches the new registers into the scan
chains, places the new cells, repairs on the start parasitics, and routes
the changed nets round the held clock trunks with antenna repair. Each
later round repairs on the round before's extraction; two rounds were used
up to run R16 and three from commit 836fa54 on. The fill goes back at the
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

Each new gate is a single-size cell (``sg13g2_slgcp_1``), and its output
slew at the typical corner rises about 4.5 ps for each fF of load, so 8
registers on the rows beside it are too many for the limit of 150 ps at
the registers. From commit 65d0e9a each gate keeps its 3 nearest
registers, and an ``sg13g2_buf_4`` beside the gate, named after the gate's
cell (``u_engine.u_mask_held_gate.u_buffer``), drives the other 4 or 5.
The buffer's net is a leaf net of the normal rule, so no trunk net is
added. Section 5 gives the runs that led there.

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
registers, which moved with their gates, have long nets. Most of the new
cells lie along the middle band west of the centre, where the ring slice's
logic sits (``runs/bin_mask_eco.png``, made by ``flow/eco_picture.py`` on
the final database of run R16c, section 5: the 2,937 cells that the
release database lacks, the patch's in red and the repair cells, gate
buffers and diodes in blue, over the start cells in grey and the macros
in dark grey). The first round added 1,833 cells to the patch's 836, and
routed with 0 markers after three antenna passes.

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

5. Runs R16 and R16b
====================

Run R16 took the ECO stages again in R15's clone and on R15's base, with
the layout script of commit 97d51e4. The patch stage output was that of
commit 292b8aa, which later commits did not change. The run carried the
two fixes of R15 that no whole ECO had run (escaped names, and guides of
their own for nets without any) and three more.

* The gated nets of the new gates took a rule of double spacing above
  Metal1 (``clock_gated_spacing``), because coupling was 15.3 of the
  37.1 fF on the held mask's gated net in R15's extraction.
* Some of R15's slew misses were on start nets that no round changed.
  ``_157106_`` had the same wire and loads as on R14 and rose from 0.564 to
  0.883 ns, because first-round repair nets ran beside it (its extracted
  load rose from 33.0 to 54.6 fF). The second round now reads the slew and
  load violators over its own target (0.64 ns, 20% below the limit) from
  the first round's extraction and opens those nets to repair.
* The second round held the first round's cells as start cells, locked
  and restored to their old size where a resize overlapped a neighbour,
  so nets such as ``eco_bin_mask_net_449`` kept 0.99 ns. Those cells now
  move and change size freely after round 1, and only the nets of cells
  whose size or place changed lose their wires.

Its rounds gave these lines::

    90 nets given guides of their own
    cells added 1922, rerouted nets 3225, router markers 0          (round 1)
    8 start nets over 0.64 ns of slew opened to repair
    [INFO RSZ-0034] Found 131 slew violations.
    [INFO RSZ-0038] Inserted 135 buffers in 96 nets.
    cells added 170, rerouted nets 688, router markers 0            (round 2)

A sign-off run of slack, electrical, clocks, routing and parasitics on
R16's final database (GDS f7a116051f6a3358) then passed slack (setup
+0.166 ns, hold +0.071 ns), found no open net, and failed as follows::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst eco_bin_mask_cell_406/B1 0.8089 ns (at most 0.8)
    fail slew/func/typ_1p20V_25C: 216.64 ps (at most 150), u_engine.mask_held[6]_reg/CLK; 39 of 8067 pins over

The open nets and almost all of the slew were cured. The two slew pins are
on a net that the second round repaired on estimates and then routed
longer. The clock slew grew on all 39 registers of the new gates. With the
rule, the extraction gave the gated nets no coupling capacitance and
grounded all of it. Sign-off's timing read 28.3 fF of wire on R16's held
mask net, against 14.1 fF on R15's net without the rule, with the gate,
its registers and their places unchanged. The rule was taken out.

The fixes followed in commits 836fa54 and a781617. The layout now takes
three rounds, the last writing ``eco2``, where the release's final stage
reads, and the second writing ``eco_repair``. Each new gate now keeps the
registers on one side of their median along their wider spread, and an
``sg13g2_buf_4`` at the centre of the other side drives the rest, so that
each gated net carries 4 registers and a buffer. The buffers are named
after their gates' cells (``u_engine.u_mask_held_gate.u_buffer``) and
stand in the frozen exceptions. A rule that an earlier round left on a
gated net is taken off.

Run R16b is R16's first two rounds with a third round of commit a781617.
The second round's folder was renamed ``eco_repair``, and the third round,
the final stage and the stream-out ran by hand with the Makefile's
commands, since the changed script invalidates the stamps of rounds 1 and
2. The third round's lines are these::

    clock: u_engine.u_mask_held_gate.u_buffer drives 4 of the u_engine.u_mask_held_gate.u_cell registers
    (and the same for the other four gates)
    2 start nets over 0.64 ns of slew opened to repair
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    cells added 9, rerouted nets 52, router markers 0

A whole sign-off run with ``--record`` on R16b (GDS 92ddd15aa3344a0e)
passed 28 checks, among them equiv, frozen (729 removed cells and 57 clock
changes, all listed), slack (setup +0.162 ns, hold +0.063 ns), electrical,
routing, parasitics, antenna, power (36.71 mW), ir, lvs, drc, gatesim,
bench, coverage, mutants and the goals. It failed one::

    FAIL  clocks       14 of 16 items passed, 778 s
            fail slew/func/typ_1p20V_25C: 169.71 ps (at most 150), cfg_bin_mask[5]_reg/CLK; 12 of 8067 pins over

The 12 pins are the registers that three gates kept. With the buffer at
the centre of the far half, each gated net still spanned the group, and
its load was 35 to 41 fF, against about 39 fF for 8 registers on R15. The
gate's output slew at typical rose about 4.5 ps for each fF across the
five gates (149 ps at 32.2 fF, 174 ps at 41.2 fF). The lock item was not
applicable in this run, since the clone had no locked copy beside it
(``signoff lock`` passed in the clone), and the record item wrote the
figures of ``anmf_bin_mask`` into ``runs/signoff.csv``.

Commit 65d0e9a then let each gate keep its 3 registers nearest to it and
put the buffer beside the gate, so that the gated net carries 3 registers
and one buffer input over a short span, and the buffer drives the other 4
or 5 registers.

Run R16c is R16's first two rounds again, with a third round of commit
65d0e9a in place of R16b's, run by hand in the same way (R16b's third
round folder was kept aside). Its third round's lines are these::

    clock: u_engine.u_mask_held_gate.u_buffer drives 5 of the u_engine.u_mask_held_gate.u_cell registers
    clock: u_detector.u_mask_gate.u_buffer drives 4 of the u_detector.u_mask_gate.u_cell registers
    (and 5 for each of the other three gates)
    2 start nets over 0.64 ns of slew opened to repair
    [INFO RSZ-0034] Found 8 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
    cells added 9, rerouted nets 38, router markers 0

R16c's final GDS is 2128286008594155, and its base's is 0d80cff010f6dbf2.
The flow's own figures on its final database are setup +0.051 ns at slow
and hold +0.025 ns at fast. ``signoff run signoff/anmf_bin_mask.toml
--release`` on R16c gave these lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 448 s
    PASS  clocks       16 of 16 items passed, 583 s
    PASS  frozen       7 of 7 items passed, 738 s
            note: placement: frozen.except allows 729 changes
            note: clock_tree: frozen.except allows 57 changes
    PASS  lvs          12 of 12 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 1902 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS anmf_bin_mask: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed too (design, size, structure, bench, antenna,
placement, parasitics, electrical, slack, grid, corners, crossings, macros,
mutants, exceptions, constrained, sdc, coverage, gatesim, power, rtl,
routing, ir). The figures are setup +0.166 ns (func, slow), hold +0.060 ns
(fast), power 36.71 mW, IR drop 0.145%, cells added 2,844, removed 729,
resized 167, moved 0, nets rerouted 5,775.

The worst clock slew at the registers is 143.4 ps at the typical corner
(``u_engine.mask_held[3]_reg/CLK``, limit 150) and 232.5 ps at the slow
corner. The record item compared the figures with the rows that the
``--record`` run on R16b wrote, since a release run may not record.

A tighter choice, in which the gate moves to its tightest group of 3
registers (commit 0ab948b), was started on a copy of R16's folders and
stopped in its third round once R16c passed the clock check. It was
reverted (commit 1c1361e), so the layout script is the one that R16c ran.

What R16c does not show is a rebuild from committed files in one call.
Its rounds 1 and 2 ran the script of commit 97d51e4 and its round 3 that
of commit 65d0e9a, whose rounds 1 and 2 differ from 97d51e4's in the gate
buffers and the round folders. ``make eco-views`` from an empty ECO folder
at the current commit runs all three rounds with one script, and has not
been run.

The project's own checks ran on R16c as ``make eco-signoff`` runs them,
target by target with the final database and GDS held (``make -o``), since
the changed layout script invalidates the ECO stage stamps. These passed:
``check-derates`` and its bad input, the four-state reset simulation, the
internal assertions and the norm-phase proof on the patched RTL with their
bad inputs, the scan shift through all 8 chains with its cut-chain input,
and the clock tree check's bad input. ``eco-check-floorplan`` first
stopped on the routed database (``dbWire getShapes`` does not exist in
Tcl), and passed with commit f5b99d0. The clock tree check failed in two
items, at every corner where named::

    FAIL  core_skew        func slow: 0.868 ns over 7865 clock pins (1.638 ns at u_lane.u_inner.product_re[15]_reg/CLK, 2.506 ns at u_engine.mask_held[6]_reg/CLK), limit 0.60 ns
    PASS  core_skew        func typical: 0.561 ns ...
    PASS  core_skew        func fast: 0.403 ns ...
    FAIL  trunk_layers     10 wires off Metal4/Metal5 longer than 1.0 um: clock_gate_buffer_net_26 Metal3 4.04 um, clock_gate_buffer_net_26 Metal2 2.30 um, ...
    PASS  clock_slew       func slow: 10758 pins, worst 0.273 ns at clock_branch_9/A, limit 0.40 ns, 0 over

The late end of the skew is the new registers behind a buffer: a leaf
buffer, the single-size gate and then ``sg13g2_buf_4``, where the release's
own gated registers hang one level higher in the tree. On R15's layout,
with no buffer, this check was not run. Feeding each new gate from a
branch net through a leaf buffer of its own (review finding E2) would
clock it one buffer earlier, but needs the released branch routed under
the trunk rule. The trunk net ``clock_gate_buffer_net_26`` is a release
net that no step meant to touch. Its wire has 45 primitives on R14 and
after R16's first round, and 64, 13 of them Metal2 and Metal3 segments,
after R16's second round. That round held every trunk net that had a
wire, and its own check stops on a trunk net in the reroute list, so the
cause is not yet found. Both items stand in ``signoff/pending``.

The view check wrote and read every hand-off view of R16c, and passed the
LEF, the SPEF by corner, both SDC views and the func-mode Liberty views.
It failed one arc in each of the 6 shift-mode Liberty views::

    FAIL  liberty_shift_fast_late_setup 154 arcs, largest difference +123.5 ps (rst_core_n rise clk_core), mean 0.8 ps, tolerance 5 ps; 1 outside, 0 unmatched

The difference is 16.5 ps at slow and 95.8 ps at typical. Release 1.1's
views passed the same check, and the cause in the ECO layout is not yet
found. The item stands in ``signoff/pending``.

6. Whole-deck DRC
=================

Run D2 is the kit's whole DRC deck, extra rules included
(``signoff/anmf_bin_mask_full_deck.toml``, ``--only drc``), on the first
GDS of run F1 (hash c5786056f335137f), which has the first patch and 63
open nets. It passed (3 of 3 items, 9,116 s). It did not run on a GDS of
R15, whose layout differs from F1's in the ring slice and in every repair
cell.


Run D3 is the same configuration on R16's GDS (f7a116051f6a3358), which
has every cell and net of R16c except R16c's third round: the five gate
buffers, 4 repair buffers and 38 rerouted nets. It was started before
R16c existed, because the deck takes about two and a half hours. It
passed (3 of 3 items, 8,892 s), with the notes that the kit's SRAMs are
black boxes and that density was not checked.
It did not run on R16c's GDS.

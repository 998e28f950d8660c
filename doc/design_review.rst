.. ============================================================================
.. design_review.rst  Linden-ANMF plan review findings and their cover
.. ============================================================================

=========================
Linden-ANMF Design Review
=========================

1. Findings
===========

Before design work the plan of the block was reviewed with only the
requirements and the plan itself as input. Concrete cases were worked through
it step by step (area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's own
hazards), and only faults that could be shown with a failing case were kept.
Findings R13 to R17 came from a later reading of the plan against its
arithmetic and reset rules, and finding R18 from the derivation of the channel
timing in the Linden-ANMF Detector Specification, section 5.3. Finding R19
came from the first global routing, and R20 to R23 from a review of the
two-row floorplan that replaced the plan's three rows, with the requirements,
the plan and the change as input. The plan was
changed wherever a fix is listed, and the Linden-ANMF Detector Specification
and the Linden-ANMF Interface state the result.

A finding is rated high when it gives wrong results or a hang in normal use,
and medium when it does so only at a limit, under a mode change, or as a
sign-off miss. The last column gives the state of the cover at commit
dc28249 and on the routed run R1. The findings are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 20 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - A reset of one domain alone breaks the toggle channel. A ring reset
       after an odd number of writes returns the request to 0 against an
       acknowledge of 1, and the core applies a cleared payload as a write. A
       core reset can swallow a write, and leaves the core copies at their
       defaults while the ring reads back the programmed values.
     - high
     - Each reset level crosses to the other domain, both halves of each
       channel are held in reset while either domain is, the ring re-sends
       every register that the core uses after either reset, and a core reset
       clears enable and sets CORE_RESET. Each reset lasts at least 4 cycles
       of both clocks.
     - Bench runs core_reset, ring_reset, reset_minimum and settings, and the
       four-state simulation ``scripts/four_state.sh`` (ring_protocol,
       core_reset and ring_reset on Icarus). reset_minimum applies each reset
       alone and both together for 160 ns from random traffic, and then at
       every ``clk_core`` cycle of three transfers: a THRESHOLD write (32
       cycles), a commit that the core rejects, whose reject returns on the
       status channel (52 cycles), and a commit of a complete set (52
       cycles). That is 408 swept resets. After each one the bench makes an
       access in the first cycle after the reset and reads the registers and
       STATUS once the re-send is done. In the commit sweeps, and after the
       pairs of resets that no segment follows, it also checks that no event
       arrives within 20 ``clk_ring`` cycles, and the commit sweeps pass a
       second commit through both channels. ``sample_ready`` and
       ``report_valid`` must stay 0 from a core reset until the core is
       enabled again. A segment against the model follows every reset alone
       and every fourth pair of resets in the THRESHOLD sweep, and one reset
       of each kind in each commit sweep.
     - Passes on the RTL of commit 970867b (sign-off run of design, bench,
       coverage and mutants). The commit sweeps cover the transfer as
       simulated, where no synchronizer loses an edge (at most 450 ns), and
       not the worst case of 532 ns. The sweeps fail on a ring slice whose
       COMMIT_PENDING flag is not cleared while its half of the channel is
       held, so that a core reset during a commit leaves the flag set. The
       testbench before the sweeps passed all 12 runs on that slice.
   * - R2
     - The ring loses frame phase. A ring reset after the slice has forwarded
       a header drops the data word, and the next slice pairs the header with
       the header of the next frame, which writes into a register of another
       slice.
     - high
     - A frame is two consecutive valid words and at least one idle cycle. An
       idle cycle resets the phase, a lone word is discarded, and after a
       reset nothing is decoded until an idle cycle.
     - Bench runs ring_protocol (a ring reset in each word of back-to-back
       frames, with every frame on ``ring_out`` checked against those sent)
       and ring_reset.
     - Passes.
   * - R3
     - With every sample at -32768 each product is 2^31 and 32 of them reach
       2^36, so a scale of 1/32 wraps. With 1/64, L(i,0) reaches 32,768,
       beyond 16 bits. A rank-1 matrix has a zero second pivot, and a zero
       input with zero loading has a zero first pivot.
     - medium
     - Products are rounded by 2^-6, which bounds R by 2^30. The loading is
       added and the matrix is then shifted so that its largest diagonal lies
       below 2^29, which bounds L by 23,170. Pivots are clamped at one LSB and
       the loading register has 30 bits.
     - Bench run corners (all -32768 with the largest loading, all +32767,
       zero input and rank 1 with zero loading) and ``model/test_model.py``.
     - Passes.
   * - R4
     - Scaling R without the loading changes the effective loading by the
       same factor (18 dB in the worked case), so the statistic is not free
       of scale as the plan claimed.
     - medium
     - The loading is added before any normalization, and the claim of
       invariance now names the loaded matrix.
     - ``model/test_model.py`` (one scene at two input levels 2^6 apart gives
       the same detections), ``model/check_float.py --fault
       loading-after-normalization`` and bench run levels.
     - Passes.
   * - R5
     - A full report FIFO stops the lane only after a cell's 8 results are in
       the detector pipeline, and up to 7 reports are lost.
     - medium
     - A cell's results enter the detector only when the FIFO and pipeline
       have room for 8 reports per lane.
     - Bench run backpressure (``report_ready`` low for 10,000 cycles with
       every bin detecting, then every report checked).
     - Passes.
   * - R6
     - In a sweep of 3 segments the last segment completes its training set
       at cell 61, before the first at cell 65. Factored in order of
       completion, the one MAC waits for a factor bank still in use, and
       ``sample_ready`` stays 0.
     - medium
     - Segments are factored strictly in order and a complete slot waits.
       Four slots cover the segments in use near the ends of a short sweep.
     - Bench runs backpressure (sweeps of 3 segments) and sweep4 (sweeps of
       4 segments), both under report back-pressure.
     - Passes.
   * - R7
     - The bank swap after a commit waits up to 890 ``clk_ring`` cycles for a
       segment start. Steering writes in that window go into the bank just
       committed, so the whitener uses a mix of two sets.
     - medium
     - While a commit is pending, STEER_DATA and COMMIT writes are dropped
       with ERROR, and STATUS shows COMMIT_PENDING.
     - Bench run steering (a steering write and a second commit while
       pending, then a check that the active set is intact).
     - Passes.
   * - R8
     - The sign-off command holds derates to 5% only, so constraints without
       the 6% aging term pass, 0.40 ns too kind on the 512x32 read.
     - medium
     - A project script fails unless every mode's constraints carry a late
       cell derate of 1.11, a late net derate of 1.05 and early derates of
       0.95.
     - ``scripts/check_derates.tcl`` on the func and shift constraints, in CI
       and in the full sign-off.
     - Passes, and fails as it must on ``tests/cases/func_without_aging.sdc``.
   * - R9
     - 0.45 mm2 for 31,000 cells would need an average cell smaller than an
       inverter once 5,000 scan flops of 63.5 um2 are counted. About 0.59 mm2
       is credible, and sizing before scan puts the placed design at 55%
       instead of 52%.
     - medium
     - The outline is sized from the netlist with scan flops. With the first
       synthesis this gives a core of 3.713 mm2, placed in run P2 at
       3,855.84 by 963.90 um. The outline is not frozen.
     - ``scripts/check_floorplan.tcl`` (utilization and floorplan targets) and
       the run record of runs P1 and P2 (cell area with scan flops).
     - Passes, at 51.94% utilization in run P2 against 52%.
   * - R10
     - The slow Liberty of the macros asks 0.85 to 1.1 ns of hold on address
       and data, against about 0.45 ns from a flop at the pin (about -0.6 ns
       of slack), on about 580 inputs.
     - medium
     - Hold at the slow corner is budgeted. The macros are clocked early
       within the skew limit of 0.6 ns and delay cells pay the rest, with up
       to 1,200 cells (20,000 um2) reserved in the pin-side halos.
     - Routed timing, hold at the slow corner by unit, in a run record.
     - Passes on the routed run R1, where slow-corner hold binds at the SRAM
       data inputs (+0.06 ns at ``u_steer``) and every mode and corner meets
       hold in the sign-off run.
   * - R11
     - The fanout limit of 8 applies to clock nets, so a spine with its ribs
       as branches of one net would carry about 627 loads.
     - medium
     - The tree is built in levels (root, spine drivers, rib drivers and leaf
       buffers), and every net above the leaf buffers takes the double-width
       rule, including those that the builder adds.
     - The clock-tree check (clock-path transition at every corner and mode,
       skew within ``clk_core``, trunk layers and width) on the routed
       design.
     - Passes on run R10 (release 1.0) in both modes at every corner:
       clock-path slew 0.273 ns at worst, skew 0.408 ns at the slow corner,
       and all 301 trunk nets with the rule at double width and no wire off
       Metal4 and Metal5 over 1 um (692 on run R8), since the trunks are
       routed alone first and held (``runs/trunk_layers.rst``).
   * - R12
     - The sign-off limit of 62,000 cells lets a netlist of 93,000 logic
       cells pass the size check, three times the planned 31,000.
     - medium
     - None. The limit is twice the planned size because synthesis settings
       alone move the count by half. The planned 31,000 is tracked and
       reported against. ``LANES`` is set to 1 from the first synthesis,
       because a second lane moves further from the plan.
     - The run record of runs P1 and P2 (logic cells of the first synthesis
       against 31,000).
     - Recorded: 81,115 logic cells with one lane.
   * - R13
     - After a core reset or a disable the stream carries no start marker, so
       the core can count cells from a word in the middle of a vector or
       sweep and stay misaligned for good.
     - high
     - The ``sample_first`` input marks pulse 0 of cell 0 of every sweep. The
       writer discards words until it sees the marker, and a later mismatch
       sets FRAMING.
     - Bench runs framing and core_reset.
     - Passes.
   * - R14
     - A pivot clamped at one LSB divides its column by 1, and the factor
       overflows 16 bits. With every sample at (30000, 0) and zero loading,
       L(5,4) = -117,306.
     - medium
     - A clamped column is set to zero with a reciprocal of 1.0, and SCALE
       saturates L to 16 bits.
     - Bench run corners and ``model/test_model.py``.
     - Passes.
   * - R15
     - A core reset alone returns the active steering bank to its reset
       value, so the core can run with an old or unloaded steering set.
     - high
     - A core reset clears STEER_VALID, cancels a pending commit and clears
       the record of written elements. The core runs only after all 64
       elements are loaded again and committed.
     - Bench runs core_reset and steering.
     - Passes.
   * - R16
     - A ring reset returns the request toggle to 0, and the core can see
       that change before it sees the reset level and take it as a new
       request.
     - high
     - The received toggle passes two flops more than the reset level, and
       those flops are cleared by the synchronized far reset level.
     - Bench runs ring_reset and reset_minimum (a reset in every cycle of a
       transfer).
     - Passes. The sweep covers the transfers as simulated, as given under
       R1.
   * - R17
     - The statistic in the report had no defined meaning for the plot
       extractor.
     - medium
     - The report carries the squared inner product and the norm product,
       each as a 16-bit mantissa and a 6-bit exponent, whose ratio is the
       statistic.
     - ``model/check_float.py`` and every bench run that carries samples
       (each report against the model).
     - Passes.
   * - R18
     - A write spacing of 8 ``clk_ring`` cycles is too short for a steering
       write that waits 8 ``clk_core`` cycles for the whitener. With the
       largest crossing delays and one edge lost at each synchronizer, the
       acknowledge needs (9 + 8) x 8.695 + 16 = 163.8 ns against the
       (8 - 5) x 40 = 120 ns that the spacing leaves, so the next write can
       be dropped with ERROR.
     - medium
     - A channel write must start at least 10 ``clk_ring`` cycles after a
       STEER_DATA write, which leaves 200 ns, and 8 cycles after any other
       channel write, which needs 94.3 ns of the 120 ns.
     - Bench runs steering and core_reset, which load steering vectors at
       these spacings while the core runs and fail on any dropped write.
     - Passes.
   * - R19
     - The middle macro row (``u_white1``, ``u_steer``) blocks Metal1 to
       Metal4 over 1,609 um at mid-height, and Metal5 runs horizontally
       above it, so no net can cross it vertically. The placer split the
       whitener across the row, and global routing overflowed by 2,281
       (1,665 vertical entries, every one over the row).
     - high
     - Two macro rows along the long edges. The core of the synthesized
       netlist (3,856 um) holds every macro in two rows, with ``u_steer`` at
       the east end of the north row's west group and ``u_white1`` at the
       east end of the south row.
     - Global routing with no overflow, in a run record.
     - Passes (runs G2 and G3, no overflow).
   * - R20
     - The two rows fit only at the present size. The north row needs
       3,761.12 um of core, which at 52% utilization and 4:1 needs a cell
       area of at least 1.093 mm2 with scan flops. A netlist 8% smaller
       overruns the row by tens of microns.
     - medium
     - The outline is frozen with the RTL at 1.188 mm2. The macro stage
       fails when a macro lies outside the core or overlaps another, so a
       smaller netlist stops the flow instead of placing a wrong row.
     - The macro stage's own check, and ``scripts/check_floorplan.tcl`` in
       CI.
     - Passes at the frozen size.
   * - R21
     - The first clock tree clocked the corner macros last, not early. With
       the root at the west edge's middle, the north-east and south-east
       macro clock pins lie 3.1 to 3.9 mm away, and the three-row tree gave
       them 4.55 ns of latency against 1.70 ns for the earliest registers.
       Late macro clocks worsen the read paths and do not pay the hold of
       R10.
     - medium
     - The SRAM clock pins hang on the register tree beside a leaf buffer,
       so that they take the latency of the registers around them. The
       planned fishbone is to make the latency even along the die.
     - Skew and latency by group of sinks in the clock-tree check and the
       run record.
     - Open.
   * - R22
     - The soft keep-outs beyond the pin sides did not collect the hold
       cells. In the first tree only 28 of 1,821 delay cells stood in them,
       and of 229 delay cells on SRAM input paths none was within 40 um of
       its pin.
     - low
     - No change yet. The keep-outs keep the rows at the pins free of logic,
       and hold repair places its cells near the loads it buffers. Delay
       cells by path type are to be reported in the run record.
     - Run record of the routed design.
     - Open.
   * - R23
     - Global routing can drop the trunk rule of a congested clock net with
       only a warning (GRT-0273). It did so on 13 trunk nets of the
       three-row layout.
     - low
     - The clock-tree check reads the width of every routed trunk wire and
       fails on any wire below double width or outside Metal4 and Metal5.
     - ``scripts/check_clock_tree.tcl`` on the routed design.
     - Passes on run R1 (no GRT-0273, 778 trunk nets with the rule at double
       width).
   * - R24
     - The mutant that holds the Cholesky step's covariance read enable at 1
       survives the testbench. It adds 56 reads of each covariance macro per
       factorization, whose data no output uses, and the specification did
       not say which words the engine reads.
     - low
     - None in the design. The Linden-ANMF Detector Specification, section
       4.3, now gives the port A reads, 44 per factorization and at most two
       of a word between its writes. The sign-off testbench may not look
       inside the design, so the assertion on the memory wrapper ports runs
       in a build of its own.
     - ``tb/internal_checks.sh``, which repeats the testbench runs workload,
       corners and core_reset with ``tb/anmf_internal_checks.sv`` bound to
       both covariance wrappers. It fails on the mutant,
       ``tests/cases/cov_read_every_token.patch``.
     - Passes on the RTL of commit 970867b, with 128 diagonal words of each
       macro read a second time in the workload run. The sign-off mutant check still
       counts the mutant as a survivor. The script and its fault run in
       ``make signoff`` (``internal-checks``, ``internal-checks-negative``),
       not in ``make ci``.
   * - R25
     - The mutant that holds the whitener's norm-phase launch match at 1
       survives the testbench. It changes the vector count only if a launch
       is held on term 7 of the norm phase, which rested on argument alone.
     - low
     - None needed, because a proof shows that such a hold cannot occur.
     - ``tests/formal/norm_launch.sh``, which proves with SymbiYosys (abc
       pdr, no bound) that a held norm-phase launch never falls on term 7,
       for any input of the whitener with ``test_mode`` at 0. It fails on
       ``tests/cases/norm_launch_fault.patch``. ``tb/internal_checks.sh``
       also counts the held launches by term.
     - Proved on the RTL of commit 970867b. Every held launch of the three
       internal-check runs falls on term 5 (112 in the workload run). The
       sign-off mutant check still counts the mutant as a survivor. The proof
       and its fault run in ``make signoff`` (``norm-launch-proof``,
       ``norm-launch-proof-negative``), not in ``make ci``.

1.1 Release 1.2 change
----------------------

The bin mask of release 1.2 (the Linden-ANMF Interface, section 5.4) is
made as a functional ECO on the release 1.1 database. Its plan was read
with only the requirements and the plan as input, and the register path
held in every case traced. The findings concern the layout ECO and its
sign-off. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 20 17

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - E1
     - A clock gate of the patched RTL is lost. A patch that copies only
       the registers' D cones leaves out the gate and its enable, the new
       registers hang on a free-running leaf, and equivalence with the new
       netlist fails. Added by hand, the gate is a clock-tree cell that the
       frozen exceptions do not name.
     - high
     - ``flow/eco_patch.py`` takes clock gates as registers. The five new
       gates (the core copy, the held mask, both bank masks and the
       detector's mask pipeline) are copied with their enable cones, join
       leaf buffers as sinks and are named in the frozen exceptions. The ring
       register uses a hold-mux enable like every ring register.
     - ``equiv`` of ``signoff/anmf_bin_mask.toml`` against the patched
       netlist, the testbench's BIN_MASK read-back after writes of other
       registers, and ``frozen`` ``clock_tree`` with its exceptions.
     - See section 2.
   * - E2
     - The tree has no free leaf input for the new sinks, so a new leaf
       buffer hangs on a held trunk net and is either left open or routed
       with the normal rule.
     - medium
     - Free inputs are read from the database. The ungated ``clk_core``
       leaves have 6, the pipeline gate's leaves 3 and the ``clk_ring``
       leaves 20. With one clock gate for each group of mask registers the
       core needs 5 and the ring 8, so no leaf buffer is added and no trunk
       net is released. Each new gate is placed beside its leaf buffer and
       its registers beside the gate, and the mask data nets are buffered
       instead. A single-size gate cannot drive 8 registers within the
       clock slew limit, so it keeps 3 and a clock buffer beside it drives
       the rest, on a leaf net of the normal rule.
     - ``scripts/check_clock_tree.tcl`` on the ECO layout (skew, clock slew,
       trunk layers and width), and the routing and LVS checks of the ECO
       sign-off run.
     - See section 2.
   * - E3
     - The release database is filled, so with every start cell locked no
       legal site is free. A query for cells that drive nothing also finds
       fillers, diodes and ties.
     - medium
     - The fillers are removed before placement and placed again after
       routing. Cells are removed only by walking back from the connections
       that the patch replaced, and diodes and ties are never removed.
     - ``frozen`` ``placement`` and the goals on cells moved and removed in
       the ECO sign-off run, and its antenna check.
     - See section 2.
   * - E4
     - A GDS header with the write time makes the base rebuild's hash differ
       from the release run's on every build.
     - low
     - None needed. The stream-out writes no dates since release 1.1.
     - The base rebuild's GDS hash against run R14's, recorded with the ECO
       runs.
     - Closed: the base of run R15, built from an empty folder, streams
       GDS 0d80cff010f6dbf2, the hash of run R14.

2. Status
=========

The release 1.2 findings stand as follows on run R16c, the ECO layout
that passed ``signoff run signoff/anmf_bin_mask.toml --release``. E1 is
covered: ``equiv`` passes 6 of 6 items, the testbench reads BIN_MASK back
after writes of every other register, and ``frozen`` passes its clock-tree
item with the five new gates, their five buffers and the 47 new registers
as the only clock changes. E2 is covered in part: no leaf buffer was added,
``frozen`` finds the tree otherwise unchanged, and sign-off's clock check
passes (143.4 ps of clock slew at the typical corner, against 150), but
the project's clock tree check fails skew at the slow corner (0.868 ns
against 0.6 ns, at the registers behind the new gates) and the trunk
layers on one release trunk net that the second ECO round rerouted. E3 is covered: ``frozen`` placement passes with the
729 removed cells of the patch and no other, and the antenna check passes.
E4 is closed. The release run from a clean checkout has not been made
(``runs/bin_mask_eco.rst``, section 5).

The bench runs listed above pass on the RTL and testbench of commit dc28249,
and the workload run measures 77 cycles per vector. ``model/test_model.py``
passes its 22 tests and ``model/check_float.py`` passes. The project scripts
``scripts/check_derates.tcl``, ``scripts/check_floorplan.tcl``,
``scripts/four_state.sh`` and ``scripts/scan_shift.sh`` pass. On the routed
run R1 the clock-tree check passes slew and the trunk rule and width, and
fails skew at the slow corner and the trunk layers. On the fishbone run R4
it passes skew too and fails only the trunk layers. On run R10, with the
trunks routed first, it passes in full, which closes finding R11. Finding
R21 stays open because its cover, skew and latency by group of sinks, is
not reported. A finding stays open until its cover passes in a recorded
run.

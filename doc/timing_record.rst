.. ============================================================================
.. timing_record.rst  Aged timing, transition and clock-layer record
.. ============================================================================

==========================================
Linden-ANMF Timing Record, Long-Life Grade
==========================================

The figures below come from run R14, release 1.1, ``make signoff`` from a
clean checkout of commit e1825cc and the sign-off command's release run on
that build, judged on the extracted final layout. The layout is that of
release 1.0 (run R10), and every figure below is the same in both runs. Every mode
carries the long-life derates (late cell 1.11, late net 1.05, early 0.95),
0.26 ns of setup and 0.05 ns of hold uncertainty. The design is flat, so
this flat timing is the sign-off timing.

1. Timing
=========

The worst setup and hold slack of each mode and corner is given in the
following table.

=======  ================  ==============  =============  ====================================================
Mode     Corner            Setup (ns)      Hold (ns)      Worst hold path
=======  ================  ==============  =============  ====================================================
func     slow, 1.08 V      +0.351          +0.211         ``snap0_a_wdata[3]_reg`` to ``u_snap1`` A_DIN[3]
func     typical, 1.20 V   +2.457          +0.129         ``cholesky_factor_wdata[21]_reg`` to ``u_factor1``
func     fast, 1.32 V      +3.224          +0.066         ``cholesky_factor_wdata[14]_reg`` to ``u_factor1``
shift    slow, 1.08 V      +5.528          +0.211         ``snap0_a_wdata[3]_reg`` to ``u_snap1`` A_DIN[3]
shift    typical, 1.20 V   +6.529          +0.129         ``cholesky_factor_wdata[21]_reg`` to ``u_factor1``
shift    fast, 1.32 V      +7.106          +0.066         ``cholesky_factor_wdata[14]_reg`` to ``u_factor1``
=======  ================  ==============  =============  ====================================================

The worst setup path at the slow corner in func mode runs from the
``u_snap0`` read port (B_DOUT[1]) to ``snap0_b_rdata[1]_reg``.

2. Transitions
==============

Data nets are held to 0.8 ns and clock nets to 0.4 ns, and the SRAM pins
to their own Liberty limits, which are tighter. The worst transitions are
given in the following table. No pin is over its limit.

================  ====================================  ===================================
Corner            Worst data pin (limit)                Worst clock pin
================  ====================================  ===================================
slow, 1.08 V      0.723 ns at ``_281511_/B1`` (0.8)     0.273 ns at ``clock_branch_9/A``
typical, 1.20 V   0.261 ns at an SRAM input (0.476)     0.239 ns
fast, 1.32 V      0.162 ns at an SRAM input (0.38)      0.218 ns
================  ====================================  ===================================

The largest load on an SRAM output is 31.2 fF against 64 fF. Skew within
``clk_core`` is 0.408 ns at the slow corner against 0.6 ns. The clock
figures read each corner's SPEF, with maximum RC at slow.

3. Clock layers
===============

The clock-trunk results in both modes at every corner are given in the
following table.

=====================================  ====================================
Item                                   Result
=====================================  ====================================
Trunk nets with the double rule        301 of 301
Trunk wires below double width         0
Trunk wires off Metal4 and Metal5      0 over 1 um
=====================================  ====================================

The trunks are routed alone on Metal4 and Metal5 before any other net,
with each cell pin reached by a via stack straight up to Metal4, and the
router holds that wiring while it routes the rest. The via stacks carry
the router's minimum-area patches, up to 0.64 um long and 0.2 um wide,
which the check does not count as wires. The trunk net count is that of
the clock tree check at commit e06539f, run on R10's final database.

4. Release 1.2
==============

Release 1.2 is not released, and the figures above stay the block's
hand-off figures. On run R16c, the release 1.2 ECO layout,
``signoff run signoff/anmf_bin_mask.toml --release`` passes in both modes
at every corner, with setup +0.166 ns in func mode at the slow corner and
hold +0.060 ns at the fast corner. No slew or load limit is broken, and
the clock slew at the registers is at most 143.4 ps at the typical corner
(150 ps). The project's clock tree check on R16c passes the clock-path
transition (worst 0.273 ns at slow, 0.239 ns typical, 0.218 ns fast,
against 0.4 ns) and the trunk rule and width on all 301 trunk nets, and
fails two items. Skew within ``clk_core`` is 0.868 ns at the slow corner
(0.6 ns), with the new registers behind the new gates and their buffers
at the late end, and 0.561 ns and 0.403 ns at the typical and fast
corners. The release trunk net ``clock_gate_buffer_net_26`` has 10 wires
off Metal4 and Metal5 over 1 um after the ECO's second round rerouted it.
The shift-mode Liberty views written from R16c differ from the flat
timing on one arc, the setup of ``rst_core_n`` to ``clk_core``, by up to
123.5 ps at the fast corner, where the view check allows 5 ps.

.. ============================================================================
.. timing_record.rst  Aged timing, transition and clock-layer record
.. ============================================================================

==========================================
Linden-ANMF Timing Record, Long-Life Grade
==========================================

The figures below come from run R8, ``make signoff`` from a clean checkout
of commit ef1e3b1, judged on the extracted final layout. Every mode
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
func     slow, 1.08 V      +0.336          +0.211         ``snap0_a_wdata[7]_reg`` to ``u_snap1`` A_DIN[7]
func     typical, 1.20 V   +2.430          +0.107         ``steer_wdata[28]_reg`` to ``u_steer`` A_DIN[28]
func     fast, 1.32 V      +3.211          +0.046         ``steer_wdata[28]_reg`` to ``u_steer`` A_DIN[28]
shift    slow, 1.08 V      +5.424          +0.211         ``snap0_a_wdata[7]_reg`` to ``u_snap1`` A_DIN[7]
shift    typical, 1.20 V   +6.470          +0.107         ``steer_wdata[28]_reg`` to ``u_steer`` A_DIN[28]
shift    fast, 1.32 V      +7.074          +0.046         ``steer_wdata[28]_reg`` to ``u_steer`` A_DIN[28]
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
slow, 1.08 V      0.737 ns at ``_349817_/A`` (0.8)      0.303 ns at ``clock_rib_58/A``
typical, 1.20 V   0.294 ns at an SRAM input (0.476)     0.285 ns
fast, 1.32 V      0.181 ns at an SRAM input (0.38)      0.277 ns
================  ====================================  ===================================

The largest load on an SRAM output is 28.5 fF against 64 fF. Skew within
``clk_core`` is 0.417 ns at the slow corner against 0.6 ns.

3. Clock layers
===============

The clock-trunk results are given in the following table.

=====================================  ====================================
Item                                   Result
=====================================  ====================================
Trunk nets with the double rule        301 of 301
Trunk wires below double width         0
Trunk wires off Metal4 and Metal5      692 over 1 um, at trunk cell pins
                                       (not met)
=====================================  ====================================

The trunk layer rule is not met. The wires off Metal4 and Metal5 are
jogs of 1 to 5 um on Metal2 and Metal3 (a few up to 20 um) beside the
cells' pins, where the detailed router joins a Metal4 run on a nearby
track. The block is therefore not signed off to the long-life grade.

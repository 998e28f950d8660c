.. ============================================================================
.. fishbone.rst  Fishbone clock tree for clk_core
.. ============================================================================

=======================================
Run records C3 and G3: fishbone tree
=======================================

1. Cause
========

The tool's levelled tree of run C2 put at least 15 buffers between the
pin and a register, with about 3.7 ns of insertion delay and 2,198 clock
buffers, and after routing its registers spread over 0.667 ns at the slow
corner (run R1). The plan's fishbone was not built. Commit 729b2de builds
it by script (``flow/clock_fishbone.tcl``, described in the specification,
section 8.4), keeps the tool's tree for ``clk_ring``, and estimates clock
wires on Metal4 and Metal5, where the trunks route, in place of the
platform's clock value, which is about four times as resistive. Long-wire
repair of the tree builder is left off, because it buffered long fishbone
nets and broke the level count.

2. Clock tree (C3)
==================

The tree stage ran on the scan database of run S2. The fishbone took 56 s
to build, and the stage about 4 minutes in all. The figures below use
placement parasitics with the Metal4 and Metal5 estimate for clock wires.

=================================  ================  ================
Figure                             C2 (tool's tree)  C3 (fishbone)
=================================  ================  ================
Register clock arrivals, slow      3.320 to 3.744    1.540 to 1.929
Spread                             0.424 ns          0.389 ns
Clock buffers                      2,198             1,265
Delay cells after hold repair      1,718             608
Setup WNS, slow                    +0.157 ns         +0.398 ns
Hold WNS, slow / fast              +0.121 / +0.067   +0.081 / +0.072
=================================  ================  ================

The two columns do not use the same clock wire estimate, so the arrivals
are not a like-for-like comparison. The clock gates' enable paths gain
from the earlier gate clocks.

3. Global routing (G3)
======================

Global routing of C3 converged with no overflow, and no trunk net lost
its rule. 300 trunk nets take the rule, against 778 for the tool's tree.
After repair on global-route parasitics, setup is +0.116 ns at the slow
corner, and hold +0.127 ns at the slow corner and +0.079 ns at the fast
corner.

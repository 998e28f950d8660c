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

4. Routed run (R3)
==================

Detailed routing of G3 took about 70 minutes on a loaded machine and ended
with no marker. The ECO stage found no early leaf, repaired 33 slew and 31
load misses and added 83 hold buffers, rerouted 456 nets with no marker,
and left no antenna violation. The sign-off run on R3 was limited to
electrical, antenna, slack and clocks, and the clock-tree check ran in func
mode at the three corners. Neither the whole sign-off run nor the shift
mode of the clock-tree check was run on R3.

=================================  ====================  ====================
Figure                             R1 (tool's tree)      R3 (fishbone)
=================================  ====================  ====================
Setup / hold slack, sign-off       +0.399 / +0.001 ns    +0.296 / +0.023 ns
Skew within clk_core, slow         0.667 ns              0.324 ns
Skew, typical / fast               0.391 / 0.254 ns      0.240 / 0.187 ns
Worst clock-pin slew, slow         0.200 ns              0.241 ns
Trunk nets with the rule           778 of 778            300 of 301
Trunk wires off Metal4 and Metal5  1,170                 820
Antenna nets                       12                    0
SRAM input slew misses, slow       29, worst 0.761 ns    18, worst 0.985 ns
SRAM output load misses, slow      14, worst 84.7 fF     4, worst 71.1 fF
=================================  ====================  ====================

The fishbone meets the skew limit with margin. The net from the
``clk_core`` pin to the root buffer has no trunk rule, and two of its
wires are at single width, because the trunk rule of the global-route
stage is given only to nets whose loads are all buffers or clock gates and
the flow's check reads the same test. The SRAM input slew misses come from
hold buffers that drive the SRAM data pins. Both are open.

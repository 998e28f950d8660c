.. ============================================================================
.. trunk_layers.rst  Trunk wires off Metal4 and Metal5
.. ============================================================================

=============================================
Run record G4: trunk pins in separate columns
=============================================

1. Problem
==========

The long-life grade keeps every trunk net on Metal4 and Metal5. The global
router holds them there (``set_routing_layers -clock Metal4-Metal5``), and
the trunk check of ``scripts/check_clock_tree.tcl`` allows a patch of lower
metal up to 1 um at a pin for the via stack down to the cells' Metal1
pins. Every routed run so far fails it.

=====  ==========================================  ==========================
Run    Change                                      Wires over 1 um on
                                                   Metal2 or Metal3
=====  ==========================================  ==========================
R1     tool's tree, clock layers at global route   1,170 (778 trunk nets)
R4     fishbone, clock port nets with the rule     820 (301 trunk nets)
R5     ECO reroutes every trunk net from guides    689
G4     trunk pins in separate routing columns      609 (trunk nets alone)
=====  ==========================================  ==========================

2. Diagnosis
============

The wires were classified on R5's final database and on a detailed route
of the trunk nets alone on a global-route database of the same scripts,
with every other signal net removed (the baseline below). Nearly all are between 1 and
5 um, and all lie inside the routing cell (7.2 um) of a trunk pin.

.. code-block:: text

   R5 final      wires 689 total 2113.0 um
                 <= 2 um: 310  <= 5 um: 282  <= 10 um: 79  <= 20 um: 17
   trunk alone   shared column 306, other Metal3 176, other Metal2 102,
                 net inside one routing cell 22

About half were at a pin that shares its routing column with another pin
of the same net. There the router runs one Metal4 track past both pins and
reaches the second through Metal3. The rest are at pins that have a
column of their own and no obstruction nearby. One example: the leaf
buffer ``clock_leaf_773`` has its pin at x 2376.57 to 2377.51 um, with no
other wire within 2.5 um in the trunk-only route, yet the track
assignment put the net's 100 um Metal4 run on x = 2376.00 um and the
router joined the pin's via stack at x = 2376.96 um by a 0.96 um Metal3
jog. The guides themselves cover whole routing cells on Metal1 to Metal4
at each pin, so the router is free to do this.

3. Attempt G4
=============

After global routing, the tree buffers were moved sideways until the pins
of each trunk net stood in routing columns of their own, near the column
centres (775 moves in three passes), then legalized and routed again
incrementally, on R4's clock tree database. Global routing had no overflow, and timing at global route
was unchanged (setup +0.129 ns, hold +0.080 ns at the fast corner, against
+0.116 and +0.079 ns). The trunk nets were then routed alone, as for the baseline.

.. code-block:: text

   trunk alone, G4   wires 609 total 2149.0 um
                     shared column 83, other Metal3 342, other Metal2 182,
                     net inside one routing cell 2

The shared-column jogs fell from 306 to 83, but the jogs from neighbouring
columns rose from 278 to 524, so the count did not change (606 to 609).
The jogs are the router's choice of track for the Metal4 run, not a
matter of placement, and the change was not kept.

4. State
========

Three attempts (global-route layers, rerouting from guides, separate
columns) have missed the target. The best figure is 689 wires on run R5,
and it stays open in ``signoff/pending``. The fix that the diagnosis
points to is a pre-route of the trunk pins' via stacks onto the Metal4
tracks through the pins, held as fixed wiring while the rest is routed.
It has not been tried in the flow.

A first probe of that direction was started and not finished. The trunk
nets were routed alone on R4's global-route database with Metal2 and
Metal3 obstructions over the whole core except a window at each of the
1,627 trunk pins (the pin's centre, at most 2 um of it, plus 0.6 um all
round; 155,258 obstruction rectangles). The router stood at 470
violations after its first iteration and at 23 to 30 after 50, with each
later iteration taking over 20 minutes, and it was stopped after two hours
without a database. Its jog count was not measured. The windows are
probably too tight for the via stacks' landing pads and spacing at some
pins, which would have to be resolved before the idea can be judged.

.. ============================================================================
.. bin_mask_eco.rst  Release 1.2 bin mask ECO runs
.. ============================================================================

=========================
Bin Mask ECO (Release 1.2)
=========================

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
which the base build repeats bit for bit. ``flow/eco_patch.py`` synthesizes
nothing itself. It reads the release synthesis script's netlist of the
patched RTL and the release database, matches registers, clock gates, macro
pins and ports by name, and simulates every net of both designs on 4,096
random patterns from the same register and port values, with ``scan_en``
and ``test_mode`` at 0. An endpoint whose value differs, or that the
database lacks, is patched.

* Where, with every new register at 0, a net of the new netlist equals a
  start net, that start net's loads that reach only changed endpoints move
  to the new net, and the downstream start logic is kept. The masked
  result valid of the detector replaced one load of ``valid[6]`` and so
  fixed 88 endpoints of the report FIFO with one new gate.
* The remaining changed endpoints (the ring slice's command word, address,
  re-send index and read data) take a copy of their new fan-in cone, down to
  nets that the database already has with the same value, and clock gates
  are copied as registers.
* Cells of the replaced cones that then drive nothing are removed, walking
  back from the replaced connections only. Diodes, fillers and ties are
  never removed.

The patch stage's own record is ``patch/patch.json``. Its lines on the
release database are these::

    endpoints: start 18895, new 18999, changed 135, added 104, missing in new 0
    point of change: 1 loads of start value u_detector.valid[6] take new net _018664_, a cone of 1 cells, 88 endpoints fixed
    points of change: 9, endpoints left to copy: 39
    cells copied: 308, new nets: 308, reused start nets: 217
    added 308 cells, removed 211, reconnected 39 inputs

The same script run again on the patched database against the new netlist
finds 0 of 18,999 endpoints different. That is a simulation, and the proof
is sign-off's ``equiv`` check.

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
    clock: u_detector.u_mask_gate.u_cell joins clock_leaf_net_942 and moves 1067 um to it
    clock: u_engine.u_mask_held_gate.u_cell joins clock_leaf_net_899 and moves 651 um to it
    clock: u_engine.u_segment_mask0_gate.u_cell joins clock_leaf_net_964 and moves 1793 um to it
    clock: u_engine.u_segment_mask1_gate.u_cell joins clock_leaf_net_877 and moves 370 um to it
    clock: u_ring.u_core_port.u_bin_mask_gate.u_cell joins clock_leaf_net_856 and moves 435 um to it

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
sign-off run, all checks but the decks, function and the project group,
found four faults of the flow, each fixed before the release run.

* Slew up to 1.301 ns (limit 0.8 ns) on 24 pins. Repair had upsized start
  cells into locked neighbours, the project's script undid those resizes,
  and the nets kept the slew that the resize was to cure. Such cells are now
  held and their nets buffered in a second repair pass (commit 179ebdf).
* 65 changed nets had no wire and 215 loaded nets no parasitics. The patch
  had made those nets before the session, and the incremental global route
  routes only nets that change inside its window. One pin of every rerouted
  net is now joined again inside the window (commit e23b520).
* ``ring_in_data[7]`` met a new cell ahead of its input buffer. A port net
  is now taken only where no buffered copy exists (commit e23b520).
* The new gate of the core copy had a clock slew of 151.79 ps at the
  typical corner against 150 ps, because its 8 registers lay up to 62 um
  from it on 218 um of net. The gates now move to the centre of their
  registers after placement (commit a2aade9).

F1 also showed that an ECO script must not be edited while a round runs:
OpenROAD reads the script as it goes, and an edit during the second round
cut its extraction line. That round's database had been written before
the cut, and the record above comes from it.

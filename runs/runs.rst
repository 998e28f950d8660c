.. ============================================================================
.. runs.rst  Table of flow runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, failed ones too. Timing is
setup at the slow corner (1.08 V, 125 C) in func mode with the long-life
derates and 0.26 ns uncertainty, and hold with 0.05 ns, both with ideal clocks
until a clock tree exists, and from run R1 on they are the sign-off
command's figures where a sign-off run was made. ``runs/signoff.csv`` is
written by ``signoff run --record``, on run R10 for the rows of ``anmf``
and on run R16b for those of ``anmf_bin_mask``. The DRC column counts
the sign-off DRC deck's markers, not the routing check's. Area is the placed
standard-cell area without the macros.

=====  ========  ==========  ========  =========  =========  ========  =====  ==========  ==================================
Run    Commit    Stage       WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area (mm2)  Record
=====  ========  ==========  ========  =========  =========  ========  =====  ==========  ==================================
P1     9c3a77a   placement   -1.300    -66.6      -0.527     n/a       n/a    1.43        first_placement.rst
P2     efb3f90   placement   -0.639    -20.1      -0.495     n/a       n/a    1.43        first_placement.rst
P3     f62561a   placement   +0.086    0.0        -0.551     n/a       n/a    1.43        first_placement.rst
S1     efb3f90   scan        -0.681    -27.05     n/a        n/a       n/a    1.43        first_clock_tree.rst
C1     efb3f90   clock tree  -1.589    -96.28     +0.064     n/a       n/a    n/a         first_clock_tree.rst
G1     efb3f90   global rt   n/a       n/a        n/a        2,281     n/a    n/a         first_clock_tree.rst
P4     01017d5   placement   +0.414    0.0        -0.559     n/a       n/a    1.29        two_rows.rst
S2     01017d5   scan        +0.412    0.0        n/a        n/a       n/a    1.29        two_rows.rst
C2     01017d5   clock tree  +0.157    0.0        +0.067     n/a       n/a    1.42        two_rows.rst
G2     01017d5   global rt   +0.135    0.0        +0.059     0         n/a    1.43        two_rows.rst
R1     d10816b   sign-off    +0.399    0.0        +0.001     0         0      1.43        first_route.rst
E1     de3b835   routed ECO  +0.200    0.0        +0.031     0         0      n/a         first_route.rst
C3     729b2de   clock tree  +0.398    0.0        +0.072     n/a       n/a    1.34        fishbone.rst
G3     729b2de   global rt   +0.116    0.0        +0.079     0         n/a    1.35        fishbone.rst
R3     de3b835   routed ECO  +0.296    0.0        +0.023     0         0      n/a         fishbone.rst
R4     d50238f   sign-off    +0.296    0.0        +0.023     0         0      1.35        release_run.rst
R5     7986258   routed ECO  +0.291    0.0        -0.014     0         0      n/a         release_run.rst
R6     34ef34b   routed ECO  +0.349    0.0        -0.009     0         n/a    n/a         release_run.rst
G4     35492df*  global rt   +0.129    0.0        +0.080     0         n/a    n/a         trunk_layers.rst
R7     ef1e3b1   routed ECO  +0.336    0.0        +0.046     0         0      1.36        release_run.rst
R8     ef1e3b1   sign-off    +0.336    0.0        +0.046     0         0      1.36        release_run.rst
R9     78d09e3*  routed ECO  n/a       n/a        n/a        0         n/a    n/a         trunk_layers.rst
R10    184aa80   sign-off    +0.351    0.0        +0.066     0         0      1.36        release_run.rst
D1     184aa80   DRC, deck   n/a       n/a        n/a        n/a       0      n/a         release_run.rst
R11    65e60b0*  routed ECO  +0.312    0.0        +0.024     0         n/a    n/a         rebuild.rst
R12    ab4ce6e   global rt   +0.116    0.0        +0.079     0         n/a    n/a         rebuild.rst
R13    1d8c572   clock tree  +0.398    0.0        +0.072     n/a       n/a    n/a         rebuild.rst
R14    e1825cc   sign-off    +0.351    0.0        +0.066     0         0      1.36        release_run.rst
F1     794a007*  func. ECO   +0.345    0.0        +0.025     n/a       n/a    n/a         bin_mask_eco.rst
D2     794a007*  DRC, deck   n/a       n/a        n/a        n/a       0      n/a         bin_mask_eco.rst
R15a   463b48d   func. ECO   +0.335    0.0        +0.025     97 open   n/a    n/a         bin_mask_eco.rst
R15    463b48d   func. ECO   +0.329    0.0        +0.024     97 open   n/a    n/a         bin_mask_eco.rst
R16    97d51e4   func. ECO   +0.166    0.0        +0.071     0         n/a    n/a         bin_mask_eco.rst
D3     97d51e4   DRC, deck   n/a       n/a        n/a        n/a       0      n/a         bin_mask_eco.rst
R16b   a781617*  sign-off    +0.162    0.0        +0.063     0         0      1.39        bin_mask_eco.rst
R16c   65d0e9a*  sign-off    +0.166    0.0        +0.060     0         0      1.39        bin_mask_eco.rst
=====  ========  ==========  ========  =========  =========  ========  =====  ==========  ==================================

Run D1 is the sign-off command's DRC with the kit's whole deck, extra
rules included, on R10's GDS. Run F1 is the development run of the
release 1.2 bin mask ECO on a copy of R14's final database, with the
scripts of commit 794a007 run stage by stage. Its figures are the flow's
own after the second ECO round, and the faults that its sign-off run found
are listed in its record, each with the commit that fixed it. Run D2 is
the whole DRC deck on F1's first GDS. Run R15a is the first ECO round of
the release 1.2 run R15 (base from an empty build folder at 05ca2ec, ECO
at 463b48d), taken through the final stage and a partial sign-off run;
its overflow column gives the open nets that the router left. Row R15
gives the flow's own figures after R15's second ECO round. Run R16 ran
the ECO stages again on R15's base at 97d51e4, and its figures are those
of a sign-off run of slack, electrical, clocks, routing and parasitics.
Runs R16b and R16c took R16's first two rounds and a third round of the
starred commit, run by hand, and a whole sign-off run (R16b with
``--record``, R16c with ``--release``). Run D3 is the whole DRC deck on
R16's GDS. Run R11 ran the clock tree stage onwards of
commit 65e60b0 on R10's scan database, and its figures are the flow's own. Runs
R12 and R13 were release attempts of 1.1 that were stopped, R12 to take the
dates out of the GDS and SPEF and R13 when its clock tree database showed
that the flow was not yet repeatable. Run G4 ran commit 35492df with a trial change to the global-route stage that
was not kept; its record describes the change. Run R9 ran the trunk and
route stages of commit 78d09e3 on the global-route database of run R8, and
the ECO of commit 184aa80 on its routed database; it was judged by the
clock tree check only. Runs R5 to R7 are the ECO
stage of their commit on the routed database of run R4.

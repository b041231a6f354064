Runs
====

Each row is a run that decided something. Timing is at the slow corner in mode ``func``, with placement parasitics, and with ideal clocks until the clock tree is built; at global route with global-route parasitics, both corners in one session; on the routed chip the sign-off command's, extracted, with hold at the fast corner. Cell area leaves out the SRAMs. Each run's record, named in the last column, is beside this table.

======================  =======  ==========  =========  =========  =========  ===========  =======  ===============  ============================================
Run                     Commit   Stage       Setup WNS  Setup TNS  Hold WNS   GR overflow  DRC      Cell area (um2)  Record
======================  =======  ==========  =========  =========  =========  ===========  =======  ===============  ============================================
Trial synthesis, H = 5  93e7cbc  synthesis   not timed  not timed  not timed  not run      not run  380,464          Trial synthesis and the number of hypotheses
Placement, H = 5        93e7cbc  placement   +0.01 ns   0          -0.28 ns   0            not run  400,955          Placement of the full core
Trial synthesis, H = 6  5d42715  synthesis   not timed  not timed  not timed  not run      not run  415,374          Trial synthesis and the number of hypotheses
Placement, H = 6        5d42715  placement   -0.33 ns   -0.44 ns   -0.26 ns   84           not run  437,864          Placement at six hypotheses
Clock tree, H = 6       a8604e9  clock tree  -0.35 ns   -0.79 ns   +0.05 ns   not run      not run  510,458          Clock tree
Scan placement          a2894b4  placement   -0.03 ns   -0.03 ns   not run    not run      not run  524,486          Scan insertion
Clock tree with scan    a2894b4  clock tree  -0.14 ns   -1.03 ns   +0.14 ns   not run      not run  598,316          Scan insertion
Global route            c49f432  global rt.  -1.23 ns   -43.5 ns   -0.03 ns   0            not run  603,607          First whole sign-off run
Routed, whole sign-off  fe9f826  GDS         -3.35 ns   -130.1 ns  -0.026 ns  0            9        603,803          First whole sign-off run
Second build to GDS     d4bf113  GDS         -1.34 ns   -68.75 ns  -0.005 ns  0            not run  not read         Second build to GDS
======================  =======  ==========  =========  =========  =========  ===========  =======  ===============  ============================================

The first whole run's nine DRC markers were all density rules; the same database with the fill of commit 5a8d4a4 has none.

Runs
====

Each row is a run that decided something. Timing is at the slow corner in mode ``func``, with placement parasitics, and with ideal clocks until the clock tree is built; at global route with global-route parasitics, both corners in one session; on the routed chip the sign-off command's, extracted, with hold at the fast corner. Cell area leaves out the SRAMs. Each run's record, named in the last column, is beside this table. *Release runs* gathers what every release run showed, with the checksums of its final databases.

======================  =======  ==========  =========  =========  =========  ===========  =======  ===============  ============================================
Run                     Commit   Stage       Setup WNS  Setup TNS  Hold WNS   GR overflow  DRC      Cell area (um2)  Record
======================  =======  ==========  =========  =========  =========  ===========  =======  ===============  ============================================
Trial synthesis, H = 5  93e7cbc  synthesis   not timed  not timed  not timed  not run      not run  380,464          Trial synthesis and the number of hypotheses
Placement, H = 5        93e7cbc  placement   +0.01 ns   0          -0.28 ns   0            not run  400,955          Placement of the full core
Trial synthesis, H = 6  5d42715  synthesis   not timed  not timed  not timed  not run      not run  415,374          Trial synthesis and the number of hypotheses
Placement, H = 6        5d42715  placement   -0.33 ns   -0.44 ns   -0.26 ns   84           not run  437,864          Placement at six hypotheses
Clock tree, H = 6       a8604e9  clock tree  -0.35 ns   -0.79 ns   +0.05 ns   not run      not run  510,458          Clock tree
Clock tree, bad repair  bc9b31c  clock tree  -1.16 ns   -29.6 ns   -4.41 ns   not run      not run  not read         Scan insertion
Scan placement          a2894b4  placement   -0.03 ns   -0.03 ns   not run    not run      not run  524,486          Scan insertion
Clock tree with scan    a2894b4  clock tree  -0.14 ns   -1.03 ns   +0.14 ns   not run      not run  598,316          Scan insertion
Trial global route      bc9b31c  global rt.  not timed  not timed  not timed  1,129        not run  510,458          First whole sign-off run
Global route probe      bc9b31c  global rt.  not timed  not timed  not timed  30           not run  not read         First whole sign-off run
Global route            c49f432  global rt.  -1.23 ns   -43.5 ns   -0.03 ns   0            not run  603,607          First whole sign-off run
Routed, whole sign-off  fe9f826  GDS         -3.35 ns   -130.1 ns  -0.026 ns  0            9        603,803          First whole sign-off run
Second build to GDS     d4bf113  GDS         -1.34 ns   -68.75 ns  -0.005 ns  0            not run  not read         Second build to GDS
ECO on second build     d4bf113  routed      -0.66 ns   -11.2 ns   0.00 ns    0            not run  not read         Second build to GDS
Trial, margins at GR    tree     global rt.  -1.13 ns   -41.3 ns   -0.04 ns   0            not run  not read         Whole sign-off from a clean checkout
Trial, chains removed   tree     global rt.  -1.06 ns   -22.5 ns   not read   0            not run  not read         Whole sign-off from a clean checkout
Trial, slew target 20%  tree     placement   -0.31 ns   -0.39 ns   not run    not run      not run  not read         Whole sign-off from a clean checkout
Trial, buffers by span  tree     placement   -0.70 ns   -8.82 ns   not run    not run      not run  not read         Whole sign-off from a clean checkout
Trial, timing-driven    tree     placement   not timed  not timed  not timed  not run      not run  not read         Whole sign-off from a clean checkout
Clean run, old flow     acf0985  GDS         -1.35 ns   -68.6 ns   -0.005 ns  0            0        605,768          Whole sign-off from a clean checkout
Clean run, divider      4f4ff06  GDS         -1.54 ns   -84.5 ns   -0.003 ns  0            0        610,393          Whole sign-off from a clean checkout
Clean run, chains       4a48ce3  GDS         -1.42 ns   -60.7 ns   -0.040 ns  0            0        605,926          Whole sign-off from a clean checkout
Fitted wires, old RTL   4a48ce3  placement   -0.92 ns   -12.9 ns   not run    not run      not run  not read         Wire estimates and logic mapping
Fitted wires            5c2093b  placement   -0.65 ns   -4.95 ns   not run    not run      not run  not read         Wire estimates and logic mapping
Fitted wires            5c2093b  clock tree  -0.96 ns   -5.92 ns   +0.05 ns   not run      not run  not read         Wire estimates and logic mapping
Kit mapping only        5c2093b  placement   -0.01 ns   -0.04 ns   not run    not run      not run  not read         Wire estimates and logic mapping
ABC &nf mapping         5c2093b  placement   -2.46 ns   -101.7 ns  not run    not run      not run  not read         Wire estimates and logic mapping
Clean run, closure RTL  3ad86fe  GDS         +0.087 ns  0          -0.235 ns  0            0        652,500          Whole sign-off from a clean checkout
Tree, divider at mux    af50d6d  clock tree  +0.10 ns   0          +0.05 ns   not run      not run  not read         Whole sign-off from a clean checkout
Clean run, flow fixes   af50d6d  GDS         +0.473 ns  0          -0.081 ns  0            0        649,820          Whole sign-off from a clean checkout
Pad margin 52 um        d751c32  global rt.  +0.36 ns   0          +0.02 ns   0            not run  not read         Whole sign-off from a clean checkout
East hold margin        d28c5fc  clock tree  +0.56 ns   0          +0.14 ns   not run      not run  not read         Whole sign-off from a clean checkout
ECO hold lists          83a2ed9  routed      +0.471 ns  0          +0.010 ns  not run      not run  not read         Whole sign-off from a clean checkout
Clean run, hold margin  2a00f70  GDS         +0.734 ns  0          +0.036 ns  0            0        654,160          Whole sign-off from a clean checkout
Tree, every buffer      47f7fc8  clock tree  +0.75 ns   0          +0.08 ns   not run      not run  not read         Whole sign-off from a clean checkout
Clean run, ECO stop     47f7fc8  routed      +0.553 ns  0          +0.030 ns  0            not run  not read         Whole sign-off from a clean checkout
Recorded run            c872f0b  GDS         +0.585 ns  0          +0.030 ns  0            0        654,352          Whole sign-off from a clean checkout
Release run, 1.0        3de6c47  GDS         +0.585 ns  0          +0.030 ns  0            0        654,352          Whole sign-off from a clean checkout
ECO trial, at register  tree     routed      -0.503 ns  -1.26 ns   +0.009 ns  not run      0        not read         Release 1.1: interrupt on TMR_MISMATCH by ECO
ECO trial, at drivers   tree     routed      +0.256 ns  0          +0.010 ns  not run      0        not read         Release 1.1: interrupt on TMR_MISMATCH by ECO
ECO on 1.0, first       3eafee4  GDS         +0.316 ns  0          +0.029 ns  not run      0        not read         Release 1.1: interrupt on TMR_MISMATCH by ECO
ECO, fanout limit       acdb165  routed      +0.103 ns  0          +0.029 ns  not run      not run  not read         Release 1.1: interrupt on TMR_MISMATCH by ECO
Recorded run, 1.1       73405e2  GDS         +0.103 ns  0          +0.029 ns  not run      0        654,850          Release 1.1: interrupt on TMR_MISMATCH by ECO
Release run, 1.1        6d078de  GDS         +0.103 ns  0          +0.029 ns  not run      0        654,850          Release 1.1: interrupt on TMR_MISMATCH by ECO
1.0 and 1.1 rebuilt     7b4d94e  GDS         +0.585 ns  0          +0.030 ns  0            not run  not read         Revision B
Rev. B, first build     7b4d94e  global rt.  -0.16 ns   not read   -0.04 ns   0            not run  not read         Revision B
Rev. B, first build     7b4d94e  GDS         +0.041 ns  0          +0.084 ns  0            0        682,534          Revision B
Rev. B, setup kept      b629403  global rt.  +0.16 ns   not read   -0.04 ns   0            not run  not read         Revision B
Rev. B, second build    b629403  GDS         +0.232 ns  0          +0.082 ns  0            0        682,675          Revision B
Rev. B, 0.7 ns kept     b2b41d6  global rt.  +0.33 ns   not read   -0.15 ns   0            not run  not read         Revision B
Rev. B, third build     b2b41d6  GDS         +0.407 ns  0          +0.063 ns  0            0        679,551          Revision B
Rev. B, on VDD stacks   cb8c4aa  clock tree  +0.14 ns   0          +0.10 ns   not run      not run  not read         Revision B
Rev. B, on VDD stacks   cb8c4aa  global rt.  not read   not read   not read   GRT-0116     not run  not read         Revision B
Rev. B, GR by hand      cb8c4aa  global rt.  not read   not read   not read   0            not run  not read         Revision B
Rev. B, on VDD stacks   cb8c4aa  routed      +0.188 ns  0          +0.096 ns  0            not run  not read         Revision B
1.0 and 1.1 rebuilt     37e5148  GDS         +0.585 ns  0          +0.030 ns  0            not run  not read         Revision B
Rev. B, either stack    trial    clock tree  +0.14 ns   0          +0.10 ns   not run      not run  not read         Revision B
Rev. B, beside stacks   trial    clock tree  +0.16 ns   0          +0.09 ns   not run      not run  not read         Revision B
Rev. B, fed rails only  trial    clock tree  +0.14 ns   0          +0.10 ns   not run      not run  not read         Revision B
Rev. B, planned decaps  5a05c5b  global rt.  +0.33 ns   not read   -0.15 ns   0            not run  not read         Revision B
Rev. B, recorded run    5a05c5b  GDS         +0.392 ns  0          +0.064 ns  0            0        679,627          Revision B
1.0 and 1.1 rebuilt     266b2cf  routed      +0.585 ns  0          +0.030 ns  0            not run  not read         Revision B
Release run, 2.0        305ae44  GDS         +0.392 ns  0          +0.064 ns  0            0        679,627          Release 2.0: revision B
2.1, difference at D    7ceb9f8  global rt.  -0.798 ns  not read   +0.507 ns  not read     not run  679,627          Release 2.1: a change in metal alone
2.1, pin by depth       7ceb9f8  global rt.  +0.020 ns  not read   +0.513 ns  not read     not run  679,627          Release 2.1: a change in metal alone
2.1, pin by slack       15b359c  global rt.  +1.794 ns  not read   +0.174 ns  not read     not run  679,627          Release 2.1: a change in metal alone
2.1, first build        15b359c  GDS         +0.390 ns  0          +0.064 ns  not read     0        679,627          Release 2.1: a change in metal alone
1.0 and 1.1 rebuilt     1735e55  final       +0.585 ns  0          +0.030 ns  0            not run  not read         Release 2.1: a change in metal alone
Rev. B rebuilt          72737d3  final       +0.392 ns  0          +0.064 ns  0            not run  679,627          Release 2.1: a change in metal alone
2.1, recorded run       4e5694a  GDS         +0.390 ns  0          +0.064 ns  not read     0        679,627          Release 2.1: a change in metal alone
2.1, release, memory    ea6f74c  GDS         +0.390 ns  0          +0.064 ns  not read     stopped  679,627          Release 2.1: a change in metal alone
Release run, 2.1        0e31187  GDS         +0.390 ns  0          +0.064 ns  not read     0        679,627          Release 2.1: a change in metal alone
3.0 trial, rev. B       4adc559  placement   -0.82 ns   -268.5 ns  not run    not run      not run  not read         Release 3.0: a 150 MHz speed grade
3.0 trial placement     tree     placement   -0.02 ns   -0.07 ns   not run    not run      not run  574,154          Release 3.0: a 150 MHz speed grade
3.0 trial, tree         tree     clock tree  +0.05 ns   0          +0.09 ns   not run      not run  666,200          Release 3.0: a 150 MHz speed grade
3.0 trial, global rt.   tree     global rt.  +0.24 ns   0          +0.07 ns   0            not run  682,740          Release 3.0: a 150 MHz speed grade
3.0, first build        c0be852  GDS         +0.362 ns  0          -0.324 ns  0            not run  684,139          Release 3.0: a 150 MHz speed grade
3.0, recorded run       51bc5fb  GDS         +0.362 ns  0          +0.075 ns  0            0        684,727          Release 3.0: a 150 MHz speed grade
3.0, clock estimate     395efe2  GDS         +0.373 ns  0          +0.075 ns  0            0        684,673          Release 3.0: a 150 MHz speed grade
1.0 rebuilt             d394ce9  final       +0.585 ns  0          +0.030 ns  0            not run  not read         Release 3.0: a 150 MHz speed grade
3.0 tree rerouted       26f88e9  routed      not read   not read   not read   not read     not run  not read         Release 3.0: a 150 MHz speed grade
3.0, divider placed     e16d04f  GDS         +0.287 ns  0          +0.078 ns  0            0        684,105          Release 3.0: a 150 MHz speed grade
1.0 rebuilt             e16d04f  final       +0.585 ns  0          +0.030 ns  0            not run  not read         Release 3.0: a 150 MHz speed grade
Rev. B, 2.1 rebuilt     e16d04f  final       +0.392 ns  0          +0.064 ns  0            not run  679,627          Release 3.0: a 150 MHz speed grade
======================  =======  ==========  =========  =========  =========  ===========  =======  ===============  ============================================

The bad-repair clock tree ran with a scan stage that repaired with no constraints and buffered the clock nets, changed before commit b417fcb; its figures are from the stage's own session, both corners loaded. The trial route ran on the clock-tree database of commit a8604e9; the probe and the ECO stopped short of a database of their own, and the ECO's figures are with nominal extraction, both corners in one session. Rows marked ``tree`` ran from the working tree on four threads and are described in the record, the two at global route with the slow corner alone loaded (hold from the stage's own session); the timing-driven placement stopped with the timer's assertion. The clean runs' hold figures are the worst in any mode: on 4a48ce3 a shift path, with func and mbist met, on 3ad86fe the output hold of the east pads at the fast corner, with every register path met, and on af50d6d a path into the east port registers at the slow corner. The tree-stage row of af50d6d is the stage's own report with placement parasitics, from a build of the project checkout on the placed database of the run on 3ad86fe. The row of d751c32 is the global-route stage's own report, both corners loaded, from a build of the project checkout with the flow of af50d6d. The row of d28c5fc is the east hold stage's report at the slow corner alone, from its tree stage rerun on the placed database of the run on af50d6d. The row of 83a2ed9 is ``signoff run --only timing`` on the ECO database of that commit's flow, four threads, from the antenna database of the run on af50d6d. The ECO-stop row of 47f7fc8 is the two-corner extraction session after the ECO, whose reference check stopped that run (``eco is worse than antenna: setup 0.5528 against 0.5540``). The recorded run on c872f0b continued a clone of 47f7fc8 that had stopped at the ECO's reference check; its stages up to antenna repair are that clone's, from an empty build folder. The row of 47f7fc8 is the east hold stage's report at the slow corner alone, eight threads, from its tree stage rerun on the placed database of the run on 2a00f70. The first whole run's nine DRC markers were all density rules; the same database with the fill of commit 5a8d4a4 has none. The ECO rows are the two-corner extraction session that ends the ECO stage, on four threads from the working tree for the trials, which ran on the ECO database of 83a2ed9; the router left no violation in any of them. The first ECO on 1.0 reached GDS, and its sign-off run failed on fanout and on the frozen exception names, with DRC passed. The recorded run's row is the sign-off command's; the ECO adds no global route of its own, so no overflow is given. The revision B rows at global route are that stage's own report after its repair, both corners loaded; the first build's GDS row is its sign-off run without a record, whose global-route database was filled again by hand before detailed routing; the row of b2b41d6 ran on the tree of 8da1fe9. The rebuild of 1.0 and 1.1 on 7b4d94e ran no sign-off; its 1.0 and 1.1 final DEFs are byte-identical to those of the 1.1 release run, so its row gives 1.0's recorded figures. The revision B rows at the clock tree from cb8c4aa on are the tree stage's own report after its repair, placement parasitics, eight threads; their IR estimates are in the record. The rows marked ``trial`` ran from clones with commits that are not on main, described in the record. The global-route row of cb8c4aa stopped when the incremental routing after repair ended congested (``GRT-0116``), after a first pass without overflow. The row marked GR by hand is a full global route of the database that the stage had repaired, run by hand with the rest of the stage; its timing report left out the stage's exceptions on the east ports and is not given. The routed row of cb8c4aa continued that database through the flow's detailed routing, antenna and ECO stages and the final stage; its timing is the ECO stage's own report, extracted, both corners in one session, and it ran no sign-off but the power and IR steps. The rebuild of 1.0 and 1.1 on 37e5148 ran no sign-off; its final DEFs are byte-identical to those of the 1.1 release run. The rows of 5a05c5b ran the flow of that commit from the global-route stage on, with the third build's stages before it; the global-route row is the stage's own report after repair, both corners loaded, and the GDS row the recorded run's sign-off. The rebuild of 1.0 and 1.1 on 266b2cf ran from the global-route stage on, the earlier stages from the 37e5148 rebuild, and no sign-off; its final DEFs are byte-identical to those of the 1.1 release run, so its row gives 1.0's recorded figures. The rebuild of 1.0 on d394ce9 ran from an empty build folder to the final stage and no sign-off; its final DEF is byte-identical to that of the 2.1 release run, so its row gives 1.0's recorded figures. The release run of 2.0 rebuilt all three designs from an empty build folder; its row gives revision B's sign-off figures, and its 1.0 and 1.1 runs the figures of their release rows above.

The 2.1 rows at global route give the worst slack through the changed nets alone, from the timing check before detailed routing: the first two with placement parasitics on every net, the third with the global routes. Its first build ran at four threads on revision B's final database of the 2.0 release run. The first release run of 2.1, on ea6f74c, built all four designs, and its 2.1 sign-off run was ended by the kernel for want of memory before its DRC finished (DRC ``stopped``); its row gives the timing of the recorded run, whose final DEF it rebuilt. The release run on 0e31187 rebuilt all four designs from an empty build folder; its row gives 2.1's sign-off figures.

The 3.0 rows at placement, tree and global route are the stages' own reports, both corners loaded from the tree on; the first trial row is revision B's placed database of the 2.1 release run timed with the 6.666 ns constraints, and the trial rows marked ``tree`` ran the working tree before commit c0be852, with OpenROAD's mirroring in place of the project's. The first build's GDS row is a sign-off run without the bench, DRC and LVS, whose hold is the east output hold at the fast corner; the recorded run's row is the sign-off command's at 150 MHz. The row of 26f88e9 routed the tree-stage database of that commit's flow again, eight threads, to trace the clock insertion delay of 395efe2; only its clock arrivals were read. The row of e16d04f at GDS is that commit's recorded run at 150 MHz, rebuilt from the tree stage. The rebuild of 1.0 on e16d04f ran from its tree stage to the final stage and no sign-off; its final DEF is byte-identical to that of the 2.1 release run, so its row gives 1.0's recorded figures. The rebuild of revision B and 2.1 on e16d04f ran from an empty build folder to the final stage and no sign-off; its final DEFs are byte-identical to those of the 2.1 release run, so its row gives revision B's recorded figures.

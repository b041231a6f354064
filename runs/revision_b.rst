Revision B
==========

Revision B builds the 1.1 sources (the RTL and benches with the patches in eco/tmr_irq) through the 1.0 stages with ``REVISION=B``, into ``build/barbacena_rev_b``. It adds the spare cell stage (``flow/spares.tcl``) between detailed placement and the clock tree, the decap fill (``flow/row_fill.tcl``) in every row fill, the ``clock_trunk`` routing rule at global routing, and hold repair with a margin of 0.10 ns. Every build below ran on eight threads.

Spares and decaps
-----------------

The spare stage merges the standard-cell rows into eleven rectangles and places 91 groups, every point of the rows within about 100 um of one::

  spare groups: 91, 1092 spare cells and 364 tie cells, 22290 um2
  largest move from a grid point: 32.7 um
  farthest standard-cell point from a group: 101.1 um, at (372.0, 523.5) um, of 14080 points every 10 um on every third row

``flow/decap_neighbours.py`` drew each of the kit's 84 core cells beside ``sg13g2_decap_8`` and ``sg13g2_decap_4``, abutted and one site apart, on both sides, in both row orientations and mirrored (2,688 placements), and ran the kit's main and maximal DRC decks on it. Neither deck marked any pair, while a control pair of decaps 0.10 um apart gave two M1.b markers. No cell is therefore kept a site away from a decap. The decaps are placed before detailed routing, so the router sees their Metal1 strips.

``scripts/decap_report.py`` takes each decap's capacitance as the gate-oxide capacitance of its transistors, Cox W L, with the sizes from the kit's CDL netlist and Cox = epsroxo e0 / toxo from the kit's PSP model cards at the typical corner (15.41 fF/um2 for the NMOS, 17.53 fF/um2 for the PMOS). That gives 48.0 fF for ``sg13g2_decap_8`` and 24.0 fF for ``sg13g2_decap_4``. It is an upper bound: the small-signal capacitance at the supply is lower, by depletion and inversion charge.

First build
-----------

The first build ran from the project checkout on commit 7b4d94e.

- The clock trunk walk first stopped at the clock gate. The database marks ``sg13g2_slgcp_1`` sequential, while its Liberty has no ``ff`` or ``latch`` group, so the gated ``report_clk`` tree (40 nets) got no rule. ``scripts/clock_rule.py``, run on a copy of 1.0 rerouted with the rule, found it. The walk now passes the clock gates (commit 7b4d94e).
- The plain fill overlapped the decaps (``DPL-0033 FILLER_9_990 overlaps DECAP_890``): ``filler_placement`` reads the database again only when the placer holds no cells, and repair had run ``detailed_placement`` earlier in the session. ``fill_rows`` now runs ``check_placement`` between the decaps and the plain fill (commit 27c4518). The global-route database of this build was filled again by hand with the corrected script before detailed routing.
- Hold repair at global routing found 447 endpoints (204 on 1.0), inserted 413 delay cells and took about an hour. It put delay cells on paths that were also setup-critical, often right after the start point, and setup after the repair read -0.16 ns there (+0.29 ns on 1.0). After extraction the worst setup slack was +0.041 ns at an SRAM enable pin (``u_bank_gen[0].u_sram1`` ``A_MEN``) with six ``sg13g2_dlygate4sd3_1`` cells on the path, three of them behind the start point ``t0_bin[4]``; the next paths, into ``t3_count`` of bank 5, also carried six delay cells.
- After the antenna repair the rows are filled again and routed incrementally. The first pass left 1,369 violations, where 1.0 left 238, and the stage took 18 minutes, against 4 for 1.0 in the build of 7b4d94e. A trial that only refilled the routed database and ran one pass left 1,146 markers, every one a Metal1 spacing between a trunk net and the pins of its own clock buffer (``clknet_far_33_1`` beside ``clkbuf_far_33_2``). The likely cause is that the incremental pass holds the trunk to the rule's spacing at the pins where the first routing had narrowed it to the default; this was not examined further. The router cleared them all, so the rule stays on Metal1.

The sign-off run of this database (``signoff run signoff/barbacena_rev_b.toml``, no record yet) ended ``SIGNOFF FAIL barbacena_rev_b: 28 passed; failed: goals, record``. LVS (with 65,175 decaps) and the full DRC deck passed, and so did routing, antennas, equivalence, crossings, electrical, clocks, power and IR against the limits. The goals failed on setup (+0.041 ns against +0.30 ns) and on IR drop (0.440% against 0.4202%, on VDD in the spine beside the lower right SRAM, at (1187, 696) um); hold met its goal at +0.084 ns. On its final database ``scripts/clock_rule.py`` passed (444 trunk nets with the rule and no leaf net, no place closer than twice the default spacing outside 2,465 places at the trunk's own pins), and so did the scan flush and capture of every chain, the netlist BIST and upsets, the four-state check, TopMetal2 spacing and utilization (0.51991). ``make rev-b-clock-density`` failed: seven clock cells in one 40 um square at (895, 1208) um, though the tree stage had left six.

Two changes followed. Hold repair in revision B keeps the setup margin of its stage, 0.8 ns after the tree and 0.4 ns at global routing, and the ECO stage repairs hold to 0.06 ns on the extracted wires without taking setup below 0.30 ns (commit b629403). The tree stage fixes the clock cells where the spreading leaves them (commit 8da1fe9).

Second build
------------

The second build ran the flow of commit b629403: the stages up to the spare cells in the project checkout, whose content stamps equal that commit's, and the rest in a clone of b629403 with an empty folder for those stages. Hold repair at global routing found the same 447 endpoints as the first build, but with 0.4 ns of setup kept it inserted 207 delay cells instead of 413, and setup there read +0.16 ns after repair instead of -0.16 ns. The router left no violation in any stage. After antenna repair the extracted setup slack was +0.264 ns and hold +0.082 ns; the ECO stage left +0.232 ns and +0.082 ns.

``signoff run signoff/barbacena_rev_b.toml --record`` on its final database ended ``SIGNOFF FAIL barbacena_rev_b: 28 passed; failed: goals``. The third build's recorded run replaced the rows that it wrote into runs/signoff.csv::

  PASS  lvs          22 of 22 items passed, 1191 s
  PASS  drc          3 of 3 items passed, 1907 s
  FAIL  goals        5 of 7 items passed, 0 s
          fail setup_slack_ns: 0.23195 (at least 0.3)
          fail ir_drop_pct: 0.44017 (at most 0.4202)

=========================================  ===============================  ===============================
Figure                                     First build (7b4d94e)            Second build (b629403)
=========================================  ===============================  ===============================
Setup slack, slow corner                   +0.041 ns (``A_MEN``, bank 0)    +0.232 ns (``rd_data[5]``)
Hold slack, fast corner                    +0.084 ns                        +0.082 ns
IR drop, VDD / VSS                         0.440% / 0.329%                  0.440% / 0.329%
Clock insertion / skew, slow corner        not run                          3.176 ns / 0.401 ns
Clock cells in the densest 40 um square    7                                7
Decaps                                     65,175, 2,883 pF                 65,164, 2,883 pF
Cell area without SRAMs                    682,534 um2                      682,675 um2
Power on the virus workload                140.07 mW                        140.08 mW
=========================================  ===============================  ===============================

On that database every project script passed but two: the scan flush and capture of every chain, the netlist BIST (``BIST_RESULT`` 0000 clean, 0080 with the planted fault, 10,271 cycles), the netlist upsets with ``irq`` (12 upsets, and the interrupt checked with bit 2 set and in the cycle of the clearing write), the RTL upsets, reset skew and interrupt tests, the four-state check, the east latency (9 cycles), the clock tree within 1.0's bounds, TopMetal2 spacing, utilization (0.51991) and the clock rule check (444 trunk nets, 2,478 places at their own pins exempt) passed. ``make rev-b-clock-density`` failed with seven clock cells in one 40 um square, and ``make rev-b-ir-maps`` on the VDD bound.

The decap report gives 2,882.7 pF in all, 1.24 nF/mm2 of core. The 200 um window around the worst VDD point, (1187, 696) um, holds 911 decaps and 39.38 pF (1.37% of the total), and the one around the worst VSS point, (1289, 2029) um, 437 decaps and 17.64 pF (0.61%). The VDD window lies in the spine, where the logic leaves fewer gaps.

The IR miss is a shift of the hot spot, not a rise of the drop. Against 1.0's drop map, 100 um squares of the lower spine drop up to 0.6 mV more and those of the upper spine up to 0.6 mV less, with a median change of -0.06 mV, and the total power is the same (140.1 against 140.2 mW). Revision B keeps 1.0's grid, so the remedy lies in the placement of the lower spine; none was tried in this run.

The spare cell gates were run on the bad inputs that ``tests/cases/spares/bad_inputs.tcl`` makes from this run's spare database, and each failed::

  FAIL func: check_setup reports problems
    extra_flop/CLK                                     (flow/check_flow.tcl, STAGE=unlisted_flop)
  FAIL func: check_setup reports problems
    spare_0_sdfrbpq_0/CLK                              (flow/check_flow.tcl, STAGE=untied_clock)
  FAIL 1 scan flops on no chain, such as extra_flop    (flow/check_floorplan.tcl, STAGE=unlisted_flop)
  utilization: FAIL (starting utilization 0.52948 is not 0.52 within -0.00020)

The scan checks were seen to fail on the development copy the same way: ``error: 1 flops of the netlist are on no chain`` on ``unlisted_flop.v``, and ``error: the chain list holds the spare flop spare_0_sdfrbpq_0`` on ``scan_chains_with_spare.txt``.

Release 1.0 and 1.1 unchanged
-----------------------------

``make final eco_final`` in a fresh clone of commit 7b4d94e, whose shared scripts carry revision B's steps behind the setting, built 1.0 and the 1.1 ECO from an empty folder on eight threads. Both final DEFs are byte-identical to those of the 1.1 release run:

- 1.0: SHA-256 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f
- 1.1: SHA-256 c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11

The same build took the ECO stage without its start timing. Later commits change the shared scripts only inside revision B's branches; no whole run of 1.0 or 1.1 was made on them.

Third build
-----------

The third build ran the flow of commit b2b41d6 in a clone of it: the stages up to the spare cells are the recorded run's (equal content stamps), the tree stage fixed 1,358 clock cells after the spreading (commit 8da1fe9), and hold repair at global routing kept 0.7 ns of setup. That repair found 329 endpoints and inserted 161 delay cells in 31 minutes, against an hour on the first build, and setup there read +0.33 ns after repair with hold at -0.15 ns, both corners loaded. After antenna repair the extracted setup slack was +0.749 ns and hold +0.063 ns. The ECO stage's slew and sizing repair changed 81 cells and rerouted 157 nets, which left setup at +0.407 ns and hold at +0.063 ns; hold stayed above the stage's 0.06 ns, so no delay cell was added there. Global routing took 31 minutes, detailed routing 22, antenna repair 19 and the ECO stage 29.

This was the recorded run until the fourth build. ``signoff run signoff/barbacena_rev_b.toml --record`` on its final database ended ``SIGNOFF FAIL barbacena_rev_b: 28 passed; failed: goals`` and wrote the 16 rows of ``barbacena_rev_b`` into runs/signoff.csv::

  PASS  lvs          22 of 22 items passed, 1325 s
  PASS  drc          3 of 3 items passed, 2168 s
  FAIL  goals        6 of 7 items passed, 0 s
          fail ir_drop_pct: 0.43883 (at most 0.4202)

=========================================  ===============================  ===============================
Figure                                     Second build (b629403)           Recorded run (b2b41d6)
=========================================  ===============================  ===============================
Setup slack, slow corner                   +0.232 ns (``rd_data[5]``)       +0.407 ns (``lane1_fine[3]``)
Hold slack, fast corner                    +0.082 ns                        +0.063 ns (``B_ADDR[2]``, bank 3)
Recovery, slow / removal, fast             +0.759 / +0.314 ns               +0.689 / +0.320 ns
IR drop, VDD / VSS                         0.440% / 0.329%                  0.439% / 0.329%
Clock insertion / skew, slow corner        3.176 ns / 0.401 ns              3.195 ns / 0.400 ns
Clock cells in the densest 40 um square    7                                6
Decaps                                     65,164, 2,883 pF                 65,370, 2,891 pF
Cell area without SRAMs                    682,675 um2                      679,551 um2
Power on the virus workload                140.08 mW                        139.99 mW
=========================================  ===============================  ===============================

Every project script passed on the recorded run's final database but the IR map bound: the scan flush and capture of every chain (1,206, 1,205, 1,206 and 1,205 flip-flops), the netlist BIST, the netlist upsets with ``irq``, the RTL upsets, reset skew and interrupt tests, the four-state check, the east latency (9 cycles), the clock tree (3.195 ns and 0.400 ns at the slow corner, within 1.0's 3.204 and 0.565 ns), clock density (6), TopMetal2 spacing, utilization (0.51991) and the clock rule check (444 trunk nets, 2,497 places at their own pins exempt). ``make rev-b-ir-maps`` and ``make rev-b-ir-after`` failed on the VDD bound (0.4388% over 0.4202%). Before and after the hot-spot repair of the grid stage (``make rev-b-ir-before``, ``make rev-b-ir-after``) the worst VDD drop is 5.39 and 5.27 mV, both at (1180, 696) um, and the worst VSS drop 4.12 mV at (802, 1961) um and 3.95 mV at (1267, 2030) um; the maps are in ``build/barbacena_rev_b/ir``. The decap report gives 2,890.7 pF, 1.24 nF/mm2 of core; the 200 um window around the worst VDD point, (1180, 696) um, holds 992 decaps and 42.79 pF (1.48% of the total), and the one around the worst VSS point, (1267, 2030) um, 545 decaps and 22.70 pF (0.79%). ``make rev-b-handoff`` gathered 15 files with their manifest, the spare cell list among them.

The IR hot spots
----------------

The maps of the recorded run (``make rev-b-ir-after``, which runs ``signoff run signoff/barbacena_rev_b.toml --only power,ir`` on its final database) were read point by point against the grid and the power of each instance on the virus workload. The VDD map reads 3.5 to 4.9 mV in the core's 100 um squares, and its three worst points stand 0.4 to 0.7 mV above their surroundings, each on a ``sg13g2_buf_16`` of the clock tree:

=========================  ============================================  =========  ===========================================================
Worst VDD point            Clock cell (power on the virus workload)       Drop       Where on the rail
=========================  ============================================  =========  ===========================================================
(1180, 696) um             ``clkbuf_leaf_659_core_clk`` (22.2 uW)         5.27 mV    between the last VDD stack (1157 um) and the SRAM halo (1192 um)
(1223, 869) um             ``clkbuf_7_38_0_core_clk`` (44.7 uW)           5.26 mV    in a channel row, between the VDD stacks at 1207 and 1257 um
(1188, 2131) um            ``clkbuf_leaf_412_core_clk`` (23.9 uW)         5.12 mV    between the last VDD stack and the SRAM halo
=========================  ============================================  =========  ===========================================================

A flip-flop draws about 6 uW there, and most logic cells almost nothing. 1.0's worst point, 5.04 mV at (1180, 1913) um, lies on the same kind of rail stretch with three ``sg13g2_buf_16`` (45.7, 24.1 and 25.1 uW) on it. The VDD rail of a row joins the VDD straps through a via stack every 50 um; beyond the last stack before an SRAM halo it is fed from one side only, over 35 um at the first and third points.

The steps are larger than the rail can give. At (1180, 696) um the map reads 4.545 mV at x = 1166.6 um and 5.260 mV at 1167.8 um on the same rail, which carries the buffer's 18.5 uA there: 0.72 mV over 1.2 um of a 0.44 um Metal1 line asks for about 39 ohm, where the line has 0.37 ohm. The solver's current file routes the rail's current at these places through the VDD pin stubs of the cells above and below the rail. At (1223, 869) um it passes between the stub of ``DECAP_16748`` (x 1217.345 to 1217.605 um) and that of the NAND2 ``_43928_`` in the row above (x 1217.600 to 1217.860 um), which overlap by 5 nm inside the rail. The same database with its 65,370 decaps taken out (a copy written by OpenROAD, judged by ``signoff run signoff/barbacena_rev_b.toml --only power,ir -D layout=final_without_decaps``) reads 0.4085% (4.90 mV) on VDD, at a clock buffer again (``clkbuf_7_120_0_core_clk``, on the stretch beyond the last stack), and 0.3415% (4.10 mV) on VSS, against 0.4388% and 0.3290% with them. Its power is 139.95 mW against 139.99 mW: the decaps leak 0.048 mW in all. Cell by cell, between the voltage files of the two sign-off runs (``build/signoff/rev_b_ir_after`` and ``build/signoff/rev_b_ir_without_decaps``), the decaps lower the median drop by 0.09 mV, as metal added beside the rail should, while 309 of 78,372 cells, in 51 squares of 50 um, read 0.2 to 0.7 mV more. The steps are thus those of the solver's network at the pin stubs, most of them a decap's, and not of the rail. Why, the solver's code showed afterwards (`The solver's rail slices`_).

Attempts at the IR goal
-----------------------

Each attempt moved the clock cells, the largest currents of the core, in the tree stage, before they are fixed. Each was judged first by an estimate: the tree stage's database, filled as global routing fills it (decaps, then plain fillers), mapped by OpenROAD's grid solver through the IR script that the recorded run's sign-off had written for its final database (the sources on the pads, layer resistances and the recorded run's instance powers), pointed at the filled database instead; these estimates ran outside the project and are not part of it. On the recorded run's own tree-stage database that estimate reads 5.24 mV VDD and 3.92 mV VSS, against 5.27 and 3.95 mV on its final database. The goal is 5.04 mV VDD and 4.19 mV VSS (0.4202% and 0.3488% of 1.2 V).

#. A probe on the recorded final database, with the same script, without legalization: 64 of its 1,358 clock cells stood on a one-sided rail stretch. Moved into the two-sided part of their rows, the map lost the spikes at (1180, 696) and (1188, 2131) um and kept the one in the channel row, 5.26 mV, where the buffer lies between two stacks.
#. Commit cb8c4aa: every clock cell set over a VDD stack of its rails, or of a row up to three away, within 60 um and with at most six in a 40 um square, then fixed. The tree stage moved 1,339 cells and found no spot for 6; setup before repair read -0.21 ns (-0.19 ns on b2b41d6) and +0.14 ns after it. The estimate read 4.79 mV VDD and 4.14 mV VSS, the VSS worst at a trunk ``sg13g2_buf_16`` over the VDD stack at 807 um, which lies on the VSS rail's one-sided stretch from the halo at 797 um to its first stack at 832 um. The build stopped in global routing: after repair, ``global_route -end_incremental`` ended ``GRT-0116 Global routing finished with congestion``, where the first pass had no overflow (hold repair found 452 endpoints, 329 on b2b41d6, and added 72 delay cells). The same stage, rerun by hand to save its database at that point, ended the same way, and a full global route of that database then had no overflow on any layer (Metal2 32.2% used, Metal3 28.6%): the congestion was the incremental pass's, which reroutes only the changed nets around all the others, and not a lack of tracks. That database, routed in full by hand and carried on with the rest of the stage, then went through the flow's detailed routing, antenna, ECO and final stages (eight threads, the clone of cb8c4aa). Detailed routing left no violation. Extracted setup read +0.194 ns after antenna repair and +0.188 ns after the ECO stage, against +0.749 and +0.407 ns on b2b41d6, and hold +0.096 ns, in the stages' own reports. ``make rev-b-ir-after`` on its final database read 0.4038% (4.85 mV) on VDD, within the goal, and 0.3507% (4.21 mV) on VSS at (799, 1961) um, over its goal of 0.3488% by 0.0019%, at the VSS rail end that the estimate had named. So the placement over the VDD stacks met the VDD goal, missed the VSS goal at a spot that it had itself made, and gave away 0.22 ns of setup against the recorded run, below the +0.30 ns goal. Commit 37e5148 took the change out again.
#. Over the nearest stack of either net, VDD or VSS (a trial commit, not on main): the estimate read 5.26 mV VDD at (1182, 695) um, where ``clkbuf_leaf_659_core_clk``, now over the VSS stack at 1182 um, stands on the VDD rail's one-sided stretch, the first spot of the recorded run. Stopped at global routing.
#. Abutting a VDD stack instead of sitting under it, and only where both rails are fed from both sides (trial commits, not on main): the tree stage moved 1,327 cells and found no spot for 9; the estimate read 5.11 mV VDD at ``clkbuf_leaf_104_core_clk`` (23.5 uW), which abuts the stack at 755 um and reads 0.73 mV above the cells at 756 um, across the stack's edge; the step lies between the buffer and the stack. Stopped after the tree stage.

A fifth placement, over a VDD stack only where both rails are fed from both sides under the cell (which would have kept the cell at (799, 1961) um off the VSS rail end), ran its tree stage (1,310 cells moved, 35 without a spot, after a first run with a fault in the trial script) and was set aside for the abutting placement above when cb8c4aa stopped at global routing. Estimated afterwards, it read 3.89 mV on VSS, within the goal, and 5.23 mV on VDD at ``clkbuf_leaf_659_core_clk``, the recorded run's first spot, which found no free spot over a stack within 60 um and three rows and stayed on the VDD rail end.

Each placement moved the spikes rather than removing them: wherever a clock cell's current must cross one of the solver's steps, it reads 0.4 to 0.7 mV above the map around it, and the steps lie at pin stubs that a placement of the clock cells does not control. After these attempts revision B's flow stayed that of the third build, and its IR goal stood open in signoff/pending with the reason ``tool:``, with ``make rev-b-ir-without-decaps`` standing in for it. That check stays among revision B's project checks: it takes the decaps out of a copy of the final database (``scripts/ir_without_decaps.tcl``), has the sign-off command map that copy (``--only power,ir``), and holds the map to 1.0's figures. The decaps draw 0.048 mW of leakage in all, 0.03% of the power, which the copy leaves out. It failed as it should on 1.0's final database, which has no decap (``final database without decaps: FAIL``).

Its run on the recorded run's database (the clone of b2b41d6 pulled to commit f4f9254)::

  removed 55085 sg13g2_decap_8
  removed 10285 sg13g2_decap_4
  VDD: worst drop 4.90 mV (0.408% of 1.2 V) at FILLER_409_1687 (1182.0, 1920.2) um; limit 19.20 mV
  VSS: worst drop 4.10 mV (0.342% of 1.2 V) at clkbuf_7_23_0_core_clk (803.3, 1228.9) um; limit 19.20 mV
  IR drop maps: PASS (every rail within 1.6%, VDD within its bound 0.4202%, VSS within its bound 0.3488%)

and ``make rev-b-ir-after`` on the final database of cb8c4aa carried on by hand::

  VDD: worst drop 4.85 mV (0.404% of 1.2 V) at DECAP_29086 (917.0, 1088.0) um; limit 19.20 mV
  VSS: worst drop 4.21 mV (0.351% of 1.2 V) at DECAP_57789 (799.0, 1961.4) um; limit 19.20 mV
  IR drop maps: FAIL (VSS 0.3507% over its bound 0.3488%)


The solver's rail slices
------------------------

The steps come from the way the IR solver models a layer. Its source (OpenROAD's ``psm``, ``src/psm/src/ir_network.cpp`` and ``shape.cpp`` in the public repository, read for this; the build installed here, 26Q2, was not compared line by line) merges every shape of a supply net on a layer, the cells' pin shapes among them, into polygons, and cuts each polygon into rectangles at every vertex. On Metal1, whose preferred direction is horizontal, the cuts are vertical, so a rail with the pin stubs of the cells above and below it falls apart into slices at every stub edge. Each slice gets a node at its centre and one at the middle of each edge that it shares with a neighbour, and a connection between two nodes is taken along whichever of x and y differs more, with the slice's extent across it as its width. A slice a few nm wide that joins a stub going down to a stub going up has its two shared edges about 0.7 um apart in y, so the solver reads about 280 squares of Metal1, some 40 ohm, across the rail where the metal has a small fraction of an ohm.

At (1223, 869) um this is the 5 nm slice between the stub of ``DECAP_16748`` (x 1217.345 to 1217.605 um, going down) and that of ``_43928_`` (x 1217.600 to 1217.860 um, going up), which matches the 39 ohm read off the map. Counted the same way over the recorded run's final database (a script outside the project that lists each rail's slices from the pin shapes and prices them as above), 55,568 slices read over 2 ohm: 46,156 with a decap stub on one side, and 9,412 between cells alone, which 1.0's rails have too. A slice is harmless when one stub ends before the other starts, since only rail lies between them.

Decaps planned around the slices
--------------------------------

The decaps are the one part of the rails that the flow chooses freely, so the fill was changed rather than the clock cells (commits ff2ed45 and 5a05c5b). ``fill_rows`` in revision B now indexes the supply stub edges of every placed cell by rail, and plans each gap by dynamic programming over its sites: each site either takes the start of a ``sg13g2_decap_8`` or ``sg13g2_decap_4``, plain or mirrored, or is left to the plain fill. A site left over costs 1, and a stub edge of the decap within 0.1 um of another edge on the same rail costs 10, unless one stub ends before the other starts. A gap that fits a decap takes at least one. The rows are planned from the bottom up, so each row's plan sees the decaps of the row below. The fill log prints the edges that it could not keep apart.

Each variant was estimated as before on the recorded run's tree-stage database (fill and maps outside the project; capacitance at 48 and 24 fF a decap):

=========================================================  ==========  ==========  =======================  ===========
Fill of the tree-stage database                            VDD worst   VSS worst   Slices over 2 ohm        Decaps
=========================================================  ==========  ==========  =======================  ===========
Left-justified, the recorded run's (b2b41d6)               5.24 mV     3.92 mV     54,537 (45,447 decap)    2,948 pF
Shift by the leftover sites and mirror, first fit          5.04 mV     4.16 mV     not counted              not counted
Planned, any near edge costs 10 (ff2ed45)                  4.70 mV     3.92 mV     15,553 (5,667 decap)     2,246 pF
Planned, as ff2ed45 and off a 7-site grid costs 3          4.71 mV     3.92 mV     15,021 (5,086 decap)     2,180 pF
Planned, a gap between stubs allowed (5a05c5b)             4.68 mV     3.91 mV     14,929 (5,581 decap)     2,472 pF
As 5a05c5b, a near edge costs 4                            4.94 mV     3.91 mV     not counted              not counted
=========================================================  ==========  ==========  =======================  ===========

The first fit left the decaps of two neighbouring rows, which tile empty stretches at their own phase, facing each other at 0.05 and 0.065 um. The plan of 5a05c5b keeps the VDD worst 0.36 mV under the goal of 5.04 mV at 84% of the left-justified fill's capacitance; a cost of 4 kept more decaps but left the VDD worst 0.10 mV under the goal, too close for the estimate's 0.03 mV error on the recorded run.

Fourth build
------------

The fourth build ran the flow of commit 5a05c5b in a clone of it, from the global-route stage on; the stages up to hold repair in shift are the third build's (equal content stamps), since the fill is first used at global routing. Global routing and its repair gave the third build's figures (+0.33 ns setup, -0.15 ns hold after repair, both corners loaded); its fill placed 77,964 decaps and logged 3,951 stub edges that it could not keep apart. Detailed routing left no violation. After antenna repair the extracted setup slack was +0.765 ns and hold +0.064 ns. The ECO stage's slew repair (52 slew and 6 fanout violations, 12 cells resized, 17 buffers) again took setup down, to +0.431 ns in the stage's own estimate, and the stage ended at +0.392 ns with hold at +0.064 ns; it changed 89 cells and rerouted 169 nets. Global routing took 64 minutes (the fill estimates above ran beside it), detailed routing 28, antenna repair 25 and the ECO stage 27.

This is the recorded run. ``signoff run signoff/barbacena_rev_b.toml --record`` on its final database, with signoff/pending emptied of the three IR rows, ended ``SIGNOFF PASS barbacena_rev_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and rewrote the rows of ``barbacena_rev_b`` in runs/signoff.csv::

  PASS  ir           2 of 2 items passed, 525 s
  PASS  lvs          22 of 22 items passed, 1694 s
  PASS  drc          3 of 3 items passed, 3029 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... setup_slack_ns=0.39157 hold_slack_ns=0.063967 ...
  SIGNOFF PASS barbacena_rev_b: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals item reads ``ir_drop_pct: 0.394 (at most 0.4202)``.

=========================================  ==================================  ==================================
Figure                                     Third build (b2b41d6)               Recorded run (5a05c5b)
=========================================  ==================================  ==================================
Setup slack, slow corner                   +0.407 ns (``lane1_fine[3]``)       +0.392 ns (``lane1_fine[3]``)
Hold slack, fast corner                    +0.063 ns (``B_ADDR[2]``, bank 3)   +0.064 ns (``B_ADDR[2]``, bank 3)
Recovery, slow / removal, fast             +0.689 / +0.320 ns                  +0.748 / +0.320 ns
IR drop, VDD / VSS                         0.439% / 0.329%                     0.394% / 0.329%
Clock insertion / skew, slow corner        3.195 ns / 0.400 ns                 3.192 ns / 0.404 ns
Clock cells in the densest 40 um square    6                                   6
Decaps                                     65,370, 2,891 pF                    77,895, 2,427 pF
Cell area without SRAMs                    679,551 um2                         679,627 um2
Power on the virus workload                139.99 mW                           139.98 mW
=========================================  ==================================  ==================================

Every project script passed on its final database (``make rev-b-scripts``, four threads): the scan flush and capture of every chain (1,206, 1,205, 1,206 and 1,205 flip-flops), the netlist BIST with its planted fault, the netlist upsets with ``irq``, the RTL upsets, reset skew and interrupt tests, the four-state check, the east latency (9 cycles), the clock tree (3.192 ns and 0.404 ns at the slow corner, within 1.0's 3.204 and 0.565 ns), clock density (6), TopMetal2 spacing, utilization (0.51991), the clock rule check (444 trunk nets, 2,491 places at their own pins exempt), the IR maps within 1.0's bounds, and the IR map without decaps. Before and after the hot-spot repair of the grid stage the worst VDD drop is 4.88 and 4.73 mV, both at (974.4, 778.1) um, and the worst VSS drop 4.12 mV at (802.1, 1961.4) um and 3.95 mV at (1265.8, 2029.9) um::

  VDD: worst drop 4.73 mV (0.394% of 1.2 V) at DECAP_12916 (974.4, 778.1) um; limit 19.20 mV
  VSS: worst drop 3.95 mV (0.329% of 1.2 V) at FILLER_438_1858 (1265.8, 2029.9) um; limit 19.20 mV
  IR drop maps: PASS (every rail within 1.6%, VDD within its bound 0.4202%, VSS within its bound 0.3488%)

The sign-off map's worst VDD point has moved from the clock buffers on the rail ends beside the SRAM halos to a decap in the spine's logic. The decap report gives 77,895 decaps (23,215 ``sg13g2_decap_8`` and 54,680 ``sg13g2_decap_4``), 2,426.5 pF, 1.04 nF/mm2 of core; the 200 um window around the worst VDD point holds 1,844 decaps and 54.48 pF (2.25% of the total), and the one around the worst VSS point 627 decaps and 18.98 pF (0.78%). The plan gave up 16% of the decap capacitance of the left-justified fill (2,891 pF in the third build) to keep the stub edges apart. Counted over the final database as above, 15,416 rail slices read over 2 ohm, 5,805 of them with a decap stub, against 46,156 with a decap stub in the third build. The map of the copy without decaps reads as before, 0.4084% on VDD and 0.3415% on VSS. ``make rev-b-image`` redrew doc/images/rev_b_spares.png from this build's final DEF, and ``make rev-b-handoff`` gathered the hand-off folder.

What is left
------------

Revision B meets every limit of the specification and every goal of its own in the recorded run on commit 5a05c5b, and every project script passes on that database. The release run of 2.0 on commit 305ae44 (*Release 2.0: revision B* among the runs) then built the three designs from a clean clone in one ``make signoff``, passed the three sign-offs and every project script, and gave revision B the same final DEF and netlist as this run. The IR solver still reads the slices between the cells' own stubs, which 1.0's rails have too, so its maps overstate the drop along the rails; the figures above are those maps. The ECO stage of revision B gave back 0.37 ns of setup in its slew and fanout repair in this build too (+0.765 ns after antenna repair, +0.392 ns after it). On the recorded run's worst path (``rd_gray[0]`` to ``lane1_fine[3]``) a ``sg13g2_buf_1`` that this repair inserted, ``fanout7173``, drives 0.155 pF with a 0.80 ns delay at the slow corner, where the antenna database had none on that path. The setup repair after it acts only on paths below zero slack, so it left the buffer at size 1. A setup repair there with a margin above the 0.30 ns goal would size such buffers up; it was not tried.

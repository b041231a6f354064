Release 3.0: a 150 MHz speed grade
==================================

Release 3.0 is release 2.1's function with ``clk`` at 6.666 ns, on a new full-layer base. Its source is the 2.1 copy (the 1.1 copy with eco/fifo_irq) with the patches of eco/speed_150 on top, and the flow builds it with ``REVISION=C`` into build/barbacena_150 (``make speed-build``): revision B's stages, spare groups, trunk rule and hold margin, with the core period taken from ``CORE_PERIOD``, the full decap fill, cell mirroring by name, and setup repair to a margin in the ECO stage.

Trial
-----

Synthesis of the 3.0 copy gave the 2.1 copy's netlist byte for byte: 30,819 cells, 2,092,167 um2 as Yosys counts it. The ABC script maps for least delay at the slow corner and takes no period, so the period reaches the flow at placement, where the repairs work to 6.666 ns. None of the cell area budget over the 2.1 copy was used, and the core stays revision B's, 1245.6 by 1871.1 um in a 1992 by 2620 um die.

The trial placed the copy on revision B's floorplan with scan flops, clock gates, 5% OCV and 225 ps of setup uncertainty in, eight threads, and read the slow corner with placement parasitics. As the starting point, revision B's placed database from the 2.1 release run was timed with the 6.666 ns constraints. Worst setup slack of each class of endpoint, in ns:

==================================  =====================  ================  =================
Class                               Revision B, 6.666 ns   3.0, placement    3.0, clock tree
==================================  =====================  ================  =================
SRAM read registers (``*_read``)    +0.525                 +0.513            +0.437
``rd_gray`` to ``lane*_fine``       -0.674                 +0.239            +0.857
SRAM enables from ``t0_bin``        +0.049                 +0.143            +0.074
``rd_data``                         -0.783                 +0.005            +0.613
Track loop                          -0.798                 -0.022            +0.548
Peak tracker (``peak_*``)           -0.823                 +0.021            +0.299
Increment loop (``t3_count``)       -0.720                 +0.017            +0.046
Fold                                -0.587                 +0.002            +0.107
Worst endpoint                      -0.82                  -0.02             +0.05
==================================  =====================  ================  =================

Every class came within 5% of the period (-0.33 ns) through the placement stage's own repair at the new period, which sized 427 gates and added 38 buffers (0.1% of the area); placed TNS was -0.07 ns. The SRAM read registers stand at the SRAM pins as in revision B, and the SRAM clock pins share the register tree (``-no_insertion_delay``), with no early SRAM clock. So eco/speed_150 holds no patch, and the 3.0 copy is the 2.1 copy.

The locked bench at 6.666 ns
----------------------------

The sign-off command runs the bench on Verilator 5.046, which takes ``$realtime`` as whole time units inside the product ``$realtime * 1000.0``: the generated code casts the time to an integer before the multiplication, and ``make realtime-case`` prints 3000 for 3.333 ns (3333 through a ``realtime`` variable). The bench's ``now_ps()`` is that product, so at 6.666 ns every run reads ``east_clk`` periods of 13 and 14 ns and fails::

  143.319 ns ERROR east_clk period 14.000 ns
  47704.895 ns ERROR east output launched at 47698.000 ns is 0.096 ns after a west edge: the east latency changed

At 7.5 ns the east period is a whole number of nanoseconds, so the fault does not show. The bench, coverage, mutants, netlist runs and bench goals of signoff/barbacena_150.toml stand in signoff/pending with 'tool:' reasons, and ``make speed-bench`` stands in: it builds a copy of the bench with that one expression written ``(0.0 + $realtime) * 1000.0`` and runs the twelve runs of eco/speed_150/design.json. Eleven pass, with the workload's figures at photons per cycle 1.0, none lost and 168 report cycles.

The twelfth, the BIST run, fails at 6.666 ns because of the bench::

  213640.261 ns ERROR report of dwell 1 differs (expected/read): best 4/2 peak_bin 111/155 peak_count 6/7 total[0] 694/677 ...
  ERROR report of dwell 0 was lost: the dwell ended after REPORT was cleared, but dwell 1 was taken
  ERROR first report after BIST is not dwell 0 with FIRST

Before BIST the bench clears ``REPORT`` and restarts marked traffic. The dwell that then runs offers its report about 669 cycles later, and the bench's BIST_START write, timed on the 100 ns SPI clock, takes effect about 199 cycles plus 3.48 us after the restart. At 6.666 ns the report is taken 52 cycles before BIST starts (cycle 14288 against 14340 from time 0, default seed). A datapath reset and a BIST run keep the report buffer and ``REPORT`` (*Barbacena-RC specification*, Resets and Memory BIST; *Barbacena-RC interface*, Where requests meet), so when dwell 0 after BIST ends, its report, which carries ``FIRST``, is dropped and counted in ``OVERRUN``, and the bench then reads the older report. The bench's model takes the buffer as free from the BIST start on and calls the older report a lost dwell 0. The first frame taken after BIST (index 12432, on the second ``west_clk`` edge after ``READY``), every dwell end and the 5,775 east photons checked agree with the model. With three seeds at each period, the run fails from 6.6 to 7.44 ns and passes from 7.46 ns up; at 7.5 ns it passes because the BIST write lands about 6 cycles before the report. In a copy of the bench, starting BIST 500 ns later made it fail at 7.5 ns, and clearing ``REPORT`` during the BIST made it pass from 6.6 to 7.5 ns. The chip does what the specification states, and the run cannot pass at 6.666 ns without a change to the locked bench, so it stays in signoff/pending as the listed miss of ``make speed-bench``.

One point the documents leave open, which does not cause the failure: a datapath reset discards the report of a dwell that has ended but not yet been offered. The RTL does so, and at 7.5 ns that report is neither taken nor counted.

Ports against 2.1
-----------------

``make port-compare`` runs every run of the locked bench, built as above, on the 2.1 copy and on the 3.0 copy at 6.666 ns with the seed that the bench takes from each test's name, samples ``east_clk``, ``east_valid``, ``east_phase0``, ``east_phase1``, ``spi_miso`` and ``irq`` (every output of the chip, read from its RTL) before each rising ``clk`` edge, and requires both traces and both benches' printed output to be equal::

  port comparison: PASS 12 runs, 1370010 clk edges, every output port equal at every edge; the bench itself fails run 8 on both copies alike

``make port-compare-bad`` applies tests/cases/speed_150/one_stage.patch (one more register stage ahead of the east port registers) to a third copy, whose twelve runs all pass the bench at 7.5 ns, and passes only when the comparison fails; it found 11 of the 12 runs differing, the first at edge 5944 (``east_phase0`` 8d against 00). Since eco/speed_150 holds no patch, there is no register-keeping patch for an equivalence proof against 2.1.

A placement that repeats
------------------------

Revision B read its mirroring from a record of an earlier run (flow/rev_b_mirrored.txt) because ``optimize_mirroring`` gave 16,767 to 16,770 mirrored cells on the same input. OpenROAD's ``OptimizeMirroring`` keeps the nets' boxes in an ``unordered_map`` keyed by ``dbNet*``, so it visits nets of equal length (17,493 of 36,793 on revision B's placement) in an order that follows their addresses, and its single greedy pass keeps flips that change nothing. Five runs of the placement stage on one copy of revision B's scan database gave four different databases; the two runs that also wrote the database just before the mirroring wrote it equal. In repeated sessions on the database before the mirroring, a preloaded allocator that shifted each block by a seeded amount moved the result between 16,767 and 16,769 cells; the last 881 nets, which repair creates, lie at different offsets from run to run.

Revision C mirrors with flow/mirroring.tcl in the placement, tree and shift-hold stages: cells by name, a flip kept only when it makes the cell's nets strictly shorter, supply nets and nets of over 100 pins left out as the tool does. It flipped 15,181 cells of revision B's placement in 2.5 to 4.2 s, with 316 um more wire than the tool's 2,095,600 um. At four threads, two fresh placement runs on the 3.0 scan database gave byte-identical databases and DEFs (``placed.odb`` 137a43a9..., DEF 6aace076...), with 15,236 cells flipped and placed slack 0.00 ns, and three on revision B's, one of them with the shifted allocator, gave one database too.

First whole build
-----------------

The first whole build ran ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of c0be852 at eight threads, with the three chains side by side. Its 1.0, 1.1, revision B and 2.1 final DEFs are byte-identical to those of the 2.1 release run (SHA-256 694c5d18..., c91a18ec..., 28358928... and 000bfdb9...), and 1.0 and 1.1 passed their sign-off again (``SIGNOFF PASS barbacena: 29 passed``, ``SIGNOFF PASS barbacena_tmr_irq: 30 passed``). Its 3.0 placed database is byte-identical to those of the two placement runs at four threads (137a43a9...), the third build to give it. The 3.0 chain took 2 h 35 min beside the other two, with global routing 37 min, detailed routing 34 min, antenna repair 31 min and the ECO stage 36 min.

=========================  ==================  ===================  ==================
Stage of 3.0               Setup WNS           Hold WNS             Cell area (um2)
=========================  ==================  ===================  ==================
Placement                  -0.02 ns            not timed            574,154
Clock tree                 -0.00 ns            +0.09 ns             667,214
Global route               +0.35 ns            +0.10 ns             683,796
Routed, extracted (ECO)    +0.3625 ns          +0.0754 ns           not read
=========================  ==================  ===================  ==================

Detailed routing ended with no violation. The fill placed 77,897 decaps in the ECO stage (41,847 ``sg13g2_decap_8`` and 36,191 ``sg13g2_decap_4`` in the trial's global-route database). A sign-off run of the final database without the bench, DRC and LVS found two faults, both since mended in the flow and the configuration::

  fail output_hold/func/fast_1p32V_m40C: -0.32417 ns (at least 0), core_east_phase1[2]$_DFF_PN0_/Q to east_phase1[2]; 18 of 20 endpoints miss, by 4.641 ns in all
  error run: the workload test=workload,period_ns=6.666 fails on the final netlist: BENCH FAIL, after: 143.319 ns ERROR east_clk period 14.000 ns

The tree stage puts two ``sg13g2_dlygate4sd3_1`` cells ahead of each east data pad for the port's hold, and its last setup repair, with both corners loaded, read the east outputs 1.6 ns short of setup (``east_phase1[7]``, 19 endpoints) and took out 32 of the 36 delay cells and sized the other four into plain buffers. At 7.5 ns those ports had more slack and the cells stayed. The ECO stage of revision C now counts the delay cells ahead of each east data pad and puts back the missing ones before its repairs, so the fix is a scripted stage on the routed database and leaves the earlier stages as they are.

The power check runs the workload on the final netlist at the SDC's period within 1%, 6.600 to 6.733 ns, and no period in that range gives ``east_clk`` a whole number of nanoseconds, so every run there fails on Verilator's ``$realtime`` fault. Power and IR of signoff/barbacena_150.toml therefore stand in signoff/pending with 'tool:' reasons. ``make speed-ir-scaled`` stands in: it takes the power and drop that signoff/barbacena_150_at_133.toml measures on the same database at 7.5 ns, scales the switched power by the clock rate (x1.1251) and the drop with it, and holds the result to the 1.6% limit; it fails on tests/cases/speed_150/ir_report_high.json (1.5% at 7.5 ns, 1.69% scaled).

Recorded run
------------

The database that was signed off is the first whole build up to antenna repair, with its stage stamps, and the ECO, final, GDS and views stages of commit 51bc5fb rebuilt on it at eight threads in the project checkout; the stamps of the earlier stages are equal for both commits, so ``make speed-build`` on 51bc5fb builds the same database. The ECO stage put back 36 delay cells, two ahead of each east data pad, rerouted 166 nets and read setup +0.3625 ns and hold +0.0747 ns in its extraction. The final DEF's SHA-256 is 73b03e40c173aa60e25f26bf5f751f4ca3469a1463171d18f9cffff2d496eb0d. ``signoff run --record`` of both configurations, side by side, ended::

  SIGNOFF OPEN barbacena_150 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals
  SIGNOFF PASS barbacena_150_at_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote their rows of runs/signoff.csv. At 150 MHz, with the locked limits compared:

==========================================  ==========================================================
Item                                        3.0 at 6.666 ns
==========================================  ==========================================================
Setup, slow corner                          +0.362 ns, SRAM read into ``b_read[16]`` (goal +0.10 ns)
Hold, fast corner                           +0.075 ns (goal +0.05 ns)
Recovery / removal                          +0.918 ns / +0.263 ns
East pads, output setup / hold              +2.983 ns (slow) / +0.167 ns (fast)
Port skew                                   0.317 ns (``west_clk``), 0.890 ns in shift
Clock pin slew, typical corner              52 ps
DRC (full deck) / LVS                       0 markers, 2,261 s / passed, 1,462 s
==========================================  ==========================================================

At 133.33 MHz the same database passed every check: setup +1.196 ns, hold +0.075 ns, power 140.4 mW, static drop 0.594% (7.13 mV) on VDD and 0.329% on VSS, coverage 98.6% of lines and 97.1% of branches, and the mutants at 96.7% and 95.0%. The worst setup path at 150 MHz is the class that the plan expected, the SRAM read registers, with 0.36 ns left of their 1.0 ns budget.

The project's checks on the final database, with the IR maps from the 133.33 MHz run: the scan flush and capture of the four chains (1,207, 1,206, 1,206 and 1,206 flip-flops), the netlist BIST with its planted fault, the netlist upsets with both interrupts, the RTL upsets (12, 8, 20 and 9 forced events, the bench built with ``now_ps()`` written out), the four-state check, the east latency (9 cycles), clock density (6), TopMetal2 spacing, utilization (0.51996), the clock rule (449 trunk nets) and the IR maps passed: 0.594% on VDD and 0.329% on VSS after the hot-spot repair, 0.603% and 0.346% before it, and 0.413% and 0.336% with the decaps taken out (revision B's copy without decaps read 0.408% and 0.342%). The locked netlist benches run at 7.5 ns with unit delays. ``make speed-ir-scaled`` read 0.668% on VDD at 157.9 mW, within 1.6%. The decap report gives 77,839 decaps and 2,869.8 pF, and the sign-off map's worst VDD point lies on a decap, as in revision B's planned fill (0.594% against revision B's 0.394%, the solver's rail slices between decap stubs). The clock tree check failed::

  clock arrivals at the slow corner, rising edge, latest arrival from the clk port
    registers on clk                    4285 pins  1.860 to 2.274 ns
    registers behind the clock gate      325 pins  1.768 to 2.477 ns
  clock tree at slow over 4676 sinks: FAIL (skew 0.709 ns over 0.6 ns)

In revision B the registers behind the report buffer's clock gate arrived from 1.893 to 2.130 ns. A dump of the gated sinks by net shows the two ends: ``report_image[284]`` hangs on a chain of five buffers that the tree stage adds for far pins (``clknet_far_70_5``, 2.477 ns) while the registers of the leaf beside it arrive at 2.038 ns, and ``report_image[168]``, ``[188]`` and ``[141]`` hang on fourth-level nets of the gated tree (1.768 to 1.783 ns). Every other gated sink lies between 1.880 and 2.044 ns. A change in the tree stage rebuilds 3.0 from the tree on, so the miss stands in signoff/pending with its figure.

Clock wire estimate
-------------------

The flow's estimates gave every clock net the kit's clock wire, 1.44812e-4 pF/um and 2.48603e-3 kohm/um, at every corner, while the signal wire and the layers carry capacitance fitted to the sign-off extraction and scaled by 1.12 at the slow corner and 0.88 at the fast one. Release 3.0 now takes its clock wire from the fitted layers, weighed by each layer's share of the clock length in the global routes of its tree, and scales the capacitance by corner. ``make speed-clock-wire-fit`` (flow/clock_wire_fit.tcl) routes the tree stage's database globally and weighs the layers; global routes overstate a short net's length by whole routing cells, so only the shares are taken from them. On the tree of commit 26f88e9::

  1388 clock nets
    Metal1        9842 um    4.5%
    Metal2       91030 um   42.1%
    Metal3       83470 um   38.6%
    Metal4       21629 um   10.0%
    Metal5       10433 um    4.8%
  clock wire resistance 2.1465e-03 kohm/um, capacitance 1.5414e-04 pF/um before the corner scale

The slow corner therefore sees 1.726e-4 pF/um, 19% over the kit's figure, and the fast corner 1.356e-4. The same fit on the rebuilt tree read 1.5412e-4 pF/um. Releases 1.0 to 2.1 keep the kit's figure, so their stages run the same commands as before. A rebuild of 1.0 from an empty build folder on commit d394ce9, eight threads, gave the final DEF of the 2.1 release run, 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f. Revision B, 1.1 and 2.1 were not rebuilt.

Commit 395efe2 rebuilt 3.0 from global placement at eight threads, since the estimate is an input of every stage from there on, in 3 h 21 min (global routing 39 min, detailed routing 47 min, antenna repair 46 min, the ECO stage 45 min). The placed database was 137a43a9... again, the fifth build to give it, because nothing before the tree times a clock net. The tree builder placed the same 1,381 clock cells, by name, cell and place, as the tree of 26f88e9 on the same placement; only the repairs after it changed (tree stage after repair: setup -0.03 ns and hold +0.10 ns, against -0.00 and +0.09 ns). The ECO stage again put back 36 east hold delay cells and read setup +0.3726 ns and hold +0.0751 ns in its extraction. The final DEF's SHA-256 is e3f553b049b330af20d7a7eb18a40fee3787b1d1857bb8da2bd89cf58619302d.

Clock insertion delay and core skew at the slow corner (``scripts/clock_tree.tcl``; the estimate with ``PARASITICS=placement``, which now reads the flow's own estimate):

======================================  ===================  ==================
Clock wire estimate                     Tree stage estimate  Extracted, final
======================================  ===================  ==================
Kit's, unscaled (tree of 26f88e9)       4.009 / 0.628 ns     3.453 / 0.709 ns
Fitted layers, scaled (395efe2)         4.051 / 0.641 ns     3.549 / 0.678 ns
======================================  ===================  ==================

The first row's extracted figures are those of the recorded run on 51bc5fb, whose tree stage had the same inputs. On the routed database of 395efe2 the extraction reads 3.548 / 0.677 ns, the new estimate 4.051 / 0.641 ns and the kit's 4.009 / 0.628 ns. The estimate puts every group of sinks 0.3 to 0.5 ns later than the extraction (ungated registers 2.259 to 2.680 ns against 1.868 to 2.285 ns), so the change moved the estimate 0.04 ns further from the extraction in insertion delay and 0.013 ns nearer in skew. The offset most likely lies ahead of the tree's leaves, where the estimate gives every net one resistance per micron, weighed by the short leaf nets on Metal2 and Metal3, while the long nets from the pad and the upper tree route higher (the 1,066 um ``core_clk`` net from the pad has 1,015 um on Metal4 in the global routes). This was not traced further.

The skew miss stays. The tree stage's own estimate already reads 0.641 ns, and its cells are the same with either estimate, so the balance of the gated tree does not come from the clock wire. The registers behind the report buffer's clock gate arrive from 1.784 to 2.462 ns and the ungated ones from 1.873 to 2.286 ns. Insertion delay now misses too, by 0.049 ns, at ``core_east_phase1[5]`` on the divided clock, behind the divider's chain of eight far-pin buffers and the east tree's chain of three. That path has the same cells at the tree stage in both builds; the next section traces the 0.096 ns over the earlier build.

``signoff run --record`` of both configurations on that database, side by side, ended::

  SIGNOFF OPEN barbacena_150 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS barbacena_150_at_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and renewed both rows of runs/signoff.csv. The open checks of barbacena_150 are the rows of the Verilator fault, which ``make realtime-case`` still shows (``product 3000, through a variable 3333, expected 3333``).

==========================================  =====================  =====================
Item                                        Build from 51bc5fb     Build from 395efe2
==========================================  =====================  =====================
Setup at 6.666 ns, slow corner              +0.362 ns              +0.373 ns
Hold, fast corner                           +0.075 ns              +0.075 ns
Recovery / removal                          +0.918 / +0.263 ns     +0.936 / +0.267 ns
East pads, output setup / hold              +2.983 / +0.167 ns     +3.031 / +0.168 ns
Port skew, ``west_clk`` / shift             0.317 / 0.890 ns       0.325 / 0.903 ns
Setup at 7.5 ns                             +1.196 ns              +1.207 ns
Power at 133.33 MHz                         140.4 mW               140.4 mW
IR drop, VDD / VSS, after repair            0.594% / 0.329%        0.594% / 0.329%
Decaps                                      77,839, 2,869.8 pF     77,818, 2,870.9 pF
DRC (full deck) / LVS                       0, 2,261 s / passed    0, 3,690 s / passed
==========================================  =====================  =====================

The worst setup path is still the SRAM read into ``b_read[16]``. ``make speed-ir-scaled`` read 0.6686% at 157.93 mW. The project checks on the final database passed except the clock tree: scan flush and capture, the netlist BIST, the netlist and RTL upsets, the four-state check, the east latency (9 cycles), clock density (6), utilization (0.51996), TopMetal2 spacing, the clock rule (449 trunk nets), the decap report and the IR maps before the hot-spot repair (0.603% and 0.347%), after it, and with the decaps taken out (0.413% and 0.335%).

Divided clock insertion delay
-----------------------------

The build from 395efe2 missed the 3.5 ns insertion bound at ``core_east_phase1[5]``, 0.096 ns later than the recorded run on 51bc5fb. To find where, the tree stage's database of 26f88e9 was routed again with that commit's flow (hold stages, global and detailed routing, eight threads) outside the project, and both routed databases were extracted with the flow's nominal rules and timed at the slow corner. That sink's latest clock arrival read 3.449 ns in the first and 3.548 ns in the second. Stage by stage, 0.084 ns of the 0.099 ns lies in the east divider (``slot_phase``) and the east clock mux behind it::

  routed again, flow of 26f88e9
     Cap    Slew   Delay    Time
   0.026   0.183   0.428   2.337 ^ u_core.slot_phase$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.018   0.097   0.279   2.616 ^ u_core.u_east_output.u_east_clock_mux.u_cell/X (sg13g2_mux2_2)
  routed, 395efe2
   0.039   0.258   0.484   2.410 ^ u_core.slot_phase$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.018   0.103   0.308   2.717 ^ u_core.u_east_output.u_east_clock_mux.u_cell/X (sg13g2_mux2_2)

The divider's net is held from repair, and a size-1 flop drives it. Besides the mux it feeds the buffer of the divider's data loads, 166 um away, and it was 191 um long in the first layout, nearly all on Metal2, and 202 um in the second, 139 um of them on Metal4, where it carried half as much capacitance again. Its global routes already differed (Metal2 202 um against Metal4 151 um and Metal2 79 um), while every tree net on the path came within 12 um of its length in the first layout. The other 0.015 ns lies ahead of the root buffer, where the 1.1 mm net from the pad came 18 um longer (0.144 against 0.140 pF); it acts on every sink alike.

The tree stage meant to keep that net short: it moves the divider and the buffer beside the east clock mux, a row apart, before legalization. Since the builder leaves the mux 15 um outside the core's east edge, legalization then moved the mux into the core and the divider and the buffer about 80 um either side of it, in both builds. Commit e16d04f places the two beside the legalized mux in revision C and legalizes again, so the net spans 17.8 um whatever its route. At the tree stage, on placement parasitics, the latest divided sink moved from 4.051 to 3.795 ns, the core sinks kept their arrivals (skew 0.641 ns) and setup after repair went from -0.03 to +0.10 ns. The change is in revision C's branch of flow/cts.tcl; releases 1.0 to 2.1 run the same commands as before.

Commit e16d04f rebuilt 3.0 from the tree stage at eight threads in 3 h 16 min (global routing 38 min, detailed routing 48 min, antenna repair 49 min, the ECO stage 49 min). The tree stage logged ``east divider net u_core.slot_phase spans 17.8 um`` and placed the same divider clock hookup as before (``clock pin moved from 2.29 ns to net clknet_2_0_0_core_clk``). Its setup after repair read +0.10 ns, and global routing +0.31 ns after its repair, against -0.03 and -0.04 ns in the build from 395efe2. The ECO stage again put back 36 east hold delay cells, rerouted 418 nets and read setup +0.260 ns (recovery; ``clk`` +0.287 ns) and hold +0.078 ns in its extraction, against +0.374 ns before it. The final DEF's SHA-256 is 955644b8476b99a5046ee9b330bddad838666ab7a37fa1b1435143aaa6f9b109. In the final database the divider's net is 36 um long and carries 0.011 pF, and the divider and mux now take 0.583 ns from the divider's clock pin to the mux output::

     Cap    Slew   Delay    Time
   0.011   0.096   0.344   2.261 ^ u_core.slot_phase$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.018   0.099   0.238   2.500 ^ u_core.u_east_output.u_east_clock_mux.u_cell/X (sg13g2_mux2_2)

``make speed-clock-tree`` on that database::

  clock arrivals at the slow corner, rising edge, latest arrival from the clk port
    registers on clk                    4285 pins  1.859 to 2.269 ns
    registers behind the clock gate      325 pins  1.775 to 2.448 ns
    registers on the divided clock        18 pins  2.997 to 3.330 ns
    SRAM clock pins                       48 pins  1.986 to 2.266 ns
  clock tree at slow over 4676 sinks: FAIL (skew 0.673 ns over 0.6 ns)

Slow corner, extracted with the flow's nominal rules; the last column is the time from the divider's clock pin to the mux output on the latest sink's path:

=========================================  ==============  =========  ==========================  ===================
Layout                                     Insertion       Core skew  Latest sink                 Divider and mux
=========================================  ==============  =========  ==========================  ===================
Recorded run on 51bc5fb, final             3.453 ns        0.709 ns   not recorded                not recorded
Tree of 26f88e9 routed again, routed       3.449 ns        0.708 ns   ``core_east_phase1[5]``     0.707 ns
Build from 395efe2, routed                 3.548 ns        0.677 ns   ``core_east_phase1[5]``     0.791 ns
Build from 395efe2, final                  3.549 ns        0.678 ns   ``core_east_phase1[5]``     0.788 ns
Build from e16d04f, routed                 3.320 ns        0.667 ns   ``core_east_phase1[5]``     not read
Build from e16d04f, final                  3.330 ns        0.673 ns   ``core_east_phase1[5]``     0.583 ns
=========================================  ==============  =========  ==========================  ===================

Insertion delay is within 3.5 ns again, by 0.170 ns, with the fitted and corner-scaled clock wire estimate kept. The latest sink is the same register at the end of the east tree's three-buffer chain, and the skew miss is 0.005 ns smaller. A rebuild of 1.0 from its tree stage on commit e16d04f, eight threads, gave its released final DEF, 694c5d1888fad915c20e84d8a7127f1a6a2069aa21650f84547d699f6cc4720f. On that build the 1.1 stages of the same commit (eight threads, 17 min) gave 1.1's released final DEF, c91a18ecdfcfb2211c4e02589dd7d05195d4abb1a55b37a10be1ff242d4d7f11. ``make fifo-final`` on commit e16d04f in a clean clone with an empty build folder (eight threads, 4 h 01 min) rebuilt revision B from synthesis and the 2.1 change on it, and gave their released final DEFs, 28358928331b4e851c2fb7e77bbceebe7dec5cbc8ef9d77ba3449417bbafd731 and 000bfdb9b0317ab36832c2c947d2dc55beae9f938110705ddb2f7c312b8b5a3d. Commit a8d9332 after these runs changes only comments in flow/cts.tcl.

``signoff run --record`` of both configurations on the database of e16d04f, side by side, ended::

  SIGNOFF OPEN barbacena_150 (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS barbacena_150_at_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and renewed both rows of runs/signoff.csv. The open checks of barbacena_150 are again the rows of the Verilator fault; every other check, among them slack, clocks, DRC with the full deck, LVS, antennas and routing, passed, and the goals of setup (+0.10 ns), hold (+0.05 ns) and die area were met.

==========================================  =====================  =====================
Item                                        Build from 395efe2     Build from e16d04f
==========================================  =====================  =====================
Setup at 6.666 ns, slow corner              +0.373 ns              +0.287 ns
Hold, fast corner                           +0.075 ns              +0.078 ns
Recovery / removal                          +0.936 / +0.267 ns     +0.446 / +0.228 ns
East pads, output setup / hold              +3.031 / +0.168 ns     +2.874 / +0.140 ns
Port skew, ``west_clk`` / shift             0.325 / 0.903 ns       0.328 / 0.894 ns
Setup at 7.5 ns                             +1.207 ns              +1.121 ns
Power at 133.33 MHz                         140.4 mW               140.4 mW
IR drop, VDD / VSS, after repair            0.594% / 0.329%        0.594% / 0.329%
Decaps                                      77,818, 2,870.9 pF     77,929, 2,873.6 pF
DRC (full deck) / LVS                       0, 3,690 s / passed    0, 3,974 s / passed
==========================================  =====================  =====================

The worst setup path at 6.666 ns is now ``dp_clear`` into ``result_peak_bin[3]`` between core registers, 0.086 ns less than before and 0.187 ns above the 0.10 ns goal; the worst recovery path runs from a bank's reset stage (``released[2]``) to a bank counter's reset pin. Why these two paths lost slack in the new layout was not traced. The clock pins' slew is at most 52 ps at the typical corner. ``make speed-ir-scaled`` read 0.6681% at 157.92 mW. The project checks on the final database passed except the clock tree's skew: scan flush and capture of chains of 1,207, 1,206, 1,206 and 1,206 flip-flops, the netlist BIST (0000 clean, 0080 with the planted fault, 10,271 cycles), the netlist upsets (12 upsets, ``TMR_MISMATCH`` 1, the ``FIFO_OVERFLOW`` interrupt checked) and the RTL upsets, the four-state check, the east latency (9 cycles), clock density (6), utilization (0.51996), TopMetal2 spacing, the clock rule (449 trunk nets, none closer than the rule outside 2,497 places at their own pins), the decap report, and the IR maps before the hot-spot repair (0.603% and 0.347%), after it (0.594% and 0.329%) and with the decaps taken out (0.463% and 0.336%).

What failed or was left out
---------------------------

The first whole build was stopped by hand after its revision B and 2.1 sign-off runs had passed LVS (1,672 and 1,690 s) and started DRC with the full deck, so that the 3.0 pair ran on the mended database; memory use then reached 47,854 MB with four sign-off runs side by side, and the two older runs were ended before their DRC finished. Their final DEFs are those of the 2.1 release run. The project checks of 1.0 and 1.1 in that build passed (28 checks); those of revision B and 2.1 did not run. No release run of 3.0 has been made, and the whole ``make signoff`` with its three chains has not run to its end, so its time is not known; the 3.0 chain alone took 2 h 35 min beside the other two.

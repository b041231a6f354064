Layout measurement scripts
==========================

Five scripts measure the layout targets that ``signoff`` does not judge. They read the final database, GDS and sign-off IR run by default, print their progress and figures, and end with a PASS or FAIL line. Each exits non-zero on a miss, and also when it cannot measure (a missing or unreadable file, an empty result or a crash). None of the final inputs exists yet. The runs below are development runs on the first routed database and on earlier ones, and each script was also run once on a bad input to show that it fails.

How each target is measured
---------------------------

``scripts/clock_tree.tcl`` runs one corner a session (``CORNER=slow`` or ``fast``), because with both corners loaded the divided clock takes the slow latency up to its divider. It reads the functional constraints with clocks propagated and takes the latest rising arrival, late derate included, at every sink of the ``clk`` tree. The sinks are the clock pins of every register of ``clk``, those behind the report clock gate, the east port registers on the divided clock, and all four clock pins of each SRAM (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``). The clock gate's own clock pin is not a sink. The east registers count in the insertion limit, which includes the divider, and have a skew limit of their own: the divided clock is a clock of its own behind the divider flop, its clock-to-output and the east clock mux, and sign-off times the paths between it and ``clk``. The spread over both clocks together is printed for information. The first version of the script held the east registers to the ``clk`` skew as well, and the rows below with the routed database were made with it. The limits (3.5 ns insertion, 0.6 ns skew) are judged at the slow corner, and the fast corner's figures are only reported. By default, parasitics are extracted from the routing with the flow's nominal rules, written to a SPEF and read back. ``extract_parasitics`` alone leaves the timer unannotated, which was seen on a small routed block. ``PARASITICS=FILE.spef`` reads a SPEF instead. ``PARASITICS=placement`` estimates parasitics from placement and marks the run as development only. The script fails if any clock net driven by a cell has no parasitics.

``scripts/clock_density.tcl`` counts every cell that drives a clock net, registers excluded. Such a cell either has an output that carries a clock in the timer (mode ``func``) and drives a load, drives a net marked as a clock net, or sits between the divider and the divided clock's source pin. The clock gate therefore counts, and so does the divider's fanout buffer. The tree's dummy loads do not count, because they drive nothing, but the densest square with them is printed for information. Squares of 40 um may lie anywhere, and a cell lies in a square when its centre does, edges included.

``scripts/utilization.tcl`` reads the cell and SRAM areas from the floorplan log and the core from the database, and checks that the core and SRAM area are those the floorplan made. The floorplan divides the areas by 0.52 and by a height of whole rows, then rounds the width up to whole sites. The starting utilization must therefore lie between 0.52 less 0.52 times one site (0.48 um) over the core width, about 0.0002, and 0.52. The final figures count standard cells without fill and decap, with and without the SRAMs.

``scripts/topmetal2_spacing.py`` merges layer 134/0 (TopMetal2 drawing in the kit's layer map) over the whole hierarchy, pads and SRAMs included. It finds the parts wider than 5 um by shrinking by 2.5 um and growing back. It then takes every facing pair of edges under 5 um apart (projection metric, notches included) where one edge bounds a wide part. Finally it joins the gaps between the pairs, so that a run broken by a jog counts whole, and reports each gap over 50 um long. Fill (134/22) is not checked, as in the kit's own rule.

``scripts/ir_maps.py`` reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of a sign-off run made with ``--only power,ir``. They are OpenROAD's voltage files, one row per supply pin (``Instance,Terminal,Layer,X location,Y location,Voltage``, in um and V). The script takes the supply voltage from the run's own script for each net, the die, core and SRAM outlines from the database, and the 1.6% limit from the locked limits. For each rail, it prints the worst drop and its place and draws the largest drop in each 10 um square. The colour scale runs from 0 to the limit, with one colour for drops over it, so pictures from different runs compare directly. The sign-off power run uses the typical corner unless the configuration names another, so the supply is 1.20 V and the limit 19.2 mV.

Runs
----

Times are wall-clock on 4 threads. The routed database is the scan build after the first pass of detailed routing, before antenna repair, with the floorplan log of the same build. The clock tree database is the six-hypothesis build before scan insertion, the same as in the clock tree record. The floorplan and power grid databases are the later build with scan flops swapped in before sizing. The GDS of the routed and power grid databases were written with KLayout from their DEF, with the kit's cell layouts. The streamed GDS is of the clock tree database with filler cells, without metal fill or seal ring. The IR voltage files came from ``analyze_power_grid`` on the clock tree database at 1.2 V, with the timer's default activity, not the virus workload.

==================  ===================================================  =======================================================  ======
Script              Input                                                Result                                                   Time
==================  ===================================================  =======================================================  ======
clock_tree slow     routed database, extracted parasitics                FAIL: insertion 3.598 ns, skew 1.644 ns                  32.3 s
clock_tree fast     routed database, extracted parasitics                PASS (figures only): insertion 1.599 ns, skew 0.719 ns   33.8 s
clock_density       routed database                                      PASS: 6 in the densest square                            22.6 s
utilization         routed database and its floorplan log                PASS: start 0.51980, final 0.5734 (0.2675 cells alone)   2.3 s
topmetal2_spacing   GDS written from the routed database                 PASS: 0 violations                                       2.7 s
clock_tree slow     clock tree database, placement parasitics            FAIL: insertion 4.767 ns, skew 2.650 ns                  9.6 s
clock_tree fast     clock tree database, placement parasitics            PASS (figures only): insertion 2.232 ns, skew 1.173 ns   7.9 s
clock_tree slow     placed database, no tree (bad input)                 FAIL: insertion 40.509 ns, skew 25.211 ns                6.1 s
clock_tree slow     clock tree database, extraction (unrouted)           FAIL: no parasitics written                              1.3 s
clock_tree slow     SPEF without the clock nets (bad input)              FAIL: 1,120 clock nets without parasitics                8.0 s
clock_tree slow     no final database                                    FAIL: no database                                        0.3 s
clock_density       clock tree database                                  PASS: 6 in the densest square                            17.2 s
clock_density       the same with seven leaf buffers moved together      FAIL: 8 in one square                                    13.4 s
utilization         power grid database and its floorplan log            PASS: start 0.51996                                      0.5 s
utilization         floorplan at 0.55 (bad input)                        FAIL: start 0.54995                                      0.9 s
utilization         clock tree database with the later floorplan log     FAIL: core 1145.76 um wide, floorplan 1214.88 um         1.0 s
topmetal2_spacing   GDS written from the power grid database             PASS: 0 violations                                       1.6 s
topmetal2_spacing   streamed GDS of the clock tree database              PASS: 0 violations                                       3.6 s
topmetal2_spacing   ``tests/cases/layout/topmetal2_close.gds``           FAIL: 2 violations, as drawn                             0.5 s
topmetal2_spacing   no final GDS                                         FAIL: no GDS                                             0.5 s
ir_maps             development voltage files, 1.2 V                     PASS: VDD 7.18 mV (0.598%), VSS 1.65 mV (0.138%)         2.7 s
ir_maps             ``tests/cases/layout/ir_hot_spot`` (bad input)       FAIL: VDD 30.00 mV (2.500%)                              2.1 s
ir_maps             no sign-off IR run                                   FAIL: no voltage file                                    1.8 s
==================  ===================================================  =======================================================  ======

The version that holds each clock to the skew limit on its own was run on the final databases of two earlier builds, two threads, nominal extraction. On the second build, whose divider flop was clocked from the pad's net at 0.466 ns, it fails on the skew of ``clk`` (1.931 ns), with the divided clock's registers at 2.110 to 2.144 ns. On the first whole run's database it fails on insertion: the divided clock's registers came at 3.563 to 3.597 ns, while ``clk``'s sinks spread over 0.257 ns::

  clock tree at slow over 4442 sinks: FAIL (skew 1.931 ns over 0.6 ns)
  clock tree at slow over 4442 sinks: FAIL (insertion 3.597 ns over 3.5 ns)

On the routed database the slow corner fails only because of the 18 east port registers, which the divided clock reaches at 3.564 to 3.598 ns. Every other sink lies within 1.954 to 2.208 ns::

  extracting parasitics with the flow's nominal rules
  648 drivers without parasitics, 0 of them on clock nets
  clock arrivals at the slow corner, rising edge, latest arrival from the clk port
    registers on clk                    4051 pins  1.954 to 2.208 ns
    registers behind the clock gate      325 pins  1.957 to 2.149 ns
    registers on the divided clock        18 pins  3.564 to 3.598 ns
    SRAM clock pins                       48 pins  2.116 to 2.186 ns
  for information, without the divided clock: insertion 2.208 ns, skew 0.254 ns
  clock tree at slow over 4442 sinks: FAIL (insertion 3.598 ns over 3.5 ns, skew 1.644 ns over 0.6 ns)

On the clock tree database with placement parasitics, the figures agree with the clock tree record (east registers at 4.720 to 4.767 ns, the rest within 2.117 to 2.418 ns).

The routed database's starting utilization is 0.51980. That is 0.00020 under 0.52, within the 0.00021 that one site of width allows: the areas give a core 1215.37 um wide, rounded up to 1215.84 um.

On the routed database the density count finds 1,182 clock cells: 1,178 tree buffers, the three clock muxes and the report clock gate. The densest square holds six at (418.32, 1631.07) um, and would hold nine with the 570 dummy loads. On the clock tree database it finds 1,118, which are 1,113 tree buffers, the muxes, the gate and the divider's ``sg13g2_buf_1`` fanout buffer. The clock tree stage counted 1,116 there, because it passes over the clock gate (a sequential cell in the database) and the fanout buffer (its net is not marked as a clock). Both counts give six in the densest square.

The routed and power grid GDS have 205 close edge pairs beside wide TopMetal2, and the streamed GDS 201, all shorter than 50 um. In the power grid GDS most are 3.6 um gaps 22.5 um long, and 2.0 um gaps a few um long. The pad ring's wide buses lie exactly 5.0 um apart, which the rule allows.

Findings
--------

- The east port registers put insertion delay and skew over the limits at the slow corner, as the clock tree record already notes. Without them the routed tree has 2.208 ns of insertion and 0.254 ns of skew.
- ``extract_parasitics`` leaves the timer without parasitics until its SPEF is written and read back. On a small routed block the clock arrivals did not change after extraction, and 435 drivers stayed unannotated, until the SPEF was read.

Not run
-------

The final database, the final GDS with seal ring and fill, and the sign-off run with ``--only power,ir`` do not exist yet. The routed database was taken before antenna repair, so its figures can still move. No IR map of the virus workload has been drawn. The development IR files show the file format and the drawing, and their drops say nothing about the virus workload. The SPEF that ``signoff`` writes for timing was not read, since no whole run has been made.

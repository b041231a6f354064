First whole sign-off run
========================

The chip was built from synthesis to GDS by the flow of commit fe9f826 (``make gds views``, eight threads) and judged by ``signoff run signoff/barbacena.toml --out build/signoff/barbacena`` in every mode at the slow, typical and fast corners. The project's own checks were run on the same build (``make scripts``). The run decided the changes listed at the end.

Flow
----

=====================  ==========================================================================
Stage                  Result
=====================  ==========================================================================
Placement              4,612 scan flops in four chains, setup WNS -0.03 ns (slow, ideal clocks)
Clock tree             insertion 2.12 to 2.50 ns, skew 0.38 ns (slow, placement parasitics)
Shift hold repair      shift hold +0.05 ns at both corners
Global route           no overflow on Metal1 to Metal5 (0.8, 0.5, 0.5, 0.15, 0.15 kept back)
Detailed route         15,510 violations after the first pass, 0 after the last
Antenna repair         25 nets over the rule after routing, 0 after one round of diodes
GDS                    seal ring in the top cell, tiled fill of Activ, GatPoly and Metal1 to Metal5
=====================  ==========================================================================

The stages were made one at a time with their make targets, not by one ``make signoff``. The antenna stage was run by hand with the committed ``flow/route_antenna.tcl`` on the routed database, and the stamps of the detailed route and antenna stages were then set by hand, since splitting the stage out of the detailed route had changed the route stage's inputs but not its work.

Global routing trials
---------------------

A trial global route of the earlier clock-tree database (commit a8604e9, before scan), with Metal2 0.65 and Metal3 0.5 kept back, ended after 68 of 100 congestion iterations::

   Total          2001974        362689           18.12%             3 /  7 / 1129
   [ERROR GRT-0116] Global routing finished with congestion.

About 1,040 of the 1,129 overflows were single nets in cells of no capacity beside the pad rows, where about twenty nets from the pads beside the SRAM tiles ran along the gap between the pad rows and the core. A probe of the scan placement with 20 iterations left 30, all in that gap, at Metal2 and Metal4 capacities of 17 per cell. An adjustment by region over the gap gave negative resource reductions of over 2,000% (a fault of the tool with regions that cover the pads), so Metal2's reserve went down from 0.65 to 0.5 for the whole chip instead, and the real global route then had no overflow.

Two runs failed on the way. The first detailed route stopped at once with DRT-0509, because the layer options of ``detailed_route`` are now given by ``set_routing_layers`` alone. The second routed clean, then stopped in antenna repair with DPL-0036: the diodes found no room in rows that were already filled. Antenna repair is now a stage of its own that takes the fill out, places the diodes and fills again.

Sign-off
--------

===========  ======================================================================================================
Check        Result
===========  ======================================================================================================
lock         pass
design       pass
bench        pass, 12 runs
coverage     pass, 98.4% of lines, 96.9% of branches
mutants      pass, 28 of 30 and 19 of 20
size         pass, 27,139 cells synthesized of 62,000 allowed
gatesim      12 of 24 items: every final-netlist run failed from random start 2 with ``ERROR east_clk period 48.000 ns``
equiv        pass, compared with ``scan_en`` = 0
rtl          pass, compared with ``scan_en`` = 0
structure    pass, 12 lockup latches listed
crossings    pass
placement    pass
macros       pass
grid         pass
routing      one item: 48 nets above Metal5, the ports' pins on the bond pads' TopMetal2
antenna      pass
power        pass
ir           pass, VDD 4.77 mV (0.397%), VSS 4.58 mV (0.381%) at 1.2 V
lvs          pass, the kit's pads, fillers and the SRAM as black boxes
drc          density only: Metal2 31.3% against the 35% global minimum (M2.j), four 800 um windows under 25% on Metal2 and Metal3 (M2Fil.h, M3Fil.h); 879 Pad.fR markers of the kit's bond pads noted, not counted
corners      pass
parasitics   pass
slack        setup -3.345 ns in func and mbist at the slow corner, hold -0.026 ns in func and mbist at the fast corner, hold -0.003 ns in shift at the fast corner
clocks       pass
electrical   slew over the limit at 1,020 pins (slow), worst 7.5 ns at the SRAMs' bit-mask pins; capacitance at 27 output pad pins under the 10 pF board load
sdc          pass
constrained  scan links from a lockup latch or a chain input into another clock's SCD have no bound
exceptions   the false path to every SCD leaves no path timed inside the divided clock (a blanket)
===========  ======================================================================================================

The setup miss is in the fold, where small gates drive long wires. The worst path runs from ``u_core.u_fold.spacing[9]`` to ``u_core.u_fold.spread_sum[13]``::

     8  385.7108    2.4234    1.8026    4.3710 ^ fanout2140/X (sg13g2_buf_1)
     2  175.8036    2.0431    2.7006    7.0716 v _35405_/Y (sg13g2_nand2_1)
     1  178.5983    2.2747    1.7921   11.8442 ^ _35468_/Y (sg13g2_xnor2_1)
                                      -3.3454   slack (VIOLATED)

Three gates with 2 to 2.4 ns edges take 6.3 ns of the 7.5 ns period. Placement repair had aimed at 40% of the kit's 2.5 ns slew limit, but repair on the global routes and after routing worked at the full limit, and the wires came out longer than estimated.

The same database was filled again with the fill of commit 5a8d4a4 (``python3 flow/fill.py build/barbacena``, 7.5 minutes; Metal2 46.3%, Metal3 44.2%) and judged by ``signoff run --only drc``, which passed in 44 minutes with no counted marker.

The slew miss comes from synthesis, which ties every constant pin to one tie cell: the SRAMs' bit-mask, delay and unused pins form one net. The gate-level failure is the bench's: it measured an east_clk period from an edge seen while ``rst_n`` was low. The bench now starts no period in reset, and ``signoff run --only gatesim`` then passed every run on the same final netlist (24 of 25 items, the remaining one only the open-items row).

Project checks
--------------

============================  ==============================================================================
Check                         Result
============================  ==============================================================================
``make scan-flush``           pass: chains of 1,153 flops each flushed 0011 over 1,353 shifts
``make netlist-bist``         pass: clean BIST_RESULT 0000; a fault in one SRAM gives 0080
``make four-state``           pass: 21 outputs known in 3,194 samples after reset
``make east-latency``         pass: 9 cycles from the FIFO pop in every part
``make clock-tree``           slow corner fails on the east port registers: insertion 3.597 ns, skew 1.644 ns; without them 2.208 ns and 0.254 ns
``make clock-density``        pass: 6, dummy loads not counted (9 with them)
``make topmetal2-spacing``    pass
``make utilization``          pass: 0.5198 at the start, 0.573 at the end with SRAMs
``make ir-maps``              pass: the maps in doc/images
============================  ==============================================================================

What followed
-------------

Each change below answers a miss above. They are committed after this run and have not yet been run to GDS.

- A tie cell for every tied pin, placed beside it (``repair_tie_fanout`` before placement repair).
- Slew repair at 40% of the limit on the global routes too.
- The functional constraints disable the SCD check only where a chain enters or changes clock tree (16 flops), in place of a false path to every SCD: links inside one clock stay timed, and no crossing is left unbounded.
- The east divider's clock pin is moved up the tree, as the clock gate's is, so that the east port registers arrive with the rest; the tree is built without dummy loads.
- The output pads' board pins are listed as macro pins held to the SDC's load.

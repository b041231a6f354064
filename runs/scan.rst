Scan insertion
==============

Scan is added by the flow. The floorplan stage swaps every flip-flop for its scan twin (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``) before it sizes the core, so the starting utilization of 0.52 counts the scan flops. The scan stage, after global placement, stitches four chains from the ``west_fine0[3:0]`` pads to the ``east_phase0[3:0]`` pads and writes ``scan_chains.txt``. Each band of the core holds a quarter of the flops. Within a band the chain takes the ``west_clk`` domain first, then ``spi_sck``, the report clock gate, ``clk`` and the east port registers, each walked in 40 um strips, and a lockup latch (``sg13g2_dllrq_1``, clocked by the flop ahead, reset tied high) joins two domains. A synchronizer's first stage is always followed by its own second stage, so no chain ends on one. A ``sg13g2_mux2_1`` on ``scan_en`` selects each chain's end onto its east pad.

The figures below are from the stage run on commit b417fcb with the slew margin of the next commit (``make shift_hold``).

========================================  ==========================================
Item                                      Value
========================================  ==========================================
Scan flops                                4,612
Chains                                    4 of 1,153 flops
Lockup latches                            12
Synchronizer pairs kept together          18
Flops by clock tree in shift              ``clk`` 4,048, report gate 321, ``west_clk`` mux 190, ``spi_sck`` mux 35, east divider mux 18
Die                                       1980 x 2620 um (1908 x 2620 um before scan)
Starting utilization                      0.520 (cells 482,716 um2, SRAMs 690,247 um2)
========================================  ==========================================

Failures on the way
-------------------

The first stitching walked each band in strips with the domains mixed and placed 380 lockup latches. Ordering each band by domain first brought that to 11 (12 once the SRAM BIST enable registers were kept apart).

The scan enable was left on one net of 4,607 loads. The functional constraints hold ``scan_en`` low by case analysis, so repair treats the net as constant. The scan stage now repairs it with only the three source clocks declared. A first attempt with no constraints at all buffered the clock nets as well, and the tree built on them gave the gated registers 7.2 ns of insertion delay against 3.8 ns for the rest.

With the chains in, functional timing showed the chain input ``west_fine0[0]`` to the first flop's ``SCD`` at -2.78 ns, through the delay cells that shift hold repair had put there. The timer checks ``SCD`` whatever ``SCE`` is. The functional constraints now set a false path to every ``SCD`` pin, since with ``scan_en`` low the flop loads ``D``. The equivalence check of the final netlist with the RTL, with ``scan_en`` held low, is the proof.

=================================  ==============  ==============
Placement, slow corner, ``func``   Before          After
=================================  ==============  ==============
Setup WNS                          -0.19 ns        -0.03 ns
Setup TNS                          -0.36 ns        -0.03 ns
=================================  ==============  ==============

Shift hold is repaired in a stage of its own after the clock tree (``flow/shift_hold.tcl``), with the shift constraints: the chain inputs needed about 2.7 ns of delay, since the pads are timed against ``clk`` at its pin. After it, shift hold was +0.05 ns at both corners (slow, fast) and shift setup +16.3 ns.

Not done here: no chain was flushed on this database by the stage itself. The flush of every chain on the final netlist is ``make scan-flush``.

Second build to GDS
===================

The flow of commit d4bf113 (the answers to the first whole sign-off run) was built again to GDS in a folder of its own, with the fill of commit 5a8d4a4, eight threads. The sign-off command was run on it for the checks that the changes touch (``--only slack,electrical,constrained,exceptions,clocks,sdc,routing,antenna,structure,crossings,equiv``), and the project's clock checks after it. Power, IR, DRC, LVS, the benches and the netlist simulations were not run on this build.

=====================  ====================================================================
Stage                  Result
=====================  ====================================================================
Placement              1,001 tie cells, one beside each tied pin; setup WNS -0.03 ns
Clock tree             densest 40 um square 6 clock cells, no dummy loads; divider clock pin moved to the pad's net
Global route           no overflow; setup -0.98 ns after repair (global-route parasitics, both corners)
Detailed route         15,520 violations after the first pass, 0 after the last
Antenna repair         32 nets, then 1, then 0
=====================  ====================================================================

An ECO stage on the routed database (extraction, setup and hold repair, incremental routing) was tried and stopped in setup repair with ``RSZ-0074 Failed to build tree from global routes for pin '_35405_/Y'``, after ``GRT-0304`` warnings that guides could not be restored for nets whose SCD pins the chain had added. It is not part of the flow.

=============================================  ==========================  ==========================
Sign-off item                                  First run (fe9f826)         Second build (d4bf113)
=============================================  ==========================  ==========================
Setup, func and mbist, slow                    -3.345 ns, 277 endpoints    -1.335 ns, 270 endpoints
Recovery, func and mbist, slow                 met                         -0.583 ns, 64 endpoints
Hold, func and mbist, fast                     -0.026 ns, 4 endpoints      -0.0045 ns, 1 endpoint
Slew over Liberty's limit, slow                1,020 pins                  0
Capacitance over the limit, slow               27 pins (pads' board pins)  2 pins (SRAM ``B_DOUT[7]`` and ``B_DOUT[5]``, 91 fF against 64)
constrained                                    scan links unbounded        pass
exceptions                                     blanket on east_div         pass
clocks                                         pass                        divider clock pin slew 420 ps (typical), shift port skew 1.82 ns
structure, crossings, equiv, antenna           pass                        pass
=============================================  ==========================  ==========================

The worst setup path now runs from ``u_core.u_mbist_controller.expect_odd`` to ``u_core.bank_fail[9]``, the BIST compare across the die, and the fold paths of the first run are within it. The recovery misses run from the reset synchronizer ``u_core.u_reset_sync0.second`` through the reset buffer tree.

The project's clock check at the slow corner: the east port registers now arrive at 2.110 to 2.144 ns with the rest (insertion 2.397 ns), but the divider flop itself is clocked at 0.466 ns from the pad's own net, so the skew over all registers is 1.931 ns. The divider's clock pin went past the root buffer because the east registers lagged by 1.8 ns. The next step is a divider clocked from a tree net near the target with the rest of its path rebuilt, or a second divider flop that only drives the sequencer's slot phase, so that the flop that makes the clock is the only early one.

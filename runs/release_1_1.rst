Release 1.1: interrupt on TMR_MISMATCH by ECO
=============================================

Release 1.1 adds ``IRQ_ENABLE`` bit 2, the interrupt on ``STATUS.TMR_MISMATCH`` and ``VERSION`` 0x02, as an ECO on the routed database of release 1.0. The 1.0 RTL, flow scripts and databases are unchanged, and ``make`` still builds 1.0 first. The RTL and bench changes are the patches in eco/tmr_irq, which make applies to a copy in ``build/tmr_irq/src``.

The patch
---------

``make eco_synth`` synthesizes the patched copy with the 1.0 synthesis script. ``flow/eco_cones.py`` then compares that netlist with the 1.0 final netlist. It evaluates both on the same random values at every register, macro and pad output, and finds five registers with a new next state and three new ones::

  registers with a new next state: 5
    core_irq$_DFF_PN0_
    u_core.rd_data[0]$_DFFE_PN0P_
    u_core.rd_data[1]$_DFFE_PN0P_
    u_core.rd_data[2]$_DFFE_PN0P_
    u_core.u_register_file.mismatch_flag$_DFF_PN0_
  registers added: 3
    u_core.u_register_file.u_irq_enable.copy0[2]$_DFF_PN0_
    u_core.u_register_file.u_irq_enable.copy1[2]$_DFF_PN0_
    u_core.u_register_file.u_irq_enable.copy2[2]$_DFF_PN0_
  gates to add: 212, nets of the routed chip taken over: 303
  check on fresh patterns: 5 patched and 3 new registers agree with the new netlist, and 4815 other registers keep their next state
  gates that feed only the old next states: 176

The new gates are copied from the new netlist down to nets that the routed chip already has with the same function, and each new load goes on such a net only while it stays within the kit's fanout limit of 8. ``flow/eco_functional.tcl`` adds the gates and the three new flip-flops (as ``sg13g2_sdfrbpq_1`` scan flops), rewires the five D pins, and sweeps the 176 gates that fed only the old next states. The sweep must match the patch's own list of dead gates, or the stage stops. Every 1.0 cell is locked during legalization, so only new cells move. Each new flip-flop hangs on the nearest ``clk`` leaf buffer that has fewer than 8 sinks, and follows the flip-flop of the same copy (``copy0[1]`` and so on) on scan chain 3, which grows from 1,204 to 1,207 flip-flops. The changed nets are then routed incrementally, antennas are checked and repaired, and the rows are filled. ``flow/extract.tcl`` extracts the result in a session of its own and stops the stage if setup or hold falls below zero.

The ``[frozen]`` table of signoff/barbacena_tmr_irq.toml starts from the 1.0 final database and keeps ports, pins, pin order, outline, placement and clock tree. Its exceptions are the three new flip-flops, which join the clock tree, and the 176 swept gates, which leave the placement. ``flow/eco_frozen.py`` writes the exceptions and the ceilings below from the patch, and the patch stage fails when the committed configuration differs from what it writes.

What failed on the way
----------------------

The first trials ran from the working tree on four threads, on the ECO database of commit 83a2ed9 (built from the antenna database of the run on af50d6d), whose setup slack was +0.471 ns and hold slack +0.010 ns.

- The sweep crashed OpenROAD (``malloc_consolidate(): unaligned fastbin chunk detected``). A net's wire still referred to the pins of removed cells, and a net reached twice was destroyed twice. Wires are now dropped before a pin goes, and nets are found again by name.
- The scan chain list, read as Tcl lists, lost the backslashes of escaped bracket names. Its lines are now split on spaces.
- With every flop drawn at random, the OR of the triplicated registers' disagreements was one in nearly every pattern, and the change of ``mismatch_flag`` went unseen. The patterns now come in four blocks, and in three of them the copies of one register differ in about one pattern in a thousand.
- With the new gates placed beside the register that they feed, nets taken over from the routed chip grew long behind ``_1`` drivers, and setup after routing fell to -0.503 ns (``rd_data[5]``, a 1.655 ns ``nor2_1`` stage). Each gate is now placed between the drivers of its inputs and its register, and the same trial routed in 301 s with setup +0.256 ns and hold +0.0098 ns.
- Timing repair before routing, with every 1.0 cell marked dont_touch, stopped in repair_design at RSZ-3006. With placement estimates on every net, it found a 2 ps hold miss at an SRAM address that the extraction does not have, and repair_timing stopped at RSZ-3009. The ECO therefore repairs nothing before routing.
- The first ECO on the 1.0 database of this build met setup (+0.316 ns) and hold (+0.029 ns), and passed DRC, LVS, equivalence, slack, clocks and the bench. The sign-off command's electrical check failed on fanout: 12 nets of the routed chip carried new loads past 8, up to 14 on ``_38937_``. The frozen check failed because the exception names were quoted for glob matching and matched nothing. The fanout limit in the patch and plain names mended both.
- The ECO's first chain list repeated the position of each element after an inserted flip-flop, since the line's own position overwrote the counter. The scan checks read positions in order, and in the recorded run ``make eco-scan-flush`` stopped on it with ``scan_chains.txt:4428: position 804 of chain 3 out of order`` (``scan flush: FAIL (could not run)``), as did the capture check. The positions are now counted apart; the database and the chain order did not change, and the final DEF of the ECO is the same byte for byte.
- ``make signoff`` first started the sign-off command on a stale ECO database, because its target stood above the ECO stages and their stamps expanded to nothing there. The target now comes last.

Recorded run on commit 73405e2
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in the project checkout, eight threads. Its 1.0 stages came from an earlier build of the same 1.0 sources in the same build folder, and the ECO stages ran from the patch onward. The two sign-off runs ran side by side::

  SIGNOFF PASS barbacena_tmr_irq: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS barbacena: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each wrote its 16 figures to runs/signoff.csv, and those of ``barbacena`` equal the committed ones. A run of ``signoff run signoff/barbacena.toml`` on the same build just before, without ``--record``, ended ``SIGNOFF PASS barbacena: 30 passed`` with all 18 record items equal, so this build of 1.0 gives the figures of release 1.0. The frozen check of 1.1 read::

  pass ports: 0 changes
  pass pins: 0 changes
  pass pin_order: 0 changes
  pass outline: 0 changes
  pass placement: 0 changes
  pass clock_tree: 0 changes
  pass listed: 0 frozen.except names that match no change
  figures: cells_added=215 cells_removed=176 cells_resized=0 cells_moved=0 nets_rerouted=986

=========================================  ==================  ==============================  =====================================================
Figure                                     Release 1.0         Release 1.1                     Limit or goal
=========================================  ==================  ==============================  =====================================================
cells_added                                                    215                             at most 427 (212 gates, 3 flip-flops, 212 diodes)
cells_removed                                                  176                             at most 176 (the swept gates)
cells_resized, cells_moved                                     0, 0                            0
nets_rerouted                                                  986                             at most 1,410 (twice the 705 nets the patch touches)
Setup, slow corner                         +0.585 ns           +0.103 ns (``rd_data[0]``)      at least 0
Hold, fast corner                          +0.030 ns           +0.029 ns                       at least 0
Removal in shift, fast corner              +0.106 ns           +0.094 ns                       at least 0
Recovery, slow corner                      +1.219 ns           +1.103 ns                       at least 0
Port skew, ``west_clk`` and in shift       0.341, 0.777 ns     0.341, 0.774 ns                 0.5 ns, 1.2 ns
Clock pin edge, typical corner             64 ps               64 ps                           150 ps
Cell area                                  654,352 um2         654,850 um2
Wire length                                2.663 m             2.692 m
Power, virus workload                      140.2 mW            140.3 mW
IR drop, VDD and VSS                       0.420%, 0.349%      0.420%, 0.349%                  1.6%
Clock insertion, slow corner               3.204 ns            3.230 ns                        3.5 ns
Clock skew, slow corner                    0.565 ns            0.570 ns                        0.6 ns
Clock cells in a 40 um square              6                   6                               6
=========================================  ==================  ==============================  =====================================================

The ECO's lowest setup slack is on the rebuilt read path, ``read_address[1]`` to ``rd_data[0]``, through gates copied from the new netlist at their synthesized size, since the ECO repairs nothing. In the ECO's own extraction the next endpoints are ``rd_data[2]`` at +0.560 ns and bank 1's ``t3_count[5]`` at +0.585 ns, the worst path of 1.0. The hold and removal figures at the fast corner rest on the SRAM's -55 C timing view. Hold at the fast corner moved by 1 ps and removal in shift by 12 ps, both still above zero, so no hold repair was needed.

Project scripts on 1.1
----------------------

The recorded run then ran every project script on both final databases. Those of 1.0 passed with the figures of release 1.0. On 1.1 these passed: the final-netlist BIST (``BIST_RESULT`` 0000 clean and 0080 with the planted fault, 10,271 cycles), the upsets on the final netlist with ``irq`` checked (12 kinds of register flipped with bit 2 clear and no ``irq``, then three flips with bit 2 set and ``irq`` on clock edge 2, 3 and 2, and one flip in the cycle of the clearing write), the upsets, reset skew and interrupt test on the patched RTL (12, 8 and 20 forced events), the four-state check, the east latency (9 cycles), the clock tree (insertion 3.230 ns, skew 0.570 ns at the slow corner), clock density (6), TopMetal2 spacing, utilization and the IR maps, before the hot-spot repair 0.431% (5.17 mV) on VDD and 0.366% (4.39 mV) on VSS, after it 0.420% and 0.349%, as on 1.0. The scan flush and capture could not run on that chain list, as above. On the same ECO database, built again by the stage with the counter mended (commit 6d078de, final DEF equal byte for byte), the flush passed on chains of 1,205, 1,205, 1,205 and 1,207 flip-flops over 1,407 shifts, and the capture passed on every chain.

Release run on commit 6d078de
-----------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of 6d078de beside the locked limits, from an empty build folder, eight threads, with nothing done by hand. It rebuilt 1.0 from synthesis, then the ECO, and ran both sign-off runs side by side::

  SIGNOFF PASS barbacena: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS barbacena_tmr_irq: 31 passed; not applicable: rebuilt, levels, faults

In each, the record check found all 18 items within their bounds of runs/signoff.csv. The final DEFs of 1.0 and 1.1 equal those of the recorded run's build byte for byte (SHA-256 694c5d18...c4720f for 1.0 and c91a18ec...4d7f11 for 1.1). The DEF of the release run of 1.0 on 3de6c47 was not kept, so it was not compared byte for byte; the 18 record items of 1.0 equal its figures. The DRC of both runs left out the kit's extra rules, with the note ``the kit's extra rules were not run: this is a release of over 10,000 cells`` (783 s and 815 s); the recorded run ran them on the same two databases and passed.

Every project script then passed on both final databases in the same run, the checks of 1.0 and 1.1 side by side, with the figures of the recorded run: on 1.1 the scan flush (1,407 shifts) and capture of chains of 1,205, 1,205, 1,205 and 1,207 flip-flops, the final-netlist BIST (0000 and 0080 in 10,271 cycles), the upsets on the netlist with ``irq`` checked, the upsets, reset skew and interrupt test on the RTL, the four-state check, the east latency (9 cycles), the clock tree (3.230 ns, 0.570 ns), clock density (6), TopMetal2 spacing, utilization and the IR maps; on 1.0 the same checks with 1.0's figures. The run took 2 h 0 min from the clone to the last check, and left the working tree clean, the IR maps in doc/images included. ``make eco_handoff COMMIT=6d078de`` on that build then gathered the 14 hand-off files of 1.1 (GDS, LEF, Liberty and SPEF of each corner, both netlists, the SDC of each mode and the chain list) with their manifest.

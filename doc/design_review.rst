============================
Barbacena-RC design review
============================

These are the faults found in the plan before design work, each shown by a failing case, with the fix that each brought. Cases 14 to 17 came from a second reading of the plan, and cases 18 to 21 from a reading of the changes made after the trial netlist (six hypotheses, the stale-dwell rule, the ``spi_cs_n`` rule, the dwell end, three reset synchronizers and the ``west_clk`` pause). Every fault below changed the plan or the specification, and each serious one is held by a named bench run or check. Bench runs are named by their plusargs. Where the check has not yet been run, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. ``spi_sck`` runs only during a transfer, so a synchronized reset release in the SPI domain would take the first two edges of the first transfer and lose two command bits.
     - serious
     - SPI flip-flops are reset by ``rst_n`` directly and the bit counter also by ``spi_cs_n`` high. The specification gives the times from ``rst_n`` and from ``spi_cs_n`` falling to the first edge.
     - Bench runs ``test=spi`` (a write as the first transfer after reset, and after ``rst_n`` and ``spi_cs_n`` cut a transfer) and ``test=chip_reset`` (a write exactly 1 us after reset)
   * - 2. Banks were cleared only behind a scan, so the first dwell after power-up, after a datapath reset in mid-scan or after BIST added to stale words.
     - serious
     - Port B of every SRAM writes zeros to every address after each reset release and BIST run, before ``READY``. The first report is flagged ``FIRST``.
     - Bench runs ``test=chip_reset``, ``test=datapath_reset`` (reset in mid-scan) and ``test=bist``: the first report after each is ``FIRST`` and counts from zero, with the SRAM models starting from random contents
   * - 3. An empty dwell or a three-bin plateau gave 0/0 in the interpolation, and the loop took a full-scale step.
     - serious
     - No fit below ``THRESHOLD`` or without negative curvature. The loop holds and the report sets ``LOW_PEAK`` or ``FLAT``.
     - Bench run ``test=reports`` (an empty dwell, a plateau on bins 255, 0 and 1, and a plateau elsewhere) and the model's ``hold`` case in ``test=cases``
   * - 4. A report took longer to read than the shortest dwell, so a burst read mixed two dwells.
     - serious
     - Read buffer taken at ``irq`` and held until the host clears ``STATUS.REPORT``, with ``OVERRUN``, the dwell number and cumulative totals.
     - Bench run ``test=reports`` (a burst read at the minimum dwell across a dwell end, with ``OVERRUN``)
   * - 5. In scan shift the reset synchronizers and the datapath-reset bit carried chain data into asynchronous resets.
     - serious
     - In scan mode every internal reset comes from ``rst_n``, and the datapath and ``spi_cs_n`` resets are gated off. The shift constraints set the same case analysis.
     - Final-netlist scan flush of 0011 (``make scan-flush``) in the whole run from a clean checkout on commit 4a48ce3: PASS, each of the four chains of 1,153 flops gave back the pattern after exactly its length, with no flop cleared in mid-shift. The final-netlist scan capture (``make scan-capture``) on that run's netlist passed: after one capture edge with ``scan_en`` low, every flip-flop shifted out the value of its D input (or its held value where its clock was gated), no reset was asserted, and a bench copy that held ``scan_en`` high through the capture failed on all four chains
   * - 6. Port B's address followed the bank role at a dwell boundary, so the three in-flight writes of the old dwell went to the new bank.
     - serious
     - Every pipeline stage carries its bank tag. Port A follows T0's tag and port B the write register's, and the scan starts after the drain.
     - Bench runs ``test=workload`` (``photons_lost`` = 0 over 40 dwells) and ``test=bins`` (repeated bins across every dwell boundary)
   * - 7. ``irq`` through a 10 pF pad after 3.5 ns of clock insertion needed 8.8 ns against 7.5 ns.
     - serious
     - ``irq`` gets two core periods at the pad, because the host synchronizes it.
     - Sign-off timing, mode ``func``, in the whole run on commit 4a48ce3, extracted: output setup and hold pass at every corner. The run reports the worst port, not ``irq`` alone, so ``irq`` has at least the worst output setup slack, +4.684 ns at the slow corner (``east_phase0[5]``), and at least the worst output hold slack, +0.114 ns at the fast corner
   * - 8. East registers on ``clk`` launched on the edge where ``east_clk`` falls, leaving 0.5 ns of the 7.0 ns budget.
     - serious
     - East port registers are clocked by the divided clock that drives the ``east_clk`` pad.
     - Sign-off timing, ports ``east_*``, in the whole run on commit 4a48ce3, extracted: output setup +4.684 ns at the slow corner and +6.518 ns at the fast one (``east_phase0[5]``), output hold +1.009 ns and +0.114 ns (``east_phase1[1]``), and 0.016 ns of skew among the east port registers at the slow corner
   * - 9. Two tile columns and a 200 um spine needed 1,040 um, which the 52% core gave only at five hypotheses, and the empty slot could not hold the fold.
     - serious
     - Positions are computed from ``HYPOTHESES`` and the core size, the spine takes the remaining width, and the fold spreads into the channels.
     - Placement run at six hypotheses (three full tile rows) and ``flow/check_floorplan.tcl``
   * - 10. A datapath reset released on the other core-cycle parity put the two lanes into different ``east_clk`` periods.
     - minor
     - The sequencer takes its slot phase from the divider, which only ``rst_n`` resets.
     - Bench run ``test=datapath_reset`` (resets stepped one ``clk`` cycle apart, east latency constant)
   * - 11. An SPI read launched data on the edge that completed the address.
     - minor
     - One dummy byte between address and data.
     - Bench run ``test=spi`` (back-to-back reads of different registers)
   * - 12. ``*_BIST_EN`` has no Liberty arc, so long nets to the SRAMs were never timed.
     - minor
     - Each SRAM's BIST enable comes from a register in its wrapper, beside it.
     - ``*_BIST_EN`` has no timing check, so no sign-off timing run can cover it, and the layout check is the cover. ``flow/check_floorplan.tcl`` requires each SRAM's enable register within one tile channel (100 um) of its ``A_BIST_EN`` and ``B_BIST_EN`` pins. On the placed database of the whole run on commit 4a48ce3 it failed for ``u_bank_gen[3].u_bank.u_sram1``, whose register lay 178 um from the pins on the far side of its SRAM, and passed for the other eleven. On the placed database of the whole run on commit 2a00f70 it passes: all 24 enable pins lie within 100 um of their registers. The check runs in the flow's gates of ``make ci`` and ``make check``.
   * - 13. The west row is full at 24 pads, so the I/O fillers beside supply pads add height.
     - minor
     - The die height includes the fillers.
     - Whole run on commit 4a48ce3: the floorplan script made the die 1,980 by 2,620 um, ``flow/check_floorplan.tcl`` on its placed database counts 24 pads west, 23 east, 11 north and 8 south, and sign-off DRC with the kit's deck found 0 markers on the filled GDS, pad ring included. The 879 markers where bond pads meet their I/O cells lie inside the kit's pad cells and are not counted
   * - 14. The phase formula left open whether the frame count restarts each dwell. If it runs on, one rate step moves the fold by a growing jump. If it restarts, a hold reuses the old phase and the fold jumps by the elapsed phase.
     - serious
     - The frame count restarts every dwell, and every hypothesis starts the next dwell from the tracked phase reached at the dwell end plus the loop's correction. A hold is zero correction with the rate unchanged.
     - The model's ``hold`` case in bench run ``test=cases`` (east phases across six empty dwells and a 300-frame gap), and the model's own continuity check over a 40-dwell hold
   * - 15. One upset in the ``clk`` reset synchronizer cleared all three copies of every triplicated register, and the voters then agreed on the reset value.
     - serious
     - Three reset synchronizers, one for each copy. The rest of the ``clk`` domain is reset by their majority.
     - ``flow/check_tmr.tcl`` counts the three synchronizers' flops in the synthesized netlist. It first found them merged into one, and synthesis now keeps every synchronizer's flops
   * - 16. Raising ``spi_cs_n`` 10 ns after the last edge of a write cleared the shift register and toggle before the core had taken the write.
     - serious
     - ``spi_cs_n`` resets only the bit counter. The held address, data and toggles are reset by ``rst_n`` alone, and the interface gives 400 ns between transfers.
     - Bench run ``test=spi`` (``spi_cs_n`` rising 10 ns after the last edge of a write, which still takes effect)
   * - 17. The dwell ended only at the next dwell's first slot, so a front end that paused after the last frame delayed the report without bound.
     - serious
     - The dwell ends with the lane-1 slot of its last marked frame.
     - Bench run ``test=reports`` (1,000 unmarked frames after a dwell's last frame, report within 320 cycles)
   * - 18. ``west_clk`` stopped right after a dwell's last marked frame. The frame waited in the capture register for the next edge, so the dwell never ended and no report came (13,503 cycles in the bench, against 320).
     - serious
     - The FIFO words are the capture registers: the pads are written into the word at the write pointer on the edge that samples them.
     - Bench run ``test=review``, its ``west_pause`` part (``west_clk`` stopped 100 us after the capturing edge, ``irq`` 166 and 167 cycles after it). It failed on the design before the fix.
   * - 19. ``west_clk`` paused across a datapath reset or BIST start. The read pointer cleared but the write pointer and its synchronized copy did not, so old frames were popped again, ended dwell 0 early and left on the east port twice.
     - serious
     - The datapath clear asserts the west reset asynchronously with ``rst_n`` and is released on ``west_clk``, and the synchronized write pointer reads zero during the clear. Scan mode gates this off. The interface and the specification agree that ``west_clk`` may pause across either reset.
     - Bench run ``test=review``, its ``reset_paused`` part (eight FIFO write positions, each with ``DATAPATH_RESET`` and ``BIST_START``, every frame leaving once). The bench counts the write position from the frames taken since the first one that the east port shows. It failed on the design before the fix.
   * - 20. Ties in peak selection went to the lowest index, so with ``DELTA`` = 0 every fit became a hypothesis step of zero, every second dwell was stale, and the phase stayed 64 bins off.
     - serious
     - A tie goes to the hypothesis nearest c, and to c - d before c + d. The reference model has the same rule.
     - Bench run ``test=review``, its ``loop_converge`` part (``DELTA`` = 0, phase a quarter period off, within two bins from dwell 12) and the model's unit tests. It failed on the design before the fix.
   * - 21. The three ``clk`` reset synchronizers can release one edge apart, and ``TMR_MISMATCH`` then set after an ordinary reset.
     - minor
     - Disagreement is ignored until every release stage has been released for one cycle.
     - ``make rtl-upset``, which runs the testbench's ``reset_skew`` test under ``tb/upset_tb.sv``. Each synchronizer and copy 0 of every release stage is released one cycle early and one cycle late by force, and ``TMR_MISMATCH`` stays 0. It failed on the design before the fix. With the settling rule removed it fails on the late releases only, because a copy released early meets a region that the majority still holds in reset.
   * - 22. No run flipped a copy of a triplicated register, so only the count of copies showed that voting survived synthesis.
     - serious
     - Upset runs on the RTL and on the final netlist.
     - ``make rtl-upset``, which runs the testbench's ``upsets`` test under ``tb/upset_tb.sv`` (one copy of each of eleven kinds of register and one reset synchronizer flop flipped for a cycle while tracking, reports and east phases matching the model, and ``TMR_MISMATCH`` set after each), and ``make netlist-upset`` on the final netlist. The RTL run fails with a voter that passes copy 0, and the netlist run fails when two copies of one register are flipped together.

Revision B
==========

Revision B adds spare cells, decap fill, a routing rule on the clock trunk and margin goals to a new base built from the 1.1 sources. Its plan was read by a reviewer who had the requirements, the plan and the project, worked the cases below from the flow scripts, the kit's LEF and Liberty and the sign-off command's help, and ran nothing. Each case changed the plan before the work began. The runs named below are recorded in *Revision B* among the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23. A decap placed after detailed routing has Metal1 strips inside the cell (``sg13g2_decap_8``: VDD at x 1.22 to 2.155 um, VSS at x 0.52 to 0.81 um), so a routed Metal1 wire or via pad over the row gap shorts to a rail.
     - serious
     - Decaps go into the row fill before detailed routing and into every later refill (``flow/row_fill.tcl``), with a plain filler site beside any cell whose Metal1 they would break. ``flow/decap_neighbours.py`` drew every core cell of the kit beside both decaps and found no such cell in the kit's main and maximal decks, so that list is empty.
     - Routing check and full DRC deck of the revision B sign-off run; decap count and capacitance from ``make rev-b-decap-report``
   * - 24. Spare scan flip-flops seen by the scan stage: their clock comes from a tie cell, which has no place in the chain order, and scan flops off every chain fail the floorplan and scan gate.
     - serious
     - Spares are named ``spare_*`` and inserted after scan stitching and detailed placement (``flow/spares.tcl``). The chain list never holds them, and the floorplan gate and the scan checks list them apart by name.
     - ``make rev-b-gates`` passes with 182 spare flops listed apart. ``flow/check_floorplan.tcl`` and ``scripts/scan_flush_check.py`` fail on an unlisted flop off every chain, and both scan checks fail on a chain list that holds a spare (``tests/cases/spares``).
   * - 25. Spare flip-flops with their clock pins tied low fail the placed-design gate, which treats any unclocked register pin as an error (182 pins, every mode).
     - serious
     - ``flow/check_flow.tcl`` sets apart the clock pins of ``spare_*`` flops that the timer sees as constant, and names them.
     - ``make rev-b-gates`` passes with the 182 tied pins named, and fails on an unlisted flop with its clock tied low and on a spare whose clock pin is on no net (``tests/cases/spares``)
   * - 26. The plan let a later metal-only change route signals up to TopMetal2, while the locked limits and the requirements route signals on Metal1 to Metal5 only.
     - serious
     - Metal1 to Metal5 only, in the plan and in the integration notes.
     - Routing check of the revision B sign-off run. The later change has no configuration of its own yet.
   * - 27. Counting the spares (about 15,600 um2 planned) in the starting utilization gives 0.5266 on 1.0's core, which the utilization check rejects, and widening the core instead gives a 2008 um die of 5.261 mm2, over the locked 5.25 mm2.
     - serious
     - The starting utilization counts the synthesized cells and the SRAMs as on 1.0, and the spares count only in placement density. The outline is 1.0's.
     - ``make rev-b-utilization`` (spares listed apart, and a floorplan log that counts them fails) and the die area goal of the revision B sign-off run
   * - 28. One tie cell per spare group would drive about 29 pins against the kit's fanout limit of 8, while the detailed placement's tie repair would add one tie cell per pin, about 14,000 um2.
     - minor
     - Each group has four tie cells of its own with at most 8 pins each. The spares are inserted after the tie repair.
     - Electrical check of the revision B sign-off run; spare and tie cell counts in the run record
   * - 29. A hold margin of +0.05 ns was asked of a flow that reached +0.030 ns with a repair margin of 0.05 ns.
     - minor
     - Revision B repairs hold with a margin of 0.10 ns, 0.13 ns at global routing.
     - Hold slack of the revision B sign-off run against its goal

Release 2.1
===========

Release 2.1 is a change in metal alone on revision B's released database: an interrupt on ``FIFO_OVERFLOW`` through a new triplicated ``IRQ_ENABLE`` bit 3 on spare flip-flops, and ``VERSION`` 0x03. Its plan was read by a reviewer who had the requirements, the plan and the project, worked the cases below from the RTL, the flow and check scripts, the kit's Liberty and the sign-off command's help, and ran nothing. Each case changed the plan before the work began. The runs named below are recorded in *Release 2.1: a change in metal alone* among the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30. A new copy hung on the nearest clock leaf may land on a leaf behind the report buffer's clock gate (``u_report_gate``), which pulses only when a report is taken, so an ``IRQ_ENABLE`` write is lost and equivalence fails; or on a leaf that already drives 8 sinks, the kit's fanout limit.
     - serious
     - Copy k hangs on the nearest leaf whose root, traced up through tree buffers and inverters, is that of copy k of the existing bits (ungated ``clk``), and which drives fewer than 8 sinks (``flow/eco_spares.tcl``).
     - The hookup report (``build/fifo_irq/reports/hookup.txt``) names each copy's leaf, root and sink count; equivalence and the fanout check of the 2.1 sign-off run; the netlist upset run writes bit 3 and flips each copy.
   * - 31. Stitching a copy into the nearest chain link can join a flop of the core tree to one of the report-buffer or SPI trees, which run about 0.6 ns later at the fast corner, giving shift hold near -0.5 ns, and no spare group holds a lockup latch.
     - serious
     - Each copy is stitched right after its sibling copy of bit 2, whose link ends share its clock root. Setup and hold through the changed nets are checked in every mode at both corners before detailed routing (``flow/eco_spares_timing.tcl``).
     - Shift-mode hold at the fast corner in the 2.1 sign-off run; the scan flush and capture of every chain, the grown one too, on the 2.1 final netlist.
   * - 32. The scan checks and the floorplan gate reject any ``spare_*`` flop on a chain by name, and the used spares keep their names, so the final-netlist flush and capture fail.
     - serious
     - The checks set apart only spare flops whose clock pin is still on a tie cell's net, found by connectivity.
     - Scan flush and capture on 2.1 with the three used spares on their chain; each check fails on a used spare that is on no chain (``make rev-b-spares-bad``, tests/cases/spares).
   * - 33. The configuration registers' reset is three nets, ``registers_rst_tmr_n[2:0]``; one net to all three copies fails the reset comparison and lets one reset glitch clear every copy.
     - minor
     - Copy k takes a net of the buffer tree of ``registers_rst_tmr_n[k]``; the spare mapping proves each copy's reset pin equal to the new netlist's.
     - The proof in ``flow/spare_map.py`` and the hookup report; equivalence of the 2.1 sign-off run.
   * - 34. Revision B's skew and insertion plus 20 ps (0.424 and 3.212 ns) loosens the insertion bound past revision B's own 3.204 ns.
     - minor
     - The bounds are the smaller of the two: 0.424 ns and 3.204 ns.
     - ``make fifo-clock-tree`` with those bounds.
   * - 35. Routing "the changed nets alone" contradicts the reroute ceiling: the 1.1 ECO rerouted 986 nets for 705 changed ones, and revision B's hold is only 14 ps over its goal.
     - minor
     - The changed nets and the neighbours that the router rips up are rerouted, within ``nets_rerouted`` (the nets that the change touches and four neighbours for each, 385), and hold is checked again after routing.
     - Frozen and goal items of the 2.1 sign-off run.

Release 3.0
===========

Release 3.0 is a 150 MHz grade of release 2.1's function on a new full-layer base, judged by the locked testbench. Its plan was read by a reviewer who had the requirements, the plan, the locked limits and the project, worked the cases below from the RTL, the benches, the flow and check scripts, the run records, the kit's Liberty and the sign-off command's help, and ran nothing. Each case changed the plan before the work began. The runs named below are recorded in *Release 3.0: a 150 MHz speed grade* among the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36. The floorplan sets the core width from 52% of the synthesized area, and the utilization check holds it there, so cell area added by timing-driven synthesis or speed patches widens the die by one 4 um step for about 3,900 um2. The 5.25 mm2 goal stops the die at 2000 um, so a fixed 1992 um outline and a growing netlist cannot both hold.
     - serious
     - The core width follows 52% of 3.0's own synthesized cells and SRAMs, up to a 2000 um die. The speed patches and synthesis settings together have a budget of about 7,800 um2 of cells over the 2.1 copy, and past it area is recovered before the outline grows.
     - ``make speed-utilization`` and the die area goal of the 3.0 sign-off run; the 3.0 copy's synthesized area against the 2.1 copy's in *Release 3.0: a 150 MHz speed grade*, section Trial (the same netlist, 30,819 cells).
   * - 37. Nothing checked that 3.0 behaves as 2.1 cycle for cycle. The locked bench accepts any constant west-to-east latency from 4 to 30 cycles and any report within 320 cycles, the east latency check counts from the FIFO's ``pop``, and the report cycle count moves with the west phase (160 to 169 over runs), so a patch that adds a stage before the pop or in the report path passes every locked check, and equivalence compares 3.0 only with its own synthesis.
     - serious
     - Every run of the locked bench on the 2.1 copy and on the 3.0 copy, at the same period and seed, must give the same value on every output port at every ``clk`` edge. A patch that keeps every register also gets an equivalence proof against the 2.1 copy.
     - ``make port-compare`` over every run of the locked bench at 6.666 ns, and ``make port-compare-bad``, in which the comparison fails on a patch that adds one stage.
   * - 38. The fold advances 240 fine steps a frame (``S = 240 R`` in ``rtl/fold.sv``), which is 15 ns at 62.5 ps. A 13.33 ns frame is 213.3 such steps, so with a 62.5 ps front end every phase and every rate that software writes is off by 11%, and the bench's model, which has the same arithmetic, would not see it.
     - serious
     - The 150 MHz front end divides its frame into 240 fine steps of 55.56 ps. Rates, phases and the loop's settings are per fine step in both grades, and the interface gives the step of each grade.
     - *Speed grades* and *Port timing* in the interface, *Clocks* and the fold in the specification; the locked bench's runs on the 3.0 copy at 6.666 ns (``make speed-bench``), in which the directed cases pass unchanged. The sign-off command's own bench runs at 6.666 ns stop on a simulator fault, and the BIST run fails on the bench's timing below 7.46 ns; both stand in signoff/pending.
   * - 39. An early SRAM clock eases hold into the SRAM but costs setup into it (the enables from ``t0_bin``, -0.75 against -0.58 ns in 1.0's clock tree trials) and counts in the 0.6 ns skew (revision B 0.404 ns). The read-register budget also left out the 5% late derate on the SRAM's 5.14 ns clock to output, which leaves about 1.0 ns, not 1.3 ns.
     - minor
     - The read registers close by placement at the SRAM pins within a budget of about 1.0 ns, and the SRAM clock is not advanced.
     - The slack of the SRAM read registers, read as a class of its own in *Release 3.0: a 150 MHz speed grade*, section Trial; ``make speed-clock-tree``.
   * - 40. The locked project benches run at 7.5 ns (``PERIOD_NS`` of the east latency bench, the ``#3.75`` and ``#7.5`` of the netlist benches), and the east latency bench probes the FIFO's ``pop``, ``rd_empty``, ``rd_data`` and ``rd_binary``, so a speed fix on the FIFO's read side that renames or retimes them breaks a locked check.
     - minor
     - The records of those netlist runs say that they run at 7.5 ns with unit delays. Speed patches keep the four FIFO signals with their names and cycle meaning.
     - ``make speed-scripts`` on 3.0's final database, whose netlist scripts' records give 7.5 ns and unit delays.

==========================
Barbacena-RC integration
==========================

Barbacena-RC is one flat chip with its own pad ring in IHP SG13G2. The die is 1,992 by 2,620 um, with 66 pads on 70 um bond pads: 24 on the west side, 23 on the east, 11 on the north and 8 on the south. This note gives what you need to place the chip in a package and on a board, and to test it.

.. note::

   This note covers releases 1.0 and 1.1, release 2.0, which is revision B (see `Revision B`_), release 2.1 (see `Release 2.1`_) and release 3.0, the 150 MHz grade (see `Release 3.0`_). Release 1.0 is commit 3de6c47, and 1.1 is the same layout with one ECO (see `Release 1.1`_). Every figure in this note was measured on 1.0 and comes from the recorded sign-off run on commit c872f0b (``make signoff SIGNOFF_FLAGS=--record``, recorded in *Runs* and *Whole sign-off from a clean checkout*), unless a figure names another source. That run ended ``SIGNOFF PASS``, and the release run on 3de6c47, from a clean checkout with the same flow, ended ``SIGNOFF PASS`` with the same figures. Release 1.1 is commit 6d078de, and its figures in `Release 1.1`_ come from the recorded run on commit 73405e2, which its release run matched. Release 2.0 is commit 305ae44, and its figures in `Revision B`_ come from the recorded run of revision B on the flow of commit 5a05c5b, which its release run matched with the same final layout. Release 2.1 is commit 0e31187, and its figures in `Release 2.1`_ come from its recorded run on commit 4e5694a, which its release run on 0e31187 matched with the same final layout. Release 3.0 has no release commit yet, and its figures in `Release 3.0`_ come from its recorded run on commit 51bc5fb (*Release 3.0: a 150 MHz speed grade* among the runs).

Pads
====

The tables give each pad in order along its side, with the centre of its bond pad. Coordinates are in um from the lower left corner of the die. They were read from the floorplan database of commit d751c32 by ``scripts/pad_table.tcl`` (``STAGE=floorplan openroad -no_init -exit scripts/pad_table.tcl``, with ``DESIGN_DIR`` naming the build folder). No later stage moves a pad. Inputs use the kit's ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, which drives 30 mA. No pad is bidirectional. Every pad cell is joined to all four rails of the pad ring: VDD and VSS on its core side, IOVDD and IOVSS for its buffer.

West side, 24 pads from south to north:

====  ==================  ============  ======  =======  =======
Pad   Signal              Direction     Drive   x (um)   y (um)
====  ==================  ============  ======  =======  =======
1     ``west_fine0[0]``   input         none    105      360
2     ``west_fine0[1]``   input         none    105      440
3     ``west_fine0[2]``   input         none    105      520
4     ``west_fine0[3]``   input         none    105      600
5     ``west_fine0[4]``   input         none    105      680
6     ``west_fine0[5]``   input         none    105      760
7     ``west_fine0[6]``   input         none    105      840
8     ``west_fine0[7]``   input         none    105      920
9     ``west_valid[0]``   input         none    105      1000
10    ``IOVSS``           pad ground    none    105      1090
11    ``VSS``             core ground   none    105      1180
12    ``west_clk``        input         none    105      1270
13    ``VDD``             core supply   none    105      1360
14    ``IOVDD``           pad supply    none    105      1450
15    ``west_frame``      input         none    105      1540
16    ``west_valid[1]``   input         none    105      1620
17    ``west_fine1[0]``   input         none    105      1700
18    ``west_fine1[1]``   input         none    105      1780
19    ``west_fine1[2]``   input         none    105      1860
20    ``west_fine1[3]``   input         none    105      1940
21    ``west_fine1[4]``   input         none    105      2020
22    ``west_fine1[5]``   input         none    105      2100
23    ``west_fine1[6]``   input         none    105      2180
24    ``west_fine1[7]``   input         none    105      2260
====  ==================  ============  ======  =======  =======

North side, 11 pads from west to east:

====  ==================  ============  ======  =======  =======
Pad   Signal              Direction     Drive   x (um)   y (um)
====  ==================  ============  ======  =======  =======
1     ``IOVSS``           pad ground    none    404      2515
2     ``VSS``             core ground   none    528      2515
3     ``irq``             output        30 mA   654      2515
4     ``spi_miso``        output        30 mA   768      2515
5     ``spi_mosi``        input         none    882      2515
6     ``clk``             input         none    996      2515
7     ``spi_cs_n``        input         none    1110     2515
8     ``spi_sck``         input         none    1224     2515
9     ``rst_n``           input         none    1338     2515
10    ``VDD``             core supply   none    1464     2515
11    ``IOVDD``           pad supply    none    1588     2515
====  ==================  ============  ======  =======  =======

East side, 23 pads from south to north:

====  ==================  ============  ======  =======  =======
Pad   Signal              Direction     Drive   x (um)   y (um)
====  ==================  ============  ======  =======  =======
1     ``east_phase0[0]``  output        30 mA   1887     364
2     ``east_phase0[1]``  output        30 mA   1887     446
3     ``east_phase0[2]``  output        30 mA   1887     530
4     ``east_phase0[3]``  output        30 mA   1887     614
5     ``east_phase0[4]``  output        30 mA   1887     696
6     ``east_phase0[5]``  output        30 mA   1887     780
7     ``east_phase0[6]``  output        30 mA   1887     864
8     ``east_phase0[7]``  output        30 mA   1887     946
9     ``east_valid[0]``   output        30 mA   1887     1030
10    ``IOVSS``           pad ground    none    1887     1124
11    ``VSS``             core ground   none    1887     1216
12    ``east_clk``        output        30 mA   1887     1310
13    ``VDD``             core supply   none    1887     1404
14    ``IOVDD``           pad supply    none    1887     1496
15    ``east_valid[1]``   output        30 mA   1887     1590
16    ``east_phase1[0]``  output        30 mA   1887     1674
17    ``east_phase1[1]``  output        30 mA   1887     1756
18    ``east_phase1[2]``  output        30 mA   1887     1840
19    ``east_phase1[3]``  output        30 mA   1887     1924
20    ``east_phase1[4]``  output        30 mA   1887     2006
21    ``east_phase1[5]``  output        30 mA   1887     2090
22    ``east_phase1[6]``  output        30 mA   1887     2174
23    ``east_phase1[7]``  output        30 mA   1887     2256
====  ==================  ============  ======  =======  =======

South side, 8 pads from west to east:

====  ==================  ============  ======  =======  =======
Pad   Signal              Direction     Drive   x (um)   y (um)
====  ==================  ============  ======  =======  =======
1     ``IOVSS``           pad ground    none    440      105
2     ``VSS``             core ground   none    600      105
3     ``VDD``             core supply   none    760      105
4     ``scan_mode``       input         none    920      105
5     ``scan_en``         input         none    1072     105
6     ``VDD``             core supply   none    1232     105
7     ``VSS``             core ground   none    1392     105
8     ``IOVDD``           pad supply    none    1552     105
====  ==================  ============  ======  =======  =======

Supplies
========

======  ==================  =====  =========  ==============================
Rail    Use                 Pads   Nominal    Corners signed off
======  ==================  =====  =========  ==============================
VDD     core supply         5      1.2 V      1.08 V (slow) to 1.32 V (fast)
VSS     core ground         5      0 V
IOVDD   pad buffer supply   4      3.3 V      3.0 V (slow) to 3.6 V (fast)
IOVSS   pad buffer ground   4      0 V
======  ==================  =====  =========  ==============================

Connect every supply pad. The core grid is fed only from the ten core supply pads, one VDD and one VSS on each of the west, east and north sides and two of each on the south side. The core ring on TopMetal1 and TopMetal2 joins them.

The static IR drop at the virus workload (140.2 mW, see `Power`_) is 5.04 mV (0.420%) on VDD and 4.19 mV (0.349%) on VSS at 1.2 V, against a limit of 1.6% at that current (2% at 1.25 times it). The worst points are in the spine beside the upper tile row, at (1186, 1912) um on VDD and at (817, 2007) um on VSS. The analysis takes ideal supplies at the pads, so the package and board drop add to it, and it leaves out the pads' own current. IOVDD and IOVSS feed no core cell and were not analysed.

Power
=====

At the virus workload (bench run ``test=workload``: both lanes full, random fine times, a dwell end every 512 frames), in functional mode at the typical corner (1.2 V, 25 C), the chip draws 140.2 mW:

=====================  ============
Part                   Power (mW)
=====================  ============
Clock network          31.2
Sequential cells       26.1
Combinational cells    5.1
SRAMs                  29.4
Pads                   48.4
Total                  140.2
=====================  ============

Of the total, 92.8 mW is internal, 47.4 mW switching and 0.01 mW leakage. SRAM power comes from their Liberty. Glitches are not counted, because the activity comes from a simulation without cell delays.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Pad
     - Drives
   * - ``clk``
     - 133.33 MHz, 25 MHz in scan shift
     - north 6
     - the whole core, and every flip-flop in scan mode
   * - ``west_clk``
     - 66.67 MHz
     - west 12
     - west capture registers and the FIFO write side
   * - ``spi_sck``
     - 10 MHz at most
     - north 8
     - SPI shift register, bit counter and requests
   * - ``east_clk``
     - 66.67 MHz, output
     - east 12
     - east port registers and the pad; ``clk`` divided by two

``clk`` must be exactly twice the rate of ``west_clk`` and come from the same oscillator, at any phase. ``spi_sck`` runs only during a transfer. ``west_clk`` may stop between frames. The timing assumes 225 ps of setup and 50 ps of hold uncertainty on every clock and a 0.5 ns edge at every input. In the run on commit c872f0b the clock tree from the ``clk`` pad reaches the ``clk`` registers in 1.878 to 2.443 ns at the slow corner, 0.565 ns of skew (``make clock-tree``), and the east port registers in 2.856 to 3.204 ns.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
   * - Chip reset
     - ``rst_n`` low
     - 30 ns
   * - Datapath reset
     - ``CONTROL.DATAPATH_RESET`` written over SPI, or a BIST start
     - 16 ``clk`` cycles, generated inside
   * - SPI frame reset
     - ``spi_cs_n`` high
     - 50 ns

``rst_n`` is asynchronous. After it rises, leave 1 us before the first SPI transfer. The chip takes frames once ``STATUS.READY`` is set, about 2.3 us (300 ``clk`` cycles) after ``rst_n`` rises. ``clk`` must run during and after the chip reset for the releases to complete. In scan mode every internal reset comes from ``rst_n``.

Port timing
===========

Every output is timed into 10 pF. The budgets are given at the pins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``west_frame``, ``west_valid``, ``west_fine0``, ``west_fine1``
     - rising ``west_clk``
     - valid from 6.0 ns after an edge until 1.0 ns after the next
   * - ``east_valid``, ``east_phase0``, ``east_phase1``
     - rising ``east_clk``
     - change after the launching edge and are valid 7.0 ns before the next
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sck``
     - set up 45 ns before the sampling edge, held 0 ns after it
   * - ``spi_miso``
     - rising ``spi_sck``
     - valid 45 ns before the next rising edge
   * - ``irq``
     - rising ``clk``
     - valid within two ``clk`` periods, synchronized at the host
   * - scan pads in shift
     - rising ``clk`` at 40 ns
     - 10 ns each way

SPI launches and samples both directions on rising ``spi_sck`` edges one period apart, because half a period cannot carry ``spi_miso`` through a 10 pF load. A read has one dummy byte between the address and the data. *Barbacena-RC interface* gives the protocol and the registers.

In the sign-off run on commit c872f0b, with extracted parasitics, the output paths meet their budgets at every corner. The worst output setup slack is +4.511 ns at the slow corner and +6.420 ns at the fast corner (``east_phase1[6]``), and the worst output hold slack is +1.100 ns at the slow corner, +0.463 ns at the typical and +0.146 ns at the fast corner (``east_phase0[6]``). The run gives the worst output, not each one, so ``irq`` and ``spi_miso`` have at least these slacks. The fast-corner figures come from a corner that times the SRAMs at -55 C (see `Not analysed`_).

Test modes
==========

==============  =============  ===========  ====================================================
Mode            ``scan_mode``  ``scan_en``  Use
==============  =============  ===========  ====================================================
functional      0              0            normal operation
memory BIST     0              0            BIST started, read and cleared over SPI
scan shift      1              1            four chains shift at 25 MHz
scan capture    1              0            one ``clk`` pulse loads every flip-flop from its logic
==============  =============  ===========  ====================================================

Tie ``scan_mode`` and ``scan_en`` low on the board for normal operation.

Scan
----

The four chains run from ``west_fine0[3:0]`` (scan in) to ``east_phase0[3:0]`` (scan out), and hold 1,205, 1,205, 1,205 and 1,204 flip-flops. Lockup latches join a chain where it changes clock tree and add no cycle. To run a pattern from a tester:

#. Hold ``scan_mode`` high, ``west_clk`` and ``spi_sck`` low, pulse ``rst_n`` low for at least 30 ns and then keep it high.
#. With ``scan_en`` high, clock ``clk`` at 40 ns and present each chain's bits on its ``west_fine0`` pin for 1,205 cycles. The bit for the last flip-flop of a chain goes in first, and the shorter chain takes one filler bit at the start.
#. Lower ``scan_en`` and give one ``clk`` pulse to capture.
#. Raise ``scan_en`` and shift out for 1,205 cycles. The last flip-flop of each chain is on its ``east_phase0`` pin before the first shift edge.

The chain order is in ``scan_chains.txt`` of the hand-off folder, position 0 next to the scan input. The SRAMs are disabled in scan mode, so scan does not test them. During capture the east pads show the east port registers. In the run on commit c872f0b the final-netlist flush (``make scan-flush``) passed on all four chains over 1,405 shifts. The final-netlist capture simulation (``make scan-capture``) on that run's netlist also passed: after one capture pulse every flip-flop shifted out the value of its D input, or its held value where its clock gate was off.

Memory BIST
-----------

Memory BIST runs March C- with solid and checkerboard backgrounds through both ports of all twelve SRAMs at once. From a tester, in functional mode with ``clk`` running:

#. After ``rst_n`` rises, wait 1 us, read ``ID`` (address 0x00, 0xBC) and wait for ``STATUS.READY`` (0x03, bit 5).
#. Write ``CONTROL`` (0x04) with bit 3, ``BIST_START``, set, for example 0x09 to keep bit 0, ``LOOP_ENABLE``. ``STATUS.BIST_BUSY`` (bit 6) is set while the run lasts.
#. Wait for ``irq`` (``IRQ_ENABLE`` bit 1, set after reset) or poll ``STATUS.BIST_DONE`` (bit 1). A run takes about 10,300 ``clk`` cycles, 77 us.
#. Read ``STATUS.BIST_FAIL`` (bit 2) and ``BIST_RESULT`` (0x1C and 0x1D, little-endian). Bit 2 ``h`` + ``b`` is set when SRAM ``b`` of hypothesis ``h`` failed.
#. Write 0x02 to ``STATUS`` to clear ``BIST_DONE`` and its interrupt, and wait for ``READY`` before sending frames.

In the run on commit c872f0b the final-netlist BIST simulation (``make netlist-bist``) read ``BIST_RESULT`` 0000 on a clean run and 0080 with a fault planted in hypothesis 3's second SRAM, each after 10,271 cycles.

Hand-off views
==============

``make handoff`` gathers the views into ``build/barbacena/handoff`` with a ``MANIFEST`` of file names, sizes, SHA-256 checksums and the commit:

===============================  ================================================================
File                             Contents
===============================  ================================================================
``barbacena.gds``                layout with seal ring and fill
``barbacena.lef``                chip abstract, a pin on every bond pad, supplies included
``barbacena.v``                  gate-level netlist without physical-only cells
``barbacena_physical.v``         gate-level netlist with every cell and its supply pins
``barbacena_CORNER.lib``         timing model of the pins in functional mode, slow, typ and fast
``barbacena_CORNER.spef``        extracted parasitics, slow, typ and fast
``barbacena_MODE.sdc``           constraints of the modes func, mbist and shift
``scan_chains.txt``              chain, position, instance and cell of every scan element
===============================  ================================================================

The kit's extraction rules have one nominal corner, so the three SPEF files carry the same parasitics. The sign-off run scales their capacitance by 1.12 at the slow corner and 0.88 at the fast one. ``barbacena_fast.lib`` comes from the same fast corner, with the SRAMs at -55 C (see `Not analysed`_).

Release 1.1
===========

Release 1.1 adds an interrupt on ``STATUS.TMR_MISMATCH``, the bit that is set when the three copies of a triplicated register disagree, as after an upset. It is made as an ECO on the 1.0 layout. The die, the pads and their order, the supplies, clocks, resets and port budgets are those of 1.0. These are the changes that reach you:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ``VERSION`` (address 0x01)
     - 0x01
     - 0x02
   * - ``IRQ_ENABLE`` (address 0x05) bit 2
     - reads 0 and ignores writes
     - enables ``irq`` on ``STATUS.TMR_MISMATCH``, reset 0
   * - Scan chains
     - as `Scan`_ gives
     - the three new flip-flops join a chain, so take the lengths and order from ``scan_chains.txt`` of the 1.1 hand-off

``IRQ_ENABLE`` resets to 0x03 on both releases, and the new interrupt is off after reset. Software written for 1.0 therefore runs unchanged on 1.1 and sees no new interrupt, unless it writes 1 to bit 2, which 1.0 ignores. To use the interrupt, read ``VERSION`` and, on 0x02, set ``IRQ_ENABLE`` bit 2. Writing 0x08 to ``STATUS`` clears ``TMR_MISMATCH`` and its interrupt. *Barbacena-RC interface* gives the interrupt rule and the cycles from an upset to ``irq`` under *Interrupt*.

The recorded run on commit 73405e2 (``make signoff SIGNOFF_FLAGS=--record``, eight threads) built 1.0 and the ECO on it and ended ``SIGNOFF PASS barbacena_tmr_irq: 30 passed``, with the locked limits compared and every 1.0 cell in its place. The output timing of the east pads, the IR drop and the die are those of 1.0 to the digits given in this note. These figures differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst setup slack, slow corner
     - +0.585 ns
     - +0.103 ns (``read_address[1]`` to ``rd_data[0]``, a read path that the ECO rebuilt)
   * - Worst hold slack, fast corner
     - +0.030 ns
     - +0.029 ns
   * - Worst removal slack, shift, fast corner
     - +0.106 ns
     - +0.094 ns
   * - Worst recovery slack, slow corner
     - +1.219 ns
     - +1.103 ns
   * - Power on the virus workload
     - 140.2 mW
     - 140.3 mW
   * - Scan chain 3
     - 1,204 flip-flops
     - 1,207 flip-flops

The hold and removal figures at the fast corner rest on the SRAM's -55 C timing view (see `Not analysed`_).

Revision B
==========

Revision B is a new full-layer base with the function of release 1.1. Nothing changes at the pins or in the registers against 1.1: the pads and their order, supplies, clocks, resets, port budgets, ``VERSION`` (0x02) and the interrupt on ``STATUS.TMR_MISMATCH`` are those of 1.1, and the die is 1.0's, 1,992 by 2,620 um. The layout is new, so take the scan chain lengths and order from ``scan_chains.txt`` of the revision B hand-off (``make rev-b-handoff``).

Revision B carries 91 groups of spare cells for later changes in metal alone. Every point of the standard-cell rows lies within about 100 um of a group. A group holds two scan flip-flops with reset, two each of NAND2, NOR2 and inverters, a buffer, a MUX2, an XOR2 and an AOI21, 12 cells, with four tie-low cells that hold every input. The outputs are open, and the flip-flops' clock and reset pins are tied low, so the flip-flops hold 0 and belong to no scan chain. ``spare_cells.txt`` in the hand-off lists every spare and tie cell with its cell type and its placed location in um. Its names read ``spare_<group>_<cell>``, so the cells of one group are found together.

A later change in metal alone uses the spares as follows. It disconnects the chosen spare's inputs from their tie cell, connects them and its output to the nets of the change, and routes only those nets, on Metal1 to Metal5, the signal layers of the locked limits. It adds, removes, moves and resizes no cell. A spare flip-flop takes a clock by rewiring its ``CLK`` pin from the tie cell to the nearest leaf net of the ``clk`` tree, and its ``RESET_B`` from the tie cell to the reset of its neighbours. Such a change needs a sign-off configuration of its own with a ``[frozen]`` table that keeps placement without exception.

These figures come from the recorded run of revision B on the flow of commit 5a05c5b (*Revision B* among the runs), which passed sign-off with every limit of the specification and every goal of revision B met. The release run of 2.0 on commit 305ae44 rebuilt the same final DEF and netlist byte for byte and passed sign-off with the same figures (*Release 2.0: revision B* among the runs). The sign-off command's IR solver reads a rail slice of a few nm between two pin stubs as a resistance of up to 47 ohm across the rail, so its maps overstate the drop along the rails. Revision B plans its decaps to keep their stub edges clear of such slices, and the figures below are the solver's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Revision B
   * - Worst setup slack, slow corner
     - +0.103 ns
     - +0.392 ns (``lane1_fine[3]``)
   * - Worst hold slack, fast corner
     - +0.029 ns
     - +0.064 ns
   * - IR drop at the virus current, VDD / VSS
     - 0.420% / 0.349%
     - 0.394% / 0.329%
   * - Clock insertion delay / skew, slow corner
     - 3.230 ns / 0.570 ns
     - 3.192 ns / 0.404 ns
   * - Output hold / setup of the east pads
     - +0.146 ns / +4.511 ns
     - +0.122 ns / +4.510 ns
   * - Power on the virus workload
     - 140.3 mW
     - 140.0 mW
   * - Decap capacitance
     - none
     - 2,427 pF in 77,895 cells

The decap capacitance is the gate-oxide capacitance of the decaps' transistors, from their sizes in the kit's netlist and the oxide of the kit's MOS models at the typical corner, 48 fF for ``sg13g2_decap_8`` and 24 fF for ``sg13g2_decap_4``. It is an upper bound on what the supply sees. The hold figure at the fast corner rests on the SRAM's -55 C timing view (see `Not analysed`_).

Every row gap of four sites or more holds at least one decap cell (``sg13g2_decap_8`` or ``sg13g2_decap_4``), and the sites that the decaps leave hold plain fillers. The clock nets from the ``clk`` pad to the inputs of the last buffer stage are routed with twice the default spacing of each layer, except within a few tracks of the pins that they reach.

Release 2.1
===========

Release 2.1 adds an interrupt on ``STATUS.FIFO_OVERFLOW``, for terminals whose front-end oscillator runs fast enough to drop frames, and reads ``VERSION`` 0x03. It is a change in metal alone on revision B: its base layers are revision B's, so a wafer lot of revision B held before Metal1 can take it. The pads and their order, supplies, clocks, resets and port budgets are those of revision B. These are the changes that reach you:

.. list-table::
   :header-rows: 1

   * - Item
     - Revision B (release 2.0)
     - Release 2.1
   * - ``VERSION`` (address 0x01)
     - 0x02
     - 0x03
   * - ``IRQ_ENABLE`` (address 0x05) bit 3
     - reads 0 and ignores writes
     - enables ``irq`` on ``STATUS.FIFO_OVERFLOW``, reset 0
   * - Scan chain 3
     - 1,205 flip-flops
     - 1,208 flip-flops, the three new ones each right after its sibling of bit 2; take the order from ``scan_chains.txt`` of the 2.1 hand-off
   * - Masks
     - all layers
     - Metal1 to Metal5 and Via1 to Via4, with their fill; the base layers and TopVia1, TopMetal1, TopVia2 and TopMetal2 are revision B's

``IRQ_ENABLE`` resets to 0x03 on both, so the new interrupt is off after reset, and software written for 2.0 runs unchanged on 2.1. To use it, read ``VERSION`` and, on 0x03, set ``IRQ_ENABLE`` bit 3. ``FIFO_OVERFLOW`` is read-only, so its interrupt ends with a datapath reset, which clears the flag, or when you clear bit 3. *Barbacena-RC interface* gives the cycles from a dropped frame to ``irq`` under *Interrupt*.

The change uses 29 of revision B's 1,092 spare cells, in 9 groups near the register file: three scan flip-flops, which hold the three copies of bit 3, and 26 gates (nine NOR2, six NAND2, six inverters and five AOI21) that give the copies their next state and vote, and add bit 3 to ``irq``, ``TMR_MISMATCH`` and the read data. It adds, removes, moves and resizes no cell; a gate whose output the change no longer needs keeps its place. Each new flip-flop takes its clock from a leaf of the ungated ``clk`` tree near it with fewer than eight sinks, its reset from the tree of the reset of its sibling copy, and its scan enable from its sibling's. ``change_list.txt`` in the 2.1 hand-off lists each spare used with its new function and nets, and ``spare_cells.txt`` marks every spare cell used or free; 1,063 remain free (179 flip-flops, 176 NAND2, 173 NOR2, 176 inverters, 91 buffers, 91 MUX2, 91 XOR2 and 86 AOI21). ``changed_masks.txt`` names the masks that change, from a comparison of the two GDS streams layer by layer (``make gds-compare``), which found every base layer equal.

These figures come from the recorded run of 2.1 on its build from revision B's final database, which the release run on commit 0e31187 repeated with the same final layout (*Release 2.1: a change in metal alone* among the runs). The change kept revision B's margins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Release 2.1
   * - Worst setup slack, slow corner
     - +0.392 ns (``lane1_fine[3]``)
     - +0.390 ns (``lane1_fine[3]``)
   * - Worst hold slack, fast corner
     - +0.064 ns
     - +0.064 ns
   * - IR drop at the virus current, VDD / VSS
     - 0.394% / 0.329%
     - 0.394% / 0.330%
   * - Clock insertion delay / skew, slow corner
     - 3.192 ns / 0.404 ns
     - 3.197 ns / 0.404 ns
   * - Power on the virus workload
     - 140.0 mW
     - 140.0 mW

Revision B gives up 16% of its decap capacitance (2,427 pF against the 2,891 pF of a full fill) to keep the sign-off command's IR solver from reading steps in the rails at the decaps' pin stubs, which decap does not change physically (see `Revision B`_). Release 2.1 keeps revision B's base layers and so carries this. The next base revision is to restore the full fill and hold the IR goal in a pending row, with the map without decaps standing in.

Release 3.0
===========

Release 3.0 is Barbacena-RC-150, the 150 MHz grade, for terminals whose front end runs 13.33 ns frames. It does what release 2.1 does, cycle for cycle at its ports, with the same registers and interrupts, and reads ``VERSION`` 0x03 as 2.1 does. It is a new full-layer base, so every mask is new. The pads and their order, the supplies, the bond pads and the package are those of the 133.33 MHz part. The die is 1,992 by 2,620 um, since the speed work has added no cell area, and it can grow to no more than 2,000 um wide.

The same final database is signed off at 150 MHz (``signoff/barbacena_150.toml``) and at 133.33 MHz against the limits of the 133.33 MHz part (``signoff/barbacena_150_at_133.toml``), so a 3.0 part runs in either grade. At 133.33 MHz it takes a front end with 62.5 ps fine steps and the clocks and budgets given earlier in this note. At 150 MHz it takes a front end with 55.56 ps fine steps and the clocks and budgets below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency at 150 MHz
     - Pad
     - Drives
   * - ``clk``
     - 150 MHz (timed at 6.666 ns), 25 MHz in scan shift
     - north 6
     - the whole core, and every flip-flop in scan mode
   * - ``west_clk``
     - 75 MHz (13.332 ns)
     - west 12
     - west capture registers and the FIFO write side
   * - ``spi_sck``
     - 10 MHz at most
     - north 8
     - SPI shift register, bit counter and requests
   * - ``east_clk``
     - 75 MHz (13.332 ns), output
     - east 12
     - east port registers and the pad; ``clk`` divided by two

``clk`` must be exactly twice the rate of ``west_clk`` and come from the same oscillator, as at 133.33 MHz. The timing uses a 6.666 ns period, slightly shorter than the 6.667 ns of an exact 150 MHz clock, with 225 ps of setup and 50 ps of hold uncertainty, 5% on-chip variation and a 0.5 ns edge at every input, as at 133.33 MHz.

The port budgets are the same number of nanoseconds as at 133.33 MHz, because the front end's launch window and the demodulator's setup time do not shrink with the clock. The time left to the chip does:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at 150 MHz
   * - ``west_frame``, ``west_valid``, ``west_fine0``, ``west_fine1``
     - rising ``west_clk``
     - valid from 6.0 ns after an edge until 1.0 ns after the next, which leaves 7.33 ns of the 13.332 ns frame (9.0 ns of 15 ns at 133.33 MHz)
   * - ``east_valid``, ``east_phase0``, ``east_phase1``
     - rising ``east_clk``
     - change after the launching edge and are valid 7.0 ns before the next, into 10 pF, so 6.332 ns after the launching edge (8.0 ns at 133.33 MHz)
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso``
     - rising ``spi_sck``
     - 45 ns each way, as at 133.33 MHz
   * - ``irq``
     - rising ``clk``
     - valid within two ``clk`` periods (13.332 ns), synchronized at the host
   * - scan pads in shift
     - rising ``clk`` at 40 ns
     - 10 ns each way, as at 133.33 MHz

The fine times, phases, rates and loop settings are counted in fine steps in both grades, so the registers hold the same values for the same photons. Software that converts a rate or a phase to time must use the fine step of the grade, 55.56 ps at 150 MHz. ``VERSION`` does not tell 2.1 from 3.0 or one grade from the other, so software takes the grade from the board. A front end with 62.5 ps steps at 13.33 ns frames would put every phase and rate off by 11%, and nothing on the chip can detect it.

At the virus workload at 150 MHz (bench run ``test=workload`` at 6.666 ns), in functional mode at the typical corner, the chip draws about 158 mW. That figure is the 140.4 mW that the sign-off run at 133.33 MHz measured on the same database, with the switched power scaled by the clock rate, because the sign-off command's power check does not run at 150 MHz (see `Not analysed`_). The static IR drop limit is 1.6% per rail at that current, as `Supplies`_ gives for 133.33 MHz.

Release 3.0 carries revision B's 91 spare groups, all unused, listed in ``spare_cells.txt`` of the 3.0 hand-off (``make speed-handoff``), and the clock trunk rule of revision B. Every row gap that fits a decap holds one, with none given up to the IR solver as in revision B. Take the scan chain lengths and order from ``scan_chains.txt`` of the 3.0 hand-off.

These figures come from the recorded run of 3.0 on commit e16d04f:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 at 133.33 MHz
     - Release 3.0 at 150 MHz
   * - Worst setup slack, slow corner
     - +0.390 ns (``lane1_fine[3]``)
     - +0.287 ns (``dp_clear`` into ``result_peak_bin[3]``)
   * - Worst hold slack, fast corner
     - +0.064 ns
     - +0.078 ns
   * - IR drop at the virus current, VDD / VSS
     - 0.394% / 0.330%
     - 0.594% / 0.329% at 133.33 MHz power; about 0.67% on VDD at 150 MHz, scaled
   * - Clock insertion delay / skew, slow corner
     - 3.197 ns / 0.404 ns
     - 3.330 ns / 0.673 ns, the skew over the 0.6 ns limit and open
   * - Output hold / setup of the east pads
     - +0.122 ns / +4.510 ns
     - +0.140 ns / +2.874 ns
   * - Power on the virus workload
     - 140.0 mW
     - about 158 mW, scaled from 140.4 mW at 133.33 MHz
   * - Decap capacitance
     - 2,427 pF, revision B's
     - 2,874 pF in 77,929 decaps, the full fill

The IR figures of 3.0 are the sign-off solver's, which reads the rail slices between neighbouring decap stubs as resistance across the rail (see `Revision B`_), so with the full fill they overstate the drop along the rails.

Sign-off
========

The sign-off run on commit c872f0b ended ``SIGNOFF PASS barbacena: 29 passed``, with the locked limits compared: setup, hold, recovery and removal in the functional, BIST and scan shift modes at the slow, typical and fast corners, the port timing, clocks, DRC, LVS, antennas, IR and the die area goal. The worst setup slack is +0.585 ns at the slow corner and the worst hold slack +0.030 ns at the fast corner, which rests on the SRAM's -55 C timing view (see `Not analysed`_). Nothing is left open in ``signoff/pending``. The release run on commit 3de6c47 ended ``SIGNOFF PASS barbacena: 30 passed`` with the release bars. Release 1.1 has a sign-off configuration of its own with the same limits, which the recorded run on commit 73405e2 passed (see `Release 1.1`_).

Not analysed
============

The sign-off covers what `Sign-off`_ lists. It leaves out the effects below, so allow for them in your own margins.

- Crosstalk. The timing takes no delay change from switching neighbours, and no noise glitch on a quiet net was computed.
- Electromigration. No current density was checked on signal, clock or supply wires.
- Dynamic IR drop. Only the static drop was analysed (see `Supplies`_). Releases 1.0 and 1.1 have no decap cells, and their rows are filled with plain filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``). Revision B, release 2.1 and release 3.0 fill their rows with decap cells (see `Revision B`_ and `Release 3.0`_), whose total is reported but whose effect on the supply noise was not analysed. For every release, provide the decoupling of the core supply in the package and on the board.
- Clock routing. In releases 1.0 and 1.1 the clock nets are routed with the default width and spacing of each layer. In revision B and releases 2.1 and 3.0 the clock trunk has twice the default spacing and the leaf nets the default; the three clock pins that release 2.1 adds hang on leaf nets. No clock net is shielded, and no crosstalk or electromigration check was made on any of them.
- Spare cells. Release 2.1 was timed, extracted and signed off with its rewired spares. The spare cells that it leaves free, and those of revision B and release 3.0, hold their inputs low and drive nothing, and were not simulated.
- Gate-level timing in simulation. The project's netlist benches (memory BIST, upsets, the four-state check and the east latency) run the final netlist of every release at 7.5 ns with unit delays, release 3.0's included. They check the function of the netlist, not its timing, and the timing of 3.0 at 6.666 ns rests on static timing alone. The sign-off command's own testbench runs at 6.666 ns stop on a fault of its simulator, so the testbench runs at 6.666 ns on the RTL with one time expression of the bench written out (``make speed-bench``), and on the netlists only at 7.5 ns, through the 133.33 MHz sign-off of the same database.
- Power and IR drop at 150 MHz. The sign-off command measures power and static IR drop of 3.0 at 133.33 MHz only, for the same reason. The 150 MHz figures in `Release 3.0`_ are those, with the switched power scaled by the clock rate (``make speed-ir-scaled``).
- Output ports of 3.0 against 2.1. The comparison of every output port at every ``clk`` edge runs the RTL of the 2.1 and 3.0 copies, not their netlists.

The fast corner times the standard cells and pads at -40 C, with the kit's ``sg13g2_stdcell_fast_1p32V_m40C`` and ``sg13g2_io_fast_1p32V_3p6V_m40C`` Liberty. The kit has no -40 C view of the SRAM, so the SRAMs are timed at the fast corner with ``RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C``, their -55 C view. No SRAM path was analysed at -40 C. These figures come from that fast corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Given in
   * - Worst hold slack, fast corner
     - +0.030 ns
     - `Sign-off`_
   * - Worst output hold slack of the pads, fast corner
     - +0.146 ns (``east_phase0[6]``)
     - `Port timing`_
   * - Worst output setup slack of the pads, fast corner
     - +6.420 ns (``east_phase1[6]``)
     - `Port timing`_
   * - Timing model of the pins, fast corner
     - ``barbacena_fast.lib``
     - `Hand-off views`_

The fast-corner figures of revision B and releases 2.1 and 3.0 rest on the same view. The worst hold slack is taken over every path, those into the SRAM pins included. The pads' output paths pass through no SRAM, but they were timed only in this fast corner. The clock tree figures in `Clocks`_ are at the slow corner, where the SRAMs are timed at 125 C like the cells, and do not rest on the -55 C view.

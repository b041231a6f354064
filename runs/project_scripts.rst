Netlist simulations and the east latency
========================================

Four scripts of the project's own cover what ``signoff`` does not simulate: a flush of the four scan chains, the memory BIST over SPI clean and with one planted fault, a four-state reset check in Icarus, and the latency from the input FIFO to the east port registers. Each prints its progress and a last line ``NAME: PASS`` or ``NAME: FAIL`` with its figure, and exits with 0 only on a pass. A missing tool, netlist or file, an Icarus older than 13, a bench that prints no verdict, a flop delay that is not annotated and a run past its time limit (600 s by default) all fail.

=============================  ===================================================================
Script                         Run
=============================  ===================================================================
Scan flush                     ``python3 scripts/scan_flush_check.py --netlist N --chains C``
Memory BIST                    ``python3 scripts/netlist_bist_check.py --netlist N``
Four-state reset               ``python3 scripts/four_state_check.py --netlist N``
East latency (RTL)             ``python3 scripts/east_latency_check.py``
=============================  ===================================================================

The netlist defaults to ``build/barbacena/final.v`` and the chain list to ``build/barbacena/scan_chains.txt``. The final netlist does not exist yet, so the runs below use the synthesized netlist, the netlist that scan insertion writes (``scan.v``, before the clock tree), and a netlist written from ``cts.odb``, which holds the scan chains, the clock tree and the hold buffers. Work files go to ``build/project_scripts/``. Every run used Icarus Verilog 13.0.

Results
-------

==================  ==========================================  ===========================================================  ======
Script              Input                                       Result                                                       Time
==================  ==========================================  ===========================================================  ======
Scan flush          ``scan.v``                                  PASS, chains of 1151, 1150, 1150 and 1150 flops              137 s
Scan flush          ``cts.odb`` netlist                         PASS, the same chains                                        135 s
Scan flush          ``scan.v``, chain 2 skips one flop          FAIL, chain 2 measured 1149 flops, not 1150                  133 s
Memory BIST         ``synth.v``                                 PASS, clean 0000, fault 0080, 10,269 cycles                  214 s
Memory BIST         ``cts.odb`` netlist                         PASS, clean 0000, fault 0080, 10,269 cycles                  270 s
Memory BIST         ``synth.v``, fault expected in bit 6        FAIL, BIST_RESULT 0080, expected 0040                        202 s
Memory BIST         ``synth.v``, one SRAM's port A BIST off     FAIL, clean run BIST_RESULT 0080, expected 0000              216 s
Four-state reset    ``synth.v``                                 PASS, 3194 samples of 21 outputs, none unknown               40 s
Four-state reset    ``cts.odb`` netlist                         PASS, 3194 samples of 21 outputs, none unknown               54 s
Four-state reset    ``synth.v``, one east port flop unreset     FAIL, ``east_valid[0]`` unknown for 29 samples               40 s
Four-state reset    no ``final.v``                              FAIL, missing file                                           0 s
Four-state reset    Icarus 12 first on PATH                     FAIL, Icarus Verilog 13 or newer is needed                   0 s
Four-state reset    ``synth.v``, ``--timeout 15``               FAIL, vvp timed out after 15 s                               23 s
East latency        RTL                                         PASS, 9 cycles from the FIFO pop, at most 10 from the offer  6 s
East latency        RTL, reference shifted to 10 cycles         FAIL, latency from the FIFO pop 9 cycles, expected 10        5 s
==================  ==========================================  ===========================================================  ======

Scan flush
----------

The bench holds ``scan_mode`` and ``scan_en`` high, ``west_clk`` and ``spi_sck`` low, pulses ``rst_n`` once and then keeps it high, and clocks ``clk`` at 40 ns. Chain ``i`` takes 0011 repeated, started ``i`` bits in, on ``west_fine0[i]``, 10 ns after each edge, and ``east_phase0[i]`` is strobed 10 ns before the next. After the reset every chain holds zeros, so the first 1 to come out gives the chain's length in flops, and every strobe is then compared with the bit shifted in that many edges earlier. The run shifts 200 bits past the longest chain, so the first 200 bits of the pattern pass every flop. The length must equal the number of ``sg13g2_sdfrbpq`` listed for the chain (lockup latches add no cycle), every listed element must be in the netlist with its cell, sized variants allowed, and every flop of the netlist must be listed. On ``scan.v`` the chains hold 1151, 1150, 1150 and 1150 flops with 1, 3, 4 and 3 lockup latches, and each came out exactly as it went in.

The broken chain was written by moving one scan input past its neighbour:

.. code-block:: text

   python3 scripts/netlist_fault.py build/barbacena/scan.v build/project_scripts/bad/scan_chain2_skip.v \
     --instance 'u_core.u_frame_sequencer.u_dwell_number.copy0[4]$_DFF_PN0_' --pin SCD \
     --net '\u_core.u_frame_sequencer.u_dwell_number.copy2[4] '
   python3 scripts/scan_flush_check.py --netlist build/project_scripts/bad/scan_chain2_skip.v

   chain 2: listed 1150 flops, measured 1149, 1351 strobes, 101 mismatches, 0 unknown
   ERROR chain 2: the first 1 came out at strobe 1150, so the chain holds 1149 flops, not 1150
   scan flush: FAIL 2 errors

Memory BIST
-----------

The bench follows *Barbacena-RC interface*: after ``rst_n`` and 1 us it reads ``ID`` and ``HYPOTHESES``, waits for ``READY``, writes ``BIST_START``, checks ``BIST_BUSY``, waits for ``irq`` (10,240 to 11,000 cycles), reads ``STATUS`` and ``BIST_RESULT``, clears ``BIST_DONE`` and waits for ``READY`` again. The clean run must read ``BIST_RESULT`` 0000 with ``BIST_FAIL`` clear, the fault run exactly the bit of the faulty SRAM with ``BIST_FAIL`` set. The two runs go side by side on two threads.

The top-level testbench does not compile in Icarus (``sorry: "inside" expressions not supported yet``), so the bench is a small one of its own. The fault pattern of the ``bist_fault`` run, ``*u_bank_gen[3]*u_sram1*``, works on the flat netlist unchanged, because Icarus gives the escaped instance's ``%m`` without the backslash: ``netlist_bist_tb.dut.u_core.u_bank_gen[3].u_bank.u_sram1.u_macro``. The script checks that the pattern planted the fault in exactly one of the 12 SRAMs and that this SRAM owns the expected bit (2 ``h`` + ``b``, bit 7 here).

Two bad inputs were run. A wrong expectation (``--expect-bit 6``) gives ``BIST_RESULT 0080, expected 0040``, and a netlist copy whose ``u_bank_gen[3]`` ``u_sram1`` has its port A BIST enable tied low makes the clean run fail:

.. code-block:: text

   python3 scripts/netlist_fault.py build/barbacena/synth.v build/project_scripts/bad/bist_port_a_off.v \
     --instance 'u_core.u_bank_gen[3].u_bank.u_sram1.u_macro' --pin A_BIST_MEN --net "1'b0"
   python3 scripts/netlist_bist_check.py --netlist build/project_scripts/bad/bist_port_a_off.v

   clean: 95626.250 ns ERROR STATUS.BIST_FAIL is 1, expected 0
   clean: 95626.250 ns ERROR BIST_RESULT 0080, expected 0000
   netlist BIST: FAIL clean: BIST_RESULT 0080, expected 0000, 2 errors; fault in SRAM bit 7: BIST_RESULT 0080 as expected after 10269 cycles

Four-state reset
----------------

The netlist starts with every flop unknown, since Icarus initializes nothing. Only the SRAM model fills its array and read registers from ``$urandom``, as a real SRAM powers up. After eight ``clk`` cycles with ``rst_n`` high, 20 of the 21 output bits are unknown (``spi_miso`` is already known), which shows that the run is four-state. ``rst_n`` is then low for 100 ns, and from 10 ns after it falls every output is sampled 1 ns after each ``clk`` edge: ``irq``, ``spi_miso``, ``east_clk``, ``east_valid[1:0]``, ``east_phase0[7:0]`` and ``east_phase1[7:0]``. No output is left out. The pad drives ``spi_miso`` at all times, and the east port registers are reset, so the phases must be known too. The run reads ``ID`` and ``STATUS`` over SPI and sends 200 frames of photons, 145 east periods of which carry one.

The bad input removes the reset of one east port register, which the divided clock cannot reload while ``rst_n`` is low:

.. code-block:: text

   python3 scripts/netlist_fault.py build/barbacena/synth.v build/project_scripts/bad/east_valid_no_reset.v \
     --instance 'core_east_valid[0]$_DFF_PN0_' --pin RESET_B --net "1'b1"
   python3 scripts/four_state_check.py --netlist build/project_scripts/bad/east_valid_no_reset.v

   68.500 ns ERROR unknown outputs: east_valid[0] (0000x0000000000000000)
   four-state check: FAIL 29 errors in 3194 samples

Removing the reset of the ``irq`` register instead was not caught, because ``clk`` runs during the reset and loads it with a known 0 before the first sample.

East latency
------------

The probe runs on the RTL. It sets ``OMEGA_INIT`` to 2^24, one bin per fine step, holds the loop, and sends frames whose two fine times differ by a running tag, so that the two east phases of a frame differ by the same tag. For each frame it notes the core cycle in which the FIFO output first offers it and the cycle in which it is popped, and matches every load of the east port registers with the oldest popped frame by its tag. It fails on a frame that does not arrive within 20 cycles, arrives out of order or was never popped, on any change of the latency from the pop, on a latency other than the given one (9 by default), on more than 10 cycles from the offer, and when the offers fall on one core-cycle parity only.

===================================================  ======  =================  ===================  ============================
Part                                                 Frames  From the FIFO pop  From the FIFO offer  Offers in phase-0, phase-1
===================================================  ======  =================  ===================  ============================
After the chip reset                                 300     9                  9                    1093, 0
Across a datapath reset written over SPI             397     9                  9                    650, 0
After a second chip reset, an odd number of cycles   299     9                  10                   1, 1092
===================================================  ======  =================  ===================  ============================

The latency from the pop is 9 cycles in every part, as the specification's east output section gives. From the first cycle in which the FIFO offers a frame it is 9 or 10, depending on the slot phase in which the frame arrives, and a chip reset can move the frames from one parity to the other. The Icarus run uses pad models written from the pads' Liberty by Yosys, because the kit's Verilog pads have ``inout`` pins that Icarus cannot join to the RTL top's variable ports.

Zero-delay models
-----------------

The kit's cell models have zero delays. Two ``sg13g2_dfrbpq_1`` with three buffers between their clocks lose a bit in Icarus, because the second flop samples the first one's new value. Each script therefore gives every flop 0.1 ns from CLK to Q. Icarus's SDF reader neither matches the flat netlist's escaped names nor takes ``(INSTANCE *)``, so the script writes one SDF file per flop cell with an empty ``INSTANCE`` and annotates each flop as its own scope, with one ``$sdf_annotate`` call per flop, compiled with ``-gspecify``. On the ``cts.odb`` netlist ``east_clk`` then leaves the divider 0.1 ns after the ``clk`` edge. Without the delays the flush of ``scan.v`` and of the ``cts.odb`` netlist and the clean BIST run on the ``cts.odb`` netlist also pass, so the loss has not been seen in the project's netlists. The delays double the simulation time.

Not run, and seen on the way
----------------------------

None of the scripts has run on ``final.v``, which the flow has not written yet. The ``cts.odb`` netlist does not compile as written: ``flow/cts.tcl`` names each delay buffer ahead of the east pads and its output net alike, so ``write_verilog`` declares 30 wires with the names of instances (``error: 'u_pad_east_phase0_0_delay13441' has already been declared in this scope``). The runs above used a copy with those nets renamed, and ``final.v`` will fail every script in the same way until the nets get names of their own.

In every netlist read here, all 12 SRAMs take ``A_BIST_EN`` and ``B_BIST_EN`` from one register, ``u_core.u_bank_gen[0].u_bank.u_sram0.bist_enable``: synthesis merged the registers that the specification places beside each SRAM.

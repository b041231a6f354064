==========================
Barbacena-RC specification
==========================

Barbacena-RC is a photon-timestamp ranging correlator for optical satellite terminals. It sits between the detector's time-to-digital front end and the terminal's demodulator. Every frame the front end forwards up to two photon timestamps on the west pads. The chip folds each photon modulo the downlink's pulse-pattern period into 256 phase bins under ``HYPOTHESES`` Doppler rate hypotheses, keeps one histogram per hypothesis and dwell, finds the best peak, and steers a second-order delay-and-rate loop with it. Each photon also leaves on the east pads as its phase under the tracked hypothesis. An SPI slave carries configuration, dwell reports and memory BIST control.

The chip is one flat design with its own pad ring in IHP SG13G2. The core runs at 133.33 MHz, with 15 ns frames. Release 3.0, Barbacena-RC-150, is a 150 MHz grade for front ends whose frames last 13.33 ns. It has the function of release 2.1, cycle for cycle at its ports, and differs from it in its clock periods and in the length of the fine step, which `Clocks`_ gives for each grade. ``HYPOTHESES`` is a parameter of ``barbacena_core`` from 4 to 6. The chip is built with 6, the count whose synthesized size comes nearest the planned 31,000 cells, so it has twelve SRAMs. Ports, registers and the outcome of colliding requests are given in *Barbacena-RC interface*. This document gives the behaviour behind them. It describes releases 2.1 and 3.0, and `Releases`_ gives how each release was made from the one before.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period at 133.33 MHz
     - Period at 150 MHz (release 3.0)
     - Source
     - Drives
   * - ``clk``
     - 7.5 ns (40 ns in scan shift)
     - 6.666 ns, 150 MHz rounded down (40 ns in scan shift)
     - north pad, twice the frame rate, from the front end's oscillator
     - the whole core
   * - ``west_clk``
     - 15 ns
     - 13.332 ns
     - west pad, forwarded by the front end
     - west capture registers and the FIFO write side
   * - ``spi_sck``
     - 100 ns or slower, only during a transfer
     - 100 ns or slower, only during a transfer
     - north pad
     - SPI shift register, bit counter and request registers
   * - ``east_clk``
     - 15 ns
     - 13.332 ns
     - divider flip-flop on ``clk``
     - east port registers and the ``east_clk`` pad

The front end of either grade divides its frame into 240 fine steps, so a fine step is 62.5 ps at 133.33 MHz and 55.56 ps at 150 MHz. Fine times count fine steps, and rates, phases and the loop's settings are per fine step, so the chip works the same way in both grades and software scales the step by the grade (*Barbacena-RC interface*, *Speed grades*). Release 3.0 is timed in both grades, so one die serves either.

``clk`` and ``west_clk`` come from the same oscillator, so ``clk`` runs at exactly twice the frame rate, but their phase is unknown. ``spi_sck`` is unrelated to both. The three source clocks are therefore treated as asynchronous. Every signal that crosses between them goes through a ``sync_2ff`` synchronizer, through the Gray-coded input FIFO, or through a request toggle whose data is held stable until the toggle has been synchronized.

The ``east_clk`` divider is a ``clk`` flip-flop that toggles every cycle. Its output is the *slot phase*. A cycle in which the divider output is 0 is a phase-0 cycle, and ``east_clk`` rises at the start of every phase-1 cycle. Only ``rst_n`` resets the divider, so no datapath reset or BIST run can move the slots against ``east_clk``.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Clears
     - Minimum length
   * - chip reset
     - ``rst_n`` low
     - every flip-flop, asynchronously
     - 30 ns
   * - datapath reset
     - ``DATAPATH_RESET`` written over SPI, or a BIST start
     - west capture, the FIFO, the sequencer, fold, banks, peak selection, the loop and ``east_*`` data
     - 16 ``clk`` cycles, generated inside
   * - SPI frame reset
     - ``spi_cs_n`` high
     - the SPI bit counter only
     - 50 ns of ``spi_cs_n`` high

``rst_n`` asserts every reset at once without a clock and is released through synchronizers. The ``clk`` domain has three synchronizers, one for each copy of the triplicated registers. Each region of the domain registers their outputs once more in a release stage of three flip-flops beside it, which ``rst_n`` clears asynchronously. The regions are every hypothesis bank, the sequencer with the FIFO read side, the fold, the loop, peak selection, the register file, the east output and the BIST controller. Each copy of a triplicated register is reset by its own stage flip-flop, and the rest of the region by the majority of the three. An upset in one synchronizer or stage flip-flop therefore resets only one copy, which the voters restore on the next clock. Every other ``clk`` flip-flop is reset through exactly one stage, so the whole domain leaves reset on one edge, the third rising ``clk`` edge after ``rst_n`` rises (two synchronizer edges and one stage edge), one edge later than through the synchronizers alone. The ``west_clk`` domain has one synchronizer. SPI registers are reset by ``rst_n`` directly, because ``spi_sck`` does not run between transfers and a synchronized release would eat the first bits of the first transfer. The host must leave 1 us after ``rst_n`` rises before the first SPI transfer, so the releases have finished. Frames are dropped until ``READY`` rises, about 300 cycles (2.3 us, or 2.0 us at 150 MHz) after ``rst_n``.

The datapath reset clears the datapath and keeps the configuration registers, the report buffer, the status bits other than ``READY`` and ``FIFO_OVERFLOW``, the SPI slave and the ``east_clk`` divider. It is a synchronous clear held for 16 ``clk`` cycles. On the west side the clear asserts the west reset together with ``rst_n``, so the write pointer, ``FIFO_OVERFLOW`` and the west side's copies of ``READY`` and the read pointer clear at once, with or without ``west_clk`` edges. The west reset is released through the west synchronizer on the second ``west_clk`` edge after the clear ends. While the clear lasts, the ``clk`` domain holds its synchronized copy of the write pointer at zero, so it never samples the pointer while it jumps to zero in more than one bit. ``west_clk`` may therefore stop across a datapath reset or a BIST start, and the FIFO is empty when it resumes.

The SPI frame reset clears only the bit counter, so raising ``spi_cs_n`` early never loses a write that is still crossing to the core. The shift register, request toggles and held address and data are cleared by ``rst_n`` alone.

After the chip reset, a datapath reset and a BIST run, the datapath runs the *initial clear* (see `Initial clear`_) and only then sets ``STATUS.READY``. No port accepts a transfer while the logic behind it is in reset: the west side drops every frame while ``READY``, synchronized into the ``west_clk`` domain, is low, and the SPI slave ignores ``spi_sck`` while ``rst_n`` is low.

In scan mode (``scan_mode`` = 1) every internal reset is taken straight from ``rst_n``, and the datapath reset and the ``spi_cs_n`` reset are gated off, so shifting through the chains never clears a flip-flop.

Data flow
=========

West capture and input FIFO
---------------------------

The words of the input FIFO are the west capture registers. On every rising ``west_clk`` edge while ``READY`` is high in the ``west_clk`` domain, ``west_frame``, ``west_valid``, ``west_fine1`` and ``west_fine0`` are written from the pads into the word at the write pointer as a 19-bit word (bit 18 frame mark, bits 17:16 lane valid, bits 15:8 lane 1 fine time, bits 7:0 lane 0 fine time), and the write pointer advances on the same edge. Every frame, marked or not, is therefore in the FIFO once the edge that samples it has passed, and a pause in ``west_clk`` after the last frame of a dwell does not hold back its report. The FIFO holds eight words, with Gray-coded pointers that cross through two-stage synchronizers. A push into a full FIFO drops the frame and sets the sticky ``FIFO_OVERFLOW`` status bit, which from release 2.1 can also raise ``irq`` (see `Register file and interrupt`_). Because ``clk`` runs at exactly twice the frame rate and one frame is popped every two cycles, the FIFO never fills in operation.

Frame sequencer
---------------

The sequencer pops at most one word in each phase-0 cycle, and issues the word's two lanes as slots in the next two cycles, lane 0 in the phase-1 cycle and lane 1 in the following phase-0 cycle. A slot carries its fine time and a photon flag, which is the lane's valid bit when the frame is marked and 0 otherwise. An unmarked frame issues two empty slots, and does not advance time.

The sequencer counts marked frames within the dwell (the frame count ``n``, from 0) and counts dwells (the dwell number, from 0 after each initial clear). The dwell length is ``DWELL_FRAMES`` marked frames, read at the start of every dwell, and a value below 256 counts as 256. Dwell 0 starts when ``READY`` rises, so a ``DWELL_FRAMES`` value written after that applies from dwell 1. The dwell ends with the lane-1 slot of its last marked frame. At that slot the sequencer signals the dwell end, the bank tag toggles, and the next slot belongs to the new dwell whether or not another frame has arrived. The lane-1 slot of marked frame ``DWELL_FRAMES`` - 8 is the *stage point*, at which the loop fixes the values for the next dwell.

The sequencer's frame count, dwell count, bank tag, dwell length and state are triplicated.

Fold
----

Each hypothesis ``h`` keeps a 32-bit frame phase ``F[h]``, a 32-bit rate ``R[h]`` and a 32-bit frame step ``S[h]``. All phases and rates are unsigned fractions of the pattern period: a phase of 2^32 is one period, and a rate is the phase advance per fine step (62.5 ps at 133.33 MHz, 55.56 ps at 150 MHz). For the photon of fine time ``f`` in frame ``n`` of the dwell,

.. code-block:: text

   phase[h] = (F[h] + f * R[h]) mod 2^32
   bin[h]   = phase[h][31:24]
   R[h]     = (omega + (h - c) * delta) mod 2^32
   S[h]     = (240 * R[h]) mod 2^32

where ``c`` = ``HYPOTHESES`` / 2 rounded down is the tracked hypothesis, ``omega`` is the loop's rate and ``delta`` the hypothesis spacing. ``F[h]`` is ``theta`` at frame 0 of the dwell and grows by ``S[h]`` after the lane-1 slot of every marked frame, so that ``F[h]`` = ``theta`` + 240 ``n`` ``R[h]``. The frame count restarts every dwell, and the phase stays continuous because ``theta`` of the next dwell is the tracked phase reached at the end of this one, plus the loop's correction (see `Loop`_). Fine times 240 to 255 are folded by the same arithmetic.

Because every ``F[h]`` starts the dwell from the same ``theta``, ``F[h]`` = ``F[c]`` + (``h`` - ``c``) ``G``, where the spread ``G`` = 240 ``n`` ``delta`` starts each dwell at 0 and grows by 240 ``delta`` each marked frame. The fold therefore keeps only ``F[c]`` and ``G`` (whose four low bits are always zero), both triplicated, and forms each hypothesis's phase from them. The product takes two pipeline cycles and the sum one, so each slot's bins leave the fold in a register three cycles after the slot. The fold delays the photon flag, the lane, the bank tag and the dwell-end mark with them. The east output takes the tracked bin from this register, and each bank takes its bin one cycle later into a register of its own (see `Accumulation`_).

Accumulation
------------

Each hypothesis bank has two SRAMs (``RM_IHPSG13_2P_256x16_c2_bm_bist``, 256 words of 16 bits). One accumulates the current dwell, and the other holds the last dwell until it has been scanned and cleared. The bank tag of a photon is the dwell parity at its slot and names the SRAM that accumulates it. In the accumulate role port A reads and port B writes.

Each bank first takes its bin, the photon flag, the bank tag and the dwell-end mark into an arrival register beside it, so the wires from the fold in the spine to the tiles have a cycle of their own. The photon reaches T0 one cycle after the arrival register, five cycles after its slot. A photon then passes five cycles at the bank:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - T0
     - The bin, tag and photon flag are in the bank input register. Port A of the tagged SRAM is enabled for a read at the bin, unless the photon three ahead writes the same bin of the same SRAM at the end of this cycle.
   * - T1
     - The SRAM reads. The photon is compared with the three photons ahead of it (bin, tag and flag), and the three match flags are registered.
   * - T2
     - The read data is in a register at the SRAM pins. The operand is the newest in-flight result whose match flag is set, else the read data, and the saturating increment of the operand is formed.
   * - T3
     - The write register holds the bin, tag and new count. Port B of the tagged SRAM writes it at the end of the cycle.
   * - T4
     - The count is in the array and visible to reads from now on.

A photon's read therefore misses the writes of the three photons ahead of it, and the T2 operand takes the newest of their results that hit the same bin and SRAM. The write register, its two delayed copies and the operand multiplexer hold the three in-flight results. The only one-cycle loop is the write register, the operand multiplexer, the 16-bit increment and back to the write register, because the match flags come from T1. The read of the photon three ahead of the write is suppressed, so no result depends on the SRAM's behaviour when a read and a write meet on one address. The count saturates at 65,535.

Dwell sequence
--------------

At the dwell end the accumulate role moves to the other SRAM at the first slot of the new dwell. The old SRAM's last photon reaches T3 three cycles after its T0. Four cycles after the last photon's T0 (the *drain*), the old SRAM is scanned: each cycle port A reads an even bin and port B the next odd bin, bins 0 and 1 first, for 128 cycles. The clear follows: each cycle both ports write zero to the next two bins, for 128 cycles. The bank is idle again about 265 cycles after the dwell end, well within the minimum dwell of 512 cycles, so the clear always finishes before the SRAM accumulates again.

The scan also sums the 256 counts of the dwell and adds the sum to the bank's 32-bit cumulative photon total, which wraps and is cleared by the chip reset and the datapath reset.

Peak search
-----------

While the scan runs, the peak tracker of each bank finds the peak bin ``p``, the lowest-numbered bin with the largest count, and keeps its count ``y[p]`` and its neighbours' counts ``y[p-1]`` and ``y[p+1]``, with bins 0 and 255 adjacent. When all banks have finished their scan, peak selection takes the hypothesis with the largest peak count as the best one. It compares one hypothesis a cycle in the order ``c``, ``c`` - 1, ``c`` + 1, ``c`` - 2, ``c`` + 2 and so on, and replaces the best only with a strictly larger count, so on a tie the hypothesis nearest ``c`` wins, and of ``c`` - ``d`` and ``c`` + ``d`` the lower, ``c`` - ``d``.

The dwell has a *fit* when the best peak count is at least ``THRESHOLD`` and the three bins curve down, that is ``den`` = 2 ``y[p]`` - ``y[p-1]`` - ``y[p+1]`` is above zero. The first condition fails on a weak dwell (flag ``LOW_PEAK``), the second when the peak and both neighbours are equal (flag ``FLAT``). Each flag follows its own condition, so an empty dwell sets both. Because ``p`` is the lowest-numbered largest bin, ``FLAT`` needs the peak at bin 0 with bin 255 equal to it, or an empty dwell. A plateau elsewhere has a lower left neighbour and gives a fit with an offset of +128, half a bin above its first bin. With a fit, the three-bin interpolation gives the offset of the true peak from bin ``p`` in 1/256 of a bin,

.. code-block:: text

   num    = y[p+1] - y[p-1]
   offset = sign(num) * floor(|num| * 128 / den)      (-128 to 128)
   error  = ((p * 256 + offset) mod 65536) as a signed 16-bit number

so ``error`` is the peak position in 2^-16 of the period, between -1/2 and +1/2 period. Because ``y[p]`` is the largest count, ``|num|`` never exceeds ``den``. A sequential restoring divider forms the quotient, one bit a cycle. Without a fit no division is made and the loop holds.

Loop
----

The loop keeps the rate ``omega`` and a pending correction (``dtheta``, ``domega``), all triplicated. A correction measured in dwell k is applied at the end of dwell k + 1 (see below), so dwell k + 1 still runs with the old values and would measure the same error again. Such a dwell is *stale*: a dwell is stale when a correction from a fit (even one whose value is zero), or a ``TRACK_LOAD``, is taken at its stage point. The loop uses the result of a dwell only when it is not stale, and while tracking it therefore steers from every second dwell. When a dwell's peak selection ends:

.. code-block:: text

   with a fit, LOOP_ENABLE = 1 and a dwell that is not stale:
       if best /= c:                                      (hypothesis step)
           dtheta = 0
           domega = (best - c) * delta
       else:
           E      = error * 2^16                          (32-bit, two's complement)
           dtheta = -(E >>> KP_SHIFT)
           domega = -(E >>> KI_SHIFT)
   otherwise:
       dtheta = 0, domega = 0                             (hold)

with arithmetic shifts and all sums modulo 2^32. A step to another hypothesis changes only the rate, because the phase error measured under that hypothesis is not the tracked hypothesis's. ``delta`` here is the loop's spacing in force when the selection ends. The pending correction is taken at the next stage point and applied at the following dwell boundary, so the result of dwell k steers dwell k + 2. At the stage point the loop fixes:

.. code-block:: text

   if TRACK_LOAD is set (then cleared):
       omega_next = OMEGA_INIT, delta_next = DELTA, theta_next = THETA_INIT for every hypothesis
   otherwise:
       omega_next = omega + domega, delta_next = delta (unchanged), theta_next = F[c] at the dwell end + dtheta
   pending correction = 0

and at the dwell end ``omega`` takes ``omega_next``, every ``R[h]`` and ``S[h]`` is recomputed from ``omega_next`` and ``delta_next``, and every ``F[h]`` takes ``theta_next``. ``F[c]`` at the dwell end is the tracked phase after the last frame's step. A hold therefore continues the tracked phase and keeps the rate, whatever the dwell length and however long the link has been down.

One update spans two dwells of 240 ``DWELL_FRAMES`` steps. With ``KP_SHIFT`` = 1 the loop settles best with ``KI_SHIFT`` near 20 + log2(``DWELL_FRAMES`` / 256), and it is unstable when 2 x 240 ``DWELL_FRAMES`` x 2^-KI_SHIFT exceeds 2/3. The reset value of 20 suits dwells of 256 to 512 frames.

While the datapath initializes, ``omega`` = ``OMEGA_INIT``, ``delta`` = ``DELTA`` and every ``F[h]`` = ``THETA_INIT``, so a datapath reset restarts acquisition from the configured values. The report of a dwell is ready within 320 cycles of its end, and the stage point of the next dwell comes at least 496 cycles after that end, so a correction is never late.

Reports
-------

When the loop has taken a dwell's result, the dwell's report is offered to the read buffer. The report holds the dwell number, the flags (``FIT``, ``FIRST``, ``LOW_PEAK``, ``FLAT``, ``STALE``), the best hypothesis, the peak bin, count, offset and position, the tracked phase ``F[c]`` at the dwell end, the rate ``omega`` of the dwell, and each hypothesis's cumulative photon total. ``FIRST`` marks the report of dwell 0 after an initial clear, and is lost with it if that report is dropped. ``STALE`` marks a stale dwell. Without a fit the best hypothesis, peak bin and count are still reported, and the offset and position are 0.

If ``STATUS.REPORT`` is clear, the report is copied into the read buffer, ``STATUS.REPORT`` is set and ``irq`` rises (when enabled). The buffer then holds until the host writes 1 to ``STATUS.REPORT``. A report that arrives while ``STATUS.REPORT`` is set is dropped and counted in ``OVERRUN``. A burst read of the buffer therefore never mixes two dwells.

The report latency is measured from the ``west_clk`` edge that captures the last marked frame of the dwell at the pins to ``irq`` rising, in ``clk`` cycles, and is at most 320. Its parts are the FIFO crossing (about 6 cycles), the slots and fold (5), the arrival register, bank pipeline and drain (9), the scan (130), peak selection (4), the division (10), the loop (4) and the buffer (2), about 170 cycles.

East output
-----------

The tracked hypothesis's bins leave on the east pads, lane 0 on ``east_phase0`` and lane 1 on ``east_phase1``, with ``east_valid`` carrying the photon flags. Both lanes of one frame are collected into a pair register at a phase-0 edge, carried across the die by a second register that loads only at phase-0 edges, and loaded into the east port registers by the next rising ``east_clk`` edge. The east port registers load the frame popped in cycle ``P`` (a phase-0 cycle) at the start of cycle ``P`` + 9, a constant latency of nine core cycles from the FIFO output. Data and ``east_clk`` change on the same edge, and the receiver samples on the next rising ``east_clk`` edge. Where ``east_valid`` is 0 the phase carries no photon, and its value is not specified.

Initial clear
-------------

After the chip reset, a datapath reset and a BIST run, port B of all 2 ``HYPOTHESES`` SRAMs writes zero to every address, one address a cycle, 256 cycles, with all SRAMs at once. ``READY`` rises when the clear has finished, and the first report after it is flagged ``FIRST``. Every dwell therefore starts from zeros, whatever the arrays held at power-up or after BIST.

Triplicated registers
=====================

The loop's rate and pending correction, the staged values, the sequencer's state and counters, the configuration registers and the fold's ``F[c]`` and spread are held in ``tmr_register`` instances. Each instance has three copies, each reset by its own synchronizer, and the next state is computed from the bitwise majority of the copies. An upset in one copy is scrubbed on the next clock, and any disagreement sets the sticky status bit ``TMR_MISMATCH``. The three copies are separate instances in the netlist, and a flow script counts them, with the register copies that exist for placement (each bank's arrival and BIST compare registers and every release stage).

Disagreement is ignored until all three release stages of the register file have been released for one full cycle. The three synchronizers can release one edge apart (skew between their reset pins, or a metastable first stage), and copy 0 of a counter then advances one cycle before copies 1 and 2 with no upset. The copies agree again one cycle after the last release, so ``TMR_MISMATCH`` counts disagreement from the second rising ``clk`` edge after the last stage flip-flop is released. Every region's stage flip-flop of one copy releases on the same edge, so the register file's stage stands for all regions.

The voters of the configuration registers in the register file report their disagreement to ``TMR_MISMATCH`` directly. Those of the sequencer, fold and loop are first collected into one register of the core, which their disagreement passes on its way. From release 1.1 on, ``TMR_MISMATCH`` can also raise ``irq`` (see `Register file and interrupt`_). *Barbacena-RC interface* gives the cycles from an upset to ``TMR_MISMATCH`` and to ``irq``.

Register file and interrupt
===========================

The register file holds the configuration registers, the status bits, the report buffer and the interrupt. ``REPORT``, ``BIST_DONE`` and ``TMR_MISMATCH`` are sticky flip-flops. Each is set by its event and cleared by a write of 1 to its bit of ``STATUS``, and when the event and the write come in one cycle the event wins. ``FIFO_OVERFLOW`` is the input FIFO's sticky flag, which is held on the ``west_clk`` side. The register file takes it into ``clk`` through a ``sync_2ff`` synchronizer, and ``STATUS`` reads that copy. No write clears it. The chip reset and the datapath reset clear the flag at the FIFO, as `Resets`_ gives, and the copy follows.

``irq`` is a flip-flop reset with the register file. On every ``clk`` edge it loads the OR of ``REPORT``, ``BIST_DONE``, ``TMR_MISMATCH`` and the synchronized ``FIFO_OVERFLOW``, each gated by its bit of ``IRQ_ENABLE``, and it drives the ``irq`` pad. The ``FIFO_OVERFLOW`` term takes the same ``clk`` copy that ``STATUS`` reads, so it adds no clock crossing. ``IRQ_ENABLE`` is a triplicated register of four bits that resets to 0x03. The ``TMR_MISMATCH`` and ``FIFO_OVERFLOW`` terms are therefore off until software sets bit 2 or bit 3. Disagreement among the copies of ``IRQ_ENABLE``, bits 2 and 3 included, sets ``TMR_MISMATCH`` like that of every other configuration register. In releases 1.1 and 2.0 ``IRQ_ENABLE`` has three bits and ``irq`` no ``FIFO_OVERFLOW`` term, and in release 1.0 ``IRQ_ENABLE`` has two bits and ``irq`` neither of those two terms.

Memory BIST
===========

Writing ``BIST_START`` asserts the datapath reset and then runs March C- on every SRAM through its BIST ports, all SRAMs at once: ascending or descending order as March C- gives (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0), with the solid background (0x0000 and 0xFFFF) and the checkerboard background (0x5555 at even and 0xAAAA at odd addresses, and their complements), in the order port A solid, port A checkerboard, port B solid, port B checkerboard, with the first and last elements ascending. That is 4 passes of 2,560 operations. Each bank takes the expected data and the check flags from the controller into a register beside it, and compares each SRAM's read data, registered at its pins, with the expected word two cycles after the read. The compare result is registered in the bank before it is held in the SRAM's failure bit, so no single-cycle path of the compare crosses the die. Any difference sets that SRAM's bit in ``BIST_RESULT``. The controller takes the failure bits five cycles after the last read is presented at the SRAM pins, one cycle later than a compare without the bank register, and the run lasts one cycle longer for it. The memory enables are low for one cycle before and after the BIST enables change, and each SRAM's BIST enable comes from a register beside it. At the end ``BIST_DONE`` is set (``irq`` rises when enabled), the initial clear runs and ``READY`` returns. A run takes about 10,300 cycles, 77 us (69 us at 150 MHz).

Test modes
==========

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Behaviour
   * - functional
     - 0
     - 0
     - as described above
   * - memory BIST
     - 0
     - 0
     - BIST controller drives the SRAM BIST ports, started over SPI
   * - scan shift
     - 1
     - 1
     - ``clk`` at 25 MHz clocks every flip-flop, four chains shift from ``west_fine0[3:0]`` to ``east_phase0[3:0]``

In scan mode test clock multiplexers give the ``west_clk``, ``spi_sck`` and ``east_clk`` flip-flops the core clock, every internal reset comes from ``rst_n``, and the SRAMs are disabled. Clock gates (``sg13g2_slgcp_1``) take ``scan_en`` as their test enable. Chains are balanced by location, a lockup latch joins a chain where it changes clock tree, and no chain ends on a synchronizer's first stage. Each chain's last flip-flop reaches its east pad through a multiplexer selected by ``scan_en``, so during capture (``scan_en`` = 0) the east pads show the east port registers. The flow inserts the scan flip-flops, chains and multiplexers, so the RTL has none of them. The chain order is in ``build/barbacena/scan_chains.txt`` after the scan stage.

Floorplan
=========

The die height is set by the west pad row: 24 pads of 80 um, the I/O fillers beside the supply pads and two 180 um corners, about 2.34 mm, and the bond pads and seal-ring margin outside the pads add 280 um, so the die is 2.62 mm high. The width comes from a starting core utilization of 52%, counting the synthesized cell area and the SRAM area over the core area. At ``HYPOTHESES`` = 6 the synthesized cells after scan replacement (about 522,000 um2) and 690,000 um2 of SRAMs give a core of 1.246 by 1.871 mm and a die of 1.992 by 2.62 mm.

Each hypothesis is a tile of its two SRAMs facing one channel: the upper SRAM unflipped with its pins down, the lower one mirrored about the x axis with its pins up, so both SRAMs' pins are about 100 um apart and the bank logic sits between them under the address and control pins. The tiles form two columns 420 um wide, flush with the core's left and right edges, and ceil(``HYPOTHESES`` / 2) rows spread evenly over the core height. The spine between the columns takes the remaining width. With an odd ``HYPOTHESES`` the empty slot west of the spine in the middle row holds the west capture, FIFO and sequencer beside the photon pads. At ``HYPOTHESES`` = 6 all three rows are full, the spine is about 300 um wide, and that logic and the fold are placed in the spine and the channels. The spine carries the bins to the tiles, peak selection, the loop and the clock trunk. The SPI slave, register file and BIST controller sit at the north end of the spine, and the east output runs along the middle channel to the east pads.

Pads
====

The west row holds the 20 photon pads with ``west_clk`` in the middle, the east row the 19 east pads with ``east_clk`` in the middle, the north row ``clk``, ``rst_n``, the four SPI pads and ``irq``, and the south row ``scan_mode`` and ``scan_en``. The core supply enters at five VDD and five VSS pads, one of each on the west, east and north rows and two of each on the south row, and every row has one IOVDD and one IOVSS pad: 24 pads west, 23 east, 11 north and 8 south.

Power and clock distribution
============================

The grid uses Metal5, TopMetal1 and TopMetal2, with a core ring on TopMetal1 and TopMetal2 fed from the ten core supply pads. Metal5 straps cross each SRAM's Metal4 supply pins, and the Metal5 tracks between them are left for the signals that cross the SRAMs. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um. The clock tree starts at the north ``clk`` pad, runs down the spine and branches to each tile and to the SRAM clock pins, within 3.5 ns of insertion delay and 0.6 ns of skew. The east port registers on the divided clock are a clock of their own. Their insertion delay from the ``clk`` pad is held to the same 3.5 ns and their skew among themselves to 0.6 ns, and the paths between them and ``clk`` are timed like any other. The tree builder moves the east clock multiplexer to the middle of the east port registers, and the divider flip-flop is moved after it. The divider is clocked up to 0.4 ns ahead of the latest ``clk`` register, from the tree buffer whose arrival comes nearest that, so that it stays inside the skew limit and the east port registers stay inside the insertion limit. Leaves have at most eight sinks, and no 40 um square holds more than six clock buffers or gates.

The static IR drop limit is 2% per rail at 1.25 times the current of the power-virus run, in which both lanes are full with random fine times and a dwell ends every 512 frames. Static drop is proportional to current, so sign-off holds each rail to 1.6% (19.2 mV at 1.2 V) at the virus current itself. The IR maps show the drop at the virus current against that 1.6%. Multiply a map's values by 1.25 to read them at the current of the requirement. The activity comes from the testbench's virus run and the SRAM power from their Liberty.

The virus current is densest in the spine and in the channels between the SRAM strips, where the lanes and their clock buffers sit, so the power grid stage adds a hot-spot repair there. It places one TopMetal1 strap of each net halfway between the core straps across the spine, and one TopMetal2 strap of each net halfway between them along every channel, which doubles the strap density in those regions. The stage finds the spine and the channels from the placed SRAMs and the core outline. The repair straps are 4 um wide and join the grid through TopVia2 only, so they add no shape from Metal1 to Metal5 and take no Metal5 track from the lanes. The stage lists every shape of the repair in the database property ``hot_spot_repair``. ``make ir-before`` removes those shapes from a copy of ``final.odb`` and maps the copy, and ``make ir-after`` maps ``final.odb`` itself. Both maps therefore come from one routed design, and all maps share one colour range of 0 to 6 mV.

The drop is spread over the whole core rather than concentrated in one spot. In the build without the repair, the cells beside the core ring already see about 3.3 mV on VDD, because the current from five pads spreads along the pad ring and the core ring. The spine adds over 1 mV to that, and its worst point, between the two lower tile rows, is 4.77 mV (0.398%) in the run on commit 3ad86fe. The repair lowers the spine by about 0.15 mV, to a worst point of 4.62 mV (0.385%). In the signed-off run on commit c872f0b the worst point lies in the spine beside the upper tile row, at (1180, 1913) um on VDD and (799, 2007) um on VSS: 5.17 mV (0.431%) on VDD and 4.39 mV (0.366%) on VSS without the repair, 5.04 mV (0.420%) and 4.19 mV (0.349%) with it.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Slots per frame
     - 2
     - 15 ns frame at 7.5 ns per slot (13.332 ns at 6.666 ns at 150 MHz), one photon a cycle into every hypothesis
   * - FIFO depth
     - 8 words
     - pointer synchronizers (3 cycles of ``clk``) and one pop per two cycles need 3 words, doubled for the read pointer's crossing back
   * - Bank idle time per dwell
     - 265 of at least 512 cycles
     - drain 4, scan 128, clear 128, arrival register and pipeline 5
   * - Report latency
     - about 170 of 320 cycles
     - see `Reports`_
   * - Margin between pads and core
     - 52 um
     - core ring 31 um (5 um from the core, two 10 um rings 6 um apart) and 21 um for the wires from the pads' pins; the die is then 1992 by 2620 um (5.219 mm2) within the 5.25 mm2 goal
   * - Stage point margin
     - 496 - 170 cycles
     - stage point at frame 248 of a 256-frame dwell
   * - East latency
     - 9 of at most 10 cycles
     - see `East output`_
   * - SRAM read path
     - 5.14 ns clock to output at the slow corner, 7.5 ns period
     - read data is registered at the SRAM pins before any logic
   * - SRAM read path at 150 MHz
     - about 1.0 ns of the 6.666 ns period
     - the clock to output is about 5.40 ns with the 5% late derate, and 225 ps of uncertainty leaves about 1.0 ns for the wire, the register's setup and the clock difference between the SRAM and its read register. The read registers are placed at the SRAM pins, and the SRAM clock is not advanced, because an early SRAM clock costs setup into the SRAM's inputs and counts in the 0.6 ns skew
   * - Cell area added for speed in release 3.0
     - about 7,800 um2 over the 2.1 copy
     - the core width follows 52% of 3.0's own synthesized cells and SRAMs, and each 4 um of width takes about 3,900 um2 of cells. Two steps give a die 2000 um wide (5.24 mm2), the widest within the 5.25 mm2 goal. Past the budget, area is recovered before the outline grows
   * - SPI read answer
     - at most 53 of 600 ns
     - from the command byte's last ``spi_sck`` edge (edge 8) the request crosses within 7.5 ns, passes two synchronizer edges with one more for a late sample, the address register and the answer register (45 ns), and the acknowledge crosses back within 7.5 ns. It must reach the SPI synchronizer by edge 14 for the load at edge 16, the end of the dummy byte

Revision B
==========

Revision B is a new full-layer base with the function of release 1.1, built by the flow from the 1.1 sources (the RTL with the patch in ``eco/tmr_irq``). Its outline, pads, SRAM tiles, power grid and clock plan are those of release 1.0, and its starting utilization counts the synthesized cells and the SRAMs exactly as 1.0's does, so the die stays 1992 by 2620 um. It adds four things to the 1.0 flow, each switched on by ``REVISION=B`` and left off in the 1.0 build.

Spare cells are placed for later changes in metal alone. The standard-cell rows, which the macro stage cuts around the SRAMs and their halos, are merged into eleven rectangles: the spine beside each SRAM, and the full core width across each channel and between the tiles. Each rectangle is cut into the fewest cells whose corners lie within 100 um of their centre, and one group of spares goes at each centre, 91 groups in all. A group holds two scan flip-flops with reset (``sg13g2_sdfrbpq_1``), two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, and one each of ``sg13g2_buf_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_a21oi_1``, with four ``sg13g2_tielo`` cells that hold every input low, at most eight pins to a tie cell. The outputs are open. The flip-flops' clock and reset pins are tied low, so they hold 0, belong to no scan chain and load no clock net. The spares are inserted after scan stitching and detailed placement, into free sites near their centre with every other cell locked, and are fixed before the clock tree. They are named ``spare_<group>_<cell>``, count in the placement density and not in the starting utilization.

Every gap in the standard-cell rows that fits ``sg13g2_decap_8`` or ``sg13g2_decap_4`` takes at least one decap, before the plain fillers. The fill runs before detailed routing and again in every later refill, so the router sees the decaps' Metal1. No core cell of the kit breaks a rule beside a decap, so no filler site is kept between them.

Within a gap, the fill chooses the decaps, their kind and whether each is mirrored so that the edge of a decap's supply stub (the Metal1 of its VDD or VSS pin that reaches past the 0.44 um rail) lies on, or at least 0.1 um from, every other stub edge on the same rail. A pair where one stub ends before the other starts is allowed, since only rail lies between them. Each edge that breaks this costs as much as ten sites left to plain fillers, and within that the fill puts decaps on as many sites as it can. The rule is there for the sign-off IR solver, which cuts each rail into slices at every stub edge and reads a slice a few nm wide between stubs as up to 47 ohm across the rail (*Revision B* among the runs, section *The solver's rail slices*).

The clock trunk is routed with twice the default spacing of each layer (0.36 um on Metal1, 0.42 um on Metal2 to Metal5) by a non-default rule, ``clock_trunk``, set at global routing. The trunk is every clock net from the ``clk`` pad that drives a later stage of the tree: a buffer, a clock multiplexer or the clock gate. The leaf nets, which drive only register and SRAM clock pins, keep the default rule. The detailed router narrows the trunk to the default rule within a few tracks of each pin that it reaches.

Hold is repaired with a margin of 0.10 ns, and 0.13 ns at global routing, against 0.05 and 0.08 ns in release 1.0.

Release 3.0
===========

Release 3.0 is a new full-layer base, built by the flow with ``REVISION=C`` from the 2.1 sources (the RTL with the patches in ``eco/tmr_irq`` and ``eco/fifo_irq``) and the speed patches in ``eco/speed_150``. It keeps revision B's pads, SRAM tiles, power grid, clock plan, 91 spare groups and clock trunk rule. Its core width follows 52% of its own synthesized cells and SRAMs, so the die is revision B's 1992 by 2620 um unless the speed patches add cell area (see `Sizes and margins`_). The constraints take the core period from ``CORE_PERIOD``, which is 7.5 ns unless set and 6.666 ns in this build. ``west_clk`` is twice the core period, and every bound of one core period follows it: the clock crossings, the ``rst_n`` bound and the two periods of ``irq``.

Synthesis maps for the least delay at the slow corner whatever the period, so the 6.666 ns period reaches the flow at placement, where timing repair works to it. A speed patch in ``eco/speed_150`` goes with the timing report that calls for it. It keeps every triplicated register triplicated and unmerged, and changes no output port's value on any ``clk`` edge. It keeps the FIFO's ``pop``, ``rd_empty``, ``rd_data`` and ``rd_binary`` with their names and cycle meaning, because the east latency check reads them. A patch that keeps every register also gets an equivalence proof against the 2.1 copy. The set holds no patch, because placement at 6.666 ns came within 0.02 ns of the period without one (*Release 3.0: a 150 MHz speed grade* among the runs), so the 3.0 copy is the 2.1 copy and synthesizes to its netlist.

The base differs from revision B in four ways. Every gap in the standard-cell rows that fits a decap takes one, as in revision B's full fill (2,891 pF in its third build), and the fill's planning no longer charges for decap stub edges near each other. That charge is how revision B's release fill gave up 16% of its capacitance for a figure of the IR solver. The IR limit of 1.6% per rail applies at the virus current of the 150 MHz virus run. The placement stage repeats from its own inputs, where revision B's read its mirroring from a file of an earlier run. The ECO stage repairs setup up to a margin of 0.15 ns, the 0.10 ns goal with 0.05 ns for the spread between its extraction and sign-off, because repair to zero left a size-1 fanout buffer on revision B's worst path and gave back 0.37 ns. Its hold repair keeps setup above the goal.

Release 3.0 is closed to goals of its own beside the specification's limits: setup slack at least +0.10 ns at the slow corner in every mode, and hold slack at least +0.05 ns at every corner and in every mode. The same final database is also signed off at 133.33 MHz against the limits of the 133.33 MHz part, with the constraints at their 7.5 ns default and the bench at 7.5 ns.

Releases
========

Release 1.0 is the released layout, commit 3de6c47. Release 1.1 adds the interrupt on ``TMR_MISMATCH`` as an ECO on that layout. Its RTL is the 1.0 RTL with one patch to the register file (in ``eco/tmr_irq``). The 1.0 RTL, flow scripts and database stay as they are, and the build of 1.0 does not change.

The ECO adds three flip-flops, the copies of ``IRQ_ENABLE`` bit 2. It changes three pieces of logic: the input of ``irq``, the input of ``TMR_MISMATCH``, which now also takes the disagreement of the new copies, and the read data of ``IRQ_ENABLE`` and ``VERSION``. The new and changed cells are placed in free sites beside the register file's logic at the north end of the spine. The three flip-flops are clocked from the nearest leaf buffer of the ``clk`` tree and stitched into a scan chain. Every 1.0 cell stays in place, and the floorplan, pads and power grid are those of 1.0.

Release 2.0 is revision B (see `Revision B`_), a new full-layer base with the function of release 1.1. Release 2.1 adds the interrupt on ``FIFO_OVERFLOW``. Its RTL is the 1.1 RTL with a second patch to the register file (in ``eco/fifo_irq``), which adds the three copies of ``IRQ_ENABLE`` bit 3 and changes the input of ``irq``, the input of ``TMR_MISMATCH``, which now also takes the disagreement of the new copies, and the read data of ``IRQ_ENABLE`` and ``VERSION``. Release 2.1 is made in metal alone on revision B's spare cells, so its ports and timing are those of revision B.

Release 3.0 is the function of release 2.1 at 150 MHz on a new full-layer base (see `Release 3.0`_). It reads ``VERSION`` 0x03 as 2.1 does, and its pinout, pad ring and package are those of the 133.33 MHz part. *Barbacena-RC interface* gives what software sees of each release and the port timing of each grade.

==========================
Barbacena-RC interface
==========================

This document gives what you see at the pins and in the registers of Barbacena-RC, and the outcome wherever two requests meet on one address or resource. The behaviour behind it is in *Barbacena-RC specification*. It describes release 2.1 and release 3.0, Barbacena-RC-150, which has the function of 2.1 at 150 MHz. The two grades differ only in their clock periods, the length of the fine step and the port timing that follows from them, as `Speed grades`_ and `Port timing`_ give. Releases 1.0, 1.1 and 2.0 differ from 2.1 only in two registers and the interrupt, as `Earlier releases`_ gives.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Side
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - north
     - 
     - core clock, twice the frame rate (see `Speed grades`_)
   * - ``rst_n``
     - 1
     - in
     - north
     - async
     - chip reset, low active, at least 30 ns
   * - ``west_clk``
     - 1
     - in
     - west
     - 
     - forwarded front-end clock, one period a frame
   * - ``west_frame``
     - 1
     - in
     - west
     - ``west_clk``
     - frame mark; a frame with the mark low carries nothing and does not advance time
   * - ``west_valid``
     - 2
     - in
     - west
     - ``west_clk``
     - photon present, one bit per lane
   * - ``west_fine0``, ``west_fine1``
     - 8 + 8
     - in
     - west
     - ``west_clk``
     - fine time of lane 0 and lane 1 in fine steps of 1/240 frame; ``west_fine0[3:0]`` are the scan inputs in scan mode
   * - ``east_clk``
     - 1
     - out
     - east
     - 
     - ``clk`` / 2, forwarded
   * - ``east_valid``
     - 2
     - out
     - east
     - ``east_clk``
     - photon present, one bit per lane
   * - ``east_phase0``, ``east_phase1``
     - 8 + 8
     - out
     - east
     - ``east_clk``
     - phase bin of lane 0 and lane 1 under the tracked hypothesis; ``east_phase0[3:0]`` are the scan outputs in scan mode
   * - ``spi_sck``
     - 1
     - in
     - north
     - 
     - SPI clock, idle low, 100 ns or slower. Only rising edges are used, so its duty cycle is free
   * - ``spi_cs_n``
     - 1
     - in
     - north
     - async
     - SPI chip select, low active
   * - ``spi_mosi``
     - 1
     - in
     - north
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - 1
     - out
     - north
     - ``spi_sck``
     - SPI data out, driven low outside a read's data bytes
   * - ``irq``
     - 1
     - out
     - north
     - ``clk``
     - interrupt, high active, level (see `Interrupt`_)
   * - ``scan_mode``
     - 1
     - in
     - south
     - static
     - test mode: 0 in operation
   * - ``scan_en``
     - 1
     - in
     - south
     - static
     - scan shift enable: 0 in operation

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - Item
     - 133.33 MHz grade
     - 150 MHz grade, Barbacena-RC-150
   * - Releases timed in the grade
     - 1.0, 1.1, 2.0, 2.1 and 3.0
     - 3.0
   * - ``clk`` in functional and BIST modes
     - 7.5 ns (133.33 MHz)
     - 6.666 ns (150 MHz, rounded down)
   * - ``clk`` in scan shift
     - 40 ns
     - 40 ns
   * - ``west_clk``, one frame
     - 15 ns
     - 13.332 ns
   * - ``east_clk``, ``clk`` / 2
     - 15 ns
     - 13.332 ns
   * - ``spi_sck``
     - 100 ns or slower
     - 100 ns or slower
   * - Fine step, 1/240 of a frame
     - 62.5 ps
     - 55.56 ps
   * - ``VERSION``
     - 0x03 on 2.1 and 3.0
     - 0x03

Fine times are counted in fine steps, and phases, rates and the loop's settings are per fine step in both grades, so a register value means the same number of steps in either grade. To convert a rate or phase to time, software multiplies by the fine step of the grade that the board runs. ``VERSION`` reads 0x03 on 2.1 and 3.0 alike, so it does not tell the grades apart. Release 3.0 is timed in both grades, so a 3.0 part also runs in the 133.33 MHz grade with that grade's budgets.

Port timing
-----------

The budgets are given at the pins. They are the same number of nanoseconds in both grades, because the front end's launch window and the demodulator's setup time do not change with the clock, so the time left to the chip shrinks with the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at 133.33 MHz
     - Budget at 150 MHz
   * - ``west_frame``, ``west_valid``, ``west_fine*``
     - rising ``west_clk`` at the pins
     - valid from 6.0 ns after an edge until 1.0 ns after the next, which leaves 9.0 ns of the 15 ns frame
     - valid from 6.0 ns after an edge until 1.0 ns after the next, which leaves 7.33 ns of the 13.332 ns frame
   * - ``east_valid``, ``east_phase*``
     - rising ``east_clk`` at the pins
     - change after the edge that launches them and are valid 7.0 ns before the next, into 10 pF (8.0 ns after the launching edge)
     - change after the edge that launches them and are valid 7.0 ns before the next, into 10 pF (6.332 ns after the launching edge)
   * - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sck``
     - set up 45 ns before the sampling edge, held 0 ns after
     - set up 45 ns before the sampling edge, held 0 ns after
   * - ``spi_miso``
     - rising ``spi_sck``
     - valid 45 ns before the next rising edge
     - valid 45 ns before the next rising edge
   * - ``irq``
     - rising ``clk`` at the pin
     - valid within two ``clk`` periods (15 ns); synchronize it at the host
     - valid within two ``clk`` periods (13.332 ns); synchronize it at the host
   * - scan pads in shift
     - rising ``clk`` at 40 ns
     - 10 ns each way
     - 10 ns each way

``clk`` must be exactly twice the frame rate of ``west_clk``, from the same oscillator, at any phase.

West port
=========

The front end presents one frame on each rising ``west_clk`` edge. ``west_valid[i]`` marks a photon on lane ``i`` with fine time ``west_fine<i>``, and counts only when ``west_frame`` is high in the same frame. Marked frames advance the frame count and the dwell. The front end may stop ``west_clk`` between frames for any number of periods, and the east port then shows no photons. A frame enters the FIFO on the ``west_clk`` edge that captures it, so every frame before a pause is processed while ``west_clk`` is stopped, and a dwell that its last frame ends is reported within the usual latency. ``west_clk`` may also stop across a chip reset, a datapath reset or a BIST start. Frames are taken only while ``STATUS.READY`` is high, and frames presented while it is low are dropped without a trace. ``READY`` falls at once with a datapath reset or BIST start and rises about 300 cycles after the chip reset, a datapath reset or a BIST run. ``READY`` and the end of the reset reach the west port through synchronizers on ``west_clk``, so the frames of the first four ``west_clk`` edges after ``READY`` rises may be dropped too, and every frame from the fifth edge on is taken. Only edges that occur count, so after a pause that spans the rise of ``READY`` the count starts when ``west_clk`` resumes.

East port
=========

The east port delivers every frame that the west port took, marked or not, in the order taken. The frame's lane 0 appears on ``east_phase0`` and ``east_valid[0]``, and lane 1 on ``east_phase1`` and ``east_valid[1]``, for one ``east_clk`` period. ``east_valid[i]`` is high only for a photon of a marked frame. The phase is ``bin[c]`` of the specification's fold, with ``c`` = ``HYPOTHESES`` / 2 rounded down. The east port registers load the frame nine ``clk`` cycles after the FIFO output offers it, a fixed latency from the west pins to the east pins up to the FIFO's crossing. A frame reaches the east port registers 11 or 12 ``clk`` cycles after the ``west_clk`` edge that captures it, by the phase between the two clocks, or 13 where the synchronizer's first sample misses the write pointer's change. The port drives ``east_valid`` = 0 while the datapath is in reset or initializing.

SPI
===

The SPI slave runs in mode 0 timing with one difference: both directions launch on a rising ``spi_sck`` edge and are sampled on the next rising edge, because a half period cannot carry ``spi_miso`` through a 10 pF pad. Bits go most significant first.

A transfer starts when ``spi_cs_n`` falls and consists of bytes. The first byte is the command: bit 7 is 1 for a read and 0 for a write, and bits 6:0 are the first address. In a write, every further byte is written to the address, which then increments (127 wraps to 0). In a read, the second byte is a dummy byte, during which ``spi_miso`` is low, and every further byte returns the register at the address, which then increments. Number the rising edges of a transfer from 1. MOSI bit ``k`` (from 0) is sampled on edge ``k`` + 1. A read's data byte ``b`` (the command is byte 0) is launched bit by bit on edges 8 ``b`` to 8 ``b`` + 7, and the host samples each bit on the following edge. Byte ``b`` samples its register within 53 ns after edge 8 ``b`` - 8, which matters for ``STATUS`` and ``OVERRUN``, whose values change between samples. A write's byte takes effect in the core within 400 ns of its last edge, in the order written.

.. list-table::
   :header-rows: 1

   * - Timing
     - Minimum
   * - ``spi_cs_n`` fall to first rising ``spi_sck``
     - 50 ns
   * - ``spi_cs_n`` high between transfers
     - 50 ns
   * - last rising ``spi_sck`` of a transfer to the first of the next
     - 400 ns
   * - ``rst_n`` rise to ``spi_cs_n`` fall
     - 1 us

Raising ``spi_cs_n`` in mid-byte discards that byte only. Bytes already completed are written even if ``spi_cs_n`` rises right after the last edge.

Registers
=========

Registers are eight bits wide. Multi-byte registers are little-endian. Writing a multi-byte configuration register takes effect when its highest-addressed byte is written, and lower bytes written before that wait in a holding register, so the core never sees half a value. One holding register serves every multi-byte register by byte position, the address modulo 4 (``THRESHOLD``'s low byte, 0x0A, shares position 2 with 0x12, 0x16 and 0x1A). It resets to 0, and only the lower bytes of ``DWELL_FRAMES``, ``THRESHOLD``, ``DELTA``, ``OMEGA_INIT`` and ``THETA_INIT`` load it. Write the bytes of one register in one burst, lowest first. Writing only the top byte commits the lower bytes last written at those positions, whatever register they were meant for. A write to ``OVERRUN`` in the cycle a report is dropped leaves ``OVERRUN`` at 1. Unlisted addresses read 0 and ignore writes. Bits that a register does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 0xBC
     - chip identifier
   * - 0x01
     - ``VERSION``
     - RO
     - 0x03
     - design version
   * - 0x02
     - ``HYPOTHESES``
     - RO
     - 6
     - number of rate hypotheses, the core's ``HYPOTHESES``
   * - 0x03
     - ``STATUS``
     - mixed
     - 0x00
     - bit 0 ``REPORT`` (W1C), bit 1 ``BIST_DONE`` (W1C), bit 2 ``BIST_FAIL`` (RO), bit 3 ``TMR_MISMATCH`` (W1C), bit 4 ``FIFO_OVERFLOW`` (RO, cleared by a datapath reset), bit 5 ``READY`` (RO), bit 6 ``BIST_BUSY`` (RO), set from the end of the datapath reset that ``BIST_START`` asserts until one cycle before ``BIST_DONE`` is set
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x01
     - bit 0 ``LOOP_ENABLE``; bit 1 ``TRACK_LOAD``, cleared by the core when taken at a stage point. A write of 0 before then cancels the load; bit 2 ``DATAPATH_RESET`` and bit 3 ``BIST_START``, which act on a write of 1 and read 0
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0x03
     - bit 0 enables ``irq`` on ``REPORT``, bit 1 on ``BIST_DONE``, bit 2 on ``TMR_MISMATCH`` and bit 3 on ``FIFO_OVERFLOW``. Bits 7:4 read 0
   * - 0x06
     - ``OVERRUN``
     - RO, clear on write
     - 0x00
     - reports dropped while ``REPORT`` was set, saturating at 255
   * - 0x08 to 0x09
     - ``DWELL_FRAMES``
     - RW
     - 512
     - marked frames per dwell; below 256 counts as 256; read at each dwell start. Dwell 0 starts when ``READY`` rises, so a value written after that applies from dwell 1
   * - 0x0A to 0x0B
     - ``THRESHOLD``
     - RW
     - 8
     - least peak count for a fit
   * - 0x0C
     - ``KP_SHIFT``
     - RW
     - 1
     - bits 4:0, phase gain 2^-KP_SHIFT
   * - 0x0D
     - ``KI_SHIFT``
     - RW
     - 20
     - bits 4:0, rate gain 2^-KI_SHIFT
   * - 0x10 to 0x13
     - ``DELTA``
     - RW
     - 0
     - hypothesis spacing, taken with ``TRACK_LOAD`` and at initialization
   * - 0x14 to 0x17
     - ``OMEGA_INIT``
     - RW
     - 0
     - starting rate, taken with ``TRACK_LOAD`` and at initialization
   * - 0x18 to 0x1B
     - ``THETA_INIT``
     - RW
     - 0
     - starting phase, taken with ``TRACK_LOAD`` and at initialization
   * - 0x1C to 0x1D
     - ``BIST_RESULT``
     - RO
     - 0
     - bit 2 ``h`` + ``b``: SRAM ``b`` of hypothesis ``h`` failed the last BIST run
   * - 0x40 to 0x41
     - ``REPORT_DWELL``
     - RO
     - 0
     - dwell number, from 0 after each initial clear
   * - 0x42
     - ``REPORT_FLAGS``
     - RO
     - 0
     - bit 0 ``FIT``, bit 1 ``FIRST``, bit 2 ``LOW_PEAK``, bit 3 ``FLAT``, bit 4 ``STALE`` (a correction or ``TRACK_LOAD`` took effect after this dwell, so the loop did not use it)
   * - 0x43
     - ``REPORT_BEST``
     - RO
     - 0
     - best hypothesis
   * - 0x44
     - ``REPORT_PEAK_BIN``
     - RO
     - 0
     - peak bin of the best hypothesis
   * - 0x46 to 0x47
     - ``REPORT_PEAK_COUNT``
     - RO
     - 0
     - its count
   * - 0x48 to 0x49
     - ``REPORT_OFFSET``
     - RO
     - 0
     - interpolated offset in 1/256 bin, signed, 0 without a fit
   * - 0x4A to 0x4B
     - ``REPORT_POSITION``
     - RO
     - 0
     - (peak bin * 256 + offset) mod 65536, in 2^-16 period, read as a signed number; 0 without a fit
   * - 0x4C to 0x4F
     - ``REPORT_PHASE``
     - RO
     - 0
     - tracked phase ``F[c]`` at the dwell end
   * - 0x50 to 0x53
     - ``REPORT_RATE``
     - RO
     - 0
     - rate ``omega`` during the dwell
   * - 0x54 + 4 ``h``
     - ``REPORT_TOTAL[h]``
     - RO
     - 0
     - cumulative photon total of hypothesis ``h``, 32 bits

The report registers (0x40 onwards) hold the read buffer. They change only when a report is taken, which happens only while ``STATUS.REPORT`` is clear.

Interrupt
---------

``irq`` is high while (``STATUS.REPORT`` and ``IRQ_ENABLE`` bit 0) or (``STATUS.BIST_DONE`` and ``IRQ_ENABLE`` bit 1) or (``STATUS.TMR_MISMATCH`` and ``IRQ_ENABLE`` bit 2) or (``STATUS.FIFO_OVERFLOW`` and ``IRQ_ENABLE`` bit 3). It is a ``clk`` register loaded from these bits on every rising edge, so it follows a change of a status bit or an enable one ``clk`` cycle later. To clear an interrupt on ``REPORT``, ``BIST_DONE`` or ``TMR_MISMATCH``, write 1 to the status bit that raised it or clear its enable.

``FIFO_OVERFLOW`` is set when a frame arrives while the input FIFO is full, and the frame is dropped. The flag is kept on the ``west_clk`` side and reaches ``STATUS`` and ``irq`` through a synchronizer on ``clk``. Counting the first rising ``clk`` edge after the ``west_clk`` edge that drops the frame as the first edge, ``STATUS.FIFO_OVERFLOW`` is set on the second edge and, with ``IRQ_ENABLE`` bit 3 set, ``irq`` is high from the third. Both come one edge later when the first sample misses the change. ``FIFO_OVERFLOW`` is read-only, so its interrupt ends with a datapath reset (``DATAPATH_RESET`` or ``BIST_START``), which clears the flag whether or not ``west_clk`` runs, or when you clear ``IRQ_ENABLE`` bit 3.

``TMR_MISMATCH`` is set when the three copies of a triplicated register disagree, as they do after an upset in one copy. Counting the first rising ``clk`` edge after the upset as the first edge, the bit and, with ``IRQ_ENABLE`` bit 2 set, the interrupt follow on these edges:

.. list-table::
   :header-rows: 1

   * - Upset in a copy of
     - ``TMR_MISMATCH`` set on
     - ``irq`` high from
   * - ``CONTROL``, ``IRQ_ENABLE``, ``DWELL_FRAMES``, ``THRESHOLD``, ``KP_SHIFT``, ``KI_SHIFT``, ``DELTA``, ``OMEGA_INIT`` or ``THETA_INIT``
     - the first edge
     - the second edge
   * - a triplicated register of the sequencer, the fold or the loop
     - the second edge
     - the third edge

``irq`` then reaches the pin within the budget of `Port timing`_. After a chip reset, disagreement is ignored until the copies have settled, as *Barbacena-RC specification* gives under *Triplicated registers*.

Earlier releases
----------------

Every release sets and clears ``TMR_MISMATCH`` and ``FIFO_OVERFLOW`` as 2.1 does. Releases 1.1 and 2.0 have the same function, and the earlier releases differ from 2.1 only in these points:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.1 and 2.0
     - Release 1.0
   * - ``VERSION``
     - reads 0x02
     - reads 0x01
   * - ``IRQ_ENABLE`` bit 2
     - as in 2.1
     - reads 0 and ignores writes
   * - ``IRQ_ENABLE`` bit 3
     - reads 0 and ignores writes
     - reads 0 and ignores writes
   * - ``irq``
     - has no ``FIFO_OVERFLOW`` term
     - has no ``TMR_MISMATCH`` or ``FIFO_OVERFLOW`` term

``IRQ_ENABLE`` resets to 0x03 on every release, so the newer interrupts are off after reset. Software written for 1.1 or 2.0 sees no new interrupt on 2.1 unless it writes 1 to bit 3, for example by writing 0x0F to ``IRQ_ENABLE``, which reads back 0x07 on 1.1 and 2.0. Software written for 1.0 sees no new interrupt on a later release unless it writes 1 to bit 2 or bit 3. Read ``VERSION`` to tell the releases apart. Releases 1.1 and 2.0 read the same value, because they have the same function.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Photons of the same bin one, two or three slots apart in one hypothesis
     - Every photon counts. Each takes the newest in-flight count of its bin as its operand, so the SRAM holds the exact number of photons, saturated at 65,535.
   * - A photon's read and an older photon's write to the same bin on the same edge
     - The read is suppressed and the count is forwarded, so the result never depends on the SRAM's collision behaviour.
   * - Photons of the last frame of a dwell and the first frame of the next
     - Each counts in its own dwell's SRAM, by its bank tag. None is lost or moved across the boundary.
   * - A report arriving while ``STATUS.REPORT`` is set
     - The report is dropped, ``OVERRUN`` counts it, and the read buffer keeps the older report.
   * - The host clearing ``STATUS.REPORT`` in the cycle a report arrives
     - The clear is applied first, so the new report is taken into the buffer and ``REPORT`` and ``irq`` are set again.
   * - An SPI read of the report buffer while a dwell ends
     - The buffer cannot change, because ``REPORT`` is set while the host reads it.
   * - An SPI read of any other register while it changes
     - Each byte is one sample of the register. Bytes of one multi-byte status value may come from different cycles.
   * - A write of ``TRACK_LOAD``, ``DELTA``, ``OMEGA_INIT`` or ``THETA_INIT`` near a stage point
     - The stage point takes either the whole old or the whole new value. ``TRACK_LOAD`` stays set until a stage point takes it or a write clears it. To change ``LOOP_ENABLE`` without cancelling or repeating a load, write ``CONTROL`` once ``TRACK_LOAD`` reads 0.
   * - A write of ``DWELL_FRAMES`` during a dwell
     - The current dwell keeps its length. The new value applies from the next dwell start.
   * - A write of 1 to ``STATUS.BIST_DONE`` in the cycle BIST ends
     - BIST ending wins, and ``BIST_DONE`` stays set.
   * - A write of 1 to ``STATUS.TMR_MISMATCH`` in the cycle an upset sets it
     - The upset wins. ``TMR_MISMATCH`` stays set, and ``irq`` stays high while ``IRQ_ENABLE`` bit 2 is set.
   * - ``DATAPATH_RESET`` during traffic
     - Photons in the FIFO and the pipeline are discarded, neither the current dwell nor an ended dwell whose report has not been offered gives a report, because the reset clears peak selection and the loop, which hold that dwell's result. ``READY`` falls at once and rises after the initial clear, and the dwell number restarts at 0. Configuration, status bits other than ``READY`` and ``FIFO_OVERFLOW``, and ``east_clk`` are unchanged.
   * - ``BIST_START`` during traffic
     - As a datapath reset, then the BIST run, then the initial clear.
   * - ``DATAPATH_RESET`` or ``BIST_START`` while ``west_clk`` is stopped
     - As with ``west_clk`` running. The FIFO is emptied without a ``west_clk`` edge, so no frame taken before the reset leaves the east port after it or counts in a dwell after it. When ``west_clk`` resumes, frames are taken as `West port`_ gives.
   * - ``BIST_START`` or ``DATAPATH_RESET`` while BIST runs
     - Ignored. BIST runs while ``BIST_BUSY`` is set. In the initial clear that follows, ``DATAPATH_RESET`` and ``BIST_START`` act as at any other time.
   * - Functional SRAM access during BIST
     - None: the datapath is held in reset while BIST owns the SRAMs.
   * - ``rst_n`` during an SPI transfer
     - The transfer is abandoned, and a write whose last edge came less than 400 ns earlier may be lost.
   * - ``spi_cs_n`` rising in mid-byte
     - The incomplete byte is discarded. Completed bytes are written.

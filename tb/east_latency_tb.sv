// Photon to east port latency

`timescale 1ns/1ps

module east_latency_tb;

    // Chip pins
    logic       clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       west_clk = 1'b0;
    logic       west_frame = 1'b0;
    logic [1:0] west_valid = 2'b00;
    logic [7:0] west_fine0 = 8'h00;
    logic [7:0] west_fine1 = 8'h00;
    logic       spi_sck = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    logic       scan_mode = 1'b0;
    logic       scan_en = 1'b0;
    wire        east_clk;
    wire  [1:0] east_valid;
    wire  [7:0] east_phase0;
    wire  [7:0] east_phase1;
    wire        spi_miso;
    wire        irq;

    barbacena dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .west_clk   (west_clk),
        .west_frame (west_frame),
        .west_valid (west_valid),
        .west_fine0 (west_fine0),
        .west_fine1 (west_fine1),
        .spi_sck    (spi_sck),
        .spi_cs_n   (spi_cs_n),
        .spi_mosi   (spi_mosi),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .east_clk   (east_clk),
        .east_valid (east_valid),
        .east_phase0(east_phase0),
        .east_phase1(east_phase1),
        .spi_miso   (spi_miso),
        .irq        (irq)
    );

    `include "spi_host.svh"

    localparam real PERIOD_NS = 7.5;
    localparam int  FRAMES_PER_PART = 300;
    localparam int  PARTS = 3;

    // Probe points inside the core
    wire        fifo_pop = dut.u_core.u_input_fifo.pop;
    wire        fifo_empty = dut.u_core.u_input_fifo.rd_empty;
    wire [18:0] fifo_word = dut.u_core.u_input_fifo.rd_data;
    wire [3:0]  fifo_head = dut.u_core.u_input_fifo.rd_binary;
    wire        port_clk = dut.u_core.u_east_output.port_clk;
    wire        slot_phase = dut.u_core.slot_phase;
    wire        dp_clear = dut.u_core.dp_clear;

    // Core cycle count, advanced at every rising clk edge
    int cycle = 0;

    // Frames popped and not yet seen at the east port, oldest first
    int pending_tag [$];
    int pending_pop [$];
    int pending_offer [$];
    int offer_of_tag [256];
    int last_head = -1;
    int reset_cycle = 0;

    // Figures of each part of the run
    int part = 0;
    int expected_latency = 9;
    int frames [PARTS];
    int pop_minimum [PARTS];
    int pop_maximum [PARTS];
    int offer_minimum [PARTS];
    int offer_maximum [PARTS];
    int offers_by_phase [PARTS][2];
    int errors = 0;
    bit traffic = 0;
    int tag = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 10)
            $display("%t ERROR %s", $realtime, message);
    endfunction

    // A frame's tag is the difference of its two fine times, which is also
    // the difference of its two east phases when the rate is one bin a step
    function automatic int tag_of(input logic [7:0] first, input logic [7:0] second);
        return (first - second) & 8'hFF;
    endfunction

    // Clocks: clk at 7.5 ns, west_clk at twice that with its own phase
    always #(PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #2.2;
        forever #(PERIOD_NS) west_clk = ~west_clk;
    end

    always @(posedge clk)
        cycle++;

    // Present tagged frames, each with both photons
    always @(posedge west_clk) begin
        #3.0;
        if (traffic) begin
            west_frame = 1'b1;
            west_valid = 2'b11;
            west_fine1 = $urandom;
            west_fine0 = west_fine1 + tag[7:0];
            tag++;
        end else begin
            west_frame = 1'b0;
            west_valid = 2'b00;
        end
    end

    // Note when the FIFO output first offers each word, and when it is popped
    always @(negedge clk) begin
        if (!fifo_empty && fifo_head != last_head) begin
            last_head = fifo_head;
            offer_of_tag[tag_of(fifo_word[7:0], fifo_word[15:8])] = cycle;
            offers_by_phase[part][slot_phase]++;
        end
        if (fifo_pop && fifo_word[18] && fifo_word[17:16] == 2'b11) begin
            pending_tag.push_back(tag_of(fifo_word[7:0], fifo_word[15:8]));
            pending_pop.push_back(cycle);
            pending_offer.push_back(offer_of_tag[tag_of(fifo_word[7:0], fifo_word[15:8])]);
        end
        if (pending_pop.size() > 0 && cycle - pending_pop[0] > 20) begin
            fail($sformatf("frame %0d popped in cycle %0d did not reach the east port", pending_tag[0], pending_pop[0]));
            void'(pending_tag.pop_front());
            void'(pending_pop.pop_front());
            void'(pending_offer.pop_front());
        end
    end

    // Forget frames that a reset discards
    always @(negedge rst_n or posedge dp_clear) begin
        pending_tag.delete();
        pending_pop.delete();
        pending_offer.delete();
        last_head = -1;
        reset_cycle = cycle;
    end

    // Match each load of the east port registers with the oldest frame popped
    always @(posedge port_clk) begin : east_load
        int latency;
        int offer_latency;
        #1.0;
        if (east_valid == 2'b11 && pending_tag.size() > 0) begin
            if (tag_of(east_phase0, east_phase1) != pending_tag[0]) begin
                fail($sformatf("east port took frame %0d in cycle %0d, but the oldest popped frame is %0d", tag_of(east_phase0, east_phase1),
                               cycle, pending_tag[0]));
            end else begin
                latency = cycle - pending_pop[0];
                offer_latency = cycle - pending_offer[0];
                frames[part]++;
                if (latency < pop_minimum[part])
                    pop_minimum[part] = latency;
                if (latency > pop_maximum[part])
                    pop_maximum[part] = latency;
                if (offer_latency < offer_minimum[part])
                    offer_minimum[part] = offer_latency;
                if (offer_latency > offer_maximum[part])
                    offer_maximum[part] = offer_latency;
            end
            void'(pending_tag.pop_front());
            void'(pending_pop.pop_front());
            void'(pending_offer.pop_front());
        end else if (east_valid == 2'b11 && cycle - reset_cycle > 20) begin
            fail($sformatf("east port took frame %0d in cycle %0d, which was never popped", tag_of(east_phase0, east_phase1), cycle));
        end
    end

    // Set the rate to one bin per fine step, hold the loop, and restart the datapath
    task automatic configure();
        spi_write(7'h14, 8'h00);
        spi_write(7'h15, 8'h00);
        spi_write(7'h16, 8'h00);
        spi_write(7'h17, 8'h01);
        spi_write(7'h04, 8'h04);
        wait_ready();
    endtask

    task automatic wait_ready();
        logic [7:0] status;
        int         reads;
        reads = 0;
        do begin
            spi_read(7'h03, status);
            reads++;
        end while (status[5] !== 1'b1 && reads < 20);
        $display("%t STATUS %h after %0d reads", $realtime, status, reads);
        if (status[5] !== 1'b1)
            fail("READY did not rise");
    endtask

    task automatic run_part(input string name);
        traffic = 1;
        repeat (FRAMES_PER_PART) @(posedge west_clk);
        traffic = 0;
        repeat (20) @(posedge west_clk);
        $display("%t %s: %0d frames, pop to east %0d to %0d cycles, offer to east %0d to %0d cycles, offers in phase-0 and phase-1 cycles %0d and %0d",
                 $realtime, name, frames[part], pop_minimum[part], pop_maximum[part], offer_minimum[part], offer_maximum[part],
                 offers_by_phase[part][0], offers_by_phase[part][1]);
        part++;
    endtask

    initial begin : main
        realtime first_release;
        realtime second_release;
        int      minimum;
        int      maximum;
        int      offer_worst;
        bit      phase_seen [2];

        $timeformat(-9, 3, " ns", 12);
        void'($value$plusargs("expect_latency=%d", expected_latency));
        for (int p = 0; p < PARTS; p++) begin
            pop_minimum[p] = 1000;
            pop_maximum[p] = -1;
            offer_minimum[p] = 1000;
            offer_maximum[p] = -1;
        end

        // Chip reset and the first part
        // Drop rst_n after time 0, so that the RTL's flops see its falling edge.
        #10.0;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        first_release = $realtime;
        #1000.0;
        configure();
        run_part("after the chip reset");

        // Datapath reset written over SPI in traffic
        traffic = 1;
        spi_write(7'h04, 8'h04);
        traffic = 0;
        wait_ready();
        run_part("across a datapath reset written over SPI");

        // Chip reset released an odd number of clk cycles later than the first,
        // so that the slot phases fall on the other parity of the west frames
        rst_n = 1'b0;
        #100.0;
        second_release = first_release + PERIOD_NS * (2 * $ceil(($realtime - first_release) / (2 * PERIOD_NS)) + 1);
        #(second_release - $realtime);
        rst_n = 1'b1;
        $display("%t rst_n released %0.0f clk cycles after the first release", $realtime, (second_release - first_release) / PERIOD_NS);
        #1000.0;
        configure();
        run_part("after a second chip reset");

        // Judge the latency over every part
        minimum = 1000;
        maximum = -1;
        offer_worst = -1;
        phase_seen[0] = 0;
        phase_seen[1] = 0;
        for (int p = 0; p < PARTS; p++) begin
            if (frames[p] < FRAMES_PER_PART / 2)
                fail($sformatf("part %0d measured only %0d frames", p, frames[p]));
            if (pop_minimum[p] < minimum)
                minimum = pop_minimum[p];
            if (pop_maximum[p] > maximum)
                maximum = pop_maximum[p];
            if (offer_maximum[p] > offer_worst)
                offer_worst = offer_maximum[p];
            for (int phase = 0; phase < 2; phase++)
                if (offers_by_phase[p][phase] > 0)
                    phase_seen[phase] = 1;
        end
        if (minimum != maximum)
            fail($sformatf("the latency from the FIFO pop changed between %0d and %0d cycles", minimum, maximum));
        if (maximum != expected_latency)
            fail($sformatf("latency from the FIFO pop %0d cycles, expected %0d", maximum, expected_latency));
        if (offer_worst > 10)
            fail($sformatf("latency from the FIFO offer up to %0d cycles, more than 10", offer_worst));
        if (!phase_seen[0] || !phase_seen[1])
            fail("the FIFO offered frames on one core-cycle parity only");

        if (errors == 0)
            $display("VERDICT PASS latency %0d clk cycles from the FIFO pop in every part, at most %0d from the FIFO offer", maximum, offer_worst);
        else
            $display("VERDICT FAIL latency %0d to %0d clk cycles from the FIFO pop, at most %0d from the offer, %0d errors", minimum, maximum,
                     offer_worst, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #200000.0;
        $display("VERDICT FAIL watchdog at %t", $realtime);
        $finish;
    end

endmodule

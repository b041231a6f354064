// Memory BIST through SPI

`timescale 1ns/1ps

module netlist_bist_tb;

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

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_HYPOTHESES = 7'h02;
    localparam logic [6:0] ADDRESS_STATUS = 7'h03;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h04;
    localparam logic [6:0] ADDRESS_BIST_RESULT = 7'h1C;

    localparam int STATUS_BIST_DONE = 1;
    localparam int STATUS_BIST_FAIL = 2;
    localparam int STATUS_READY = 5;
    localparam int STATUS_BIST_BUSY = 6;

    int          errors = 0;
    logic [15:0] expected = 16'h0000;
    logic [15:0] result;
    int          hypotheses;

    function automatic void fail(input string message);
        errors++;
        $display("%t ERROR %s", $realtime, message);
    endfunction

    // Clocks: clk at 7.5 ns, west_clk at twice that with its own phase
    always #3.75 clk = ~clk;

    initial begin
        #2.2;
        forever #7.5 west_clk = ~west_clk;
    end

    // Poll STATUS until READY, within a number of reads
    task automatic wait_ready(input int reads);
        logic [7:0] status;
        int         count;
        count = 0;
        do begin
            spi_read(ADDRESS_STATUS, status);
            count++;
        end while (status[STATUS_READY] !== 1'b1 && count < reads);
        $display("%t STATUS %h after %0d reads", $realtime, status, count);
        if (status[STATUS_READY] !== 1'b1)
            fail("READY did not rise");
    endtask

    initial begin : main
        logic [7:0] value;
        logic [7:0] status;
        realtime    start;
        int         waited;
        real        cycles;

        $timeformat(-9, 3, " ns", 12);
        if (!$value$plusargs("expect_result=%h", expected)) begin
            $display("VERDICT FAIL no +expect_result given");
            $finish;
        end
        $display("%t expecting BIST_RESULT %h", $realtime, expected);

        // Chip reset, then 1 us before the first transfer
        #10.0;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        #1000.0;
        spi_read(ADDRESS_ID, value);
        if (value !== 8'hBC)
            fail($sformatf("ID reads %h, expected bc", value));
        spi_read(ADDRESS_HYPOTHESES, value);
        hypotheses = value;
        $display("%t ID bc, HYPOTHESES %0d", $realtime, hypotheses);
        if (hypotheses < 4 || hypotheses > 6)
            fail($sformatf("HYPOTHESES reads %h", value));
        wait_ready(20);

        // Start BIST with the loop still enabled
        spi_write(ADDRESS_CONTROL, 8'h09);
        start = spi_last_edge;
        $display("%t BIST_START written", $realtime);
        spi_read(ADDRESS_STATUS, status);
        $display("%t STATUS %h during BIST", $realtime, status);
        if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_READY] !== 1'b0)
            fail($sformatf("STATUS %h during BIST: expected BIST_BUSY and not READY", status));

        // Wait for the BIST interrupt
        waited = 0;
        while (irq !== 1'b1 && waited < 15000) begin
            @(posedge clk);
            waited++;
            if (waited % 2000 == 0)
                $display("%t BIST running, %0d cycles waited", $realtime, waited);
        end
        cycles = ($realtime - start) / 7.5;
        if (irq !== 1'b1) begin
            fail($sformatf("no BIST interrupt within %0.0f cycles", cycles));
        end else begin
            $display("%t irq after %0.0f clk cycles", $realtime, cycles);
            if (cycles < 10240.0 || cycles > 11000.0)
                fail($sformatf("BIST run of %0.0f cycles, outside 10240 to 11000", cycles));
        end

        // Read the outcome
        spi_read(ADDRESS_STATUS, status);
        spi_read(ADDRESS_BIST_RESULT, value);
        result[7:0] = value;
        spi_read(ADDRESS_BIST_RESULT + 7'd1, value);
        result[15:8] = value;
        $display("%t STATUS %h, BIST_RESULT %h", $realtime, status, result);
        if (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_BUSY] !== 1'b0)
            fail($sformatf("STATUS %h after BIST: expected BIST_DONE and not BIST_BUSY", status));
        if (status[STATUS_BIST_FAIL] !== (expected != 0))
            fail($sformatf("STATUS.BIST_FAIL is %b, expected %b", status[STATUS_BIST_FAIL], expected != 0));
        if (result !== expected)
            fail($sformatf("BIST_RESULT %h, expected %h", result, expected));

        // Clear BIST_DONE, which drops irq, and wait for the initial clear
        spi_write(ADDRESS_STATUS, 8'h02);
        #500.0;
        if (irq !== 1'b0)
            fail("irq still high after BIST_DONE was cleared");
        wait_ready(20);

        if (errors == 0)
            $display("VERDICT PASS BIST_RESULT %h as expected after %0.0f cycles", result, cycles);
        else
            $display("VERDICT FAIL BIST_RESULT %h, expected %h, %0d errors", result, expected, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #250000.0;
        $display("VERDICT FAIL watchdog at %t", $realtime);
        $finish;
    end

endmodule

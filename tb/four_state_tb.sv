// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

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

    // Every output is held to known values
    wire [20:0] outputs = {irq, spi_miso, east_clk, east_valid, east_phase1, east_phase0};

    int      errors = 0;
    bit      checking = 0;
    int      samples = 0;
    int      unknown_before_reset = 0;
    int      east_photons = 0;
    bit      traffic = 0;
    realtime reset_fall = 0.0;

    // Compare bit by bit, because $isunknown of a variable bit select is not reliable in Icarus
    function automatic bit unknown(input logic value);
        return value !== 1'b0 && value !== 1'b1;
    endfunction

    function automatic int unknown_count(input logic [20:0] value);
        int count;
        count = 0;
        for (int i = 0; i < 21; i++)
            if (unknown(value[i]))
                count++;
        return count;
    endfunction

    function automatic string output_names(input logic [20:0] value);
        string names;
        names = "";
        if (unknown(value[20]))
            names = {names, " irq"};
        if (unknown(value[19]))
            names = {names, " spi_miso"};
        if (unknown(value[18]))
            names = {names, " east_clk"};
        for (int i = 0; i < 2; i++)
            if (unknown(value[16 + i]))
                names = {names, $sformatf(" east_valid[%0d]", i)};
        for (int i = 0; i < 8; i++)
            if (unknown(value[8 + i]))
                names = {names, $sformatf(" east_phase1[%0d]", i)};
        for (int i = 0; i < 8; i++)
            if (unknown(value[i]))
                names = {names, $sformatf(" east_phase0[%0d]", i)};
        return names;
    endfunction

    function automatic void fail(input string message);
        errors++;
        if (errors <= 10)
            $display("%t ERROR %s", $realtime, message);
    endfunction

    // Clocks: clk at 7.5 ns, west_clk at twice that with its own phase
    always #3.75 clk = ~clk;

    initial begin
        #2.2;
        forever #7.5 west_clk = ~west_clk;
    end

    // Sample every output after each clk edge
    always @(clk) begin
        #1.0;
        if (checking) begin
            samples++;
            if (unknown_count(outputs) > 0)
                fail($sformatf("unknown outputs:%s (%b)", output_names(outputs), outputs));
        end
    end

    // Count east_clk cycles that carry a photon
    always @(posedge east_clk)
        if (traffic && east_valid !== 2'b00)
            east_photons++;

    // Drive one frame after each west_clk edge, inside the input budget
    always @(posedge west_clk) begin
        #3.0;
        if (traffic) begin
            west_frame = 1'b1;
            west_valid = $urandom;
            west_fine0 = $urandom;
            west_fine1 = $urandom;
        end else begin
            west_frame = 1'b0;
            west_valid = 2'b00;
        end
    end

    initial begin : main
        logic [7:0] value;
        int         polls;

        $timeformat(-9, 3, " ns", 12);

        // Let the flops start unknown, with rst_n high
        repeat (8) @(posedge clk);
        #1.0;
        unknown_before_reset = unknown_count(outputs);
        $display("%t before reset: %0d of 21 output bits unknown:%s", $realtime, unknown_before_reset, output_names(outputs));
        if (unknown_before_reset == 0)
            fail("every output is known before any reset, so the flops did not start unknown");

        // Assert rst_n for 100 ns and check from 10 ns after it falls
        rst_n = 1'b0;
        reset_fall = $realtime;
        #10.0;
        checking = 1;
        $display("%t rst_n low, checking every output from now on", $realtime);
        #90.0;
        rst_n = 1'b1;
        $display("%t rst_n high", $realtime);

        // Read ID after the 1 us the specification asks for
        #1000.0;
        spi_read(7'h00, value);
        $display("%t ID reads %h", $realtime, value);
        if (value !== 8'hBC)
            fail($sformatf("ID reads %h, expected bc", value));

        // Wait for READY, then send frames
        polls = 0;
        do begin
            spi_read(7'h03, value);
            polls++;
            if ((^value) === 1'bx)
                fail($sformatf("STATUS reads %b", value));
        end while (value[5] !== 1'b1 && polls < 20);
        $display("%t STATUS reads %h after %0d reads", $realtime, value, polls);
        if (value[5] !== 1'b1)
            fail("READY did not rise");
        traffic = 1;
        repeat (200) @(posedge west_clk);
        traffic = 0;
        repeat (20) @(posedge west_clk);
        $display("%t %0d east_clk cycles with a photon", $realtime, east_photons);
        if (east_photons == 0)
            fail("no photon reached the east port");

        // Read STATUS once more with traffic stopped
        spi_read(7'h03, value);
        $display("%t STATUS reads %h", $realtime, value);

        $display("%t %0d samples of 21 output bits after reset, %0d errors", $realtime, samples, errors);
        if (errors == 0)
            $display("VERDICT PASS %0d samples of 21 outputs, none unknown after reset (%0d unknown before)", samples, unknown_before_reset);
        else
            $display("VERDICT FAIL %0d errors in %0d samples", errors, samples);
        $finish;
    end

    // Watchdog
    initial begin
        #200000.0;
        $display("VERDICT FAIL watchdog at %t", $realtime);
        $finish;
    end

endmodule

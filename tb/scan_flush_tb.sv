// Scan chain flush

`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 4;
    localparam int MAXIMUM_SHIFTS = 65536;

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
    logic       scan_mode = 1'b1;
    logic       scan_en = 1'b1;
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

    // Chain lengths from the scan insertion's list, and the strobes seen
    int   listed [CHAINS];
    int   shifts;
    logic observed [CHAINS][1:MAXIMUM_SHIFTS];

    // Chain i shifts 0011 repeated, started i bits in
    function automatic logic pattern(input int chain, input int shift);
        return ((shift - 1 + chain) % 4) >= 2;
    endfunction

    // Value expected at the strobe before edge m: the reset value until the
    // first bit has passed every flop, then the bit shifted in length edges earlier
    function automatic logic expected_bit(input int chain, input int m, input int length);
        return m > length ? pattern(chain, m - length) : 1'b0;
    endfunction

    initial begin : main
        int longest;
        int errors;
        int first_one;
        int measured;
        int mismatches;
        int unknown;
        int first_error;
        int length;
        string name;

        $timeformat(-9, 3, " ns", 12);
        errors = 0;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length)) begin
                $display("VERDICT FAIL no +length%0d given", chain);
                $finish;
            end
            listed[chain] = length;
            if (listed[chain] > longest)
                longest = listed[chain];
        end

        // Shift 200 bits past the longest chain, so that the first 200 bits of
        // the pattern have passed every flop of every chain
        shifts = longest + 200;
        void'($value$plusargs("shifts=%d", shifts));
        if (shifts > MAXIMUM_SHIFTS) begin
            $display("VERDICT FAIL %0d shifts exceed the bench's %0d", shifts, MAXIMUM_SHIFTS);
            $finish;
        end
        $display("%t scan_mode 1, scan_en 1, chains listed with %0d, %0d, %0d and %0d flops, %0d shifts", $realtime,
                 listed[0], listed[1], listed[2], listed[3], shifts);

        // Reset once from the rst_n pad, then keep it high
        #10.0;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
        #100.0;
        $display("%t rst_n high", $realtime);

        // Present each bit 10 ns after an edge and strobe 10 ns before the next
        for (int m = 1; m <= shifts; m++) begin
            #10.0;
            for (int chain = 0; chain < CHAINS; chain++)
                west_fine0[chain] = pattern(chain, m);
            #10.0;
            clk = 1'b0;
            #10.0;
            for (int chain = 0; chain < CHAINS; chain++)
                observed[chain][m] = east_phase0[chain];
            #10.0;
            clk = 1'b1;
            if (m % 1000 == 0)
                $display("%t %0d shifts", $realtime, m);
        end
        #10.0;
        clk = 1'b0;

        // Find each chain's length from its first 1, then compare every strobe
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_one = 0;
            for (int m = 1; m <= shifts && first_one == 0; m++)
                if (observed[chain][m] === 1'b1)
                    first_one = m;
            measured = -1;
            if (first_one > 0)
                for (int k = 1; k <= shifts && measured < 0; k++)
                    if (pattern(chain, k))
                        measured = first_one - k;
            mismatches = 0;
            unknown = 0;
            first_error = 0;
            for (int m = 1; m <= shifts; m++) begin
                if (observed[chain][m] !== 1'b0 && observed[chain][m] !== 1'b1)
                    unknown++;
                if (observed[chain][m] !== expected_bit(chain, m, listed[chain])) begin
                    mismatches++;
                    if (first_error == 0)
                        first_error = m;
                end
            end
            $display("%t chain %0d: listed %0d flops, measured %0d, %0d strobes, %0d mismatches, %0d unknown", $realtime,
                     chain, listed[chain], measured, shifts, mismatches, unknown);
            if (mismatches > 0) begin
                errors++;
                $display("%t ERROR chain %0d: first mismatch at strobe %0d, seen %b, expected %b", $realtime, chain,
                         first_error, observed[chain][first_error], expected_bit(chain, first_error, listed[chain]));
            end
            if (measured != listed[chain]) begin
                errors++;
                $display("%t ERROR chain %0d: the first 1 came out at strobe %0d, so the chain holds %0d flops, not %0d", $realtime,
                         chain, first_one, measured, listed[chain]);
            end
        end

        if (errors == 0)
            $display("VERDICT PASS chains of %0d, %0d, %0d and %0d flops flushed 0011 over %0d shifts", listed[0], listed[1],
                     listed[2], listed[3], shifts);
        else
            $display("VERDICT FAIL %0d errors", errors);
        $finish;
    end

endmodule

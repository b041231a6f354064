--- a/tb/netlist_upset_tb.sv
+++ b/tb/netlist_upset_tb.sv
@@ -55,6 +55,7 @@
 
     localparam int STATUS_REPORT = 0;
     localparam int STATUS_TMR_MISMATCH = 3;
+    localparam int STATUS_FIFO_OVERFLOW = 4;
     localparam int STATUS_READY = 5;
 
     // Case files written by the script from the reference model
@@ -79,6 +80,9 @@
     bit          irq_quiet = 1'b0;
     realtime     irq_rise = -1.0;
     realtime     irq_fall = -1.0;
+    bit          fifo_check = 1'b0;
+    string       fifo_done = "";
+    int          west_burst_edges = 0;
 
     logic [7:0]  burst_out [0:63];
     logic [7:0]  burst_in [0:63];
@@ -92,9 +96,20 @@
     // Clocks: clk at 7.5 ns, west_clk at twice that with its own phase
     always #3.75 clk = ~clk;
 
+    // A burst runs west_clk at 10 ns, faster than the frame rate, for a
+    // multiple of three edges, so that west_clk keeps its phase after it
     initial begin
         #2.2;
-        forever #7.5 west_clk = ~west_clk;
+        forever begin
+            #7.5 west_clk = ~west_clk;
+            if (!west_clk && west_burst_edges > 0) begin
+                repeat (west_burst_edges) begin
+                    #5.0 west_clk = 1'b1;
+                    #5.0 west_clk = 1'b0;
+                end
+                west_burst_edges = 0;
+            end
+        end
     end
 
     // Clock one burst: MOSI launched 1 ns after each rising edge, MISO sampled just before the next
@@ -262,6 +277,122 @@
         $display("%t interrupt checked: %0d flips with bit 2 set and one with the clearing write", $realtime, interrupt_count);
     endtask
 
+    // Write IRQ_ENABLE and read it back
+    task automatic write_enable(input logic [7:0] value);
+        burst_out[1] = value;
+        spi_write_burst(ADDRESS_IRQ_ENABLE, 1);
+        spi_read_burst(ADDRESS_IRQ_ENABLE, 1);
+        if (burst_in[0] !== value)
+            fail($sformatf("IRQ_ENABLE reads %h, expected %h", burst_in[0], value));
+    endtask
+
+    // Read STATUS and hold FIFO_OVERFLOW, TMR_MISMATCH and irq to the levels given
+    task automatic expect_fifo(input logic overflow, input logic mismatch, input logic level, input string situation);
+        logic [7:0] status;
+        read_status(status);
+        if (status[STATUS_FIFO_OVERFLOW] !== overflow || status[STATUS_TMR_MISMATCH] !== mismatch || irq !== level)
+            fail($sformatf("%s: STATUS %h and irq %b, expected FIFO_OVERFLOW %b, TMR_MISMATCH %b and irq %b",
+                           situation, status, irq, overflow, mismatch, level));
+    endtask
+
+    // Write 1 to TMR_MISMATCH and check what is left
+    task automatic clear_fifo_mismatch(input logic level, input string situation);
+        burst_out[1] = 8'h01 << STATUS_TMR_MISMATCH;
+        spi_write_burst(ADDRESS_STATUS, 1);
+        expect_fifo(1'b1, 1'b0, level, situation);
+    endtask
+
+    // Flip copies of IRQ_ENABLE bit 3 after a clk edge and return the clk edge after the flip on which irq rose
+    task automatic flip_bit3(input logic [2:0] copies, output int rose);
+        realtime flip_edge;
+        @(posedge clk);
+        flip_edge = $realtime;
+        #1.0;
+        netlist_upsets.flip_fifo(copies);
+        repeat (3)
+            @(posedge clk);
+        #1.0;
+        rose = irq_rise > flip_edge ? int'($floor((irq_rise - flip_edge) / 7.5)) : -1;
+    endtask
+
+    // Interrupt on FIFO_OVERFLOW: a west_clk burst fills the FIFO, bit 3 raises
+    // irq, and each copy of bit 3 is flipped alone and in pairs
+    task automatic check_fifo_interrupt();
+        int      rose;
+        realtime fall_before;
+        realtime rise_before;
+
+        // Clear what the run's upsets left in TMR_MISMATCH
+        burst_out[1] = 8'h01 << STATUS_TMR_MISMATCH;
+        spi_write_burst(ADDRESS_STATUS, 1);
+
+        // A burst with bit 3 clear sets FIFO_OVERFLOW and leaves irq low
+        write_enable(8'h00);
+        expect_fifo(1'b0, 1'b0, 1'b0, "before the burst");
+        rise_before = irq_rise;
+        west_burst_edges = 60;
+        wait (west_burst_edges == 0);
+        $display("%t west_clk burst of 60 edges at 10 ns done", $realtime);
+        expect_fifo(1'b1, 1'b0, 1'b0, "burst with IRQ_ENABLE 00");
+        if (irq_rise != rise_before)
+            fail("irq rose in a burst with IRQ_ENABLE 00");
+
+        // Bit 3 raises irq, and a write of ones to STATUS leaves FIFO_OVERFLOW and irq
+        write_enable(8'h08);
+        expect_fifo(1'b1, 1'b0, 1'b1, "IRQ_ENABLE 08 with FIFO_OVERFLOW set");
+        burst_out[1] = 8'hFF;
+        spi_write_burst(ADDRESS_STATUS, 1);
+        expect_fifo(1'b1, 1'b0, 1'b1, "STATUS written with all ones");
+        $display("%t IRQ_ENABLE 08: irq high with FIFO_OVERFLOW set", $realtime);
+
+        // One flipped copy is outvoted, so irq stays high, and TMR_MISMATCH sets
+        for (int copy = 0; copy < 3; copy++) begin
+            fall_before = irq_fall;
+            $display("%t flipping copy %0d of bit 3 with IRQ_ENABLE 08", $realtime, copy);
+            flip_bit3(3'b001 << copy, rose);
+            if (irq !== 1'b1 || irq_fall != fall_before)
+                fail($sformatf("copy %0d of bit 3 flipped with IRQ_ENABLE 08: irq %b, last fall at %t", copy, irq, irq_fall));
+            expect_fifo(1'b1, 1'b1, 1'b1, $sformatf("copy %0d of bit 3 flipped with IRQ_ENABLE 08", copy));
+            clear_fifo_mismatch(1'b1, $sformatf("TMR_MISMATCH cleared after the flip of copy %0d of bit 3", copy));
+        end
+
+        // Clearing bit 3 ends the interrupt, and with bit 2 alone each flip raises irq on the second edge
+        write_enable(8'h04);
+        expect_fifo(1'b1, 1'b0, 1'b0, "IRQ_ENABLE 04 with FIFO_OVERFLOW set");
+        for (int copy = 0; copy < 3; copy++) begin
+            $display("%t flipping copy %0d of bit 3 with IRQ_ENABLE 04, irq due on clk edge 2", $realtime, copy);
+            flip_bit3(3'b001 << copy, rose);
+            if (irq !== 1'b1 || rose != 2)
+                fail($sformatf("copy %0d of bit 3 flipped with IRQ_ENABLE 04: irq %b, rose on clk edge %0d after the flip, expected 2", copy, irq, rose));
+            clear_fifo_mismatch(1'b0, $sformatf("TMR_MISMATCH cleared after the flip of copy %0d of bit 3", copy));
+        end
+
+        // Two copies flipped together outvote the third, so bit 3 sets and irq
+        // rises on the first edge: the listed flops are the copies of bit 3
+        write_enable(8'h00);
+        for (int copy = 0; copy < 3; copy++) begin
+            logic [2:0] pair;
+            pair = (3'b011 << copy) | (3'b011 >> (3 - copy));
+            $display("%t flipping copies %b of bit 3 together with IRQ_ENABLE 00, irq due on clk edge 1", $realtime, pair);
+            flip_bit3(pair, rose);
+            if (irq !== 1'b1 || rose != 1)
+                fail($sformatf("copies %b of bit 3 flipped together: irq %b, rose on clk edge %0d after the flip, expected 1", pair, irq, rose));
+            spi_read_burst(ADDRESS_IRQ_ENABLE, 1);
+            if (burst_in[0] !== 8'h08)
+                fail($sformatf("copies %b of bit 3 flipped together: IRQ_ENABLE reads %h, expected 08", pair, burst_in[0]));
+            write_enable(8'h00);
+            clear_fifo_mismatch(1'b0, $sformatf("IRQ_ENABLE written 00 after copies %b of bit 3 were flipped", pair));
+        end
+
+        // A datapath reset clears FIFO_OVERFLOW and ends the interrupt
+        write_enable(8'h08);
+        expect_fifo(1'b1, 1'b0, 1'b1, "IRQ_ENABLE 08 before the datapath reset");
+        burst_out[1] = 8'h05;
+        spi_write_burst(ADDRESS_CONTROL, 1);
+        expect_fifo(1'b0, 1'b0, 1'b0, "after the datapath reset");
+        $display("%t FIFO_OVERFLOW interrupt checked: 3 flips with bit 3 set, 3 with bit 2 set and 3 pairs", $realtime);
+    endtask
+
     // Flip the listed flop for one clk cycle at each listed frame
     always @(posedge west_clk) begin
         if (presented >= 0 && upsets_done < upset_count && presented == upset_frame[upsets_done]) begin
@@ -296,6 +427,7 @@
         flips = upset_count > 0;
         if ($value$plusargs("interrupt=%d", interrupt_count))
             $readmemh({folder, "interrupt.hex"}, interrupt_upset, 0, interrupt_count - 1);
+        fifo_check = $test$plusargs("fifo");
         $display("%t %0d frames, %0d east photons, %0d report bytes, %0d upsets", $realtime, frames, east_count, report_bytes, upset_count);
 
         // Chip reset, then 1 us before the first transfer
@@ -367,9 +499,14 @@
             fail("irq high after the run with IRQ_ENABLE 02");
         if (flips && interrupt_count > 0)
             check_interrupt();
+        if (flips && fifo_check) begin
+            check_fifo_interrupt();
+            fifo_done = ", FIFO_OVERFLOW interrupt checked";
+        end
 
         if (errors == 0)
-            $display("VERDICT PASS %0d east photons and the last report as the model gives, %0d upsets, TMR_MISMATCH %b", east_seen, upset_count, status[STATUS_TMR_MISMATCH]);
+            $display("VERDICT PASS %0d east photons and the last report as the model gives, %0d upsets, TMR_MISMATCH %b%s", east_seen, upset_count,
+                     status[STATUS_TMR_MISMATCH], fifo_done);
         else
             $display("VERDICT FAIL %0d errors, %0d east mismatches, %0d upsets", errors, east_errors, upset_count);
         $finish;

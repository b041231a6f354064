--- a/tb/netlist_upset_tb.sv
+++ b/tb/netlist_upset_tb.sv
@@ -48,6 +48,7 @@
     localparam logic [6:0] ADDRESS_ID = 7'h00;
     localparam logic [6:0] ADDRESS_STATUS = 7'h03;
     localparam logic [6:0] ADDRESS_CONTROL = 7'h04;
+    localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h05;
     localparam logic [6:0] ADDRESS_DWELL_FRAMES = 7'h08;
     localparam logic [6:0] ADDRESS_DELTA = 7'h10;
     localparam logic [6:0] ADDRESS_REPORT = 7'h40;
@@ -62,6 +63,7 @@
     logic [17:0] east_expected [0:8191];
     logic [7:0]  report_expected [0:63];
     logic [15:0] upset_frame [0:31];
+    logic [15:0] interrupt_upset [0:15];
 
     int          frames;
     int          east_count;
@@ -73,6 +75,10 @@
     bit          east_on = 1'b0;
     int          presented = -1;
     int          upsets_done = 0;
+    int          interrupt_count = 0;
+    bit          irq_quiet = 1'b0;
+    realtime     irq_rise = -1.0;
+    realtime     irq_fall = -1.0;
 
     logic [7:0]  burst_out [0:63];
     logic [7:0]  burst_in [0:63];
@@ -172,6 +178,90 @@
         end
     end
 
+    // Note the edges of irq, which must not rise while no interrupt is enabled for what is set
+    always @(posedge irq) begin
+        irq_rise = $realtime;
+        if (irq_quiet)
+            fail("irq rose with IRQ_ENABLE 02, where neither REPORT nor TMR_MISMATCH may raise it");
+    end
+
+    always @(negedge irq)
+        irq_fall = $realtime;
+
+    // Write 1 to TMR_MISMATCH and check that it and irq clear
+    task automatic clear_mismatch(input string situation);
+        logic [7:0] status;
+        burst_out[1] = 8'h01 << STATUS_TMR_MISMATCH;
+        spi_write_burst(ADDRESS_STATUS, 1);
+        read_status(status);
+        if (status[STATUS_TMR_MISMATCH] !== 1'b0 || irq !== 1'b0)
+            fail($sformatf("%s: STATUS %h and irq %b after writing 1 to TMR_MISMATCH", situation, status, irq));
+    endtask
+
+    // Interrupt on TMR_MISMATCH: set bit 2, clear, flip again, and meet a clearing write
+    task automatic check_interrupt();
+        logic [7:0] status;
+        int         index;
+        int         edges;
+        int         rose;
+        realtime    flip_edge;
+        realtime    fall_before;
+
+        // Setting bit 2 with TMR_MISMATCH set raises irq
+        burst_out[1] = 8'h04;
+        spi_write_burst(ADDRESS_IRQ_ENABLE, 1);
+        #100.0;
+        if (irq !== 1'b1)
+            fail("irq low after IRQ_ENABLE bit 2 was set with TMR_MISMATCH set");
+        spi_read_burst(ADDRESS_IRQ_ENABLE, 1);
+        if (burst_in[0] !== 8'h04)
+            fail($sformatf("IRQ_ENABLE reads %h, expected 04", burst_in[0]));
+        clear_mismatch("after the run");
+        $display("%t IRQ_ENABLE 04: irq rose with TMR_MISMATCH set and fell when it was cleared", $realtime);
+
+        // Each listed flip raises irq on its edge
+        for (int k = 0; k < interrupt_count; k++) begin
+            index = interrupt_upset[k][15:8];
+            edges = interrupt_upset[k][7:0];
+            @(posedge clk);
+            flip_edge = $realtime;
+            #1.0;
+            $display("%t flipping upset %0d with bit 2 set, irq due on clk edge %0d", $realtime, index, edges);
+            netlist_upsets.flip(index);
+            repeat (edges + 2)
+                @(posedge clk);
+            #1.0;
+            rose = irq_rise > flip_edge ? int'($floor((irq_rise - flip_edge) / 7.5)) : -1;
+            if (irq !== 1'b1 || rose != edges)
+                fail($sformatf("upset %0d: irq %b, rose on clk edge %0d after the flip, expected %0d", index, irq, rose, edges));
+            read_status(status);
+            if (status[STATUS_TMR_MISMATCH] !== 1'b1)
+                fail($sformatf("upset %0d: STATUS %h without TMR_MISMATCH", index, status));
+            clear_mismatch($sformatf("upset %0d", index));
+        end
+
+        // An upset in the cycle that applies the clearing write: the set wins
+        index = interrupt_upset[0][15:8];
+        @(posedge clk);
+        #1.0;
+        netlist_upsets.flip(index);
+        #100.0;
+        fall_before = irq_fall;
+        $display("%t flipping upset %0d in the cycle of the clearing write", $realtime, index);
+        fork
+            netlist_upsets.flip_at_write(index);
+            begin
+                burst_out[1] = 8'h01 << STATUS_TMR_MISMATCH;
+                spi_write_burst(ADDRESS_STATUS, 1);
+            end
+        join
+        read_status(status);
+        if (irq !== 1'b1 || irq_fall != fall_before || status[STATUS_TMR_MISMATCH] !== 1'b1)
+            fail($sformatf("upset in the cycle of the clearing write: STATUS %h, irq %b, last fall at %t", status, irq, irq_fall));
+        clear_mismatch("after the upset that met the clearing write");
+        $display("%t interrupt checked: %0d flips with bit 2 set and one with the clearing write", $realtime, interrupt_count);
+    endtask
+
     // Flip the listed flop for one clk cycle at each listed frame
     always @(posedge west_clk) begin
         if (presented >= 0 && upsets_done < upset_count && presented == upset_frame[upsets_done]) begin
@@ -204,6 +294,8 @@
         $readmemh({folder, "upsets.hex"}, upset_frame, 0, setting[3] - 1);
         upset_count = $test$plusargs("flip") ? setting[3] : 0;
         flips = upset_count > 0;
+        if ($value$plusargs("interrupt=%d", interrupt_count))
+            $readmemh({folder, "interrupt.hex"}, interrupt_upset, 0, interrupt_count - 1);
         $display("%t %0d frames, %0d east photons, %0d report bytes, %0d upsets", $realtime, frames, east_count, report_bytes, upset_count);
 
         // Chip reset, then 1 us before the first transfer
@@ -234,6 +326,11 @@
         if (status[STATUS_READY] !== 1'b1)
             fail($sformatf("READY did not rise, STATUS %h", status));
 
+        // Keep irq low through the run: bit 2 clear, and no interrupt for REPORT
+        burst_out[1] = 8'h02;
+        spi_write_burst(ADDRESS_IRQ_ENABLE, 1);
+        irq_quiet = 1'b1;
+
         // Present the frames, the first ones unmarked while READY crosses to the west side
         east_on = 1'b1;
         presented = 0;
@@ -265,6 +362,11 @@
         $display("%t STATUS %h", $realtime, status);
         if (status[STATUS_TMR_MISMATCH] !== flips)
             fail($sformatf("STATUS.TMR_MISMATCH is %b after a run with %0d upsets", status[STATUS_TMR_MISMATCH], upset_count));
+        irq_quiet = 1'b0;
+        if (irq !== 1'b0)
+            fail("irq high after the run with IRQ_ENABLE 02");
+        if (flips && interrupt_count > 0)
+            check_interrupt();
 
         if (errors == 0)
             $display("VERDICT PASS %0d east photons and the last report as the model gives, %0d upsets, TMR_MISMATCH %b", east_seen, upset_count, status[STATUS_TMR_MISMATCH]);

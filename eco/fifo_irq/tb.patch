--- a/tb/barbacena_reference.sv
+++ b/tb/barbacena_reference.sv
@@ -22,7 +22,7 @@
     localparam int ADDRESS_TOTAL        = 'h54;
 
     // Identification
-    localparam int DESIGN_VERSION       = 'h02;
+    localparam int DESIGN_VERSION       = 'h03;
 
     // Status bits
     localparam int STATUS_REPORT        = 'h01;
@@ -40,11 +40,12 @@
     localparam int CONTROL_BIST_START     = 'h08;
 
     // Interrupt enables
-    localparam int IRQ_REPORT       = 'h1;
-    localparam int IRQ_BIST_DONE    = 'h2;
-    localparam int IRQ_TMR_MISMATCH = 'h4;
-    localparam int IRQ_ENABLE_BITS  = 'h7;
-    localparam int IRQ_ENABLE_RESET = 'h3;
+    localparam int IRQ_REPORT        = 'h1;
+    localparam int IRQ_BIST_DONE     = 'h2;
+    localparam int IRQ_TMR_MISMATCH  = 'h4;
+    localparam int IRQ_FIFO_OVERFLOW = 'h8;
+    localparam int IRQ_ENABLE_BITS   = 'hF;
+    localparam int IRQ_ENABLE_RESET  = 'h3;
 
     // Report flags
     localparam int FLAG_FIT      = 'h1;
@@ -403,7 +404,8 @@
     function automatic bit irq_level(int unsigned status, int unsigned enable);
         return ((status & STATUS_REPORT) != 0 && (enable & IRQ_REPORT) != 0)
             || ((status & STATUS_BIST_DONE) != 0 && (enable & IRQ_BIST_DONE) != 0)
-            || ((status & STATUS_TMR_MISMATCH) != 0 && (enable & IRQ_TMR_MISMATCH) != 0);
+            || ((status & STATUS_TMR_MISMATCH) != 0 && (enable & IRQ_TMR_MISMATCH) != 0)
+            || ((status & STATUS_FIFO_OVERFLOW) != 0 && (enable & IRQ_FIFO_OVERFLOW) != 0);
     endfunction
 
 endpackage
--- a/tb/barbacena_tb.sv
+++ b/tb/barbacena_tb.sv
@@ -90,6 +90,10 @@
     int               west_pause_request = 0;
     int               west_pauses = 0;
 
+    // West clock bursts faster than the frame rate
+    int               west_burst_request = 0;
+    real              west_burst_ns = 10.0;
+
     bit [18:0]        frame_word[$];
     longint           frame_ps[$];
     bit [17:0]        frame_east[$];
@@ -186,9 +190,10 @@
     // Upsets and forced reset releases
     // This bench never reaches into the chip. The module upset_tb instantiates
     // it and serves these requests with forces, so the upsets and reset_skew
-    // tests pass only there, and tmr_irq makes its flips only there.
+    // tests pass only there, and tmr_irq and fifo_irq make their flips only there.
     localparam int UPSET_KINDS = 12;
     localparam int UPSET_IRQ_ENABLE = 12;
+    localparam int UPSET_IRQ_ENABLE_BIT3 = 13;
 
     // When the flip comes: after the next clk edge, in the cycle in which the
     // register file applies the next write to STATUS, or one cycle before it
@@ -203,6 +208,8 @@
     bit       upsets_served = 0;
     longint   upset_edge_ps = -1;
     bit       mismatch_allowed = 0;
+    bit       overflow_allowed = 0;
+    string    upset_test = "tmr_irq";
     event     upset_go;
     int       early_release_target = 0;
     bit       early_release_armed = 0;
@@ -221,7 +228,8 @@
             9:       return "the fold's tracked phase";
             10:      return "the fold's spread";
             11:      return "the clk reset synchronizer";
-            default: return "IRQ_ENABLE";
+            12:      return "IRQ_ENABLE";
+            default: return "IRQ_ENABLE bit 3";
         endcase
     endfunction
 
@@ -718,7 +726,7 @@
         // Read STATUS and check the bits that never set in operation
         task read_status(output int unsigned status);
             read_register(ADDRESS_STATUS, 1, status);
-            if (status & STATUS_FIFO_OVERFLOW)
+            if ((status & STATUS_FIFO_OVERFLOW) && !overflow_allowed)
                 fail("STATUS.FIFO_OVERFLOW is set");
             if ((status & STATUS_TMR_MISMATCH) && !mismatch_allowed)
                 fail("STATUS.TMR_MISMATCH is set without an upset");
@@ -1558,7 +1566,7 @@
             write_register(ADDRESS_IRQ_ENABLE, 1, 'hFF);
             expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS, "IRQ_ENABLE written with all ones");
             write_register(ADDRESS_IRQ_ENABLE, 1, 'hFB);
-            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_REPORT | IRQ_BIST_DONE, "IRQ_ENABLE written with bit 2 clear");
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS & ~IRQ_TMR_MISMATCH, "IRQ_ENABLE written with bit 2 clear");
             expect_register(ADDRESS_DELTA, 4, 32'h1234_5678, "DELTA");
             expect_register(ADDRESS_OMEGA_INIT, 4, 32'h9ABC_DEF0, "OMEGA_INIT");
             expect_register(ADDRESS_THRESHOLD, 2, value, "THRESHOLD");
@@ -2357,7 +2365,7 @@
         // sets TMR_MISMATCH on the first edge, and irq follows on the second. The
         // sequencer, fold and loop register their disagreement once more on the way.
         function int upset_edges(int kind);
-            return kind inside {7, 8, UPSET_IRQ_ENABLE} ? 2 : 3;
+            return kind inside {7, 8, UPSET_IRQ_ENABLE, UPSET_IRQ_ENABLE_BIT3} ? 2 : 3;
         endfunction
 
         // Ask upset_tb for a flip
@@ -2374,10 +2382,10 @@
                 if (upset_busy)
                     @(posedge clk);
             if (upset_busy) begin
-                fail($sformatf("tmr_irq: copy %0d of %s was not flipped %s", upset_copy, upset_name(upset_kind), moment));
+                fail($sformatf("%s: copy %0d of %s was not flipped %s", upset_test, upset_copy, upset_name(upset_kind), moment));
                 return;
             end
-            note($sformatf("tmr_irq: copy %0d of %s flipped %s", upset_copy, upset_name(upset_kind), moment));
+            note($sformatf("%s: copy %0d of %s flipped %s", upset_test, upset_copy, upset_name(upset_kind), moment));
         endtask
 
         // Flip one copy after the next clk edge and hold irq to it
@@ -2398,10 +2406,10 @@
             rose = irq_rise_ps > upset_edge_ps ? int'((irq_rise_ps - upset_edge_ps + period_ps / 2) / period_ps) : -1;
             if (raises && !was_high) begin
                 if (irq !== 1'b1 || rose != edges)
-                    fail($sformatf("tmr_irq: after flipping %s, irq is %b and rose on clk edge %0d after the flip, expected edge %0d",
-                                   upset_name(kind), irq, rose, edges));
+                    fail($sformatf("%s: after flipping %s, irq is %b and rose on clk edge %0d after the flip, expected edge %0d",
+                                   upset_test, upset_name(kind), irq, rose, edges));
             end else if (irq !== was_high || irq_rise_ps > upset_edge_ps || irq_fall_ps > upset_edge_ps) begin
-                fail($sformatf("tmr_irq: irq changed after flipping %s with IRQ_ENABLE %02h, expected it to stay %b", upset_name(kind), written[ADDRESS_IRQ_ENABLE], was_high));
+                fail($sformatf("%s: irq changed after flipping %s with IRQ_ENABLE %02h, expected it to stay %b", upset_test, upset_name(kind), written[ADDRESS_IRQ_ENABLE], was_high));
             end
         endtask
 
@@ -2409,12 +2417,12 @@
         task expect_irq(input int unsigned flags, input string situation);
             int unsigned status;
             int unsigned sticky;
-            sticky = STATUS_REPORT | STATUS_BIST_DONE | STATUS_TMR_MISMATCH;
+            sticky = STATUS_REPORT | STATUS_BIST_DONE | STATUS_TMR_MISMATCH | STATUS_FIFO_OVERFLOW;
             read_register(ADDRESS_STATUS, 1, status);
             if ((status & sticky) != flags)
-                fail($sformatf("tmr_irq: %s: STATUS %02h, expected the sticky bits %02h", situation, status, flags));
+                fail($sformatf("%s: %s: STATUS %02h, expected the sticky bits %02h", upset_test, situation, status, flags));
             if (irq !== irq_level(status, written[ADDRESS_IRQ_ENABLE]))
-                fail($sformatf("tmr_irq: %s: irq is %b with STATUS %02h and IRQ_ENABLE %02h", situation, irq, status, written[ADDRESS_IRQ_ENABLE]));
+                fail($sformatf("%s: %s: irq is %b with STATUS %02h and IRQ_ENABLE %02h", upset_test, situation, irq, status, written[ADDRESS_IRQ_ENABLE]));
         endtask
 
         // Run BIST and leave BIST_DONE set
@@ -2459,7 +2467,7 @@
             // Version and enable bits
             expect_register(ADDRESS_VERSION, 1, DESIGN_VERSION, "VERSION");
             expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_RESET, "IRQ_ENABLE after reset");
-            write_register(ADDRESS_IRQ_ENABLE, 1, 'hF8 | IRQ_TMR_MISMATCH);
+            write_register(ADDRESS_IRQ_ENABLE, 1, 8'(~IRQ_ENABLE_BITS) | IRQ_TMR_MISMATCH);
             expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH, "IRQ_ENABLE written with bit 2 alone of its bits");
 
             // Every enable set and no status bit: irq stays low, and a clear of TMR_MISMATCH changes nothing
@@ -2582,6 +2590,174 @@
             mismatch_allowed = 0;
         endtask
 
+        // Run west_clk faster than the frame rate for a number of edges, with a marked frame and no photon at each
+        // Give a multiple of three edges, so that the burst lasts whole west_clk
+        // periods and the edges after it keep their phase to clk.
+        task burst_west(int edges);
+            push_empty(edges);
+            @(posedge west_clk);
+            west_burst_request = edges;
+            wait (west_burst_request == 0);
+            wait_requests_done();
+        endtask
+
+        // Start the record of west frames again, after a burst has left the frame grid
+        function void forget_frames();
+            frame_word.delete();
+            frame_ps.delete();
+            frame_east.delete();
+            frame_taken.delete();
+            epoch_start_index = 0;
+        endfunction
+
+        // Write CONTROL.DATAPATH_RESET and check that FIFO_OVERFLOW and irq clear
+        task clear_overflow(input string situation);
+            longint fall_before;
+            bit     was_high;
+            was_high = irq;
+            fall_before = irq_fall_ps;
+            write_register(ADDRESS_CONTROL, 1, written[ADDRESS_CONTROL] & 8'h01 | CONTROL_DATAPATH_RESET);
+            expect_irq(0, situation);
+            if (was_high && irq_fall_ps == fall_before)
+                fail($sformatf("fifo_irq: %s: irq did not fall", situation));
+        endtask
+
+        // Interrupt on FIFO_OVERFLOW: its enable, the read-back of bit 3, a west_clk
+        // burst that fills the FIFO, the two ways to end it, and the flips of bit 3
+        // that upset_tb makes when it wraps the bench
+        task test_fifo_irq();
+            dwell_report report;
+            int unsigned status;
+            int          values[$];
+            longint      rise_before;
+            longint      burst_ps;
+            longint      pause_ps;
+            int          periods;
+
+            upset_test = "fifo_irq";
+            power_on();
+
+            // Version, reset value and every value of the four enable bits
+            expect_register(ADDRESS_VERSION, 1, DESIGN_VERSION, "VERSION");
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_RESET, "IRQ_ENABLE after reset");
+            for (int value = 0; value <= IRQ_ENABLE_BITS; value++)
+                values.push_back(value);
+            values.shuffle();
+            foreach (values[k]) begin
+                write_register(ADDRESS_IRQ_ENABLE, 1, {4'($urandom), 4'(values[k])});
+                expect_register(ADDRESS_IRQ_ENABLE, 1, values[k], $sformatf("IRQ_ENABLE written with %0h in its bits", values[k]));
+            end
+            configure(256, 8, 1, 18, $urandom_range(0, 'hFFFF), $urandom, $urandom, 1);
+            wait_ready(10000.0);
+            model_active = 0;
+            east_mode = EAST_QUIET;
+            overflow_allowed = 1;
+
+            // Bit 3 clear: the burst sets FIFO_OVERFLOW and irq stays low, with the other enables clear or set
+            note("fifo_irq: west_clk burst with bit 3 clear");
+            write_register(ADDRESS_IRQ_ENABLE, 1, 0);
+            expect_irq(0, "before the burst");
+            rise_before = irq_rise_ps;
+            burst_west(60);
+            expect_irq(STATUS_FIFO_OVERFLOW, "burst with every enable clear");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS & ~IRQ_FIFO_OVERFLOW);
+            expect_irq(STATUS_FIFO_OVERFLOW, "FIFO_OVERFLOW with bits 0 to 2 set");
+            if (irq_rise_ps != rise_before)
+                fail("fifo_irq: irq rose with FIFO_OVERFLOW set and bit 3 clear");
+
+            // Setting bit 3 raises irq, and a write of 1 to the read-only FIFO_OVERFLOW leaves both
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_FIFO_OVERFLOW);
+            expect_irq(STATUS_FIFO_OVERFLOW, "bit 3 set while FIFO_OVERFLOW is set");
+            if (irq !== 1'b1)
+                fail("fifo_irq: irq low with FIFO_OVERFLOW and bit 3 set");
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_FIFO_OVERFLOW, "IRQ_ENABLE with bit 3 alone");
+            write_register(ADDRESS_STATUS, 1, 'hFF);
+            expect_irq(STATUS_FIFO_OVERFLOW, "STATUS written with all ones");
+
+            // Clearing the enable ends the interrupt, and setting it again raises it
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS & ~IRQ_FIFO_OVERFLOW);
+            expect_irq(STATUS_FIFO_OVERFLOW, "bit 3 cleared while FIFO_OVERFLOW is set");
+            if (irq !== 1'b0)
+                fail("fifo_irq: irq high after bit 3 was cleared");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS);
+            expect_irq(STATUS_FIFO_OVERFLOW, "every enable set while FIFO_OVERFLOW is set");
+
+            // A datapath reset clears FIFO_OVERFLOW and ends the interrupt
+            note("fifo_irq: datapath reset with west_clk running");
+            clear_overflow("datapath reset with west_clk running");
+            wait_ready(10000.0);
+            wait_west(40);
+            expect_irq(0, "READY after the datapath reset");
+
+            // Bit 3 set before the burst: irq rises during it
+            note("fifo_irq: west_clk burst with bit 3 set");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_FIFO_OVERFLOW);
+            burst_ps = now_ps();
+            burst_west(60);
+            if (irq !== 1'b1 || irq_rise_ps < burst_ps)
+                fail("fifo_irq: irq did not rise during a burst with bit 3 set");
+            expect_irq(STATUS_FIFO_OVERFLOW, "burst with bit 3 set");
+
+            // A datapath reset with west_clk stopped clears it too
+            note("fifo_irq: datapath reset with west_clk stopped");
+            periods = 600;
+            @(posedge west_clk);
+            pause_ps = now_ps();
+            west_pause_request = periods;
+            clear_overflow("datapath reset with west_clk stopped");
+            if (now_ps() >= pause_ps + longint'(periods) * west_period_ps)
+                fail("bench: west_clk resumed before the datapath reset was checked");
+            @(posedge west_clk);
+            wait_ready(10000.0);
+
+            // Flip each copy of bit 3 with and without FIFO_OVERFLOW
+            if (upsets_served) begin
+                mismatch_allowed = 1;
+
+                // Bit 2 alone: the flip raises irq on its edge, and clearing TMR_MISMATCH shows the copy scrubbed
+                note("fifo_irq: flips of bit 3 with bit 2 set");
+                write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH);
+                for (int copy = 0; copy < 3; copy++) begin
+                    flip_and_check(UPSET_IRQ_ENABLE_BIT3, copy, 1);
+                    expect_irq(STATUS_TMR_MISMATCH, $sformatf("flip of copy %0d of bit 3 with bit 2 set", copy));
+                    write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+                    expect_irq(0, $sformatf("TMR_MISMATCH cleared after the flip of copy %0d of bit 3", copy));
+                    expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH, "IRQ_ENABLE after a flip of bit 3");
+                end
+
+                // FIFO_OVERFLOW set: one copy of bit 3 is outvoted, so irq keeps its level either way
+                note("fifo_irq: flips of bit 3 with FIFO_OVERFLOW set");
+                burst_west(60);
+                for (int copy = 0; copy < 3; copy++)
+                    for (int k = 0; k < 2; k++) begin
+                        int unsigned enable;
+                        enable = k == 0 ? 0 : IRQ_FIFO_OVERFLOW;
+                        write_register(ADDRESS_IRQ_ENABLE, 1, enable);
+                        flip_and_check(UPSET_IRQ_ENABLE_BIT3, copy, 0);
+                        expect_irq(STATUS_TMR_MISMATCH | STATUS_FIFO_OVERFLOW, $sformatf("flip of copy %0d of bit 3 with IRQ_ENABLE %02h", copy, enable));
+                        write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+                        expect_irq(STATUS_FIFO_OVERFLOW, $sformatf("TMR_MISMATCH cleared after the flip of copy %0d of bit 3 with IRQ_ENABLE %02h", copy, enable));
+                        expect_register(ADDRESS_IRQ_ENABLE, 1, enable, "IRQ_ENABLE after a flip of bit 3");
+                    end
+                clear_overflow("datapath reset after the flips");
+                wait_ready(10000.0);
+                mismatch_allowed = 0;
+            end else begin
+                note("fifo_irq: the flips need upset_tb, which this run does not have");
+            end
+
+            // A dwell against the model after the bursts, with every enable set
+            note("fifo_irq: a dwell after the bursts");
+            overflow_allowed = 0;
+            forget_frames();
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS);
+            latency_known = 0;
+            restart_datapath(BACKGROUND_SAFE);
+            dwell_and_report(report);
+            settle_reports();
+            read_status(status);
+        endtask
+
         // Start the next test of a run as a run of its own would, with the east latency measured again
         function void next_test();
             if (requests.size() != 0)
@@ -2662,6 +2838,17 @@
                 #(west_period_ns * real'(west_pause_request));
                 west_pause_request = 0;
             end
+
+            // Run faster than the frame rate for a number of edges when asked, as a front end whose oscillator runs fast
+            if (west_burst_request > 0) begin
+                repeat (west_burst_request) begin
+                    west_clk = 1;
+                    #(west_burst_ns / 2.0);
+                    west_clk = 0;
+                    #(west_burst_ns / 2.0);
+                end
+                west_burst_request = 0;
+            end
         end
     endtask
 
@@ -2859,6 +3046,7 @@
             "reset_skew":       bench.test_reset_skew();
             "upsets":           bench.test_upsets();
             "tmr_irq":          bench.test_tmr_irq();
+            "fifo_irq":         bench.test_fifo_irq();
             default:            bench.fail($sformatf("unknown test %s", name));
         endcase
     endtask
--- a/tb/upset_tb.sv
+++ b/tb/upset_tb.sv
@@ -20,6 +20,14 @@
             default: path.copy2 = ~path.copy2; \
         endcase
 
+    // Invert one bit of one copy
+    `define FLIP_BIT(path, index) \
+        case (top.upset_copy) \
+            0:       path.copy0[index] = ~path.copy0[index]; \
+            1:       path.copy1[index] = ~path.copy1[index]; \
+            default: path.copy2[index] = ~path.copy2[index]; \
+        endcase
+
     always begin : upset_driver
         @(top.upset_go);
 
@@ -55,6 +63,7 @@
             9:  `FLIP_COPY(top.dut.u_core.u_fold.u_phase)
             10: `FLIP_COPY(top.dut.u_core.u_fold.u_spread)
             12: `FLIP_COPY(top.dut.u_core.u_register_file.u_irq_enable)
+            13: `FLIP_BIT(top.dut.u_core.u_register_file.u_irq_enable, 3)
             default:
                 // Drop the second flop of one synchronizer, which resets one copy everywhere
                 case (top.upset_copy)
@@ -67,6 +76,7 @@
     end
 
     `undef FLIP_COPY
+    `undef FLIP_BIT
 
     // Release one synchronizer, or copy 0 of every release stage, one cycle before or after the others
     // Targets 0 to 3 release one early, and targets 4 to 7 the other two

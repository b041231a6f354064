--- a/tb/barbacena_reference.sv
+++ b/tb/barbacena_reference.sv
@@ -21,6 +21,9 @@
     localparam int ADDRESS_REPORT       = 'h40;
     localparam int ADDRESS_TOTAL        = 'h54;
 
+    // Identification
+    localparam int DESIGN_VERSION       = 'h02;
+
     // Status bits
     localparam int STATUS_REPORT        = 'h01;
     localparam int STATUS_BIST_DONE     = 'h02;
@@ -36,6 +39,13 @@
     localparam int CONTROL_DATAPATH_RESET = 'h04;
     localparam int CONTROL_BIST_START     = 'h08;
 
+    // Interrupt enables
+    localparam int IRQ_REPORT       = 'h1;
+    localparam int IRQ_BIST_DONE    = 'h2;
+    localparam int IRQ_TMR_MISMATCH = 'h4;
+    localparam int IRQ_ENABLE_BITS  = 'h7;
+    localparam int IRQ_ENABLE_RESET = 'h3;
+
     // Report flags
     localparam int FLAG_FIT      = 'h1;
     localparam int FLAG_FIRST    = 'h2;
@@ -389,4 +399,11 @@
         endfunction
     endclass
 
+    // Level of irq for a STATUS value and the interrupt enables
+    function automatic bit irq_level(int unsigned status, int unsigned enable);
+        return ((status & STATUS_REPORT) != 0 && (enable & IRQ_REPORT) != 0)
+            || ((status & STATUS_BIST_DONE) != 0 && (enable & IRQ_BIST_DONE) != 0)
+            || ((status & STATUS_TMR_MISMATCH) != 0 && (enable & IRQ_TMR_MISMATCH) != 0);
+    endfunction
+
 endpackage
--- a/tb/barbacena_tb.sv
+++ b/tb/barbacena_tb.sv
@@ -137,6 +137,7 @@
     longint east_rise_ps = -1;
     longint sck_rise_ps = -1;
     longint irq_rise_ps = -1;
+    longint irq_fall_ps = -1;
     int     edge_errors = 0;
 
     // SPI host
@@ -185,12 +186,23 @@
     // Upsets and forced reset releases
     // This bench never reaches into the chip. The module upset_tb instantiates
     // it and serves these requests with forces, so the upsets and reset_skew
-    // tests pass only there.
+    // tests pass only there, and tmr_irq makes its flips only there.
     localparam int UPSET_KINDS = 12;
+    localparam int UPSET_IRQ_ENABLE = 12;
+
+    // When the flip comes: after the next clk edge, in the cycle in which the
+    // register file applies the next write to STATUS, or one cycle before it
+    localparam int UPSET_NOW = 0;
+    localparam int UPSET_AT_WRITE = 1;
+    localparam int UPSET_BEFORE_WRITE = 2;
 
     int       upset_kind = 0;
     int       upset_copy = 0;
+    int       upset_when = UPSET_NOW;
     bit       upset_busy = 0;
+    bit       upsets_served = 0;
+    longint   upset_edge_ps = -1;
+    bit       mismatch_allowed = 0;
     event     upset_go;
     int       early_release_target = 0;
     bit       early_release_armed = 0;
@@ -208,7 +220,8 @@
             8:       return "DWELL_FRAMES";
             9:       return "the fold's tracked phase";
             10:      return "the fold's spread";
-            default: return "the clk reset synchronizer";
+            11:      return "the clk reset synchronizer";
+            default: return "IRQ_ENABLE";
         endcase
     endfunction
 
@@ -624,6 +637,8 @@
             if (!(address inside {ADDRESS_CONTROL, ADDRESS_IRQ_ENABLE, [ADDRESS_DWELL_FRAMES:ADDRESS_KI_SHIFT], [ADDRESS_DELTA:ADDRESS_THETA_INIT + 3]}))
                 return;
             written[address] = value;
+            if (address == ADDRESS_IRQ_ENABLE)
+                written[address] = value & IRQ_ENABLE_BITS;
             case (address)
                 ADDRESS_CONTROL: begin
                     settings.loop_enable = value[0];
@@ -654,7 +669,7 @@
             for (int a = 0; a < 128; a++)
                 written[a] = 0;
             written[ADDRESS_CONTROL] = 8'h01;
-            written[ADDRESS_IRQ_ENABLE] = 8'h03;
+            written[ADDRESS_IRQ_ENABLE] = IRQ_ENABLE_RESET;
             written[ADDRESS_DWELL_FRAMES + 1] = 8'h02;
             written[ADDRESS_THRESHOLD] = 8'h08;
             written[ADDRESS_KP_SHIFT] = 8'h01;
@@ -705,7 +720,7 @@
             read_register(ADDRESS_STATUS, 1, status);
             if (status & STATUS_FIFO_OVERFLOW)
                 fail("STATUS.FIFO_OVERFLOW is set");
-            if (status & STATUS_TMR_MISMATCH)
+            if ((status & STATUS_TMR_MISMATCH) && !mismatch_allowed)
                 fail("STATUS.TMR_MISMATCH is set without an upset");
         endtask
 
@@ -1334,7 +1349,7 @@
             for (int a = 0; a < 32; a++)
                 expected[a] = written[a];
             expected[ADDRESS_ID] = 8'hBC;
-            expected[ADDRESS_VERSION] = 8'h01;
+            expected[ADDRESS_VERSION] = DESIGN_VERSION;
             expected[ADDRESS_HYPOTHESES] = 8'(hypotheses);
             expected[ADDRESS_STATUS] = 8'h00;
             expected[ADDRESS_CONTROL] = written[ADDRESS_CONTROL] & 8'h03;
@@ -1512,7 +1527,7 @@
             written[ADDRESS_THRESHOLD] = value[7:0];
             written[ADDRESS_THRESHOLD + 1] = value[15:8];
             read_bytes('h7E, 4, data);
-            if (data[0] != 0 || data[1] != 0 || data[2] != 8'hBC || data[3] != 8'h01)
+            if (data[0] != 0 || data[1] != 0 || data[2] != 8'hBC || data[3] != DESIGN_VERSION)
                 fail($sformatf("read across the address wrap gives %p", data));
             read_bytes('h1C, 36, data);
             foreach (data[k])
@@ -1529,7 +1544,7 @@
             expect_register('h0E, 2, 0, "unlisted 0x0E");
             expect_register('h1E, 2, 0, "unlisted 0x1E");
             expect_register('h7F, 1, 0, "unlisted 0x7F");
-            expect_register(ADDRESS_ID, 3, {8'(hypotheses), 8'h01, 8'hBC}, "ID, VERSION and HYPOTHESES after writes");
+            expect_register(ADDRESS_ID, 3, {8'(hypotheses), 8'(DESIGN_VERSION), 8'hBC}, "ID, VERSION and HYPOTHESES after writes");
             expect_register(ADDRESS_REPORT, 3, 0, "REPORT registers after writes");
 
             // Back-to-back reads of different registers
@@ -1537,9 +1552,13 @@
             write_register(ADDRESS_OMEGA_INIT, 4, 32'h9ABC_DEF0);
             expect_register(ADDRESS_ID, 1, 'hBC, "ID");
             expect_register(ADDRESS_DELTA + 1, 1, 'h56, "DELTA byte 1");
-            expect_register(ADDRESS_VERSION, 1, 'h01, "VERSION");
+            expect_register(ADDRESS_VERSION, 1, DESIGN_VERSION, "VERSION");
             expect_register(ADDRESS_OMEGA_INIT + 3, 1, 'h9A, "OMEGA_INIT byte 3");
-            expect_register(ADDRESS_IRQ_ENABLE, 1, 'h03, "IRQ_ENABLE");
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_RESET, "IRQ_ENABLE");
+            write_register(ADDRESS_IRQ_ENABLE, 1, 'hFF);
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS, "IRQ_ENABLE written with all ones");
+            write_register(ADDRESS_IRQ_ENABLE, 1, 'hFB);
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_REPORT | IRQ_BIST_DONE, "IRQ_ENABLE written with bit 2 clear");
             expect_register(ADDRESS_DELTA, 4, 32'h1234_5678, "DELTA");
             expect_register(ADDRESS_OMEGA_INIT, 4, 32'h9ABC_DEF0, "OMEGA_INIT");
             expect_register(ADDRESS_THRESHOLD, 2, value, "THRESHOLD");
@@ -1570,7 +1589,7 @@
             write_bytes(ADDRESS_IRQ_ENABLE, '{8'h01}, 50.0, 6);
             write_register(ADDRESS_THRESHOLD, 2, 16'h0123, 50.0);
             expect_register(ADDRESS_THRESHOLD, 2, 16'h0123, "THRESHOLD written right after a transfer cut in its command");
-            expect_register(ADDRESS_IRQ_ENABLE, 1, 'h03, "IRQ_ENABLE after a cut command");
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_RESET, "IRQ_ENABLE after a cut command");
 
             // spi_cs_n high for exactly 50 ns between transfers
             for (int k = 0; k < 4; k++) begin
@@ -1645,7 +1664,7 @@
             power_on();
             configure(256 + $urandom_range(0, 300), $urandom_range(1, 40), $urandom_range(0, 8), $urandom_range(8, 24),
                       $urandom_range(0, 'hFFFFF), $urandom, $urandom, 1'($urandom));
-            write_register(ADDRESS_IRQ_ENABLE, 1, $urandom_range(0, 3));
+            write_register(ADDRESS_IRQ_ENABLE, 1, $urandom_range(0, IRQ_ENABLE_BITS));
             restart_datapath(BACKGROUND_RANDOM);
             wait_west($urandom_range(200, 900));
 
@@ -2333,6 +2352,236 @@
             read_status(status);
         endtask
 
+        // Rising clk edges from the edge before a flip to irq
+        // A flipped copy in the register file (DELTA, DWELL_FRAMES, IRQ_ENABLE)
+        // sets TMR_MISMATCH on the first edge, and irq follows on the second. The
+        // sequencer, fold and loop register their disagreement once more on the way.
+        function int upset_edges(int kind);
+            return kind inside {7, 8, UPSET_IRQ_ENABLE} ? 2 : 3;
+        endfunction
+
+        // Ask upset_tb for a flip
+        function void request_upset(int kind, int copy, int moment);
+            upset_kind = kind;
+            upset_copy = copy;
+            upset_when = moment;
+            upset_busy = 1;
+            -> upset_go;
+        endfunction
+
+        task wait_upset(input string moment);
+            repeat (200)
+                if (upset_busy)
+                    @(posedge clk);
+            if (upset_busy) begin
+                fail($sformatf("tmr_irq: copy %0d of %s was not flipped %s", upset_copy, upset_name(upset_kind), moment));
+                return;
+            end
+            note($sformatf("tmr_irq: copy %0d of %s flipped %s", upset_copy, upset_name(upset_kind), moment));
+        endtask
+
+        // Flip one copy after the next clk edge and hold irq to it
+        // With raises set, irq must rise exactly on the stated edge after the
+        // flip, and otherwise it must not change. Times taken in the class come
+        // in whole ns, so the edge of the rise is rounded to the nearest cycle.
+        task flip_and_check(input int kind, input int copy, input bit raises);
+            bit     was_high;
+            int     edges;
+            int     rose;
+            was_high = irq;
+            edges = upset_edges(kind);
+            request_upset(kind, copy, UPSET_NOW);
+            wait_upset("after a clk edge");
+            repeat (edges + 2)
+                @(posedge clk);
+            #1.0;
+            rose = irq_rise_ps > upset_edge_ps ? int'((irq_rise_ps - upset_edge_ps + period_ps / 2) / period_ps) : -1;
+            if (raises && !was_high) begin
+                if (irq !== 1'b1 || rose != edges)
+                    fail($sformatf("tmr_irq: after flipping %s, irq is %b and rose on clk edge %0d after the flip, expected edge %0d",
+                                   upset_name(kind), irq, rose, edges));
+            end else if (irq !== was_high || irq_rise_ps > upset_edge_ps || irq_fall_ps > upset_edge_ps) begin
+                fail($sformatf("tmr_irq: irq changed after flipping %s with IRQ_ENABLE %02h, expected it to stay %b", upset_name(kind), written[ADDRESS_IRQ_ENABLE], was_high));
+            end
+        endtask
+
+        // Read STATUS and hold irq to the level that STATUS and IRQ_ENABLE give
+        task expect_irq(input int unsigned flags, input string situation);
+            int unsigned status;
+            int unsigned sticky;
+            sticky = STATUS_REPORT | STATUS_BIST_DONE | STATUS_TMR_MISMATCH;
+            read_register(ADDRESS_STATUS, 1, status);
+            if ((status & sticky) != flags)
+                fail($sformatf("tmr_irq: %s: STATUS %02h, expected the sticky bits %02h", situation, status, flags));
+            if (irq !== irq_level(status, written[ADDRESS_IRQ_ENABLE]))
+                fail($sformatf("tmr_irq: %s: irq is %b with STATUS %02h and IRQ_ENABLE %02h", situation, irq, status, written[ADDRESS_IRQ_ENABLE]));
+        endtask
+
+        // Run BIST and leave BIST_DONE set
+        task bist_to_done();
+            int unsigned status;
+            realtime     limit;
+            model_active = 0;
+            east_mode = EAST_QUIET;
+            write_register(ADDRESS_CONTROL, 1, written[ADDRESS_CONTROL] & 8'h01 | CONTROL_BIST_START);
+            limit = $realtime + 100000.0;
+            do begin
+                read_register(ADDRESS_STATUS, 1, status);
+            end while (!(status & STATUS_BIST_DONE) && $realtime < limit);
+            if (!(status & STATUS_BIST_DONE) || (status & STATUS_BIST_FAIL))
+                fail($sformatf("tmr_irq: STATUS %02h after BIST", status));
+        endtask
+
+        // Run one dwell and wait until its report is in the buffer
+        task dwell_to_report();
+            background = BACKGROUND_SAFE;
+            wait_dwells(model.dwell_number + 1, 2.0e5);
+            background = BACKGROUND_IDLE;
+            wait_until(report_deadline_ns() + 100.0);
+        endtask
+
+        // Interrupt on TMR_MISMATCH: its enable, the other two sources beside it,
+        // clearing, and the flips that upset_tb makes when it wraps the bench
+        task test_tmr_irq();
+            dwell_report report;
+            int unsigned result;
+            int unsigned status;
+            int          copy;
+            int          kinds[$];
+            longint      rise_before;
+            longint      fall_before;
+
+            power_on();
+            configure(256, 8, 1, 18, 0, 32'h0100_0000, $urandom, 1);
+            latency_known = 0;
+            restart_datapath(BACKGROUND_IDLE);
+
+            // Version and enable bits
+            expect_register(ADDRESS_VERSION, 1, DESIGN_VERSION, "VERSION");
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_RESET, "IRQ_ENABLE after reset");
+            write_register(ADDRESS_IRQ_ENABLE, 1, 'hF8 | IRQ_TMR_MISMATCH);
+            expect_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH, "IRQ_ENABLE written with bit 2 alone of its bits");
+
+            // Every enable set and no status bit: irq stays low, and a clear of TMR_MISMATCH changes nothing
+            note("tmr_irq: every enable set, no status bit");
+            rise_before = irq_rise_ps;
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS);
+            expect_irq(0, "every enable set");
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            expect_irq(0, "TMR_MISMATCH cleared while clear");
+            if (irq_rise_ps != rise_before)
+                fail("tmr_irq: irq rose with every enable set and no status bit");
+
+            // REPORT beside bit 2: no irq with bit 0 clear, irq with it set
+            note("tmr_irq: REPORT with bit 2 enabled");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH | IRQ_BIST_DONE);
+            dwell_to_report();
+            expect_irq(STATUS_REPORT, "REPORT with bit 0 clear");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH | IRQ_REPORT);
+            expect_irq(STATUS_REPORT, "REPORT with bit 0 set");
+            read_report(report);
+            check_report(report, -1);
+            clear_report();
+            expect_irq(0, "REPORT cleared");
+            settle_reports();
+
+            // BIST_DONE beside bit 2, which raises irq and drops it when cleared
+            note("tmr_irq: BIST_DONE with bit 2 enabled");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH | IRQ_BIST_DONE);
+            run_bist(0, result, status);
+            if (result != 0 || (status & STATUS_BIST_FAIL))
+                fail($sformatf("tmr_irq: BIST_RESULT %04h, STATUS %02h", result, status));
+            wait_ready(10000.0);
+            if (!upsets_served) begin
+                note("tmr_irq: the flips need upset_tb, which this run does not have");
+                return;
+            end
+            mismatch_allowed = 1;
+            copy = $urandom_range(0, 2);
+            latency_known = 0;
+            restart_datapath(BACKGROUND_IDLE);
+
+            // Bit 2 clear: TMR_MISMATCH sets and irq stays low
+            note("tmr_irq: upset with bit 2 clear");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_RESET);
+            flip_and_check(7, copy, 0);
+            expect_irq(STATUS_TMR_MISMATCH, "upset with bit 2 clear");
+
+            // Setting bit 2 with TMR_MISMATCH set raises irq, and clearing TMR_MISMATCH drops it
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS);
+            expect_irq(STATUS_TMR_MISMATCH, "bit 2 set while TMR_MISMATCH is set");
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            expect_irq(0, "TMR_MISMATCH cleared");
+
+            // Bit 2 alone: every kind of triplicated register raises irq on its edge
+            // The reset synchronizer is left out, because dropping it resets
+            // one copy through the release stages rather than flipping it.
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH);
+            kinds = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, UPSET_IRQ_ENABLE};
+            foreach (kinds[k]) begin
+                flip_and_check(kinds[k], (copy + k) % 3, 1);
+                expect_irq(STATUS_TMR_MISMATCH, $sformatf("upset of %s with bit 2 set", upset_name(kinds[k])));
+                write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+                expect_irq(0, $sformatf("TMR_MISMATCH cleared after the upset of %s", upset_name(kinds[k])));
+            end
+
+            // BIST_DONE and TMR_MISMATCH together: clearing either leaves the other's irq
+            note("tmr_irq: BIST_DONE and TMR_MISMATCH together");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_ENABLE_BITS);
+            bist_to_done();
+            flip_and_check(8, copy, 1);
+            expect_irq(STATUS_BIST_DONE | STATUS_TMR_MISMATCH, "BIST_DONE and an upset");
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            expect_irq(STATUS_BIST_DONE, "TMR_MISMATCH cleared, BIST_DONE kept");
+            flip_and_check(8, (copy + 1) % 3, 1);
+            write_register(ADDRESS_STATUS, 1, STATUS_BIST_DONE);
+            expect_irq(STATUS_TMR_MISMATCH, "BIST_DONE cleared, TMR_MISMATCH kept");
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            expect_irq(0, "both cleared");
+            wait_ready(10000.0);
+
+            // REPORT and TMR_MISMATCH together, then the upset's own rise with REPORT set but not enabled
+            note("tmr_irq: REPORT and TMR_MISMATCH together");
+            latency_known = 0;
+            restart_datapath(BACKGROUND_IDLE);
+            dwell_to_report();
+            expect_irq(STATUS_REPORT, "REPORT with every enable set");
+            flip_and_check(0, copy, 1);
+            expect_irq(STATUS_REPORT | STATUS_TMR_MISMATCH, "REPORT and an upset");
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            expect_irq(STATUS_REPORT, "TMR_MISMATCH cleared, REPORT kept");
+            write_register(ADDRESS_IRQ_ENABLE, 1, IRQ_TMR_MISMATCH);
+            expect_irq(STATUS_REPORT, "REPORT with bit 0 clear");
+            flip_and_check(UPSET_IRQ_ENABLE, (copy + 1) % 3, 1);
+            read_report(report);
+            check_report(report, -1);
+            clear_report();
+            expect_irq(STATUS_TMR_MISMATCH, "REPORT cleared, TMR_MISMATCH kept");
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            expect_irq(0, "both cleared");
+            settle_reports();
+
+            // An upset in the cycle that applies the clearing write: the set wins
+            note("tmr_irq: upset in the cycle of the clearing write");
+            flip_and_check(7, copy, 1);
+            fall_before = irq_fall_ps;
+            request_upset(7, (copy + 1) % 3, UPSET_AT_WRITE);
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            wait_upset("in the cycle of the clearing write");
+            repeat (4)
+                @(posedge clk);
+            if (irq_fall_ps != fall_before)
+                fail($sformatf("tmr_irq: irq fell at %.3f ns although an upset met the clearing write", ns_of(irq_fall_ps)));
+            expect_irq(STATUS_TMR_MISMATCH, "upset in the cycle of the clearing write");
+
+            // One cycle earlier the clear comes after the set and wins
+            request_upset(7, (copy + 2) % 3, UPSET_BEFORE_WRITE);
+            write_register(ADDRESS_STATUS, 1, STATUS_TMR_MISMATCH);
+            wait_upset("one cycle before the clearing write");
+            expect_irq(0, "upset one cycle before the clearing write");
+            mismatch_allowed = 0;
+        endtask
+
         // Start the next test of a run as a run of its own would, with the east latency measured again
         function void next_test();
             if (requests.size() != 0)
@@ -2574,10 +2823,49 @@
             bench.edge_error($sformatf("irq changed at %.3f ns, away from a rising clk edge", $realtime));
         if (irq)
             irq_rise_ps = bench.now_ps();
+        else
+            irq_fall_ps = bench.now_ps();
     end
 
+    // Run one test by name
+    task automatic run_test(input string name);
+        case (name)
+            "workload":         bench.test_workload();
+            "cases":            bench.test_cases();
+            "bins": begin
+                bench.test_bins();
+                bench.next_test();
+                bench.test_saturate();
+            end
+            "saturate":         bench.test_saturate();
+            "chip_reset":       bench.test_chip_reset();
+            "datapath_reset":   bench.test_datapath_reset();
+            "spi":              bench.test_spi();
+            "resets_together":  bench.test_resets_together();
+            "bist":             bench.test_bist();
+            "bist_fault":       bench.test_bist_fault();
+            "reports":          bench.test_reports();
+            "random":           bench.test_random();
+            "review": begin
+                bench.test_west_pause();
+                bench.next_test();
+                bench.test_reset_paused();
+                bench.next_test();
+                bench.test_loop_converge();
+            end
+            "west_pause":       bench.test_west_pause();
+            "reset_paused":     bench.test_reset_paused();
+            "loop_converge":    bench.test_loop_converge();
+            "reset_skew":       bench.test_reset_skew();
+            "upsets":           bench.test_upsets();
+            "tmr_irq":          bench.test_tmr_irq();
+            default:            bench.fail($sformatf("unknown test %s", name));
+        endcase
+    endtask
+
     initial begin : main
-        real value;
+        real   value;
+        string then_name;
         $timeformat(-9, 3, " ns", 14);
         void'($value$plusargs("test=%s", test_name));
 
@@ -2608,37 +2896,14 @@
         armed = 1;
         east_mode = EAST_QUIET;
 
-        case (test_name)
-            "workload":         bench.test_workload();
-            "cases":            bench.test_cases();
-            "bins": begin
-                bench.test_bins();
-                bench.next_test();
-                bench.test_saturate();
-            end
-            "saturate":         bench.test_saturate();
-            "chip_reset":       bench.test_chip_reset();
-            "datapath_reset":   bench.test_datapath_reset();
-            "spi":              bench.test_spi();
-            "resets_together":  bench.test_resets_together();
-            "bist":             bench.test_bist();
-            "bist_fault":       bench.test_bist_fault();
-            "reports":          bench.test_reports();
-            "random":           bench.test_random();
-            "review": begin
-                bench.test_west_pause();
-                bench.next_test();
-                bench.test_reset_paused();
-                bench.next_test();
-                bench.test_loop_converge();
-            end
-            "west_pause":       bench.test_west_pause();
-            "reset_paused":     bench.test_reset_paused();
-            "loop_converge":    bench.test_loop_converge();
-            "reset_skew":       bench.test_reset_skew();
-            "upsets":           bench.test_upsets();
-            default:            bench.fail($sformatf("unknown test %s", test_name));
-        endcase
+        run_test(test_name);
+
+        // Run a second test in the same run when asked
+        if ($value$plusargs("then=%s", then_name)) begin
+            bench.next_test();
+            bench.note($sformatf("test %s", then_name));
+            run_test(then_name);
+        end
         bench.note($sformatf("%0d east photons checked", east_photons_checked));
         bench.finish_run();
     end
--- a/tb/upset_tb.sv
+++ b/tb/upset_tb.sv
@@ -7,6 +7,9 @@
     // Top-level testbench, whose tests ask for the forces below
     barbacena_tb top ();
 
+    // Tell the bench that its flips are served
+    initial top.upsets_served = 1;
+
     // Invert one copy of a triplicated register just after a clk edge
     // The copy loads the voted next state on the following edge, so the flip
     // lasts one cycle, as an upset does.
@@ -19,8 +22,26 @@
 
     always begin : upset_driver
         @(top.upset_go);
-        @(posedge top.clk);
-        #1.0;
+
+        // Find the cycle: the next one, the one in which the register file
+        // applies a write to STATUS, or the one before it
+        case (top.upset_when)
+            top.UPSET_AT_WRITE:
+                do begin
+                    @(posedge top.clk);
+                    #1.0;
+                end while (!top.dut.u_core.u_register_file.write_status);
+            top.UPSET_BEFORE_WRITE:
+                do begin
+                    @(posedge top.clk);
+                    #1.0;
+                end while (!(top.dut.u_core.u_register_file.write_request && top.dut.u_core.u_register_file.wr_addr == 7'h03));
+            default: begin
+                @(posedge top.clk);
+                #1.0;
+            end
+        endcase
+        top.upset_edge_ps = top.clk_rise_ps;
         case (top.upset_kind)
             0:  `FLIP_COPY(top.dut.u_core.u_track_loop.u_rate)
             1:  `FLIP_COPY(top.dut.u_core.u_track_loop.u_pending_phase)
@@ -33,6 +54,7 @@
             8:  `FLIP_COPY(top.dut.u_core.u_register_file.u_dwell_frames)
             9:  `FLIP_COPY(top.dut.u_core.u_fold.u_phase)
             10: `FLIP_COPY(top.dut.u_core.u_fold.u_spread)
+            12: `FLIP_COPY(top.dut.u_core.u_register_file.u_irq_enable)
             default:
                 // Drop the second flop of one synchronizer, which resets one copy everywhere
                 case (top.upset_copy)

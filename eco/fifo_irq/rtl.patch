--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -66,8 +66,8 @@
   logic                     write_hold;
   logic [23:0]              hold;
   logic [1:0]               control_d;
-  logic [2:0]               irq_enable_d;
-  logic [2:0]               irq_enable;
+  logic [3:0]               irq_enable_d;
+  logic [3:0]               irq_enable;
   logic [15:0]              dwell_frames_d;
   logic [15:0]              threshold_d;
   logic [4:0]               kp_shift_d;
@@ -179,9 +179,9 @@
   );
 
   // Interrupt enables
-  assign irq_enable_d = write_irq_enable ? write_data[2:0] : irq_enable;
+  assign irq_enable_d = write_irq_enable ? write_data[3:0] : irq_enable;
 
-  tmr_register #(.WIDTH(3), .RESET_VALUE(3'b011)) u_irq_enable (
+  tmr_register #(.WIDTH(4), .RESET_VALUE(4'b0011)) u_irq_enable (
     .clk     (clk),
     .rst_n   (rst_tmr_n),
     .d       (irq_enable_d),
@@ -316,7 +316,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= (report_flag & irq_enable[0]) | (bist_done_flag & irq_enable[1]) | (mismatch_flag & irq_enable[2]);
+      irq <= (report_flag & irq_enable[0]) | (bist_done_flag & irq_enable[1]) | (mismatch_flag & irq_enable[2]) | (overflow_sync & irq_enable[3]);
     end
   end
 
@@ -366,11 +366,11 @@
   always_comb begin
     case (read_address[5:0])
       6'h00: register_value = 8'hBC;
-      6'h01: register_value = 8'h02;
+      6'h01: register_value = 8'h03;
       6'h02: register_value = 8'(HYPOTHESES);
       6'h03: register_value = status;
       6'h04: register_value = {6'd0, cfg_track_load, cfg_loop_enable};
-      6'h05: register_value = {5'd0, irq_enable};
+      6'h05: register_value = {4'd0, irq_enable};
       6'h06: register_value = overrun;
       6'h08: register_value = cfg_dwell_frames[7:0];
       6'h09: register_value = cfg_dwell_frames[15:8];

diff --git a/rtl/bwm_regs.sv b/rtl/bwm_regs.sv
index 992a3eb..cf13cb9 100644
--- a/rtl/bwm_regs.sv
+++ b/rtl/bwm_regs.sv
@@ -42,11 +42,13 @@ module bwm_regs #(
   input  logic [8*32-1:0] cfg_rdata_i
 );
 
-  localparam logic [31:0] c_BLOCK_ID = {24'h4257_01, 8'(g_MONITORS)};
+  localparam logic [31:0] c_BLOCK_ID = {24'h4257_11, 8'(g_MONITORS)};
   localparam logic [15:0] c_MIN_LENGTH = 16'd64;
 
   logic [15:0] irq_status_q;
   logic [15:0] irq_enable_q;
+  logic [15:0] over_limit_status_q;
+  logic [15:0] over_limit_enable_q;
   logic [31:0] time_high_q;
   logic        cfg_wait_q;
 
@@ -62,10 +64,13 @@ module bwm_regs #(
   logic        write_record_enable;
   logic        write_irq_status;
   logic        write_irq_enable;
+  logic        write_over_limit_status;
+  logic        write_over_limit_enable;
   logic        read_time_low;
   logic [15:0] byte_mask;
   logic [15:0] length_merged;
   logic [15:0] irq_clear;
+  logic [15:0] over_limit_clear;
   logic [31:0] local_rdata;
   logic [31:0] cfg_rdata;
   logic        response_next;
@@ -73,6 +78,8 @@ module bwm_regs #(
   logic clk_bucket_length;
   logic clk_record_enable;
   logic clk_irq_enable;
+  logic clk_over_limit_status;
+  logic clk_over_limit_enable;
   logic clk_time_high;
   logic clk_cfg;
   logic clk_response;
@@ -96,12 +103,15 @@ module bwm_regs #(
   assign write_record_enable = block_write & (block_word == 4'd2);
   assign write_irq_status = block_write & (block_word == 4'd3);
   assign write_irq_enable = block_write & (block_word == 4'd4);
+  assign write_over_limit_status = block_write & (block_word == 4'd9);
+  assign write_over_limit_enable = block_write & (block_word == 4'd10);
   assign read_time_low = local_access & ~request_write_i & is_block & (block_word == 4'd6);
 
   // Merge the written bytes
   assign byte_mask = {{8{request_wstrb_i[1]}}, {8{request_wstrb_i[0]}}};
   assign length_merged = (bucket_length_o & ~byte_mask) | (request_wdata_i[15:0] & byte_mask);
   assign irq_clear = write_irq_status ? (request_wdata_i[15:0] & byte_mask) : 16'd0;
+  assign over_limit_clear = write_over_limit_status ? (request_wdata_i[15:0] & byte_mask) : 16'd0;
 
   // Clamp the bucket length at 64
   bwm_clock_gate u_gate_bucket_length (
@@ -160,7 +170,39 @@ module bwm_regs #(
     end
   end
 
-  assign irq_level_o = |(irq_status_q & irq_enable_q);
+  // Latch every over-limit bit until software clears it. The gate opens
+  // only while a bit can change, and a set wins over a clear.
+  bwm_clock_gate u_gate_over_limit_status (
+    .clk_i        (clk_core_i),
+    .enable_i     ((|over_limit_i) | write_over_limit_status | reset_core_i),
+    .test_enable_i(scan_en_i),
+    .clk_o        (clk_over_limit_status)
+  );
+
+  always_ff @(posedge clk_over_limit_status) begin : proc_over_limit_status
+    if (reset_core_i) begin
+      over_limit_status_q <= '0;
+    end else begin
+      over_limit_status_q <= (over_limit_status_q & ~over_limit_clear) | over_limit_i;
+    end
+  end
+
+  bwm_clock_gate u_gate_over_limit_enable (
+    .clk_i        (clk_core_i),
+    .enable_i     (write_over_limit_enable | reset_core_i),
+    .test_enable_i(scan_en_i),
+    .clk_o        (clk_over_limit_enable)
+  );
+
+  always_ff @(posedge clk_over_limit_enable) begin : proc_over_limit_enable
+    if (reset_core_i) begin
+      over_limit_enable_q <= '0;
+    end else begin
+      over_limit_enable_q <= (over_limit_enable_q & ~byte_mask) | (request_wdata_i[15:0] & byte_mask);
+    end
+  end
+
+  assign irq_level_o = |(irq_status_q & irq_enable_q) | |(over_limit_status_q & over_limit_enable_q);
 
   // Copy the high word
   bwm_clock_gate u_gate_time_high (
@@ -192,6 +234,8 @@ module bwm_regs #(
         4'd6: local_rdata = timestamp_i[31:0];
         4'd7: local_rdata = time_high_q;
         4'd8: local_rdata = {27'd0, bucket_index_i};
+        4'd9: local_rdata = {16'd0, over_limit_status_q};
+        4'd10: local_rdata = {16'd0, over_limit_enable_q};
         default: local_rdata = '0;
       endcase
     end else if (is_status) begin

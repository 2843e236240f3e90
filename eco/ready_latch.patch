--- a/rtl/bwm_axi.sv
+++ b/rtl/bwm_axi.sv
@@ -58,6 +58,9 @@
   logic accept;
   logic finish;
   logic finish_read;
+  logic core_reset_held;
+  logic ready_allowed;
+  logic withheld;
 
   logic clk_address;
   logic clk_write_data;
@@ -74,6 +77,22 @@
   assign finish = busy_q & (reset_core_i | (response_toggle_q ^ response_seen_q));
   assign finish_read = finish & ~request_write_o;
 
+  // Hold the synchronized core reset in a latch that is open while clk_axi is high. A core reset asserted at a
+  // clk_axi edge withdraws the readies at once, and one asserted at the core edge between reaches them at the next
+  // clk_axi edge, so every path to a ready output starts at a clk_axi edge. The kit cell gives every simulator a
+  // flip-flop that takes the old value at the edge where the latch opens.
+  DHLx1_ASAP7_75t_L u_core_reset_latch (
+    .CLK (clk_axi_i),
+    .D   (reset_core_i),
+    .Q   (core_reset_held)
+  );
+
+  // Withdraw the ready outputs in either reset
+  assign ready_allowed = ~core_reset_held & ~reset_axi_i;
+
+  // A transfer whose ready was withdrawn was never accepted, so it ends with no response
+  assign withheld = (write_ready_q | read_ready_q) & core_reset_held;
+
   always_ff @(posedge clk_axi_i) begin : proc_handshake
     if (reset_axi_i) begin
       write_ready_q <= 1'b0;
@@ -86,22 +105,28 @@
       write_ready_q <= accept_write;
       read_ready_q <= accept_read;
 
-      if (accept) begin
-        busy_q <= 1'b1;
-      end else if (finish) begin
+      if (withheld) begin
         busy_q <= 1'b0;
-      end
-
-      if (finish & request_write_o) begin
-        s_axi_bvalid_o <= 1'b1;
-      end else if (s_axi_bready_i) begin
         s_axi_bvalid_o <= 1'b0;
-      end
-
-      if (finish_read) begin
-        s_axi_rvalid_o <= 1'b1;
-      end else if (s_axi_rready_i) begin
         s_axi_rvalid_o <= 1'b0;
+      end else begin
+        if (accept) begin
+          busy_q <= 1'b1;
+        end else if (finish) begin
+          busy_q <= 1'b0;
+        end
+
+        if (finish & request_write_o) begin
+          s_axi_bvalid_o <= 1'b1;
+        end else if (s_axi_bready_i) begin
+          s_axi_bvalid_o <= 1'b0;
+        end
+
+        if (finish_read) begin
+          s_axi_rvalid_o <= 1'b1;
+        end else if (s_axi_rready_i) begin
+          s_axi_rvalid_o <= 1'b0;
+        end
       end
 
       if (finish) begin
@@ -110,9 +135,9 @@
     end
   end
 
-  assign s_axi_awready_o = write_ready_q;
-  assign s_axi_wready_o = write_ready_q;
-  assign s_axi_arready_o = read_ready_q;
+  assign s_axi_awready_o = write_ready_q & ready_allowed;
+  assign s_axi_wready_o = write_ready_q & ready_allowed;
+  assign s_axi_arready_o = read_ready_q & ready_allowed;
   assign s_axi_bresp_o = {response_error_q, 1'b0};
   assign s_axi_rresp_o = {response_error_q, 1'b0};
 
--- /dev/null
+++ b/sim/DHLx1_ASAP7_75t_L.v
@@ -0,0 +1,16 @@
+// Transparent-high latch, behavioural
+
+module DHLx1_ASAP7_75t_L (
+  output reg Q,
+  input      D,
+  input      CLK
+);
+
+  // Update after the edge's other processes, so that a flip-flop on the opening edge takes the old value
+  always @(CLK or D) begin
+    if (CLK) begin
+      Q <= D;
+    end
+  end
+
+endmodule

--- a/rtl/bwm.sv
+++ b/rtl/bwm.sv
@@ -174,6 +174,7 @@
     .reset_axi_i     (reset_axi),
     .clk_core_i      (clk_core_i),
     .reset_core_i    (reset_core),
+    .reset_core_n_i  (reset_core_n_i),
     .scan_en_i       (scan_en_i),
     .s_axi_awaddr_i  (s_axi_awaddr_i),
     .s_axi_awvalid_i (s_axi_awvalid_i),
--- a/rtl/bwm_axi.sv
+++ b/rtl/bwm_axi.sv
@@ -5,6 +5,7 @@
   input  logic        reset_axi_i,
   input  logic        clk_core_i,
   input  logic        reset_core_i,
+  input  logic        reset_core_n_i,
   input  logic        scan_en_i,
 
   // verilator lint_off UNUSEDSIGNAL
@@ -50,6 +51,7 @@
   logic response_seen_q;
   logic request_seen_q;
   logic response_toggle_q;
+  logic core_reset_seen_q;
 
   logic idle;
   logic write_offered;
@@ -58,6 +60,8 @@
   logic accept;
   logic finish;
   logic finish_read;
+  logic ready_allowed;
+  logic withheld;
 
   logic clk_address;
   logic clk_write_data;
@@ -74,6 +78,24 @@
   assign finish = busy_q & (reset_core_i | (response_toggle_q ^ response_seen_q));
   assign finish_read = finish & ~request_write_o;
 
+  // Sample the raw core reset at each clk_axi edge, as its synchronizer does. A ready raised at the edge that
+  // first sees the pin low is withdrawn at once, because the core logic is in reset before the next clk_axi
+  // edge. Gating the ready with the synchronized reset instead would give the core clock one core period to
+  // reach the port, less than the output budget leaves.
+  always_ff @(posedge clk_axi_i) begin : proc_core_reset_seen
+    if (reset_axi_i) begin
+      core_reset_seen_q <= 1'b0;
+    end else begin
+      core_reset_seen_q <= ~reset_core_n_i;
+    end
+  end
+
+  // Withdraw the ready outputs in either reset
+  assign ready_allowed = ~core_reset_seen_q & ~reset_axi_i;
+
+  // A transfer whose ready was withdrawn was never accepted, so it ends with no response
+  assign withheld = (write_ready_q | read_ready_q) & core_reset_seen_q;
+
   always_ff @(posedge clk_axi_i) begin : proc_handshake
     if (reset_axi_i) begin
       write_ready_q <= 1'b0;
@@ -86,22 +108,28 @@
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
@@ -110,9 +138,9 @@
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
 

diff -ru a/rtl/swc_bank.sv b/rtl/swc_bank.sv
--- a/rtl/swc_bank.sv
+++ b/rtl/swc_bank.sv
@@ -267,6 +267,10 @@
     logic       handoff_enable_q;
     logic [3:0] handoff_last_q;
     logic [7:0] window_last_q;
+    // The write-through bit crosses the die from the register file in two
+    // steps, so that each leg fits a cycle on small buffers.
+    logic       write_through_relay_q;
+    logic       write_through_q;
 
     always_ff @(posedge clk) begin
         hot_enable_q <= cfg.hot_threshold != 6'd0;
@@ -274,6 +278,8 @@
         handoff_enable_q <= cfg.handoff_threshold != 4'd0;
         handoff_last_q <= cfg.handoff_threshold - 4'd1;
         window_last_q <= cfg.window - 8'd1;
+        write_through_relay_q <= cfg.write_through;
+        write_through_q <= write_through_relay_q;
     end
 
     // lookup
@@ -298,6 +304,7 @@
         .handoff_enable (handoff_enable_q),
         .handoff_last   (handoff_last_q),
         .window_last    (window_last_q),
+        .write_through  (write_through_q),
         .request        (lookup_request),
         .image          (image),
         .next_image     (next_image),
diff -ru a/rtl/swc_csr.sv b/rtl/swc_csr.sv
--- a/rtl/swc_csr.sv
+++ b/rtl/swc_csr.sv
@@ -36,7 +36,7 @@
 
     import swc_pkg::*;
 
-    localparam logic [31:0] ID_VALUE = {16'h5357, 8'(NUM_BANKS), 8'd1};
+    localparam logic [31:0] ID_VALUE = {16'h5357, 8'(NUM_BANKS), 8'd2};
     localparam logic [13:0] QUOTA_RESET = 14'd8192;
 
     logic              request_q;
@@ -134,6 +134,7 @@
             cfg.handoff_threshold <= 4'd4;
             cfg.hot_threshold <= 6'd12;
             cfg.window <= 8'd32;
+            cfg.write_through <= 1'b0;
         end else if (write_strobe) begin
             if (address_q == 10'h001) begin
                 cfg.handoff_threshold <= wdata_q[3:0];
@@ -144,6 +145,9 @@
             if (address_q == 10'h003) begin
                 cfg.window <= wdata_q[7:0];
             end
+            if (address_q == 10'h005) begin
+                cfg.write_through <= wdata_q[0];
+            end
         end
     end
 
@@ -181,6 +185,7 @@
                 3'd2: read_value = 32'(cfg.hot_threshold);
                 3'd3: read_value = 32'(cfg.window);
                 3'd4: read_value = {11'd0, release_queued, 3'd0, flush_queued, 7'd0, sweep_done};
+                3'd5: read_value = 32'(cfg.write_through);
                 default: read_value = '0;
             endcase
         end else if (address_q[9:8] == 2'b01) begin
diff -ru a/rtl/swc_pkg.sv b/rtl/swc_pkg.sv
--- a/rtl/swc_pkg.sv
+++ b/rtl/swc_pkg.sv
@@ -62,6 +62,7 @@
 
     // replacement settings from the register file
     typedef struct packed {
+        logic       write_through;
         logic [3:0] handoff_threshold;
         logic [5:0] hot_threshold;
         logic [7:0] window;
diff -ru a/rtl/swc_victim.sv b/rtl/swc_victim.sv
--- a/rtl/swc_victim.sv
+++ b/rtl/swc_victim.sv
@@ -12,6 +12,7 @@
     input  logic         handoff_enable,
     input  logic [3:0]   handoff_last,
     input  logic [7:0]   window_last,
+    input  logic         write_through,
     input  bank_req_t    request,
     input  set_image_t   image,
     output set_image_t   next_image,
@@ -121,11 +122,12 @@
     assign miss_hot_for_stream = miss_makes_hot || (state.hot && state.hot_stream == request.stream);
 
     // An empty mask would leave the way taken with no valid sector, and
-    // its slot would never come back, so such a miss takes no way.
+    // its slot would never come back, so such a miss takes no way. In
+    // write-through mode no miss takes a way.
 
     always_comb begin
         handoff_choice = 1'b0;
-        if (miss_hot_for_stream || ~|request.mask) begin
+        if (miss_hot_for_stream || write_through || ~|request.mask) begin
             miss_choice = 4'd0;
         end else if (request.may_alloc && !(&occupied)) begin
             miss_choice = free_choice;

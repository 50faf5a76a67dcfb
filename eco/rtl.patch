diff -ru a/rtl/soe.v b/rtl/soe.v
--- a/rtl/soe.v
+++ b/rtl/soe.v
@@ -135,6 +135,7 @@
     wire [31:0] swap_count;
     wire        shadow_full;
     wire [8:0]  active_count;
+    wire        clear_counts;
 
     wire [15:0] last_frame = (swap_count == 32'd0) ? 16'd0 : (swap_count[15:0] - 16'd1);
 
@@ -151,6 +152,7 @@
         .frame_words(frame_words),
         .stop_mask(stop_mask),
         .vc_mask(vc_mask),
+        .clear_counts(clear_counts),
         .frame_number(last_frame),
         .force_shadow_full(shadow_full),
         .force_active_count(active_count),
@@ -195,6 +197,7 @@
         .clk(clk_core),
         .rst_n(core_rst_sync_n),
         .enable(enable),
+        .clear_counts(clear_counts),
         .pi_valid(pi_valid),
         .pi_ready(pi_ready),
         .pi_data(pi_data),
@@ -427,6 +430,7 @@
         .swap_fire(swap_fire),
         .force_hold(force_hold),
         .shadow_full(shadow_full),
+        .clear_counts(clear_counts),
         .force_idle(force_idle),
         .force_drops(force_drops),
         .fifo_rd_en(host_rd_en),
diff -ru a/rtl/soe_force_rx.v b/rtl/soe_force_rx.v
--- a/rtl/soe_force_rx.v
+++ b/rtl/soe_force_rx.v
@@ -18,6 +18,7 @@
     input  wire         swap_fire,
     input  wire         force_hold,
     input  wire         shadow_full,
+    input  wire         clear_counts,
     output wire         force_idle,
     output reg  [15:0]  force_drops,
 
@@ -172,6 +173,8 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             force_drops <= 16'd0;
+        end else if (clear_counts) begin
+            force_drops <= 16'd0;
         end else if (table_drop && force_drops != 16'hffff) begin
             force_drops <= force_drops + 16'd1;
         end
diff -ru a/rtl/soe_ingress.v b/rtl/soe_ingress.v
--- a/rtl/soe_ingress.v
+++ b/rtl/soe_ingress.v
@@ -2,6 +2,7 @@
     input  wire         clk,
     input  wire         rst_n,
     input  wire         enable,
+    input  wire         clear_counts,
 
     input  wire         pi_valid,
     output reg          pi_ready,
@@ -102,7 +103,9 @@
         end else begin
             check_pending <= take & ~frame_start;
             stamp_bad <= check_pending & (stamp_same | stamp_step[31]);
-            if (stamp_bad && stamp_errors != 16'hffff) begin
+            if (clear_counts) begin
+                stamp_errors <= 16'd0;
+            end else if (stamp_bad && stamp_errors != 16'hffff) begin
                 stamp_errors <= stamp_errors + 16'd1;
             end
         end
diff -ru a/rtl/soe_regs.v b/rtl/soe_regs.v
--- a/rtl/soe_regs.v
+++ b/rtl/soe_regs.v
@@ -14,6 +14,7 @@
     output reg  [8:0]  frame_words,
     output reg  [7:0]  stop_mask,
     output reg  [7:0]  vc_mask,
+    output reg         clear_counts,
     input  wire [15:0] frame_number,
     input  wire        force_shadow_full,
     input  wire [8:0]  force_active_count,
@@ -27,14 +28,16 @@
     localparam ADDR_FRAME = 8'h02;
     localparam ADDR_STOP_MASK = 8'h03;
     localparam ADDR_VC_MASK = 8'h04;
+    localparam ADDR_REVISION = 8'h05;
     localparam ADDR_STATUS = 8'h10;
     localparam ADDR_SWAPS = 8'h11;
     localparam ADDR_STAMP_ERRORS = 8'h12;
     localparam ADDR_FORCE_DROPS = 8'h13;
 
     localparam [31:0] ID_VALUE = {24'h50E001, LANES[7:0]};
+    localparam [31:0] REVISION = 32'd1;
 
-    localparam CONFIG_BITS = 26;
+    localparam CONFIG_BITS = 27;
     localparam STATUS_BITS = 90;
 
     wire        wr_en;
@@ -95,6 +98,7 @@
             ADDR_FRAME: rd_data = {23'd0, ring_frame_words};
             ADDR_STOP_MASK: rd_data = {24'd0, ring_stop_mask};
             ADDR_VC_MASK: rd_data = {24'd0, ring_vc_mask};
+            ADDR_REVISION: rd_data = REVISION;
             ADDR_STATUS: rd_data = {6'd0, ring_active_count, ring_shadow_full, ring_frame_number};
             ADDR_SWAPS: rd_data = ring_swap_count;
             ADDR_STAMP_ERRORS: rd_data = {16'd0, ring_stamp_errors};
@@ -123,6 +127,21 @@
 
     wire round_done = (acknowledge_at_ring == request);
 
+    // counter clear
+    // A clear written at the edge that ends a round goes with the next round, as the RW
+    // fields written at that edge do.
+    reg ring_clear;
+
+    always @(posedge clk_ring) begin
+        if (!ring_rst_n) begin
+            ring_clear <= 1'b0;
+        end else if (wr_en && wr_addr == ADDR_CTRL && wr_data[1]) begin
+            ring_clear <= 1'b1;
+        end else if (round_done) begin
+            ring_clear <= 1'b0;
+        end
+    end
+
     always @(posedge clk_ring) begin
         if (!ring_rst_n) begin
             request <= 1'b0;
@@ -138,7 +157,7 @@
 
     always @(posedge clk_ring) begin
         if (round_done) begin
-            config_hold <= {ring_enable, ring_frame_limit, ring_stop_mask, ring_vc_mask};
+            config_hold <= {ring_clear, ring_enable, ring_frame_limit, ring_stop_mask, ring_vc_mask};
         end
     end
 
@@ -179,7 +198,17 @@
             vc_mask <= 8'hFF;
         end else if (copy) begin
             acknowledge_core <= request_at_core;
-            {enable, frame_words, stop_mask, vc_mask} <= config_hold;
+            {enable, frame_words, stop_mask, vc_mask} <= config_hold[CONFIG_BITS-2:0];
+        end
+    end
+
+    // The clear is registered at the copy edge, because the reset of this side is asserted
+    // asynchronously and must not reach the counters through logic.
+    always @(posedge clk_core) begin
+        if (!core_ring_rst_n) begin
+            clear_counts <= 1'b0;
+        end else begin
+            clear_counts <= copy & config_hold[CONFIG_BITS-1];
         end
     end
 

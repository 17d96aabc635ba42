diff -ru a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-23 22:03:47.862033814 +0000
+++ b/rtl/cfg_regs.sv	2026-12-23 22:03:57.728640490 +0000
@@ -25,6 +25,7 @@
     output logic [8:0]   weak_limit,
     output logic [7:0]   run_length,
     output logic [5:0]   look_back,
+    output logic         loss_hold,
     output logic [7:0]   tap_step,
     output logic [2:0]   tap_ref,
     output logic [255:0] tap_default,
@@ -50,7 +51,7 @@
     input  logic [31:0]  snap_rd_data
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4653_0001;
+    localparam logic [31:0] BLOCK_ID = 32'h4653_0002;
 
     localparam logic [3:0] STATUS_OK          = 4'd0;
     localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd1;
@@ -353,9 +354,11 @@
         if (rst) begin
             run_length <= 8'd4;
             look_back  <= 6'd0;
+            loss_hold  <= 1'b0;
         end else begin
             run_length <= req_wdata[7:0];
             look_back  <= req_wdata[13:8];
+            loss_hold  <= req_wdata[14];
         end
     end
 
@@ -478,7 +481,7 @@
             SEL_SYNC_CFG:    read_data = {13'd0, loss_count, 2'd0, lock_count, 2'd0, sync_threshold};
             SEL_CHECK_CFG:   read_data = {20'd0, check_limit};
             SEL_WEAK_CFG:    read_data = {7'd0, weak_limit, 7'd0, weak_level};
-            SEL_RESTORE_CFG: read_data = {18'd0, look_back, run_length};
+            SEL_RESTORE_CFG: read_data = {17'd0, loss_hold, look_back, run_length};
             SEL_TAP_CFG:     read_data = {21'd0, tap_ref, tap_step};
             SEL_TAP_DEFAULT: read_data = tap_default[32 * req_address[2:0] +: 32];
             SEL_TAP_CURRENT: read_data = tap_current[32 * req_address[2:0] +: 32];
diff -ru a/rtl/fsync.sv b/rtl/fsync.sv
--- a/rtl/fsync.sv	2026-12-23 22:03:47.862421221 +0000
+++ b/rtl/fsync.sv	2026-12-23 22:04:06.237805358 +0000
@@ -104,6 +104,7 @@
     logic [8:0]  weak_limit;
     logic [7:0]  run_length;
     logic [5:0]  look_back;
+    logic        loss_hold;
     logic [7:0]  tap_step;
     logic [2:0]  tap_ref;
     logic [255:0] tap_default;
@@ -315,6 +316,7 @@
         .vrd_valid    (vrd_valid),
         .vrd_clean    (vrd_clean),
         .lock_lost    (hunt_lock_lost),
+        .loss_hold    (loss_hold),
         .run_length   (run_length),
         .look_back    (look_back),
         .tap_default  (tap_default),
@@ -428,6 +430,7 @@
         .weak_limit     (weak_limit),
         .run_length     (run_length),
         .look_back      (look_back),
+        .loss_hold      (loss_hold),
         .tap_step       (tap_step),
         .tap_ref        (tap_ref),
         .tap_default    (tap_default),
diff -ru a/rtl/snapshot_store.sv b/rtl/snapshot_store.sv
--- a/rtl/snapshot_store.sv	2026-12-23 22:03:47.863058145 +0000
+++ b/rtl/snapshot_store.sv	2026-12-23 22:03:57.728962895 +0000
@@ -7,6 +7,7 @@
     input  logic         vrd_valid,
     input  logic         vrd_clean,
     input  logic         lock_lost,
+    input  logic         loss_hold,
     input  logic [7:0]   run_length,
     input  logic [5:0]   look_back,
     input  logic [255:0] tap_default,
@@ -30,16 +31,18 @@
     logic [7:0] run_count;
     logic [7:0] run_next;
     logic       errored;
+    logic       run_trigger;
     logic       trigger;
 
-    assign errored  = vrd_valid & !vrd_clean;
-    assign run_next = (run_count == 8'hff) ? run_count : run_count + 8'd1;
-    assign trigger  = lock_lost | (errored & (run_length != '0) & (run_next >= run_length));
+    assign errored     = vrd_valid & !vrd_clean;
+    assign run_next    = (run_count == 8'hff) ? run_count : run_count + 8'd1;
+    assign run_trigger = errored & (run_length != '0) & (run_next >= run_length);
+    assign trigger     = (lock_lost & !loss_hold) | run_trigger;
 
     always_ff @(posedge clk) begin
         if (rst) begin
             run_count <= '0;
-        end else if (trigger | (vrd_valid & vrd_clean)) begin
+        end else if (lock_lost | run_trigger | (vrd_valid & vrd_clean)) begin
             run_count <= '0;
         end else if (errored) begin
             run_count <= run_next;

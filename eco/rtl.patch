diff -ru a/rtl/pos_capture.sv b/rtl/pos_capture.sv
--- a/rtl/pos_capture.sv	2026-12-23 11:51:31.789159130 +0000
+++ b/rtl/pos_capture.sv	2026-12-23 11:58:20.070085825 +0000
@@ -2,6 +2,7 @@
 module pos_capture (
   input  logic        pos_clk,
   input  logic        pos_rst_n,
+  input  logic        run,
   input  logic        pos_valid,
   input  logic [31:0] pos_along,
   input  logic [31:0] pos_yaw,
@@ -14,7 +15,7 @@
       push <= 1'b0;
       push_data <= '0;
     end else begin
-      push <= pos_valid;
+      push <= pos_valid & run;
       push_data <= {pos_yaw, pos_along};
     end
 
diff -ru a/rtl/pos_log.sv b/rtl/pos_log.sv
--- a/rtl/pos_log.sv	2026-12-23 11:51:31.789159130 +0000
+++ b/rtl/pos_log.sv	2026-12-23 11:58:20.070365594 +0000
@@ -16,6 +16,7 @@
   input  logic [1:0]       row_start,
   input  logic [11:0]      row_line,
 
+  input  logic             fifo_take,
   input  logic             fifo_valid,
   input  logic [63:0]      fifo_data,
   output logic             fifo_pop,
@@ -90,7 +91,9 @@
       latest <= '0;
       fresh <= '0;
     end else begin
-      if (fifo_valid) begin
+      if (!fifo_take) begin
+        fresh <= '0;
+      end else if (fifo_valid) begin
         latest <= fifo_data;
         fresh <= 2'b11;
       end else begin
diff -ru a/rtl/urbania_tds.sv b/rtl/urbania_tds.sv
--- a/rtl/urbania_tds.sv	2026-12-23 11:51:31.789159130 +0000
+++ b/rtl/urbania_tds.sv	2026-12-23 12:01:53.347027450 +0000
@@ -66,11 +66,13 @@
     .reset_out_n (core_rst_n)
   );
 
-  // A reset of either domain flushes the position FIFO from both sides.
+  // The position side's flops and the FIFO are reset with the core only.
+  // pos_rst_n is sampled as data in both clock domains, so that no flop that
+  // the core reads ever resets asynchronously to clk.
   tds_reset_sync u_pos_reset (
     .clk         (pos_clk),
     .test_mode   (test_mode),
-    .reset_in_n  (pos_rst_n & core_rst_n),
+    .reset_in_n  (core_rst_n),
     .reset_out_n (pos_side_rst_n)
   );
 
@@ -83,6 +85,45 @@
     .reset_out_n (fifo_read_rst_n)
   );
 
+  // position reset, sampled
+  logic       pos_run;
+  logic       pos_rst_at_clk_n;
+  logic       pos_run_at_clk;
+  logic [2:0] pos_run_late;
+  logic       pos_take;
+
+  tds_sync u_pos_run_sync (
+    .clk      (pos_clk),
+    .rst_n    (pos_side_rst_n),
+    .data_in  (pos_rst_n),
+    .data_out (pos_run)
+  );
+
+  tds_sync u_pos_rst_clk_sync (
+    .clk      (clk),
+    .rst_n    (core_rst_n),
+    .data_in  (pos_rst_n),
+    .data_out (pos_rst_at_clk_n)
+  );
+
+  tds_sync u_pos_run_clk_sync (
+    .clk      (clk),
+    .rst_n    (core_rst_n),
+    .data_in  (pos_run),
+    .data_out (pos_run_at_clk)
+  );
+
+  // The log takes readings again only three cycles after the position side
+  // restarts, so that every reading pushed before it stopped has drained,
+  // even where each synchronizer takes an edge more.
+  always_ff @(posedge clk or negedge core_rst_n)
+    if (!core_rst_n)
+      pos_run_late <= '0;
+    else
+      pos_run_late <= {pos_run_late[1:0], pos_run_at_clk};
+
+  assign pos_take = pos_rst_at_clk_n & pos_run_at_clk & pos_run_late[2];
+
   // Scan chains are stitched by the flow.
   assign test_scan_out = '0;
 
@@ -144,6 +185,7 @@
   pos_capture u_pos_capture (
     .pos_clk   (pos_clk),
     .pos_rst_n (pos_side_rst_n),
+    .run       (pos_run),
     .pos_valid (pos_valid),
     .pos_along (pos_along),
     .pos_yaw   (pos_yaw),
@@ -192,6 +234,7 @@
     .bist_active   (log_bist_active),
     .row_start     (sen_row_start),
     .row_line      (sen_row_line),
+    .fifo_take     (pos_take),
     .fifo_valid    (fifo_valid),
     .fifo_data     (fifo_data),
     .fifo_pop      (fifo_pop),

--- a/rtl/viq_tile.sv
+++ b/rtl/viq_tile.sv
@@ -79,6 +79,7 @@
   ready_t [ENTRIES-1:0]          local_wake;
   ready_t [1:0]                  write_wake;
   logic                          local_valid;
+  logic                          select_valid;
   preg_t                         local_preg;
   preg_t [1:0][2:0]              write_base;
   logic [1:0][2:0][1:0]          write_size;
@@ -144,10 +145,13 @@
     .grant            (grant),
     .local_valid      (local_valid),
     .local_preg       (local_preg),
-    .iss_valid        (iss_valid),
+    .iss_valid        (select_valid),
     .iss_payload      (iss_payload)
   );
 
+  // The issue link offers nothing while the chains shift, whatever the issue register holds
+  assign iss_valid = select_valid & ~scan_en;
+
   // Scan chains are stitched in the layout
   assign scan_out = '0;
 
--- a/rtl/viq_cluster.sv
+++ b/rtl/viq_cluster.sv
@@ -71,6 +71,8 @@
   logic [TILES-1:0][COUNT_BITS-1:0] free_count;
   logic [TILES-1:0] tile_rst_n;
   logic [TILES-1:0] tile_iss_valid;
+  logic [SLOTS-1:0] dispatch_ready;
+  logic ring_valid;
   logic [TILES-1:0][COUNT_BITS-1:0] occupancy;
 
   logic [TILES-1:0] cfg_enable;
@@ -140,7 +142,7 @@
     .scan_en      (scan_en),
     .disp_valid   (disp_valid),
     .disp_uop     (disp_uop),
-    .disp_ready   (disp_ready),
+    .disp_ready   (dispatch_ready),
     .cfg_enable   (cfg_enable),
     .cfg_limit    (cfg_limit),
     .cfg_ready    (cfg_ready),
@@ -172,7 +174,7 @@
     .ring_reset_n   (ring_reset_n),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
-    .ring_out_valid (ring_out_valid),
+    .ring_out_valid (ring_valid),
     .ring_out_data  (ring_out_data),
     .core_clk       (core_clk),
     .rst_n          (ring_core_reset_n),
@@ -185,6 +187,10 @@
     .cfg_load       (cfg_load)
   );
 
+  // Rename and the ring master see no acceptance and no response while the chains shift
+  assign disp_ready = dispatch_ready & {SLOTS{~scan_en}};
+  assign ring_out_valid = ring_valid & ~scan_en;
+
   // Issue valid, closed at once when a core reset starts, as the tiles' resets are
   assign iss_valid = tile_iss_valid & {TILES{core_reset_sync_n}};
 

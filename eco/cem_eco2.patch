diff -ruN a/rtl/cem_config.sv b/rtl/cem_config.sv
--- a/rtl/cem_config.sv	2026-12-24 14:44:35.769395278 +0000
+++ b/rtl/cem_config.sv	2026-12-24 14:44:36.013956244 +0000
@@ -18,6 +18,7 @@
 
   // lane control
   output logic [LANES-1:0]               lane_bypass,
+  output logic [LANES-1:0]               tile_bypass,
 
   // loader
   output logic                           swap_write,
@@ -64,6 +65,7 @@
   logic transfer_clk;
   logic bypass_write;
   logic bypass_clk;
+  logic [LANES-1:0] loaded_delay;
 
   // Keep the request synchronizer running through a core reset, so that a
   // request pending across the reset is seen high and aborted.
@@ -211,6 +213,15 @@
     end
   end
 
+  // Keep a lane in bypass until one edge after its first load, so that the
+  // first filtered word is the one captured at the load's strobe. The delay
+  // needs no reset: lane_bypass resets high and holds the lane meanwhile.
+  always_ff @(posedge clk) begin
+    loaded_delay <= loaded;
+  end
+
+  assign tile_bypass = lane_bypass | ~loaded_delay;
+
   // post swaps to the loader
   assign swap_write = (state == EXECUTE) & write & swap_access;
   assign swap_mask = transfer_data[LANES-1:0];
diff -ruN a/rtl/cem_top.sv b/rtl/cem_top.sv
--- a/rtl/cem_top.sv	2026-12-24 14:44:35.772010669 +0000
+++ b/rtl/cem_top.sv	2026-12-24 14:44:36.014513669 +0000
@@ -53,6 +53,7 @@
   logic [PAIRS*PROF_TILE_BITS-1:0] prof_data;
   logic [LANES-1:0] prof_load;
   logic [LANES-1:0] lane_bypass;
+  logic [LANES-1:0] tile_bypass;
   logic swap_write;
   logic [LANES-1:0] swap_mask;
   logic [4:0] swap_index;
@@ -266,6 +267,7 @@
     .response_aborted  (response_aborted),
     .transfer_data     (transfer_data),
     .lane_bypass       (lane_bypass),
+    .tile_bypass       (tile_bypass),
     .swap_write        (swap_write),
     .swap_mask         (swap_mask),
     .swap_index        (swap_index),
@@ -312,7 +314,7 @@
     .hist_data    (hist_data[0*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[0*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[0]),
-    .ctl_bypass   (lane_bypass[0]),
+    .ctl_bypass   (tile_bypass[0]),
     .dac_valid    (dac_valid[0]),
     .dac_code     (dac_code[0*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -332,7 +334,7 @@
     .hist_data    (hist_data[1*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[0*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[1]),
-    .ctl_bypass   (lane_bypass[1]),
+    .ctl_bypass   (tile_bypass[1]),
     .dac_valid    (dac_valid[1]),
     .dac_code     (dac_code[1*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -352,7 +354,7 @@
     .hist_data    (hist_data[2*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[1*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[2]),
-    .ctl_bypass   (lane_bypass[2]),
+    .ctl_bypass   (tile_bypass[2]),
     .dac_valid    (dac_valid[2]),
     .dac_code     (dac_code[2*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -372,7 +374,7 @@
     .hist_data    (hist_data[3*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[1*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[3]),
-    .ctl_bypass   (lane_bypass[3]),
+    .ctl_bypass   (tile_bypass[3]),
     .dac_valid    (dac_valid[3]),
     .dac_code     (dac_code[3*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -392,7 +394,7 @@
     .hist_data    (hist_data[4*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[2*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[4]),
-    .ctl_bypass   (lane_bypass[4]),
+    .ctl_bypass   (tile_bypass[4]),
     .dac_valid    (dac_valid[4]),
     .dac_code     (dac_code[4*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -412,7 +414,7 @@
     .hist_data    (hist_data[5*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[2*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[5]),
-    .ctl_bypass   (lane_bypass[5]),
+    .ctl_bypass   (tile_bypass[5]),
     .dac_valid    (dac_valid[5]),
     .dac_code     (dac_code[5*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -432,7 +434,7 @@
     .hist_data    (hist_data[6*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[3*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[6]),
-    .ctl_bypass   (lane_bypass[6]),
+    .ctl_bypass   (tile_bypass[6]),
     .dac_valid    (dac_valid[6]),
     .dac_code     (dac_code[6*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),
@@ -452,7 +454,7 @@
     .hist_data    (hist_data[7*HIST_BITS +: HIST_BITS]),
     .prof_data    (prof_data[3*PROF_TILE_BITS +: PROF_TILE_BITS]),
     .prof_load    (prof_load[7]),
-    .ctl_bypass   (lane_bypass[7]),
+    .ctl_bypass   (tile_bypass[7]),
     .dac_valid    (dac_valid[7]),
     .dac_code     (dac_code[7*CODE_WORD_BITS +: CODE_WORD_BITS]),
     .scan_en      (scan_en),

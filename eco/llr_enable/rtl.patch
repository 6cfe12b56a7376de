diff --git a/rtl/sdm_apb_regs.sv b/rtl/sdm_apb_regs.sv
index bc573e6..247f6cd 100644
--- a/rtl/sdm_apb_regs.sv
+++ b/rtl/sdm_apb_regs.sv
@@ -33,6 +33,7 @@ module sdm_apb_regs #(
   output logic [10:0]      committed_delay,
   output logic             committed_count_enable,
   output logic             committed_freeze,
+  output logic             committed_llr_enable,
   output logic [6:0]       staged_load_row,
   output logic [59:0]      staged_load_data,
   output logic [3:0]       staged_load_mask,
@@ -62,7 +63,7 @@ module sdm_apb_regs #(
   localparam logic [9:0] WORD_CENTRE_Y3         = 10'h01C;
   localparam logic [9:0] WORD_NEIGHBOR_Y        = 10'h01D;
 
-  localparam logic [31:0]      ID_VALUE       = {16'h5344, 8'(LANES), 8'h01};
+  localparam logic [31:0]      ID_VALUE       = {16'h5344, 8'(LANES), 8'h02};
   localparam logic [7:0]       SCALE_RESET    = 8'h20;
   localparam logic [14:0][7:0] CENTRE_RESET   = 120'h706050_40302010_00F0E0D0_C0B0A090;
   localparam logic [2:0][7:0]  NEIGHBOR_RESET = 24'h4000C0;
@@ -109,6 +110,7 @@ module sdm_apb_regs #(
   logic [10:0]      staging_delay;
   logic             staging_count_enable;
   logic             staging_freeze;
+  logic             staging_llr_enable;
 
   // core status runs through the apb reset, so that it is valid at the first edge out of it
   sdm_sync2 u_core_reset_sync (
@@ -149,7 +151,7 @@ module sdm_apb_regs #(
     end
   end
 
-  // freeze set and counting cleared once on each core reset
+  // freeze set, counting and llr enable cleared once on each core reset
   assign core_reset_entry = core_in_reset && !core_reset_seen;
   assign ready = core_ready_sync && !core_in_reset;
 
@@ -169,7 +171,7 @@ module sdm_apb_regs #(
     case (word)
       WORD_ID:         read_value = ID_VALUE;
       WORD_STATUS:     read_value = {28'd0, clear_busy, load_pending, update_pending, core_ready_sync};
-      WORD_CONTROL:    read_value = {30'd0, staging_freeze, staging_count_enable};
+      WORD_CONTROL:    read_value = {29'd0, staging_llr_enable, staging_freeze, staging_count_enable};
       WORD_DELAY:      read_value = {21'd0, staging_delay};
       WORD_COMMIT:     read_value = '0;
       WORD_CLEAR:      read_value = '0;
@@ -263,12 +265,14 @@ module sdm_apb_regs #(
       staging_delay <= DELAY_RESET;
       staging_count_enable <= 1'b0;
       staging_freeze <= 1'b1;
+      staging_llr_enable <= 1'b0;
     end else begin
       if (staging_write) begin
         case (word)
           WORD_CONTROL: begin
             staging_count_enable <= pwdata[0];
             staging_freeze <= pwdata[1];
+            staging_llr_enable <= pwdata[2];
           end
           WORD_DELAY:      staging_delay <= pwdata[10:0];
           WORD_SCALE_X:    staging_scale_x <= pwdata[7:0];
@@ -289,6 +293,7 @@ module sdm_apb_regs #(
       if (core_reset_entry) begin
         staging_count_enable <= 1'b0;
         staging_freeze <= 1'b1;
+        staging_llr_enable <= 1'b0;
       end
     end
   end
@@ -312,6 +317,7 @@ module sdm_apb_regs #(
       committed_delay <= DELAY_RESET;
       committed_count_enable <= 1'b0;
       committed_freeze <= 1'b1;
+      committed_llr_enable <= 1'b0;
     end else begin
       if (commit_write) begin
         committed_scale_x <= staging_scale_x;
@@ -323,10 +329,12 @@ module sdm_apb_regs #(
         committed_delay <= staging_delay;
         committed_count_enable <= staging_count_enable;
         committed_freeze <= staging_freeze;
+        committed_llr_enable <= staging_llr_enable;
       end
       if (core_reset_entry) begin
         committed_count_enable <= 1'b0;
         committed_freeze <= 1'b1;
+        committed_llr_enable <= 1'b0;
       end
     end
   end
diff --git a/rtl/sdm_config.sv b/rtl/sdm_config.sv
index e9a5979..1f3df2d 100644
--- a/rtl/sdm_config.sv
+++ b/rtl/sdm_config.sv
@@ -24,6 +24,7 @@ module sdm_config #(
   output logic [14:0][7:0] thresh_centre_y,
   output logic [2:0][7:0]  thresh_neighbor_x,
   output logic [2:0][7:0]  thresh_neighbor_y,
+  output logic             llr_enable,
   output logic             count_enable,
   output logic             freeze,
   output logic [10:0]      delay_d,
@@ -59,6 +60,7 @@ module sdm_config #(
   logic [10:0]      committed_delay;
   logic             committed_count_enable;
   logic             committed_freeze;
+  logic             committed_llr_enable;
   logic [6:0]       staged_load_row;
   logic [59:0]      staged_load_data;
   logic [3:0]       staged_load_mask;
@@ -115,6 +117,7 @@ module sdm_config #(
     .committed_delay            (committed_delay),
     .committed_count_enable     (committed_count_enable),
     .committed_freeze           (committed_freeze),
+    .committed_llr_enable       (committed_llr_enable),
     .staged_load_row            (staged_load_row),
     .staged_load_data           (staged_load_data),
     .staged_load_mask           (staged_load_mask),
@@ -138,6 +141,7 @@ module sdm_config #(
     .committed_delay            (committed_delay),
     .committed_count_enable     (committed_count_enable),
     .committed_freeze           (committed_freeze),
+    .committed_llr_enable       (committed_llr_enable),
     .staged_load_row            (staged_load_row),
     .staged_load_data           (staged_load_data),
     .staged_load_mask           (staged_load_mask),
@@ -156,6 +160,7 @@ module sdm_config #(
     .thresh_centre_y            (thresh_centre_y),
     .thresh_neighbor_x          (thresh_neighbor_x),
     .thresh_neighbor_y          (thresh_neighbor_y),
+    .llr_enable                 (llr_enable),
     .count_enable               (count_enable),
     .freeze                     (freeze),
     .delay_d                    (delay_d),
diff --git a/rtl/sdm_core_config.sv b/rtl/sdm_core_config.sv
index 3841b6c..421e676 100644
--- a/rtl/sdm_core_config.sv
+++ b/rtl/sdm_core_config.sv
@@ -15,6 +15,7 @@ module sdm_core_config (
   input  logic [10:0]      committed_delay,
   input  logic             committed_count_enable,
   input  logic             committed_freeze,
+  input  logic             committed_llr_enable,
   input  logic [6:0]       staged_load_row,
   input  logic [59:0]      staged_load_data,
   input  logic [3:0]       staged_load_mask,
@@ -33,6 +34,7 @@ module sdm_core_config (
   output logic [14:0][7:0] thresh_centre_y,
   output logic [2:0][7:0]  thresh_neighbor_x,
   output logic [2:0][7:0]  thresh_neighbor_y,
+  output logic             llr_enable,
   output logic             count_enable,
   output logic             freeze,
   output logic [10:0]      delay_d,
@@ -81,6 +83,7 @@ module sdm_core_config (
   logic [10:0]      pending_delay;
   logic             pending_count_enable;
   logic             pending_freeze;
+  logic             pending_llr_enable;
 
   sdm_sync2 #(
     .RESET_VALUE(1'b1)
@@ -167,6 +170,7 @@ module sdm_core_config (
       pending_delay <= DELAY_RESET;
       pending_count_enable <= 1'b0;
       pending_freeze <= 1'b1;
+      pending_llr_enable <= 1'b0;
     end else begin
       pending_scale_x <= committed_scale_x;
       pending_scale_y <= committed_scale_y;
@@ -177,6 +181,7 @@ module sdm_core_config (
       pending_delay <= committed_delay;
       pending_count_enable <= committed_count_enable;
       pending_freeze <= committed_freeze;
+      pending_llr_enable <= committed_llr_enable;
     end
   end
 
@@ -230,7 +235,7 @@ module sdm_core_config (
     end
   end
 
-  // thresholds from the third cycle after the boundary
+  // thresholds and llr enable from the third cycle after the boundary
   sdm_clock_gate u_thresholds_gate (
     .clk        (clk),
     .enable     (thresholds_due || reset),
@@ -244,11 +249,13 @@ module sdm_core_config (
       thresh_centre_y <= CENTRE_RESET;
       thresh_neighbor_x <= NEIGHBOR_RESET;
       thresh_neighbor_y <= NEIGHBOR_RESET;
+      llr_enable <= 1'b0;
     end else begin
       thresh_centre_x <= pending_centre_x;
       thresh_centre_y <= pending_centre_y;
       thresh_neighbor_x <= pending_neighbor_x;
       thresh_neighbor_y <= pending_neighbor_y;
+      llr_enable <= pending_llr_enable;
     end
   end
 
diff --git a/rtl/sdm_lane_sum.sv b/rtl/sdm_lane_sum.sv
index 1600483..1e83dfa 100644
--- a/rtl/sdm_lane_sum.sv
+++ b/rtl/sdm_lane_sum.sv
@@ -5,6 +5,7 @@ module sdm_lane_sum #(
   input  logic                               reset,
   input  logic                               scan_en,
   input  logic                               s3_valid,
+  input  logic                               llr_enable,
   input  logic [1:0][LANES-1:0][1:0][29:0]   entry,
   output logic                               s7_valid,
   output logic [72*LANES-1:0]                s7_llr
@@ -32,7 +33,7 @@ module sdm_lane_sum #(
       s6_valid <= 1'b0;
       s7_valid <= 1'b0;
     end else begin
-      s4_valid <= s3_valid;
+      s4_valid <= s3_valid && llr_enable;
       s5_valid <= s4_valid;
       s6_valid <= s5_valid;
       s7_valid <= s6_valid;
diff --git a/rtl/sdm_slice.sv b/rtl/sdm_slice.sv
index ab6ac63..2b05a9f 100644
--- a/rtl/sdm_slice.sv
+++ b/rtl/sdm_slice.sv
@@ -38,6 +38,7 @@ module sdm_slice #(
   logic [14:0][7:0]                   thresh_centre_y;
   logic [2:0][7:0]                    thresh_neighbor_x;
   logic [2:0][7:0]                    thresh_neighbor_y;
+  logic                               llr_enable;
   logic                               count_enable;
   logic                               freeze;
   logic [10:0]                        delay_d;
@@ -118,6 +119,7 @@ module sdm_slice #(
     .thresh_centre_y  (thresh_centre_y),
     .thresh_neighbor_x(thresh_neighbor_x),
     .thresh_neighbor_y(thresh_neighbor_y),
+    .llr_enable       (llr_enable),
     .count_enable     (count_enable),
     .freeze           (freeze),
     .delay_d          (delay_d),
@@ -263,13 +265,14 @@ module sdm_slice #(
   sdm_lane_sum #(
     .LANES(LANES)
   ) u_lane_sum (
-    .clk     (core_clk),
-    .reset   (reset),
-    .scan_en (scan_en),
-    .s3_valid(s3_valid),
-    .entry   (entry),
-    .s7_valid(s7_valid),
-    .s7_llr  (s7_llr)
+    .clk       (core_clk),
+    .reset     (reset),
+    .scan_en   (scan_en),
+    .s3_valid  (s3_valid),
+    .llr_enable(llr_enable),
+    .entry     (entry),
+    .s7_valid  (s7_valid),
+    .s7_llr    (s7_llr)
   );
 
   sdm_output #(

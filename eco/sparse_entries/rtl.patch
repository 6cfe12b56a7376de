--- a/rtl/sdm_apb_regs.sv
+++ b/rtl/sdm_apb_regs.sv
@@ -63,7 +63,7 @@
   localparam logic [9:0] WORD_CENTRE_Y3         = 10'h01C;
   localparam logic [9:0] WORD_NEIGHBOR_Y        = 10'h01D;
 
-  localparam logic [31:0]      ID_VALUE       = {16'h5344, 8'(LANES), 8'h02};
+  localparam logic [31:0]      ID_VALUE       = {16'h5344, 8'(LANES), 8'h03};
   localparam logic [7:0]       SCALE_RESET    = 8'h20;
   localparam logic [14:0][7:0] CENTRE_RESET   = 120'h706050_40302010_00F0E0D0_C0B0A090;
   localparam logic [2:0][7:0]  NEIGHBOR_RESET = 24'h4000C0;
--- a/rtl/sdm_refresh.sv
+++ b/rtl/sdm_refresh.sv
@@ -34,10 +34,12 @@
   logic [2:0]              a_index;
   logic [5:0][9:0]         a_zeros;
   logic [5:0][9:0]         a_ones;
+  logic                    a_sparse;
   logic                    b_valid;
   logic [2:0]              b_index;
   logic [5:0][8:0]         b_log_zeros;
   logic [5:0][8:0]         b_log_ones;
+  logic                    b_sparse;
   logic [5:0][8:0]         log_zeros;
   logic [5:0][8:0]         log_ones;
   logic [5:0][5:0]         quotient;
@@ -166,6 +168,11 @@
     end
   end
 
+  // sparse entry, visit count below 4
+  always_ff @(posedge a_clk) begin
+    a_sparse <= entry[9:2] == '0;
+  end
+
   // conversion stage b: log table
   for (genvar n = 0; n < 6; n++) begin : g_log
     sdm_log2 u_log_zeros (
@@ -198,6 +205,12 @@
     end
   end
 
+  // Stage b loads only in the cycle after stage a loads and holds otherwise. Sampling the held stage a flag
+  // in each cycle keeps the flag with the entry in stage b, through freeze and reset too.
+  always_ff @(posedge clk) begin
+    b_sparse <= a_sparse;
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       a_valid <= 1'b0;
@@ -239,7 +252,7 @@
           if (reset)
             half <= '0;
           else
-            half <= llr;
+            half <= b_sparse ? '0 : llr;
         end
 
         assign refresh_data[p][s][30*e +: 30] = half;

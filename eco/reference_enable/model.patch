--- a/model/tnr_model_pkg.sv
+++ b/model/tnr_model_pkg.sv
@@ -29,6 +29,7 @@
     int noise_scale;
     int clip_level;
     int own_weight;
+    int reference_enable;
     int curve [CURVE_POINTS];
     int window_width;
     int window_height;
@@ -274,6 +275,7 @@
     longint sum_luma;
     longint sum_chroma;
     int denominator;
+    int enable;
 
     current_block(frame, bx, by);
     for (int k = 0; k < PARTITIONS; k++) partition_block(frame, k, bx, by, vectors);
@@ -284,9 +286,10 @@
         sum_chroma = longint'(frame.own_weight) * current_chroma[i][j];
         denominator = frame.own_weight;
         for (int k = 0; k < PARTITIONS; k++) begin
-          sum_luma += partition_luma[k][i][j];
-          sum_chroma += partition_chroma[k][i][j];
-          denominator += partition_weight[k][i][j];
+          enable = (frame.reference_enable >> k) & 1;
+          sum_luma += enable * partition_luma[k][i][j];
+          sum_chroma += enable * partition_chroma[k][i][j];
+          denominator += enable * partition_weight[k][i][j];
         end
         if (denominator == 0) begin
           output_luma[i][j] = current_luma[i][j];
@@ -338,6 +341,7 @@
     frame.noise_scale = 256;
     frame.clip_level = 1023;
     frame.own_weight = 64;
+    frame.reference_enable = 'hF;
     for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = 255 - 8 * k > 0 ? 255 - 8 * k : 0;
     frame.window_width = WINDOW_WIDTH;
     frame.window_height = WINDOW_HEIGHT;

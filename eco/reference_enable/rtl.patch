--- a/rtl/apb_register_file.sv
+++ b/rtl/apb_register_file.sv
@@ -30,7 +30,8 @@
   output logic [15:0]  noise_scale,
   output logic [9:0]   clip_level,
   output logic [7:0]   own_weight,
-  output logic [263:0] curve
+  output logic [263:0] curve,
+  output logic [3:0]   reference_enable
 );
 
   // Word addresses
@@ -47,6 +48,7 @@
   localparam logic [9:0] NOISE_SCALE = 10'd16;
   localparam logic [9:0] CLIP_LEVEL = 10'd17;
   localparam logic [9:0] OWN_WEIGHT = 10'd18;
+  localparam logic [9:0] REFERENCE_ENABLE = 10'd19;
   localparam logic [9:0] CURVE = 10'd32;
 
   logic       write_ctrl;
@@ -206,6 +208,15 @@
     .value        (own_weight)
   );
 
+  apb_gated_register #(.WIDTH(4), .RESET_VALUE(4'hF)) u_reference_enable (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .scan_en      (scan_en),
+    .write_enable (write_enable & (address == REFERENCE_ENABLE)),
+    .write_data   (write_data[3:0]),
+    .value        (reference_enable)
+  );
+
   // Store the curve points
   for (genvar point = 0; point < 33; point++) begin : g_curve
     localparam int RESET_POINT = (point < 32) ? 255 - 8 * point : 0;
@@ -242,6 +253,7 @@
       NOISE_SCALE: read_value[15:0] = noise_scale;
       CLIP_LEVEL: read_value[9:0] = clip_level;
       OWN_WEIGHT: read_value[7:0] = own_weight;
+      REFERENCE_ENABLE: read_value[3:0] = reference_enable;
       default: read_value = 32'd0;
     endcase
     for (int point = 0; point < 33; point++) begin
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -37,7 +37,8 @@
   output logic [15:0]  noise_scale,
   output logic [9:0]   clip_level,
   output logic [7:0]   own_weight,
-  output logic [263:0] curve
+  output logic [263:0] curve,
+  output logic [3:0]   reference_enable
 );
 
   // Reset the APB half
@@ -86,6 +87,7 @@
   assign address_listed = (word_address <= 10'd6)
                         | ((word_address >= 10'd8) & (word_address <= 10'd13))
                         | ((word_address >= 10'd16) & (word_address <= 10'd18))
+                        | (word_address == 10'd19)
                         | ((word_address >= 10'd32) & (word_address <= 10'd64));
 
   // Toggle one request per transfer
@@ -223,7 +225,8 @@
     .noise_scale        (noise_scale),
     .clip_level         (clip_level),
     .own_weight         (own_weight),
-    .curve              (curve)
+    .curve              (curve),
+    .reference_enable   (reference_enable)
   );
 
 endmodule
--- a/rtl/filter_sum.sv
+++ b/rtl/filter_sum.sv
@@ -16,6 +16,7 @@
   input  logic [17:0] own_y,
   input  logic [17:0] own_c,
   input  logic [7:0]  own_weight,
+  input  logic [3:0]  reference_enable,
   output logic        sum_valid,
   output logic [20:0] sum_y,
   output logic [20:0] sum_c,
@@ -38,11 +39,13 @@
     .gated_clk   (sum_clk)
   );
 
-  // Register the partition results
+  // Register the partition results, zero for a disabled past frame
   always_ff @(posedge sum_clk) begin
-    result_y <= res_y;
-    result_c <= res_c;
-    result_w <= res_w;
+    for (int frame = 0; frame < 4; frame++) begin
+      result_y[18 * frame +: 18] <= res_y[18 * frame +: 18] & {18{reference_enable[frame]}};
+      result_c[18 * frame +: 18] <= res_c[18 * frame +: 18] & {18{reference_enable[frame]}};
+      result_w[8 * frame +: 8] <= res_w[8 * frame +: 8] & {8{reference_enable[frame]}};
+    end
   end
 
   // Add all five terms in one cycle
--- a/rtl/tnr_top.sv
+++ b/rtl/tnr_top.sv
@@ -79,6 +79,7 @@
   logic [9:0]   clip_level;
   logic [7:0]   own_weight;
   logic [263:0] curve;
+  logic [3:0]   reference_enable;
 
   // Frame copy
   logic [7:0]   frame_width_blocks;
@@ -90,6 +91,7 @@
   logic [31:0]  frame_output_base;
   logic [127:0] frame_reference_base;
   logic [7:0]   frame_own_weight;
+  logic [3:0]   frame_reference_enable;
 
   // Partition buses
   logic         cfg_valid;
@@ -174,7 +176,8 @@
     .noise_scale        (noise_scale),
     .clip_level         (clip_level),
     .own_weight         (own_weight),
-    .curve              (curve)
+    .curve              (curve),
+    .reference_enable   (reference_enable)
   );
 
   top_frame u_frame (
@@ -195,6 +198,7 @@
     .clip_level           (clip_level),
     .own_weight           (own_weight),
     .curve                (curve),
+    .reference_enable     (reference_enable),
     .frame_done_event     (frame_done_event),
     .read_idle            (read_idle),
     .write_idle           (write_idle),
@@ -211,6 +215,7 @@
     .frame_output_base    (frame_output_base),
     .frame_reference_base (frame_reference_base),
     .frame_own_weight     (frame_own_weight),
+    .frame_reference_enable (frame_reference_enable),
     .cfg_valid            (cfg_valid),
     .cfg_addr             (cfg_addr),
     .cfg_data             (cfg_data)
@@ -279,6 +284,7 @@
     .stride               (frame_stride),
     .output_base          (frame_output_base),
     .own_weight           (frame_own_weight),
+    .reference_enable     (frame_reference_enable),
     .stop                 (stop),
     .block_valid          (block_valid),
     .block_ready          (block_ready),
--- a/rtl/top_filter.sv
+++ b/rtl/top_filter.sv
@@ -9,6 +9,7 @@
   input  logic [15:0]  stride,
   input  logic [31:0]  output_base,
   input  logic [7:0]   own_weight,
+  input  logic [3:0]   reference_enable,
   input  logic         stop,
   input  logic         block_valid,
   output logic         block_ready,
@@ -136,6 +137,7 @@
     .own_y         (own_y),
     .own_c         (own_c),
     .own_weight    (own_weight),
+    .reference_enable (reference_enable),
     .sum_valid     (sum_valid),
     .sum_y         (sum_y),
     .sum_c         (sum_c),
--- a/rtl/top_frame.sv
+++ b/rtl/top_frame.sv
@@ -18,6 +18,7 @@
   input  logic [9:0]   clip_level,
   input  logic [7:0]   own_weight,
   input  logic [263:0] curve,
+  input  logic [3:0]   reference_enable,
   input  logic         frame_done_event,
   input  logic         read_idle,
   input  logic         write_idle,
@@ -34,6 +35,7 @@
   output logic [31:0]  frame_output_base,
   output logic [127:0] frame_reference_base,
   output logic [7:0]   frame_own_weight,
+  output logic [3:0]   frame_reference_enable,
   output logic         cfg_valid,
   output logic [5:0]   cfg_addr,
   output logic [15:0]  cfg_data
@@ -99,6 +101,7 @@
       reference_copy[frame] <= reference_base[32 * frame + 5 +: 27];
     end
     frame_own_weight <= own_weight;
+    frame_reference_enable <= reference_enable;
     noise_copy <= noise_scale;
     clip_copy <= clip_level;
   end

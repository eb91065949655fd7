--- a/model/tnr_model_pkg.sv
+++ b/model/tnr_model_pkg.sv
@@ -326,6 +326,29 @@
     return longint'(frame.output_base) + longint'(16 * by + i) * frame.stride + 40 * bx + b;
   endfunction
 
+  // Fields of FRAME_START, added in Release 2.2
+  localparam bit [31:0] FRAME_STARTED = 32'h1;
+  localparam bit [31:0] START_ENABLE = 32'h2;
+
+  // Step FRAME_START over one clock edge. A write of 1 to FRAME_STARTED is
+  // applied before a frame start at the same edge, so the start wins.
+  function automatic bit [31:0] frame_start_next(bit [31:0] value, bit write, bit [31:0] data, bit frame_start);
+    bit [31:0] next;
+
+    next = value;
+    if (write) begin
+      next &= ~(data & FRAME_STARTED);
+      next = (next & ~START_ENABLE) | (data & START_ENABLE);
+    end
+    if (frame_start) next |= FRAME_STARTED;
+    return next;
+  endfunction
+
+  // Level of irq one cycle after the interrupt registers hold these values
+  function automatic bit interrupt_level(bit [31:0] int_status, bit [31:0] int_enable, bit [31:0] frame_start);
+    return (int_status[3:0] & int_enable[3:0]) != 0 || (frame_start[0] && frame_start[1]);
+  endfunction
+
   // Return the working set after reset
   function automatic frame_config_t reset_config();
     frame_config_t frame;

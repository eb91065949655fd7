--- a/rtl/apb_register_file.sv
+++ b/rtl/apb_register_file.sv
@@ -10,6 +10,7 @@
   input  logic [31:0]  write_data,
   output logic [31:0]  read_data,
   input  logic         frame_start,
+  input  logic         frame_copy,
   input  logic         frame_active,
   input  logic         idle,
   input  logic         frame_done_event,
@@ -105,12 +106,43 @@
     end
   end
 
+  // Decode FRAME_START on two address bits
+  // Only listed words reach the register file, and word 65 is the only one
+  // with bits 6 and 0 set, so these two bits select it. The change is made
+  // on spare cells, where a full compare would cost many gates.
+  logic frame_select;
+  logic write_frame_start;
+  logic frame_started;
+  logic start_enable;
+
+  assign frame_select = address[6] & address[0];
+  assign write_frame_start = write_enable & frame_select;
+
+  // Set FRAME_STARTED at the working set copy, clear it by writing 1
+  // The clear is applied first, so that a frame start in the same cycle wins.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_started <= 1'b0;
+    end else begin
+      frame_started <= (frame_started & ~(write_frame_start & write_data[0])) | frame_copy;
+    end
+  end
+
+  // Hold its interrupt enable
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_enable <= 1'b0;
+    end else if (write_frame_start) begin
+      start_enable <= write_data[1];
+    end
+  end
+
   // Raise irq a cycle after the status
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(int_status & int_enable);
+      irq <= |(int_status & int_enable) | (frame_started & start_enable);
     end
   end
 
@@ -261,6 +293,9 @@
         read_value[7:0] = curve[8 * point +: 8];
       end
     end
+    if (frame_select) begin
+      read_value[1:0] = {start_enable, frame_started};
+    end
   end
 
   // Capture the read word
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -20,6 +20,7 @@
   output logic         armed,
   output logic         stop,
   input  logic         frame_start,
+  input  logic         frame_copy,
   input  logic         frame_active,
   input  logic         idle,
   input  logic         frame_done_event,
@@ -88,7 +89,8 @@
                         | ((word_address >= 10'd8) & (word_address <= 10'd13))
                         | ((word_address >= 10'd16) & (word_address <= 10'd18))
                         | (word_address == 10'd19)
-                        | ((word_address >= 10'd32) & (word_address <= 10'd64));
+                        | ((word_address >= 10'd32) & (word_address <= 10'd64))
+                        | (word_address == 10'd65);
 
   // Toggle one request per transfer
   logic access_phase;
@@ -205,6 +207,7 @@
     .write_data         (held_write_data),
     .read_data          (held_read_data),
     .frame_start        (frame_start),
+    .frame_copy         (frame_copy),
     .frame_active       (frame_active),
     .idle               (idle),
     .frame_done_event   (frame_done_event),
--- a/rtl/tnr_top.sv
+++ b/rtl/tnr_top.sv
@@ -59,6 +59,7 @@
   logic         partition_rst_n;
   logic         stop;
   logic         frame_start;
+  logic         frame_copy;
   logic         frame_active;
   logic         idle;
   logic         vec_enable;
@@ -181,6 +182,7 @@
     .armed              (armed),
     .stop               (stop),
     .frame_start        (frame_start),
+    .frame_copy         (frame_copy),
     .frame_active       (frame_active),
     .idle               (idle),
     .frame_done_event   (frame_done_event),
@@ -225,6 +227,7 @@
     .read_idle            (read_idle),
     .write_idle           (write_idle),
     .frame_start          (frame_start),
+    .frame_copy           (frame_copy),
     .frame_active         (frame_active),
     .idle                 (idle),
     .vec_enable           (vec_enable),
--- a/rtl/top_frame.sv
+++ b/rtl/top_frame.sv
@@ -23,6 +23,7 @@
   input  logic         read_idle,
   input  logic         write_idle,
   output logic         frame_start,
+  output logic         frame_copy,
   output logic         frame_active,
   output logic         idle,
   output logic         vec_enable,
@@ -58,6 +59,7 @@
 
   // Start when armed, idle and not stopped
   assign start_now = armed && !frame_active && !stop;
+  assign frame_copy = start_now;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin

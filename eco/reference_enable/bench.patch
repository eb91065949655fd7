--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -25,6 +25,7 @@
   localparam bit [11:0] NOISE_SCALE = 12'h040;
   localparam bit [11:0] CLIP_LEVEL = 12'h044;
   localparam bit [11:0] OWN_WEIGHT = 12'h048;
+  localparam bit [11:0] REFERENCE_ENABLE = 12'h04C;
   localparam bit [11:0] CURVE = 12'h080;
 
   localparam bit [31:0] FRAME_DONE = 32'h1;
@@ -828,6 +829,7 @@
         NOISE_SCALE: return 32'h0000_0100;
         CLIP_LEVEL: return 32'h0000_03FF;
         OWN_WEIGHT: return 32'h0000_0040;
+        REFERENCE_ENABLE: return 32'h0000_000F;
         default:
           if (address >= CURVE && address <= CURVE + 4 * 32)
             return (255 - 8 * int'((address - CURVE) / 4)) > 0 ? 32'(255 - 8 * int'((address - CURVE) / 4)) : 0;
@@ -846,6 +848,7 @@
         NOISE_SCALE: return 32'h0000_FFFF;
         CLIP_LEVEL: return 32'h0000_03FF;
         OWN_WEIGHT: return 32'h0000_00FF;
+        REFERENCE_ENABLE: return 32'h0000_000F;
         default:
           if (address >= REFERENCE_BASE && address < REFERENCE_BASE + 16) return 32'hFFFF_FFE0;
           else if (address >= CURVE && address <= CURVE + 4 * 32) return 32'h0000_00FF;
@@ -970,6 +973,9 @@
         values.push_back(32'(frame.curve[k]));
       end
       foreach (addresses[n]) apb_write(addresses[n], values[n]);
+
+      // Write the enable only where it changes, so that a frame after a core reset runs on its reset value
+      apb_update(REFERENCE_ENABLE, 32'(frame.reference_enable));
     endtask
 
     // Queue a frame's vectors and the expected result
@@ -1614,6 +1620,44 @@
       random_vectors(frame, 8, vectors);
       $display("zero: own weight 0 with a curve that reaches 0");
       run_frame(frame, vectors, 1, job);
+
+      bypass_frames();
+    endtask
+
+    // Disable every past frame and put every base on the current frame, as the interface allows. Each
+    // output pixel must then be the current pixel, for own weights above 0 and, through the zero-denominator
+    // rule, for 0.
+    static task bypass_frames();
+      frame_config_t frame;
+      bit [63:0] vectors [$];
+      frame_job job;
+      int weights [4];
+      int mismatches;
+      longint unsigned line;
+
+      weights = '{random_range(2, 254), 255, 1, 0};
+      foreach (weights[n]) begin
+        frame = make_frame(2, 2, 29, 96);
+        frame.reference_enable = 0;
+        frame.own_weight = weights[n];
+        for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = frame.current_base;
+        fill_scene(frame, 0, 40);
+        random_vectors(frame, 8, vectors);
+        $display("zero: every past frame disabled and based on the current frame, own weight %0d", weights[n]);
+        run_frame(frame, vectors, 1, job);
+
+        // Compare the output bytes with the current frame's, padding lines included
+        mismatches = 0;
+        for (int y = 0; y < 16 * frame.height_blocks; y++) begin
+          line = longint'(y) * frame.stride;
+          for (int b = 0; b < 40 * frame.width_blocks; b++)
+            if (memory_byte(frame.output_base + line + b) != memory_byte(frame.current_base + line + b)) mismatches++;
+        end
+        if (mismatches > 0)
+          fail($sformatf("zero: %0d output bytes differ from the current frame with every past frame disabled",
+                         mismatches));
+        else $display("zero: output equals the current frame in all %0d lines", 16 * frame.height_blocks);
+      end
     endtask
 
     static task test_errors();
@@ -1825,6 +1869,8 @@
 
       first = make_frame(6, 2, 32, 256);
       second = make_frame(6, 3, 41, 'hBE0);
+      first.reference_enable = 'h9;
+      second.reference_enable = 'h6;
       second.noise_scale = 'h200;
       second.clip_level = 'h80;
       second.own_weight = 'h20;
@@ -1846,8 +1892,11 @@
 
       // Rewrite the working set and arm twice while the first frame runs
       $display("frames: working set rewritten and ARM written twice during the first frame");
+      $display("frames: REFERENCE_ENABLE 0x%0h in the first frame, 0x%0h written during it", first.reference_enable,
+               second.reference_enable);
       program_frame(second);
       apb_expect(PICTURE, {4'h0, 12'(second.height), 4'h0, 12'(second.width)}, "PICTURE read during the frame");
+      apb_expect(REFERENCE_ENABLE, second.reference_enable, "REFERENCE_ENABLE read during the frame");
       apb_read(STATUS, status);
       if ((status & ACTIVE) == 0) fail("the first frame ended before the working set was rewritten");
       rises = irq_rises;
@@ -1884,6 +1933,47 @@
 
       quiet_bus();
       frame_separation();
+      single_disabled_frames();
+    endtask
+
+    // Take each past frame out of the sum in turn, with the others enabled. The model with every frame
+    // enabled must differ, or the disabled frame was never seen to carry weight.
+    static task single_disabled_frames();
+      frame_config_t frame;
+      frame_config_t enabled;
+      bit [63:0] vectors [$];
+      frame_job job;
+      bit [7:0] masked [16][40];
+      bit differs;
+      int changed;
+
+      for (int k = 0; k < PARTITIONS; k++) begin
+        frame = make_frame(4, 2, 32, 192);
+        frame.reference_enable = 'hF & ~(1 << k);
+        fill_scene(frame, 1, 6);
+        random_vectors(frame, 8, vectors);
+
+        // Count the output pairs that the disabled frame would change
+        enabled = frame;
+        enabled.reference_enable = 'hF;
+        changed = 0;
+        for (int n = 0; n < vectors.size(); n++) begin
+          filter_block(frame, n % frame.width_blocks, n / frame.width_blocks, vectors[n]);
+          masked = output_bytes;
+          filter_block(enabled, n % frame.width_blocks, n / frame.width_blocks, vectors[n]);
+          for (int i = 0; i < block_size; i++)
+            for (int q = 0; q < block_size / 2; q++) begin
+              differs = 1'b0;
+              for (int b = 0; b < pair_bytes; b++) differs |= (output_bytes[i][5 * q + b] != masked[i][5 * q + b]);
+              if (differs) changed++;
+            end
+        end
+        $display("frames: past frame t-%0d disabled, REFERENCE_ENABLE 0x%0h, %0d of %0d pairs depend on it", k + 1,
+                 frame.reference_enable, changed, vectors.size() * block_size * block_size / 2);
+        if (changed == 0) fail($sformatf("frames: past frame t-%0d changes no output pair, so its enable is untested",
+                                         k + 1));
+        run_frame(frame, vectors, 1, job);
+      end
     endtask
 
     // Queue the next frame's vectors right behind vec_tlast and rewrite every base address, then arm, as
@@ -1902,9 +1992,10 @@
       longint first_tlast;
       longint start_gap;
 
-      // Two frames alike but for their bases
+      // Two frames alike but for their bases and enables
       first = make_frame(4, 2, 32, 'h1A0);
       second = make_frame(4, 2, 32, 'h1A0);
+      second.reference_enable = 'h3;
       fill_scene(first, 1, 6);
       fill_scene(second, 2, 6);
       random_vectors(first, 8, first_vectors);
@@ -1944,6 +2035,7 @@
       previous_open = open_cycle;
       apb_write(OUTPUT_BASE, second.output_base);
       apb_write(CURRENT_BASE, second.current_base);
+      apb_write(REFERENCE_ENABLE, second.reference_enable);
       for (int k = 0; k < PARTITIONS; k++) apb_write(REFERENCE_BASE + 12'(4 * k), second.reference_base[k]);
       apb_transfer(1'b1, CTRL, 32'h1);
       rewritten = cycle;
@@ -2016,11 +2108,27 @@
       apb_write(address, register_reset(address));
     endtask
 
+    // Write REFERENCE_ENABLE, reset one domain alone, then read it back and write its complement
+    static task enable_across_reset(bit core, bit [31:0] value);
+      string what;
+
+      what = core ? "REFERENCE_ENABLE after rst_n alone" : "REFERENCE_ENABLE after apb_rst_n alone";
+      apb_write(REFERENCE_ENABLE, value);
+      apb_expect(REFERENCE_ENABLE, value, "REFERENCE_ENABLE before the reset");
+      pulse_reset(core, !core, random_range(0, 199) / 10.0);
+      if (core) reset_shadow();
+      repeat (6) wait_apb_edge();
+      apb_expect(REFERENCE_ENABLE, shadow[REFERENCE_ENABLE], what);
+      apb_write(REFERENCE_ENABLE, ~value);
+      apb_expect(REFERENCE_ENABLE, ~value & 32'hF, {what, " and a write"});
+      apb_write(REFERENCE_ENABLE, register_reset(REFERENCE_ENABLE));
+    endtask
+
     static task test_registers();
       frame_config_t frame;
       bit [63:0] vectors [$];
       frame_job job;
-      bit [11:0] unlisted [$] = '{12'h01C, 12'h038, 12'h03C, 12'h04C, 12'h07C, 12'h104, 12'h200, 12'hFFC};
+      bit [11:0] unlisted [$] = '{12'h01C, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h104, 12'h200, 12'hFFC};
       bit [31:0] status;
 
       $display("registers: reset values and read-back");
@@ -2048,6 +2156,11 @@
         if (register_listed(12'(address)) && address != CTRL)
           apb_expect(12'(address), shadow[address], "after unlisted accesses");
 
+      // REFERENCE_ENABLE keeps its value through apb_rst_n alone and returns to 0xF at rst_n alone
+      $display("registers: REFERENCE_ENABLE across each reset alone");
+      enable_across_reset(1'b0, 32'h5);
+      enable_across_reset(1'b1, 32'hA);
+
       // ARM with STOP set arms without starting, then clearing STOP starts the frame
       frame = make_frame(2, 1, 16, 96);
       fill_scene(frame, 1, 8);
@@ -2212,6 +2325,7 @@
       stray.data = 64'h0;
       stray.last = 1'b1;
       frame = make_frame(4, 2, 32, 'h5E0);
+      frame.reference_enable = random_range(0, 14);
       fill_scene(frame, 1, 6);
       random_vectors(frame, 8, vectors);
       job = new_job(frame, vectors);
@@ -2244,6 +2358,7 @@
       offer_in_reset = 1'b0;
       $display("resets: rst_n %0b, apb_rst_n %0b, STOP first %0b, in mid-traffic with %0d read bursts outstanding",
                core, apb, quiesce, outstanding_at_reset);
+      $display("resets: REFERENCE_ENABLE 0x%0h in the frame", job.frame.reference_enable);
 
       // Access both sides in the first cycle after the release
       if (core) begin
@@ -2255,6 +2370,9 @@
         vector_queue.delete();
         check_shadow("after a core reset in mid-traffic");
         quiet_bus();
+
+        // Run the next frame on the reset value of REFERENCE_ENABLE, which program_frame then leaves alone
+        frame.reference_enable = 'hF;
         run_frame(frame, vectors, 1, job);
       end else begin
         access_after_release("APB reset");

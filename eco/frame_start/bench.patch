--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -27,6 +27,7 @@
   localparam bit [11:0] OWN_WEIGHT = 12'h048;
   localparam bit [11:0] REFERENCE_ENABLE = 12'h04C;
   localparam bit [11:0] CURVE = 12'h080;
+  localparam bit [11:0] FRAME_START = 12'h104;
 
   localparam bit [31:0] FRAME_DONE = 32'h1;
   localparam bit [31:0] READ_ERROR = 32'h2;
@@ -424,12 +425,22 @@
   bit b_hold = 1'b0;
   int b_release = 0;
   longint b_error_at = -1;
+  bit b_hold_last = 1'b0;
+  longint b_last_at = -1;
+  bit last_response_held = 1'b0;
   int unsigned aw_random = 21;
   int unsigned w_random = 22;
   int unsigned b_random = 23;
 
   assign wr_bvalid = b_valid_q;
 
+  // Tell whether the only response waiting is the last one of the oldest frame, whose blocks each take 48
+  // write beats
+  function automatic bit holds_last_response();
+    return response_queue.size() == 1 && jobs.size() > 0 && response_queue[0].job == jobs[0].number &&
+           jobs[0].written_beats == 48 * longint'(jobs[0].last_index + 1);
+  endfunction
+
   // Find the block row of an output byte in a running frame
   function automatic bit output_location(frame_config_t frame, longint unsigned address, output int line,
                                          output int column_block);
@@ -567,6 +578,11 @@
         if (response_queue.size() > 0 && b_error_at == cycle + 1) begin
           b_valid_q <= 1'b1;
           wr_bresp <= 2'b10;
+        end else if (b_hold_last && holds_last_response()) begin
+          // Hold the last response of the oldest frame until the cycle that the bench sets
+          last_response_held = 1'b1;
+          b_valid_q <= (b_last_at == cycle + 1);
+          wr_bresp <= response_queue[0].response;
         end else if (response_queue.size() > 0 && (!b_hold || b_release > 0) &&
                      response_queue[0].ready_cycle <= cycle + 1) begin
           b_valid_q <= 1'b1;
@@ -705,6 +721,8 @@
   longint arm_setup_cycle = -1;
   longint clear_setup_cycle = -1;
   int b_error_delay = 0;
+  longint start_clear_setup_cycle = -1;
+  int b_last_delay = 0;
 
   function automatic bit apb_side_in_reset();
     return !apb_rst_n || core_reset_apb_edges >= 3;
@@ -721,6 +739,11 @@
           if (b_error_delay > 0) b_error_at = cycle + b_error_delay;
           b_error_delay = 0;
         end
+        if (apb_request_write && apb_request_address[11:2] == FRAME_START[11:2]) begin
+          start_clear_setup_cycle = cycle;
+          if (b_last_delay > 0) b_last_at = cycle + b_last_delay;
+          b_last_delay = 0;
+        end
         apb_psel <= 1'b1;
         apb_penable <= 1'b0;
         apb_pwrite <= apb_request_write;
@@ -2128,7 +2151,7 @@
       frame_config_t frame;
       bit [63:0] vectors [$];
       frame_job job;
-      bit [11:0] unlisted [$] = '{12'h01C, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h104, 12'h200, 12'hFFC};
+      bit [11:0] unlisted [$] = '{12'h01C, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h108, 12'h200, 12'hFFC};
       bit [31:0] status;
 
       $display("registers: reset values and read-back");
@@ -2200,6 +2223,299 @@
       if (status != IDLE) fail($sformatf("STATUS 0x%0h at rest, expected IDLE", status));
       job = jobs.pop_front();
       check_frame(job);
+
+      frame_start_register();
+      frame_start_probe();
+    endtask
+
+    // -------------------------------------------------------------------------------------------
+    // FRAME_START, added in Release 2.2
+
+    // Read FRAME_START and compare it, and irq a few cycles later, with the model
+    static task expect_frame_start(bit [31:0] expected, string what);
+      bit [31:0] int_status;
+      bit [31:0] int_enable;
+
+      apb_expect(FRAME_START, expected, what);
+      apb_read(INT_STATUS, int_status);
+      apb_read(INT_ENABLE, int_enable);
+      wait_cycles(3);
+      if (irq !== interrupt_level(int_status, int_enable, expected))
+        fail($sformatf("%s: irq is %b with FRAME_START 0x%0h, INT_STATUS 0x%0h and INT_ENABLE 0x%0h", what, irq,
+                       expected, int_status, int_enable));
+    endtask
+
+    // Write FRAME_START and follow the write in the model
+    static task write_frame_start(inout bit [31:0] value, input bit [31:0] data, input string what);
+      apb_write(FRAME_START, data);
+      value = frame_start_next(value, 1'b1, data, 1'b0);
+      expect_frame_start(value, what);
+    endtask
+
+    // Wait for FRAME_DONE of the oldest frame by polling, clear it and check the frame
+    static task end_frame(frame_job job, longint timeout_cycles);
+      bit [31:0] status;
+      longint deadline;
+
+      deadline = cycle + timeout_cycles;
+      status = 0;
+      while (!(status & FRAME_DONE) && cycle < deadline) begin
+        apb_read(INT_STATUS, status);
+        if (!(status & FRAME_DONE)) wait_cycles(20);
+      end
+      if (!(status & FRAME_DONE)) fail($sformatf("frame %0d did not finish within %0d cycles", job.number,
+                                                 timeout_cycles));
+      apb_write(INT_STATUS, FRAME_DONE);
+      if (jobs.size() == 0 || jobs[0] != job) begin
+        fail($sformatf("frame %0d is not the oldest frame at its end", job.number));
+        return;
+      end
+      void'(jobs.pop_front());
+      job.read_beats_at_end = read_beats;
+      check_frame(job);
+    endtask
+
+    static task frame_start_register();
+      frame_config_t frame;
+      bit [63:0] vectors [$];
+      frame_job job;
+      bit [31:0] value;
+      bit [31:0] status;
+      longint previous_open;
+      longint rise;
+      int rises;
+      bit [11:0] unlisted [$] = '{12'h108, 12'h10C, 12'h114, 12'h144, 12'h184, 12'h1FC, 12'h304, 12'h504, 12'h904};
+
+      // The frames of this run have set FRAME_STARTED, and START_ENABLE is still at its reset value
+      $display("registers: FRAME_START at 0x%03h, and the words around it still fail", FRAME_START);
+      value = FRAME_STARTED;
+      expect_frame_start(value, "FRAME_START after the frames of this run");
+      apb_expect(FRAME_START + 2, value, "FRAME_START through address bits 1:0");
+      foreach (unlisted[n]) begin
+        apb_transfer(1'b1, unlisted[n], 32'hFFFF_FFFF);
+        if (!apb_last_error) fail($sformatf("write to unlisted 0x%03h completed without apb_pslverr", unlisted[n]));
+        apb_transfer(1'b0, unlisted[n], 0);
+        if (!apb_last_error) fail($sformatf("read of unlisted 0x%03h completed without apb_pslverr", unlisted[n]));
+      end
+      expect_frame_start(value, "FRAME_START after writes to the words around it");
+
+      // Writing 0 keeps the status, START_ENABLE puts it on irq, and writing 1 clears it
+      $display("registers: FRAME_STARTED onto irq, and write-one-to-clear");
+      write_frame_start(value, 32'h0, "FRAME_START after writing 0");
+      write_frame_start(value, START_ENABLE, "FRAME_START with START_ENABLE written");
+      if (irq !== 1'b1) fail("irq low while FRAME_STARTED and START_ENABLE are set");
+      write_frame_start(value, FRAME_STARTED | START_ENABLE, "FRAME_START after writing 1 to FRAME_STARTED");
+      if (irq !== 1'b0) fail("irq high after FRAME_STARTED was cleared");
+      write_frame_start(value, 32'hFFFF_FFFF, "FRAME_START after writing all ones");
+      write_frame_start(value, 32'h0, "FRAME_START after writing 0");
+
+      // A frame start sets FRAME_STARTED, and irq rises before vec_tready does
+      $display("registers: a frame start sets FRAME_STARTED");
+      frame = make_frame(2, 1, 16, 96);
+      fill_scene(frame, 1, 8);
+      random_vectors(frame, 8, vectors);
+      program_frame(frame);
+      apb_write(INT_ENABLE, FRAME_DONE);
+      write_frame_start(value, START_ENABLE, "FRAME_START before the frame");
+      job = new_job(frame, vectors);
+      previous_open = open_cycle;
+      rises = irq_rises;
+      start_frame(job);
+      rise = -1;
+      for (int wait_cycle = 0; wait_cycle < 2000 && irq_rises == rises; wait_cycle++) wait_cycles(1);
+      if (irq_rises == rises) fail("a frame start did not raise irq with START_ENABLE set");
+      else rise = cycle;
+      wait (open_cycle != previous_open);
+      $display("registers: irq rose %0d cycles after the setup phase of the ARM write, vec_tready %0d", rise -
+               arm_setup_cycle, open_cycle - arm_setup_cycle);
+      if (rise >= open_cycle) fail("irq rose after vec_tready, so the status did not set at the frame start");
+      value = frame_start_next(value, 1'b0, 0, 1'b1);
+      expect_frame_start(value, "FRAME_START during the frame");
+
+      // apb_rst_n alone keeps both bits
+      $display("registers: FRAME_START across apb_rst_n alone");
+      pulse_reset(1'b0, 1'b1, random_range(0, 199) / 10.0);
+      repeat (6) wait_apb_edge();
+      expect_frame_start(value, "FRAME_START after apb_rst_n alone");
+      if (irq !== 1'b1) fail("irq low after apb_rst_n alone with FRAME_STARTED and START_ENABLE set");
+      write_frame_start(value, FRAME_STARTED | START_ENABLE, "FRAME_START cleared during the frame");
+      finish_frame(frame_timeout(frame, 1));
+      free_memory();
+
+      // rst_n alone clears START_ENABLE
+      $display("registers: FRAME_START across rst_n alone");
+      pulse_reset(1'b1, 1'b0, random_range(0, 199) / 10.0);
+      reset_shadow();
+      repeat (6) wait_apb_edge();
+      value = 0;
+      expect_frame_start(value, "FRAME_START after rst_n alone");
+
+      // With all ones in INT_ENABLE and FRAME_START untouched since the reset, irq rises only for FRAME_DONE, as
+      // in Release 2.1
+      $display("registers: a frame with INT_ENABLE written all ones and FRAME_START untouched");
+      frame = make_frame(2, 1, 16, 96);
+      fill_scene(frame, 1, 8);
+      random_vectors(frame, 8, vectors);
+      program_frame(frame);
+      apb_write(INT_ENABLE, 32'hFFFF_FFFF);
+      apb_expect(INT_ENABLE, 32'hF, "INT_ENABLE after writing all ones");
+      job = new_job(frame, vectors);
+      rises = irq_rises;
+      start_frame(job);
+      wait (open_cycle != previous_open);
+      wait_cycles(10);
+      if (irq_rises != rises) fail("irq rose at a frame start with FRAME_START untouched");
+      finish_frame(frame_timeout(frame, 1));
+      if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times in a frame, expected once", irq_rises - rises));
+      value = frame_start_next(value, 1'b0, 0, 1'b1);
+      expect_frame_start(value, "FRAME_START after a frame with INT_ENABLE all ones");
+      apb_write(INT_ENABLE, FRAME_DONE);
+      free_memory();
+
+      // rst_n alone clears FRAME_STARTED
+      write_frame_start(value, START_ENABLE, "FRAME_START before rst_n");
+      pulse_reset(1'b1, 1'b0, random_range(0, 199) / 10.0);
+      reset_shadow();
+      repeat (6) wait_apb_edge();
+      value = 0;
+      expect_frame_start(value, "FRAME_START after rst_n alone, set before");
+      write_frame_start(value, START_ENABLE, "FRAME_START with START_ENABLE after rst_n");
+      write_frame_start(value, 32'h0, "FRAME_START at rest");
+    endtask
+
+    // Time a frame start against a write of 1 that clears FRAME_STARTED, to the cycle. Frames of two blocks run
+    // back to back, and the last write response of each is held and then given a chosen number of cycles after
+    // the setup phase of the clear, so that the next frame starts at that distance from it. The ports do not
+    // show the cycle in which the clear acts, but irq does, as for INT_STATUS in the errors run: it falls one
+    // cycle after the clear and rises a fixed latency after the response that lets the next frame start. A
+    // round in which irq never falls is one in which the start came in the clear's own cycle, and the bit must
+    // then read 1. A round that leaves the bit clear is followed by a frame that sets it again.
+    static task frame_start_probe();
+      frame_config_t frame;
+      bit [63:0] vectors [$];
+      frame_job job;
+      frame_job next;
+      bit [31:0] value;
+      int latency;
+      longint response_cycle;
+      longint set_cycle;
+      bit set;
+      int met;
+      int earlier;
+      int later;
+      int delay;
+      int round;
+      int frames;
+      longint distance;
+
+      frame = make_frame(2, 1, 16, 96);
+      fill_scene(frame, 1, 8);
+      random_vectors(frame, 8, vectors);
+      program_frame(frame);
+      apb_write(INT_ENABLE, 0);
+      apb_write(FRAME_START, START_ENABLE);
+      $display("registers: frame starts timed against writes that clear FRAME_STARTED");
+      b_hold_last = 1'b1;
+      job = new_job(frame, vectors);
+      start_frame(job);
+
+      latency = -1;
+      set = 1'b0;
+      met = 0;
+      earlier = 0;
+      later = 0;
+      distance = -1;
+      round = 0;
+      frames = 0;
+      while (round < 24 && frames < 48 && errors == 0) begin
+        // Arm the next frame while the last response of this one waits
+        for (int wait_cycle = 0; wait_cycle < 20000 && !last_response_held; wait_cycle++) wait_cycles(1);
+        if (!last_response_held) begin
+          fail("the last write response of a frame never came");
+          break;
+        end
+        next = new_job(frame, vectors);
+        jobs.push_back(next);
+        vector_opens++;
+        send_vectors(next);
+        apb_transfer(1'b1, CTRL, 32'h1);
+        if (apb_last_error) fail("ARM write completed with apb_pslverr");
+
+        if (!set) begin
+          // Clear the bit, then measure the cycles from the response to irq
+          apb_write(FRAME_START, FRAME_STARTED | START_ENABLE);
+          wait_cycles(4);
+          if (irq !== 1'b0) fail("irq high with FRAME_STARTED cleared");
+          probe_rise = -1;
+          probe_watch = 1'b1;
+          b_last_at = cycle + 2;
+          response_cycle = b_last_at;
+          while (probe_rise < 0 && cycle < response_cycle + 40) wait_cycles(1);
+          probe_watch = 1'b0;
+          if (probe_rise < 0) begin
+            fail("a frame start did not raise irq");
+            break;
+          end
+          if (latency < 0) $display("registers: irq rises %0d cycles after the response that ends a frame",
+                                    probe_rise - response_cycle);
+          else if (probe_rise - response_cycle != latency)
+            fail($sformatf("irq rose %0d cycles after the response that ends a frame, earlier %0d", probe_rise -
+                           response_cycle, latency));
+          latency = int'(probe_rise - response_cycle);
+          set = 1'b1;
+        end else begin
+          // Sweep the response across the clear, then aim it at the clear's cycle as last seen
+          delay = (round < 16 || distance < 0) ? 2 + round % 16 : int'(distance) - latency;
+          probe_fall = -1;
+          probe_rise = -1;
+          probe_watch = 1'b1;
+          b_last_delay = delay;
+          apb_write(FRAME_START, FRAME_STARTED | START_ENABLE);
+          while (cycle < b_last_at + latency + 3) wait_cycles(1);
+          probe_watch = 1'b0;
+          apb_read(FRAME_START, value);
+          set = (value & FRAME_STARTED) != 0;
+          set_cycle = b_last_at + latency;
+
+          if (probe_fall >= 0) distance = probe_fall - 1 - start_clear_setup_cycle;
+          if (probe_fall < 0) begin
+            met++;
+            if (!set) fail($sformatf("round %0d: irq never fell, yet FRAME_STARTED reads clear", round));
+            else $display("registers: round %0d: frame start and clear met in one cycle, FRAME_STARTED stayed set",
+                          round);
+          end else if (probe_fall == set_cycle) begin
+            fail($sformatf("round %0d: the clear won over a frame start in its own cycle %0d", round,
+                           probe_fall - 1));
+          end else if (probe_fall < set_cycle) begin
+            later++;
+            if (probe_rise != set_cycle || !set)
+              fail($sformatf("round %0d: irq fell in %0d, the start due in %0d gave a rise in %0d and bit %0b", round,
+                             probe_fall, set_cycle, probe_rise, set));
+          end else begin
+            earlier++;
+            if (probe_rise >= 0 || set)
+              fail($sformatf("round %0d: the start came first, yet irq rose again or FRAME_STARTED stayed set",
+                             round));
+          end
+          round++;
+        end
+        last_response_held = 1'b0;
+        b_last_at = -1;
+        end_frame(job, 2000);
+        job = next;
+        frames++;
+      end
+      $display("registers: frame start before the clear in %0d rounds, in its cycle in %0d, after it in %0d",
+               earlier, met, later);
+      if (met == 0) fail("no round put a frame start in the clear's cycle");
+
+      // Let the last frame finish with its responses
+      b_hold_last = 1'b0;
+      last_response_held = 1'b0;
+      end_frame(job, frame_timeout(frame, 1));
+      apb_write(FRAME_START, FRAME_STARTED);
+      apb_expect(FRAME_START, 0, "FRAME_START at the end");
+      free_memory();
     endtask
 
     // -------------------------------------------------------------------------------------------

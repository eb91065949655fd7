// Reference partition testbench

`timescale 1ns / 1ps

module tnr_ref_tb;

  import tnr_model_pkg::*;

  localparam int LATENCY = tnr_pkg::REF_LATENCY;
  localparam int LUMA_LEAD = 6;
  localparam int PIXELS = 256;
  localparam int ROWS = 17;
  localparam int ROW_BYTES = 45;
  localparam int SLOT_COUNT = 3;
  localparam int BLOCK_RING = 16;
  localparam int CREDITS = 2;
  localparam int CONFIG_QUIET = 8;
  localparam int QUIET_LIMIT = 20000;
  localparam longint WATCHDOG_CYCLES = 150000;

  // A row takes nine cycles to write, and a row that lands behind another
  // waits for it. Its credit, and for row 16 the slot's full bit, must come
  // within two writes and the boundary registers of its last beat.
  localparam int ROW_LIMIT = 24;

  // The top reads pixel 255 in cycle 259 and can send row 0 of the slot's
  // next block no sooner than three cycles later.
  localparam int SLOT_RELEASE = 260;
  localparam int REFILL_DELAY = 3;

  // Slot states as the top sees them
  localparam int EMPTY = 0;
  localparam int WRITTEN = 1;
  localparam int FULL = 2;
  localparam int STARTED = 3;

  // Run options
  string test_name = "blocks";
  int unsigned seed = 1;
  real clk_period_ns = 7.299;

  // Clock
  logic clk = 1'b0;
  bit clock_running = 1'b0;

  always begin
    wait (clock_running);
    #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Design ports
  logic         fill_valid = 1'b0;
  logic [255:0] fill_data = '0;
  logic         fill_first = 1'b0;
  logic         fill_last = 1'b0;
  logic [4:0]   fill_offset = '0;
  logic [4:0]   fill_row = '0;
  logic [1:0]   fill_slot = '0;
  logic [5:0]   fill_shift = '0;
  logic [1:0]   fill_frac = '0;
  logic         fill_credit;
  logic         pix_run = 1'b1;
  logic         pix_start = 1'b0;
  logic [1:0]   pix_slot = '0;
  logic [3:0]   pix_last_row = '0;
  logic [9:0]   pix_y = '0;
  logic         res_valid;
  logic [17:0]  res_y;
  logic [17:0]  res_c;
  logic [7:0]   res_w;
  logic         cfg_valid = 1'b0;
  logic [5:0]   cfg_addr = '0;
  logic [15:0]  cfg_data = '0;
  logic [2:0]   stat_slot_full;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  tnr_ref dut (
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_offset    (fill_offset),
    .fill_row       (fill_row),
    .fill_slot      (fill_slot),
    .fill_shift     (fill_shift),
    .fill_frac      (fill_frac),
    .fill_credit    (fill_credit),
    .pix_run        (pix_run),
    .pix_start      (pix_start),
    .pix_slot       (pix_slot),
    .pix_last_row   (pix_last_row),
    .pix_y          (pix_y),
    .res_valid      (res_valid),
    .res_y          (res_y),
    .res_c          (res_c),
    .res_w          (res_w),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .stat_slot_full (stat_slot_full),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Random numbers
  int unsigned random_state = 1;

  function automatic int unsigned next_random();
    random_state = (random_state == 0) ? 32'h9E37_79B9 : random_state;
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;

    for (int w = 0; w < 8; w++) beat[32*w +: 32] = next_random();
    return beat;
  endfunction

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("FAIL: %t: %s", $realtime, message);
    if (errors == 30) $display("FAIL: further failures are counted only");
  endfunction

  // Stimulus controls, set by the test sequence
  bit checking = 1'b0;
  bit garbage = 1'b0;
  bit warmup = 1'b0;
  bit fill_hold = 1'b0;
  bit start_hold = 1'b0;
  bit config_hold = 1'b0;
  int stall_percent = 0;
  int stall_longest = 1;
  int gap_percent = 0;
  int idle_percent = 0;
  bit random_frac = 1'b0;
  bit back_to_back = 1'b0;
  int epoch = 0;
  int starts = 0;

  // Cycle counts: every clk edge, and the pipeline cycles with pix_run high
  longint cycle = 0;
  longint run_count = 0;

  // -------------------------------------------------------------------------
  // Configuration as the partition should hold it

  int config_curve [CURVE_POINTS];
  int config_clip;
  int config_noise;

  typedef struct packed {
    logic [5:0]  address;
    logic [15:0] data;
    logic        effective;
  } config_write_t;

  config_write_t config_queue [$];
  longint last_config_cycle = -1000;

  function automatic void reset_config_model();
    for (int k = 0; k < CURVE_POINTS; k++) config_curve[k] = (255 - 8 * k > 0) ? 255 - 8 * k : 0;
    config_clip = 'h3FF;
    config_noise = 'h100;
  endfunction

  function automatic void apply_config(int address, int data);
    if (address < CURVE_POINTS) config_curve[address] = data & 'hFF;
    else if (address == tnr_pkg::CFG_CLIP_LEVEL) config_clip = data & 'h3FF;
    else if (address == tnr_pkg::CFG_NOISE_SCALE) config_noise = data & 'hFFFF;
  endfunction

  // -------------------------------------------------------------------------
  // Slots and fill rows

  typedef struct packed {
    logic [767:0] data;
    logic [4:0]   offset;
    logic [4:0]   row;
    logic [1:0]   slot;
    logic [5:0]   shift;
    logic [1:0]   frac;
    logic [1:0]   beats;
  } fill_row_t;

  bit [7:0] slot_bytes [SLOT_COUNT][ROWS][ROW_BYTES];
  int slot_shift [SLOT_COUNT];
  int slot_frac [SLOT_COUNT];
  int slot_state [SLOT_COUNT];
  longint slot_written_cycle [SLOT_COUNT];
  longint slot_start_run [SLOT_COUNT];
  int slot_users [SLOT_COUNT];
  longint slot_free_cycle [SLOT_COUNT];

  fill_row_t fill_queue [$];
  fill_row_t fill_current;
  bit fill_active = 1'b0;
  int fill_beat = 0;
  int credits = CREDITS;
  longint credit_due [$];
  bit last_beat_driven = 1'b0;
  int last_beat_slot = 0;
  int last_beat_row = 0;

  int rows_sent = 0;
  int offsets_seen = 0;
  int credit_latency_most = 0;
  int full_latency_most = 0;

  // -------------------------------------------------------------------------
  // Blocks

  int block_queue [$];
  int next_block = 0;
  int block_slot [BLOCK_RING];
  int block_last [BLOCK_RING];
  int block_spacing [BLOCK_RING];
  bit block_any_slot [BLOCK_RING];
  bit block_values [BLOCK_RING];
  bit block_running [BLOCK_RING];
  bit block_active [BLOCK_RING];
  longint block_start [BLOCK_RING];
  int block_luma [BLOCK_RING][PIXELS];
  int expected_w [BLOCK_RING][PIXELS];
  int expected_y [BLOCK_RING][PIXELS];
  int expected_c [BLOCK_RING][PIXELS];

  bit start_pending = 1'b0;
  int luma_block = -1;
  int earlier_luma_block = -1;
  longint last_start = -100000;
  int blocks_checked = 0;
  int blocks_timed = 0;
  longint results_checked = 0;

  bit reset_seen = 1'b0;
  int release_edges = 0;
  logic [44:0] previous_result = '0;
  bit previous_stall = 1'b0;
  bit previous_reset = 1'b1;
  int stall_left = 0;
  fill_row_t staged [$];
  int next_slot_index = 0;
  int next_phase = 0;

  // Keep long loop bounds in variables so that the simulator does not unroll them
  int row_bytes = ROW_BYTES;

  // Keep the procedures in a class of static methods. The simulator inlines a
  // module task at every call, which took the build past 100 MB of C++.
  class bench;

    // Run the model on the block's slot, current luma and the configuration now held
    static function void model_block(int id);
      frame_config_t frame;
      bit [63:0] vectors;
      int slot;
      int last;
      int vx;
      int vy;

      slot = block_slot[id];
      last = block_last[id];

      // Lay the fetched rows out as lines L to L + 16 of an 18-pixel picture
      // whose last line is 16 + L, so that block row 1 sees L as its last row
      frame = reset_config();
      frame.width = 18;
      frame.height = 17 + last;
      frame.stride = 64;
      for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = 0;
      frame.noise_scale = config_noise;
      frame.clip_level = config_clip;
      for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = config_curve[k];
      memory_origin = 0;
      for (int i = 0; i < reference_size; i++)
        for (int b = 0; b < row_bytes; b++) memory[(last + i) * 64 + b] = slot_bytes[slot][i][b];

      // Encode the shift and phase as the vector of block (0, 1)
      vx = 2 * slot_shift[slot] + (slot_frac[slot] & 1);
      vy = 2 * (last - 16) + ((slot_frac[slot] >> 1) & 1);
      vectors = '0;
      vectors[7:0] = vx[7:0];
      vectors[15:8] = vy[7:0];

      for (int i = 0; i < block_size; i++)
        for (int j = 0; j < block_size; j++) tnr_model_pkg::current_luma[i][j] = block_luma[id][16 * i + j];
      partition_block(frame, 0, 0, 1, vectors);
    endfunction

    // Make current luma around the interpolated reference with a chosen spread
    // of residuals, so that window sums reach every segment of the curve
    static function void make_luma(int id, int kind);
      int amplitude;
      int noise;

      for (int p = 0; p < PIXELS; p++) block_luma[id][p] = 0;
      model_block(id);
      for (int i = 0; i < block_size; i++) begin
        case (random_range(0, 9))
          0: amplitude = 0;
          1: amplitude = 3;
          2: amplitude = 12;
          3: amplitude = 30;
          4: amplitude = 60;
          5: amplitude = 110;
          6: amplitude = 180;
          7: amplitude = 300;
          8: amplitude = 550;
          default: amplitude = 1023;
        endcase
        for (int j = 0; j < block_size; j++) begin
          case (kind)
            0: noise = 0;
            1: noise = random_range(-amplitude, amplitude);
            2: noise = random_range(-40, 40);
            default: noise = random_range(0, 1023) - tnr_model_pkg::interpolated_luma[i][j];
          endcase
          block_luma[id][16 * i + j] = clamp(tnr_model_pkg::interpolated_luma[i][j] + noise, 0, 1023);
        end
      end
    endfunction

    static function void expect_block(int id);
      model_block(id);
      for (int i = 0; i < block_size; i++)
        for (int j = 0; j < block_size; j++) begin
          expected_w[id][16 * i + j] = partition_weight[0][i][j];
          expected_y[id][16 * i + j] = partition_luma[0][i][j];
          expected_c[id][16 * i + j] = partition_chroma[0][i][j];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Reset: the top and this bench drop all work at the assertion

    static function void flush_state();
      for (int b = 0; b < BLOCK_RING; b++) begin
        block_running[b] = 1'b0;
        block_active[b] = 1'b0;
      end
      block_queue.delete();
      fill_queue.delete();
      config_queue.delete();
      fill_active = 1'b0;
      credits = CREDITS;
      credit_due.delete();
      last_beat_driven = 1'b0;
      start_pending = 1'b0;
      luma_block = -1;
      earlier_luma_block = -1;
      last_start = -100000;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        slot_state[s] = EMPTY;
        slot_users[s] = 0;
        slot_free_cycle[s] = 0;
      end
      reset_config_model();
      epoch++;
    endfunction

    // -------------------------------------------------------------------------
    // Output checks, on the values of the cycle that an edge ends

    static function void check_results(bit run, longint index, bit reset_touched);
      bit expect_valid;
      int id;
      int pixel;
      logic [44:0] result;

      expect_valid = 1'b0;
      id = 0;
      pixel = 0;
      result = {res_valid, res_y, res_c, res_w};

      // Results in pipeline cycle REF_LATENCY + p
      if (run) begin
        for (int b = 0; b < BLOCK_RING; b++)
          if (block_active[b] && index >= block_start[b] + LATENCY && index < block_start[b] + LATENCY + PIXELS) begin
            expect_valid = 1'b1;
            id = b;
            pixel = int'(index - block_start[b] - LATENCY);
          end
        if (res_valid !== expect_valid) begin
          fail($sformatf("res_valid is %b in pipeline cycle %0d, expected %b", res_valid, index, expect_valid));
        end else if (expect_valid && block_values[id]) begin
          if (res_w !== 8'(expected_w[id][pixel]) || res_y !== 18'(expected_y[id][pixel]) ||
              res_c !== 18'(expected_c[id][pixel]))
            fail($sformatf("block %0d pixel (%0d, %0d): res_w %0d res_y %0d res_c %0d, expected %0d %0d %0d", id,
                           pixel / 16, pixel % 16, res_w, res_y, res_c, expected_w[id][pixel],
                           expected_y[id][pixel], expected_c[id][pixel]));
          results_checked++;
        end
        if (expect_valid && pixel == PIXELS - 1) begin
          block_active[id] = 1'b0;
          if (block_values[id]) blocks_checked++;
          else blocks_timed++;
        end
      end

      // Every output register holds while pix_run is low
      if (previous_stall && !previous_reset && !reset_touched && result !== previous_result)
        fail($sformatf("res_* changed after a cycle with pix_run low: %h to %h", previous_result, result));

      previous_result = result;
      previous_stall = !run;
      previous_reset = reset_touched;
    endfunction

    static function void check_credit();
      int latency;

      // One credit per written row, never ahead of the row's last beat
      if (fill_credit === 1'b1) begin
        if (credit_due.size() == 0) begin
          fail("fill_credit with no complete row waiting for it");
        end else begin
          latency = int'(cycle - credit_due.pop_front());
          if (latency > credit_latency_most) credit_latency_most = latency;
        end
        credits++;
        if (credits > CREDITS) begin
          fail("more credits returned than rows sent");
          credits = CREDITS;
        end
      end else if (fill_credit !== 1'b0) begin
        fail("fill_credit is unknown");
      end

      if (credit_due.size() > 0 && cycle - credit_due[0] > ROW_LIMIT) begin
        fail($sformatf("no fill_credit within %0d cycles of a row's last beat", ROW_LIMIT));
        void'(credit_due.pop_front());
        credits++;
      end

      // Rows whose last beat this edge takes
      if (last_beat_driven) begin
        credit_due.push_back(cycle);
        if (last_beat_row == ROWS - 1) begin
          if (slot_state[last_beat_slot] != EMPTY)
            fail($sformatf("row 16 of slot %0d written while the slot was not empty", last_beat_slot));
          slot_state[last_beat_slot] = WRITTEN;
          slot_written_cycle[last_beat_slot] = cycle;
        end
      end
    endfunction

    static function void check_slots(longint index);
      int latency;

      for (int s = 0; s < SLOT_COUNT; s++) begin
        case (slot_state[s])
          EMPTY: begin
            if (stat_slot_full[s] !== 1'b0) fail($sformatf("stat_slot_full[%0d] set before row 16 was written", s));
          end
          WRITTEN: begin
            latency = int'(cycle - slot_written_cycle[s]);
            if (stat_slot_full[s] === 1'b1) begin
              slot_state[s] = FULL;
              if (latency > full_latency_most) full_latency_most = latency;
            end else if (latency > ROW_LIMIT) begin
              fail($sformatf("stat_slot_full[%0d] not set within %0d cycles of row 16", s, ROW_LIMIT));
              slot_state[s] = FULL;
            end
          end
          FULL: begin
            if (stat_slot_full[s] !== 1'b1) fail($sformatf("stat_slot_full[%0d] cleared with no pix_start", s));
          end
          default: begin
            if (index >= slot_start_run[s] + 2) begin
              if (stat_slot_full[s] !== 1'b0)
                fail($sformatf("stat_slot_full[%0d] still set two cycles after pix_start", s));
              slot_state[s] = EMPTY;
            end
          end
        endcase
      end
    endfunction

    // Free a slot once its block has read the last pixel
    static function void release_slots();
      for (int b = 0; b < BLOCK_RING; b++)
        if (block_running[b] && run_count >= block_start[b] + SLOT_RELEASE) begin
          block_running[b] = 1'b0;
          if (!block_any_slot[b]) begin
            slot_users[block_slot[b]]--;
            slot_free_cycle[block_slot[b]] = cycle + REFILL_DELAY;
          end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Stimulus, as the top drives it from its registers

    static function bit ready_to_start(logic [2:0] slot_full);
      int id;

      if (block_queue.size() == 0 || start_hold || start_pending) return 1'b0;
      id = block_queue[0];
      if (run_count - last_start < block_spacing[id]) return 1'b0;
      if (block_any_slot[id]) return 1'b1;
      return slot_full[block_slot[id]] && cycle - last_config_cycle >= CONFIG_QUIET;
    endfunction

    static function int start_block();
      int id;

      id = block_queue.pop_front();
      if (back_to_back && run_count - last_start != PIXELS)
        fail($sformatf("block started %0d pipeline cycles after the one before, not %0d", run_count - last_start,
                       PIXELS));
      starts++;
      earlier_luma_block = luma_block;
      block_start[id] = run_count;
      last_start = run_count;
      if (block_values[id]) expect_block(id);
      block_active[id] = 1'b1;
      block_running[id] = 1'b1;
      luma_block = id;
      if (!block_any_slot[id]) begin
        slot_state[block_slot[id]] = STARTED;
        slot_start_run[block_slot[id]] = run_count;
      end
      return id;
    endfunction

    static function bit row_may_start(fill_row_t row);
      return row.row != 0 || cycle >= slot_free_cycle[row.slot];
    endfunction

    // -------------------------------------------------------------------------
    // Test sequence, timed on the falling edge

    static function bit quiet();
      if (block_queue.size() > 0 || fill_queue.size() > 0 || config_queue.size() > 0) return 1'b0;
      if (fill_active || start_pending || credit_due.size() > 0) return 1'b0;
      for (int b = 0; b < BLOCK_RING; b++)
        if (block_running[b] || block_active[b]) return 1'b0;
      return 1'b1;
    endfunction

    static task finish_run();
      $display("tnr_ref_tb: %0d blocks checked, %0d pixels, %0d blocks timed only, %0d rows, %0d cycles",
               blocks_checked, results_checked, blocks_timed, rows_sent, cycle);
      $display("tnr_ref_tb: latest credit %0d cycles and latest full bit %0d cycles after a row's last beat",
               credit_latency_most, full_latency_most);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

    static task wait_quiet();
      int waited;

      waited = 0;
      while (!quiet()) begin
        @(negedge clk);
        waited++;
        if (waited == QUIET_LIMIT) begin
          fail("blocks or rows still outstanding after the wait limit");
          finish_run();
        end
      end
    endtask

    static task idle(int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    // Make the 17 rows of a slot from fresh random pairs
    static function void stage_slot(int slot, int shift, int frac, int offset_start);
      fill_row_t row;

      slot_shift[slot] = shift;
      slot_frac[slot] = frac;
      for (int i = 0; i < ROWS; i++)
        for (int b = 0; b < row_bytes; b++) slot_bytes[slot][i][b] = 8'(next_random());

      for (int i = 0; i < ROWS; i++) begin
        row.offset = 5'((offset_start < 0) ? random_range(0, 31) : (offset_start + i) % 32);
        row.beats = (row.offset <= 19) ? 2'd2 : 2'd3;
        for (int w = 0; w < 24; w++) row.data[32 * w +: 32] = next_random();
        for (int b = 0; b < row_bytes; b++) row.data[8 * (int'(row.offset) + b) +: 8] = slot_bytes[slot][i][b];
        row.row = 5'(i);
        row.slot = 2'(slot);
        row.shift = 6'(shift);
        row.frac = (i == 0 || !random_frac) ? 2'(frac) : 2'(random_range(0, 3));
        staged.push_back(row);
      end
    endfunction

    static function void queue_staged();
      while (staged.size() > 0) fill_queue.push_back(staged.pop_front());
    endfunction

    static function int pick_shift();
      int edges [9] = '{-17, -16, -1, 0, 1, 2, 15, 16, 17};

      if (chance(30)) return edges[random_range(0, 8)];
      return random_range(-17, 17);
    endfunction

    static function int pick_last_row();
      return chance(40) ? 15 : random_range(0, 14);
    endfunction

    static function int pick_kind();
      int draw;

      draw = random_range(0, 19);
      if (draw < 2) return 0;
      if (draw < 5) return 2;
      if (draw < 7) return 3;
      return 1;
    endfunction

    static function int add_block(int slot, int last, int kind, int spacing);
      int id;

      id = next_block;
      next_block = (next_block + 1) % BLOCK_RING;
      block_slot[id] = slot;
      block_last[id] = last;
      block_spacing[id] = spacing;
      block_any_slot[id] = 1'b0;
      block_values[id] = 1'b1;
      block_running[id] = 1'b0;
      block_active[id] = 1'b0;
      make_luma(id, kind);
      slot_users[slot]++;
      block_queue.push_back(id);
      return id;
    endfunction

    // Fill a slot and run a block on it, count times, three slots in flight
    static task stream(int count, int gap_longest, int offset_start);
      int my_epoch;
      int slot;
      int spacing;
      int waited;

      my_epoch = epoch;
      for (int n = 0; n < count; n++) begin
        slot = next_slot_index;
        next_slot_index = (next_slot_index + 1) % SLOT_COUNT;
        while (slot_users[slot] != 0) begin
          @(negedge clk);
          if (epoch != my_epoch) return;
        end
        stage_slot(slot, pick_shift(), next_phase, (offset_start < 0) ? -1 : offset_start + ROWS * n);
        next_phase = (next_phase + 1) % 4;
        queue_staged();
        spacing = PIXELS + ((gap_longest > 0 && chance(60)) ? random_range(1, gap_longest) : 0);
        void'(add_block(slot, pick_last_row(), pick_kind(), spacing));
      end

      waited = 0;
      while (!quiet()) begin
        @(negedge clk);
        if (epoch != my_epoch) return;
        waited++;
        if (waited == QUIET_LIMIT) begin
          fail("blocks or rows still outstanding after the wait limit");
          finish_run();
        end
      end
    endtask

    // Write all 35 registers in random order, some of them twice
    static task write_config();
      int order [35];
      int other;
      int swap;
      config_write_t write;

      wait_quiet();
      for (int a = 0; a < 35; a++) order[a] = a;
      for (int a = 34; a > 0; a--) begin
        other = random_range(0, a);
        swap = order[a];
        order[a] = order[other];
        order[other] = swap;
      end
      for (int n = 0; n < 40; n++) begin
        write.address = 6'((n < 35) ? order[n] : random_range(0, 34));
        write.effective = 1'b1;
        if (write.address < CURVE_POINTS) begin
          write.data = 16'(chance(20) ? 0 : random_range(0, 255));
        end else if (write.address == tnr_pkg::CFG_CLIP_LEVEL) begin
          case (random_range(0, 5))
            0: write.data = 16'd0;
            1: write.data = 16'd9;
            2: write.data = 16'd60;
            3: write.data = 16'd250;
            4: write.data = 16'h3FF;
            default: write.data = 16'(random_range(0, 1023));
          endcase
        end else begin
          case (random_range(0, 6))
            0: write.data = 16'd0;
            1: write.data = 16'h0040;
            2: write.data = 16'h0100;
            3: write.data = 16'h0180;
            4: write.data = 16'h0800;
            5: write.data = 16'hFFFF;
            default: write.data = 16'(random_range(0, 65535));
          endcase
        end
        config_queue.push_back(write);
      end
      while (config_queue.size() > 0) @(negedge clk);
      $display("tnr_ref_tb: configuration written: clip level %0d, noise scale 0x%04h", config_clip, config_noise);
    endtask

    // Pulse rst_n from a random point in a cycle. Inputs carry random values
    // until two cycles before the release, where the top's outputs are idle,
    // or pix_run stays low from the assertion to 20 cycles after the release.
    static task pulse_reset(int low_cycles, bit stalled);
      @(posedge clk);
      #(clk_period_ns * (0.2 + 0.7 * real'(random_range(0, 1000)) / 1000.0));
      rst_n = 1'b0;
      garbage = low_cycles >= 4 && !stalled;
      if (stalled) stall_left = low_cycles + 20;
      for (int n = 0; n < low_cycles; n++) begin
        @(posedge clk);
        if (garbage && n == low_cycles - 3) begin
          @(negedge clk);
          garbage = 1'b0;
        end
      end
      #(clk_period_ns * (0.2 + 0.7 * real'(random_range(0, 1000)) / 1000.0));
      rst_n = 1'b1;
    endtask

    // Assert rst_n in the middle of a block, with rows landing
    static task reset_during_blocks(int low_cycles, bit stalled);
      longint begun;
      longint target;
      longint offset;

      // Aim at a block of this stream. The block that luma_block names on
      // entry ended in the stream before, so a target taken from it falls
      // before the first new block starts.
      begun = run_count;
      fork
        stream(6, 40, -1);
        begin
          while (luma_block < 0 || block_start[luma_block] < begun) @(negedge clk);
          target = block_start[luma_block] + random_range(LATENCY + 4, LATENCY + PIXELS - 1);
          while (run_count < target) @(negedge clk);

          // Keep the reset REF_LATENCY cycles clear of the last pix_start.
          // The design's own assertion ties every pix_start to a result that
          // many cycles later and looks back across a short reset.
          start_hold = 1'b1;
          while (run_count - last_start < LATENCY + 4) @(negedge clk);
          offset = run_count - last_start;
          if (!block_active[luma_block]) fail("rst_n would miss every block: no result is pending");
          pulse_reset(low_cycles, stalled);
          start_hold = 1'b0;
        end
      join
      $display("tnr_ref_tb: rst_n pulsed for %0d cycles, %0d pipeline cycles after a pix_start, test_mode %b, stalled %b",
               low_cycles, offset, test_mode, stalled);
    endtask

    // Present a configuration write, a block start and a first beat so that
    // the partition samples them on the chosen edge after the release
    static task release_case(bit mode, int edge_number);
      bit accepted;
      int id;
      config_write_t write;

      wait_quiet();
      test_mode = mode;
      accepted = mode || edge_number >= 3;
      @(negedge clk);
      fill_hold = 1'b1;
      start_hold = 1'b1;
      config_hold = 1'b1;
      #(clk_period_ns * 0.15);
      rst_n = 1'b0;
      garbage = 1'b1;
      idle(6);
      garbage = 1'b0;

      write.address = 6'(tnr_pkg::CFG_NOISE_SCALE);
      write.data = 16'(random_range(0, 3) * 16'h0040);
      write.effective = accepted;
      config_queue.push_back(write);

      // Slot 0 still holds an earlier block, so a start on it is timed only.
      // A start that the reset must drop is not sent, because the design's
      // own assertion ties every pix_start to a result.
      if (accepted) begin
        id = next_block;
        next_block = (next_block + 1) % BLOCK_RING;
        block_slot[id] = 0;
        block_last[id] = 15;
        block_spacing[id] = 0;
        block_any_slot[id] = 1'b1;
        block_values[id] = 1'b0;
        make_luma(id, 3);
        block_queue.push_back(id);
        stage_slot(1, pick_shift(), random_range(0, 3), -1);
        queue_staged();
      end

      // Release a little after a falling edge, clear of both clock edges
      for (int n = 7; n <= 11; n++) begin
        @(negedge clk);
        if (n == 8 + edge_number) begin
          fill_hold = 1'b0;
          start_hold = 1'b0;
          config_hold = 1'b0;
        end
        if (n == 10) begin
          #(clk_period_ns * 0.15);
          rst_n = 1'b1;
        end
      end
      wait_quiet();

      // Check the row and the write through a block on slot 1
      if (!accepted) begin
        stage_slot(1, pick_shift(), random_range(0, 3), -1);
        queue_staged();
      end
      void'(add_block(1, pick_last_row(), 1, PIXELS));
      wait_quiet();
      if (accepted) $display("tnr_ref_tb: release with test_mode %b, accesses on edge %0d taken", mode, edge_number);
      else $display("tnr_ref_tb: release with test_mode %b, accesses on edge %0d dropped", mode, edge_number);
    endtask

    // -------------------------------------------------------------------------
    // Tests

    static task test_blocks();
      $display("tnr_ref_tb: blocks with the reset configuration, back to back");
      stream(6, 0, -1);
      write_config();
      stream(6, 0, -1);
      $display("tnr_ref_tb: blocks with gaps");
      write_config();
      stream(6, 120, -1);
      write_config();
      stream(4, 0, -1);
    endtask

    // Run blocks back to back with pix_run high throughout, the partition's
    // share of the top's sustained workload
    static task test_workload();
      int first;
      longint begun;
      longint checked;

      write_config();
      $display("tnr_ref_tb: workload, 32 blocks back to back");
      first = starts;
      begun = cycle;
      checked = results_checked;
      fork
        stream(32, 0, -1);
        begin
          while (starts == first) @(negedge clk);
          back_to_back = 1'b1;
        end
      join
      back_to_back = 1'b0;
      $display("tnr_ref_tb: workload: %0d results in %0d cycles, one block every %0d cycles", results_checked - checked,
               cycle - begun, PIXELS);
    endtask

    static task test_stalls();
      gap_percent = 10;
      idle_percent = 10;
      stall_percent = 8;
      stall_longest = 24;
      $display("tnr_ref_tb: long stalls with the reset configuration");
      stream(4, 0, -1);
      write_config();
      stream(6, 60, -1);
      $display("tnr_ref_tb: short, frequent stalls");
      stall_percent = 35;
      stall_longest = 4;
      write_config();
      stream(5, 0, -1);
    endtask

    static task test_rows();
      int shift;

      $display("tnr_ref_tb: every offset, rows back to back across three slots");
      write_config();
      for (int s = 0; s < SLOT_COUNT; s++) begin
        stage_slot(s, pick_shift(), s, ROWS * s);
        queue_staged();
      end
      for (int s = 0; s < SLOT_COUNT; s++) void'(add_block(s, pick_last_row(), 1, PIXELS));
      wait_quiet();

      $display("tnr_ref_tb: two slots interleaved row by row, gaps inside rows, phase only on row 0");
      random_frac = 1'b1;
      gap_percent = 30;
      stage_slot(0, pick_shift(), 3, -1);
      stage_slot(1, pick_shift(), 1, -1);
      for (int i = 0; i < ROWS; i++) begin
        fill_queue.push_back(staged[i]);
        fill_queue.push_back(staged[ROWS + i]);
      end
      staged.delete();
      stage_slot(2, pick_shift(), 2, -1);
      queue_staged();
      for (int s = 0; s < SLOT_COUNT; s++) void'(add_block(s, pick_last_row(), 1, PIXELS));
      wait_quiet();

      $display("tnr_ref_tb: rows with long gaps and idle cycles while blocks stall");
      gap_percent = 60;
      idle_percent = 30;
      stall_percent = 10;
      stall_longest = 12;
      next_slot_index = 0;
      stream(4, 0, -1);

      $display("tnr_ref_tb: rows back to back while blocks run back to back");
      gap_percent = 0;
      idle_percent = 0;
      stall_percent = 0;
      write_config();
      stream(6, 0, 5);
      if (offsets_seen != 32'hFFFF_FFFF) fail($sformatf("offsets not all sent: %h", offsets_seen));
    endtask

    static task test_resets();
      int lengths [8] = '{8, 1, 3, 12, 2, 5, 1, 8};

      $display("tnr_ref_tb: random state, then rst_n at its minimum length");
      rst_n = 1'b1;
      garbage = 1'b1;
      warmup = 1'b1;
      gap_percent = 20;
      idle_percent = 20;
      for (int n = 0; n < 2; n++) begin
        stage_slot(2, pick_shift(), random_range(0, 3), -1);
        queue_staged();
      end
      idle(150);
      while (run_count - last_start < random_range(0, 240)) idle(1);
      warmup = 1'b0;
      pulse_reset(8, 1'b0);
      gap_percent = 0;
      idle_percent = 0;
      idle(40);
      $display("tnr_ref_tb: blocks with the reset configuration");
      stream(4, 0, -1);
      write_config();
      stream(3, 0, -1);

      for (int n = 0; n < 8; n++) begin
        test_mode = n % 2;
        write_config();
        reset_during_blocks(lengths[n], n >= 4);
        idle(40);
        stream(2, 0, -1);
      end
      test_mode = 1'b0;

      $display("tnr_ref_tb: first accesses after the release");
      release_case(1'b0, 1);
      release_case(1'b0, 3);
      release_case(1'b1, 1);
      test_mode = 1'b0;
    endtask

  endclass

  always @(negedge rst_n) begin
    checking = 1'b1;
    reset_seen = 1'b1;
    bench::flush_state();
    #0.01;
    if (res_valid !== 1'b0) fail("res_valid not low at the rst_n assertion");
    if (fill_credit !== 1'b0) fail("fill_credit not low at the rst_n assertion");
    if (stat_slot_full !== 3'b000) fail("stat_slot_full not low at the rst_n assertion");
  end

  always @(posedge clk) begin
    bit run;
    bit in_reset;
    bit reset_touched;
    bit drive_beat;
    longint index;
    logic [2:0] slot_full;
    int id;
    int pixel;
    logic next_run;
    logic next_start;
    logic [1:0] next_slot;
    logic [3:0] next_last_row;
    logic [9:0] next_y;
    logic next_fill_valid;
    logic [255:0] next_fill_data;
    logic next_first;
    logic next_last;
    logic [4:0] next_offset;
    logic [4:0] next_row;
    logic [1:0] next_fill_slot;
    logic [5:0] next_shift;
    logic [1:0] next_frac;
    logic next_cfg_valid;
    logic [5:0] next_cfg_addr;
    logic [15:0] next_cfg_data;
    config_write_t write;

    // Sample the cycle that ends here
    run = pix_run;
    in_reset = !rst_n;
    release_edges = in_reset ? 0 : release_edges + 1;
    reset_touched = reset_seen || in_reset || (!test_mode && release_edges <= 3);
    reset_seen = in_reset;
    slot_full = stat_slot_full;
    cycle++;
    index = run_count;
    if (run) run_count++;

    if (checking && in_reset) begin
      if (res_valid !== 1'b0) fail("res_valid high during rst_n");
      if (fill_credit !== 1'b0) fail("fill_credit high during rst_n");
      if (stat_slot_full !== 3'b000) fail("stat_slot_full set during rst_n");
      previous_reset = 1'b1;
      previous_stall = !run;
    end else if (checking) begin
      bench::check_results(run, index, reset_touched);
      bench::check_credit();
      bench::check_slots(index);
    end
    last_beat_driven = 1'b0;
    bench::release_slots();

    // Take credits back unchecked before the first reset
    if (!checking && fill_credit === 1'b1 && credits < CREDITS) credits++;

    // Pixel side: the top's registers move only in pipeline cycles. Random
    // values keep to the slot rule, reading slots 0 and 1 while rows go to 2.
    next_start = pix_start;
    next_slot = pix_slot;
    next_last_row = pix_last_row;
    next_y = pix_y;
    if (garbage) begin
      next_run = chance(70);
      next_y = 10'(random_range(0, 1023));
      if (run) begin
        start_pending = warmup && cycle > 10 && run_count - last_start >= PIXELS + 24 && chance(5);
        if (start_pending) last_start = run_count;
        next_slot = 2'(random_range(0, 1));
        next_last_row = 4'(random_range(0, 15));
      end
      next_start = start_pending;
    end else begin
      if (stall_left > 0) begin
        stall_left--;
        next_run = 1'b0;
      end else if (stall_percent > 0 && chance(stall_percent)) begin
        stall_left = random_range(1, stall_longest) - 1;
        next_run = 1'b0;
      end else begin
        next_run = 1'b1;
      end

      if (run) begin
        start_pending = 1'b0;
        next_slot = 2'(random_range(0, 3));
        next_last_row = 4'(random_range(0, 15));
        // Set start_pending here and not in start_block. The simulator kept
        // the value cleared above when only the class method set it.
        if (bench::ready_to_start(slot_full)) begin
          start_pending = 1'b1;
          id = bench::start_block();
          next_slot = 2'(block_slot[id]);
          next_last_row = 4'(block_last[id]);
        end
        next_start = start_pending;
        next_y = 10'(random_range(0, 1023));
        for (int n = 0; n < 2; n++) begin
          id = (n == 0) ? earlier_luma_block : luma_block;
          pixel = (id >= 0) ? int'(run_count - block_start[id]) - LUMA_LEAD : -1;
          if (pixel >= 0 && pixel < PIXELS) next_y = 10'(block_luma[id][pixel]);
        end
      end
    end

    // Fill side: descriptors are random between rows and held within one
    next_fill_valid = 1'b0;
    next_fill_data = random_beat();
    next_first = 1'(random_range(0, 1));
    next_last = 1'(random_range(0, 1));
    next_offset = 5'(random_range(0, 31));
    next_row = 5'(random_range(0, 31));
    next_fill_slot = 2'(random_range(0, 3));
    next_shift = 6'(random_range(0, 63));
    next_frac = 2'(random_range(0, 3));
    drive_beat = 1'b0;
    if (garbage && !warmup) begin
      next_fill_valid = chance(40);
      next_fill_slot = 2'd2;
      fill_active = 1'b0;
    end else if (!fill_active) begin
      if (!fill_hold && fill_queue.size() > 0 && credits > 0 && bench::row_may_start(fill_queue[0]) &&
          !chance(idle_percent)) begin
        fill_current = fill_queue.pop_front();
        fill_active = 1'b1;
        fill_beat = 0;
        credits--;
        rows_sent++;
        offsets_seen |= 1 << fill_current.offset;
        drive_beat = 1'b1;
      end
    end else begin
      drive_beat = !chance(gap_percent);
    end

    if (fill_active) begin
      next_offset = fill_current.offset;
      next_row = fill_current.row;
      next_fill_slot = fill_current.slot;
      next_shift = fill_current.shift;
      next_frac = fill_current.frac;
    end
    if (drive_beat) begin
      next_fill_valid = 1'b1;
      next_fill_data = fill_current.data[256 * fill_beat +: 256];
      next_first = fill_beat == 0;
      next_last = fill_beat == int'(fill_current.beats) - 1;
      fill_beat++;
      if (next_last) begin
        fill_active = 1'b0;
        last_beat_driven = 1'b1;
        last_beat_slot = fill_current.slot;
        last_beat_row = fill_current.row;
      end
    end

    // Configuration writes
    next_cfg_valid = 1'b0;
    next_cfg_addr = 6'(random_range(0, 63));
    next_cfg_data = 16'(random_range(0, 65535));
    if (garbage) begin
      next_cfg_valid = chance(30);
      next_cfg_addr = 6'(random_range(0, 34));
    end else if (!config_hold && config_queue.size() > 0) begin
      write = config_queue.pop_front();
      next_cfg_valid = 1'b1;
      next_cfg_addr = write.address;
      next_cfg_data = write.data;
      if (write.effective) apply_config(write.address, write.data);
      last_config_cycle = cycle;
    end

    // Drive shortly after the edge, as a register would
    #(clk_period_ns * 0.1);
    pix_run = next_run;
    pix_start = next_start;
    pix_slot = next_slot;
    pix_last_row = next_last_row;
    pix_y = next_y;
    fill_valid = next_fill_valid;
    fill_data = next_fill_data;
    fill_first = next_first;
    fill_last = next_last;
    fill_offset = next_offset;
    fill_row = next_row;
    fill_slot = next_fill_slot;
    fill_shift = next_shift;
    fill_frac = next_frac;
    cfg_valid = next_cfg_valid;
    cfg_addr = next_cfg_addr;
    cfg_data = next_cfg_data;
  end

  // -------------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state = seed * 32'h2545_F491 + 7;
    allocate_memory();
    reset_config_model();
    $timeformat(-9, 1, " ns", 0);
    $display("tnr_ref_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    // Write test_mode here as well as in the sequence. The simulator takes a
    // port that only class code writes as a constant, and then never selected
    // the reset bypass in the design.
    test_mode = 1'b0;
    if (WINDOW_WIDTH != tnr_pkg::WINDOW_WIDTH || WINDOW_HEIGHT != tnr_pkg::WINDOW_HEIGHT)
      fail("the model's window differs from the design's");
    clock_running = 1'b1;

    // Every run but the reset run starts from rst_n low
    if (test_name != "resets") begin
      #0.5;
      rst_n = 1'b0;
      bench::idle(10);
      rst_n = 1'b1;
      bench::idle(3);
    end

    case (test_name)
      "workload": bench::test_workload();
      "blocks": bench::test_blocks();
      "stalls": bench::test_stalls();
      "rows": bench::test_rows();
      "resets": bench::test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    bench::wait_quiet();
    bench::idle(10);
    if (credits != CREDITS) fail($sformatf("%0d credits held at the end", credits));
    if (blocks_checked == 0) fail("no block was checked");
    bench::finish_run();
  end

  // Watchdog
  always @(posedge clk)
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

endmodule

// Partition reset sweep testbench
`timescale 1ns / 1ps

module ref_reset_sweep_tb;

  import tnr_model_pkg::*;

  localparam int LATENCY = tnr_pkg::REF_LATENCY;
  localparam int LUMA_LEAD = 6;
  localparam int PIXELS = 256;
  localparam int ROWS = 17;
  localparam int ROW_BYTES = 45;
  localparam int SLOTS = 3;
  localparam int CREDITS = 2;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Three blocks a case: two checked, and the one that the reset cuts
  localparam int MAX_BLOCKS = 256;

  // Resets longer than one cycle, each at these distances
  localparam int LONG_LENGTHS [3] = '{2, 3, 8};
  localparam int LONG_DISTANCES [3] = '{0, LATENCY / 2, LATENCY};

  // Curve points that window sums of current luma near the reference reach
  localparam int USED_POINTS = 6;

  // Column shifts of the slots, the clamped edges among them
  localparam int SHIFTS [6] = '{-17, -1, 0, 5, 16, 17};

  // Run options
  real clk_period_ns = 6.667;
  int unsigned seed = 1;

  // Take the bypass from the plusargs before time zero
  logic test_mode = $test$plusargs("bypass");

  // Clock
  logic clk = 1'b0;

  always #(clk_period_ns / 2.0) clk = ~clk;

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
  logic         rst_n = 1'b0;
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
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("ref_reset_sweep_tb: %s", message);
  endfunction

  // Slot contents and configuration as the partition should hold them
  bit [7:0] slot_bytes [SLOTS][ROWS][ROW_BYTES];
  int slot_shift [SLOTS];
  int slot_phase [SLOTS];
  int config_curve [CURVE_POINTS];
  int config_clip;
  int config_noise;

  // Blocks
  int block_slot [MAX_BLOCKS];
  int block_last [MAX_BLOCKS];
  int block_luma [MAX_BLOCKS][PIXELS];
  int expected_w [MAX_BLOCKS][PIXELS];
  int expected_y [MAX_BLOCKS][PIXELS];
  int expected_c [MAX_BLOCKS][PIXELS];
  longint block_start [MAX_BLOCKS];
  bit block_started [MAX_BLOCKS];
  bit block_dropped [MAX_BLOCKS];
  int block_results [MAX_BLOCKS];
  int blocks_queued = 0;
  int blocks_started = 0;

  // Clock edges, and the reset as the partition sees it
  longint cycle = 0;
  longint next_start_earliest = 0;
  int release_edges = 0;
  bit in_reset = 1'b1;
  int credits = CREDITS;
  bit fill_abort = 1'b0;

  // Set the configuration registers to their reset values
  function automatic void reset_model_config();
    for (int k = 0; k < CURVE_POINTS; k++) config_curve[k] = (255 - 8 * k > 0) ? 255 - 8 * k : 0;
    config_clip = 'h3FF;
    config_noise = 'h100;
  endfunction

  // Run the model on a block, with the fetched rows as lines L to L + 16
  // of an 18-pixel picture whose last line is 16 + L
  function automatic void model_block(int id);
    frame_config_t frame;
    bit [63:0] vectors;
    int slot;
    int last;
    int vx;
    int vy;

    slot = block_slot[id];
    last = block_last[id];
    frame = reset_config();
    frame.width = 18;
    frame.height = 17 + last;
    frame.stride = 64;
    frame.reference_base[0] = 0;
    frame.noise_scale = config_noise;
    frame.clip_level = config_clip;
    for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = config_curve[k];
    memory_origin = 0;
    for (int i = 0; i < ROWS; i++)
      for (int b = 0; b < ROW_BYTES; b++) memory[(last + i) * 64 + b] = slot_bytes[slot][i][b];

    // Give the shift and phase as the vector of block (0, 1)
    vx = 2 * slot_shift[slot] + (slot_phase[slot] & 1);
    vy = 2 * (last - 16) + ((slot_phase[slot] >> 1) & 1);
    vectors = '0;
    vectors[7:0] = vx[7:0];
    vectors[15:8] = vy[7:0];
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) current_luma[i][j] = block_luma[id][16 * i + j];
    partition_block(frame, 0, 0, 1, vectors);
  endfunction

  // Take current luma near the interpolated reference, so that weights stay high
  function automatic void plan_block(int id, int slot);
    block_slot[id] = slot;
    block_last[id] = ($urandom_range(3) == 0) ? $urandom_range(14) : 15;
    for (int p = 0; p < PIXELS; p++) block_luma[id][p] = 0;
    model_block(id);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++)
        block_luma[id][16 * i + j] = clamp(interpolated_luma[i][j] + int'($urandom_range(60)) - 30, 0, 1023);
    model_block(id);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        expected_w[id][16 * i + j] = partition_weight[0][i][j];
        expected_y[id][16 * i + j] = partition_luma[0][i][j];
        expected_c[id][16 * i + j] = partition_chroma[0][i][j];
      end
  endfunction

  // Check the outputs of the cycle that each edge ends and drive the next
  always @(posedge clk) begin
    longint index;
    bit expect_valid;
    int id;
    int pixel;
    logic next_start;
    logic [1:0] next_slot;
    logic [3:0] next_last_row;
    logic [9:0] next_y;

    index = cycle;
    cycle++;

    // Follow the partition's reset: low at once, released two edges after
    // rst_n rises, or at once in test mode
    if (!rst_n) begin
      in_reset = 1'b1;
      release_edges = test_mode ? 0 : 2;
    end else if (release_edges > 0) begin
      in_reset = 1'b1;
      release_edges--;
    end else begin
      in_reset = 1'b0;
    end

    // Drop every block that the reset meets
    if (in_reset)
      for (int b = 0; b < blocks_started; b++) block_dropped[b] = 1'b1;

    // Control outputs low in reset from the power-up's third edge on,
    // results in cycle start + REF_LATENCY + p
    if (in_reset) begin
      if (index >= 2 && (res_valid !== 1'b0 || fill_credit !== 1'b0 || stat_slot_full !== 3'b000))
        fail($sformatf("in reset, cycle %0d: res_valid %b fill_credit %b stat_slot_full %b", index, res_valid,
                       fill_credit, stat_slot_full));
    end else begin
      expect_valid = 1'b0;
      id = 0;
      pixel = 0;
      for (int b = 0; b < blocks_started; b++)
        if (!block_dropped[b] && index >= block_start[b] + LATENCY && index < block_start[b] + LATENCY + PIXELS) begin
          expect_valid = 1'b1;
          id = b;
          pixel = int'(index - block_start[b]) - LATENCY;
        end
      if (res_valid !== expect_valid) begin
        fail($sformatf("res_valid %b in cycle %0d, expected %b", res_valid, index, expect_valid));
      end else if (expect_valid) begin
        if (res_w !== 8'(expected_w[id][pixel]) || res_y !== 18'(expected_y[id][pixel]) ||
            res_c !== 18'(expected_c[id][pixel]))
          fail($sformatf("block %0d pixel (%0d, %0d): res_w %0d res_y %0d res_c %0d, expected %0d %0d %0d", id,
                         pixel / 16, pixel % 16, res_w, res_y, res_c, expected_w[id][pixel], expected_y[id][pixel],
                         expected_c[id][pixel]));
        block_results[id]++;
      end
      if (fill_credit === 1'b1) credits++;
    end

    // Start queued blocks back to back and drive each one's luma
    next_start = 1'b0;
    next_slot = pix_slot;
    next_last_row = pix_last_row;
    next_y = 10'($urandom_range(1023));
    if (blocks_started < blocks_queued && cycle >= next_start_earliest) begin
      block_start[blocks_started] = cycle;
      block_started[blocks_started] = 1'b1;
      next_start = 1'b1;
      next_slot = 2'(block_slot[blocks_started]);
      next_last_row = 4'(block_last[blocks_started]);
      next_start_earliest = cycle + PIXELS;
      blocks_started++;
    end
    for (int b = 0; b < blocks_started; b++) begin
      pixel = int'(cycle - block_start[b]) - LUMA_LEAD;
      if (!block_dropped[b] && pixel >= 0 && pixel < PIXELS) next_y = 10'(block_luma[b][pixel]);
    end

    // Drive shortly after the edge, as the top's registers would
    #(clk_period_ns * 0.1);
    pix_start = next_start;
    pix_slot = next_slot;
    pix_last_row = next_last_row;
    pix_y = next_y;
  end

  // Check that the reset clears the control outputs at once
  always @(negedge rst_n) begin
    #(clk_period_ns * 0.05);
    if (cycle > 2 && (res_valid !== 1'b0 || fill_credit !== 1'b0 || stat_slot_full !== 3'b000))
      fail($sformatf("just after rst_n fell in cycle %0d: res_valid %b fill_credit %b stat_slot_full %b", cycle,
                     res_valid, fill_credit, stat_slot_full));
  end

  // Present one configuration write at the current drive point, up to the next
  task automatic write_config(int address, int data);
    cfg_valid = 1'b1;
    cfg_addr = 6'(address);
    cfg_data = 16'(data);
    @(posedge clk);
    #(clk_period_ns * 0.1);
    cfg_valid = 1'b0;
    cfg_addr = 6'($urandom_range(63));
    cfg_data = 16'($urandom);
    if (address < CURVE_POINTS) config_curve[address] = data & 'hFF;
    else if (address == tnr_pkg::CFG_CLIP_LEVEL) config_clip = data & 'h3FF;
    else if (address == tnr_pkg::CFG_NOISE_SCALE) config_noise = data & 'hFFFF;
  endtask

  // Write the noise scale, the clip level and a few of the curve points
  // that the blocks' window sums reach
  task automatic configure();
    write_config(tnr_pkg::CFG_NOISE_SCALE, $urandom_range('h300, 'h40));
    write_config(tnr_pkg::CFG_CLIP_LEVEL, $urandom_range(1023, 200));
    repeat (4) write_config($urandom_range(USED_POINTS - 1), $urandom_range(255));
  endtask

  // Send the 17 rows of a slot from the current drive point, each at a
  // random byte offset, until a reset aborts the fill
  task automatic fill_slot_rows(int slot);
    logic [767:0] row_data;
    int offset;
    int beats;

    slot_shift[slot] = SHIFTS[$urandom_range(5)];
    slot_phase[slot] = $urandom_range(3);
    for (int i = 0; i < ROWS && !fill_abort; i++) begin
      for (int b = 0; b < ROW_BYTES; b++) slot_bytes[slot][i][b] = 8'($urandom);
      offset = $urandom_range(31);
      beats = (offset <= 19) ? 2 : 3;
      for (int w = 0; w < 24; w++) row_data[32 * w +: 32] = $urandom;
      for (int b = 0; b < ROW_BYTES; b++) row_data[8 * (offset + b) +: 8] = slot_bytes[slot][i][b];

      while (credits == 0 && !fill_abort) begin
        @(posedge clk);
        #(clk_period_ns * 0.1);
      end
      if (fill_abort) break;
      credits--;
      for (int beat = 0; beat < beats && !fill_abort; beat++) begin
        fill_valid = 1'b1;
        fill_data = row_data[256 * beat +: 256];
        fill_first = beat == 0;
        fill_last = beat == beats - 1;
        fill_offset = 5'(offset);
        fill_row = 5'(i);
        fill_slot = 2'(slot);
        fill_shift = 6'(slot_shift[slot]);
        fill_frac = 2'(slot_phase[slot]);
        @(posedge clk);
        #(clk_period_ns * 0.1);
      end
      fill_valid = 1'b0;
    end
    fill_valid = 1'b0;
  endtask

  // Wait for the slots given to be full
  task automatic wait_slots(logic [2:0] slots);
    longint waited;

    waited = 0;
    while ((stat_slot_full & slots) !== slots && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if ((stat_slot_full & slots) !== slots) fail($sformatf("slots %b not full after the fill: %b", slots, stat_slot_full));
    #(clk_period_ns * 0.1);
  endtask

  // Queue a block on a slot, planned against the configuration it will see
  function automatic int queue_block(int slot);
    int id;

    id = blocks_queued;
    plan_block(id, slot);
    blocks_queued++;
    return id;
  endfunction

  // Main
  initial begin
    int distances [$];
    int lengths [$];
    int first_id;
    int second_id;
    int cut_id;
    int reset_edges;
    int distance;
    int length;
    int cases;
    bit reconfigure;
    bit refilling;
    int ignored_point;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    allocate_memory();
    reset_model_config();

    // One-cycle resets at every distance, then the longer ones
    for (int d = 0; d <= LATENCY; d++) begin
      distances.push_back(d);
      lengths.push_back(1);
    end
    foreach (LONG_LENGTHS[n])
      foreach (LONG_DISTANCES[m]) begin
        distances.push_back(LONG_DISTANCES[m]);
        lengths.push_back(LONG_LENGTHS[n]);
      end
    cases = distances.size();
    $display("ref_reset_sweep_tb: seed %0d, test_mode %b, %0d resets at distances 0 to %0d from pix_start", seed,
             test_mode, cases, LATENCY);

    // Power-up reset
    repeat (10) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_period_ns * 0.1);

    for (int n = 0; n <= cases; n++) begin
      // Configure on even cases, keep the reset values on odd ones, while
      // the three slots fill; both ports are accessed in the first cycle
      // after a reset
      reconfigure = n % 2 == 0;
      credits = CREDITS;
      fill_abort = 1'b0;
      fork
        if (reconfigure) configure();
        begin
          fill_slot_rows(0);
          fill_slot_rows(1);
          fill_slot_rows(2);
        end
      join
      wait_slots(3'b111);

      // Two blocks checked, then the one that the reset cuts
      first_id = queue_block(0);
      second_id = queue_block(1);
      if (n == cases) break;
      cut_id = queue_block(2);
      distance = distances[n];
      length = lengths[n];

      // Reset in cycle distance of the cut block, for length cycles. Slot 0
      // refills from that block's first cycle, so that the reset also cuts
      // a fill.
      refilling = 1'b0;
      do begin
        @(posedge clk);
        #(clk_period_ns * 0.3);
        if (block_started[cut_id] && !refilling) begin
          refilling = 1'b1;
          fork
            fill_slot_rows(0);
          join_none
        end
      end while (!block_started[cut_id] || cycle < block_start[cut_id] + distance);
      fill_abort = 1'b1;
      rst_n = 1'b0;
      reset_model_config();

      // Present a curve write at the last edge in reset, which must be lost
      reset_edges = length + (test_mode ? 0 : 2);
      ignored_point = $urandom_range(USED_POINTS - 1);
      for (int e = 1; e <= reset_edges; e++) begin
        if (e == reset_edges) begin
          cfg_valid = 1'b1;
          cfg_addr = 6'(ignored_point);
          cfg_data = 16'(config_curve[ignored_point] ^ 'h5A);
        end
        @(posedge clk);
        #(clk_period_ns * 0.3);
        cfg_valid = 1'b0;
        if (e == length) rst_n = 1'b1;
      end
      wait fork;

      $display("ref_reset_sweep_tb: case %0d: %0d-cycle reset in cycle %0d of block %0d, %s; blocks %0d and %0d gave %0d and %0d results",
               n, length, distance, cut_id, reconfigure ? "configured" : "reset values", first_id, second_id,
               block_results[first_id], block_results[second_id]);
      if (block_results[first_id] != PIXELS)
        fail($sformatf("block %0d gave %0d of %0d results before the reset", first_id, block_results[first_id], PIXELS));
      if (block_results[cut_id] != 0)
        fail($sformatf("block %0d, dropped by the reset, gave %0d results", cut_id, block_results[cut_id]));
      if (cycle >= WATCHDOG_CYCLES) break;
    end

    // Wait for the blocks after the last reset
    while (blocks_started < blocks_queued && cycle < WATCHDOG_CYCLES) @(posedge clk);
    repeat (LATENCY + PIXELS + 4) @(posedge clk);
    $display("ref_reset_sweep_tb: after the last reset, blocks %0d and %0d gave %0d and %0d results", first_id, second_id,
             block_results[first_id], block_results[second_id]);
    if (block_results[first_id] != PIXELS || block_results[second_id] != PIXELS)
      fail("the blocks after the last reset did not give every result");

    $display("ref_reset_sweep_tb: %0d resets, %0d blocks, %0d cycles", cases, blocks_started, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d blocks started after %0d cycles", blocks_started, blocks_queued, cycle));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

endmodule

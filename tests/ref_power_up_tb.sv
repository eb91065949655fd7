// Partition power-up testbench
`timescale 1ns / 1ps

module ref_power_up_tb;

  import tnr_model_pkg::*;

  localparam int LATENCY = tnr_pkg::REF_LATENCY;
  localparam int LUMA_LEAD = 6;
  localparam int PIXELS = 256;
  localparam int ROWS = 17;
  localparam int ROW_BYTES = 45;
  localparam int BLOCKS = 2;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 20000;

  // Run options
  real clk_period_ns = 6.667;
  int unsigned seed = 1;

  // Take the bypass from the plusargs before time zero
  // With test_mode high from the start, the partition's clears follow rst_n,
  // which is low from the start, so no clear sees an edge.
  logic test_mode = $test$plusargs("bypass");

  // Clock
  logic clk = 1'b0;

  always #(clk_period_ns / 2.0) clk = ~clk;

  // Design ports, with rst_n and pix_run low from the start as the top holds them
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
  logic         pix_run = 1'b0;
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
    if (errors <= 20) $error("ref_power_up_tb: %s", message);
  endfunction

  // Slot contents and expected results
  // Every variable that the checks read has an initial value, since a run
  // from a random start draws the bench's own variables too.
  bit [7:0] slot_bytes [BLOCKS][ROWS][ROW_BYTES];
  int block_luma [BLOCKS][PIXELS];
  int expected_w [BLOCKS][PIXELS];
  int expected_y [BLOCKS][PIXELS];
  int expected_c [BLOCKS][PIXELS];
  longint block_start [BLOCKS] = '{default: 0};
  bit block_started [BLOCKS] = '{default: 1'b0};
  int block_results [BLOCKS] = '{default: 0};
  int blocks_done = 0;
  int credits = 2;

  // Run the model on block id, with its slot's rows as lines 0 to 16 of an
  // 18 x 17 picture and no shift or phase
  function automatic void model_block(int id);
    frame_config_t frame;

    frame = reset_config();
    frame.width = 18;
    frame.height = 17;
    frame.stride = 64;
    memory_origin = 0;
    for (int i = 0; i < ROWS; i++)
      for (int b = 0; b < ROW_BYTES; b++) memory[i * 64 + b] = slot_bytes[id][i][b];
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) current_luma[i][j] = block_luma[id][16 * i + j];
    partition_block(frame, 0, 0, 0, 64'd0);
  endfunction

  // Take current luma near the reference, so that weights stay high
  function automatic void plan_block(int id);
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

  // Send the 17 rows of a slot, each at a random byte offset
  task automatic fill_slot_rows(int slot);
    logic [767:0] row_data;
    int offset;
    int beats;

    for (int i = 0; i < ROWS; i++) begin
      for (int b = 0; b < ROW_BYTES; b++) slot_bytes[slot][i][b] = 8'($urandom);
      offset = $urandom_range(31);
      beats = (offset <= 19) ? 2 : 3;
      for (int w = 0; w < 24; w++) row_data[32 * w +: 32] = $urandom;
      for (int b = 0; b < ROW_BYTES; b++) row_data[8 * (offset + b) +: 8] = slot_bytes[slot][i][b];

      while (credits == 0) @(posedge clk);
      credits--;
      for (int beat = 0; beat < beats; beat++) begin
        @(posedge clk);
        #(clk_period_ns * 0.1);
        fill_valid = 1'b1;
        fill_data = row_data[256 * beat +: 256];
        fill_first = beat == 0;
        fill_last = beat == beats - 1;
        fill_offset = 5'(offset);
        fill_row = 5'(i);
        fill_slot = 2'(slot);
        fill_shift = 6'd0;
        fill_frac = 2'd0;
      end
      @(posedge clk);
      #(clk_period_ns * 0.1);
      fill_valid = 1'b0;
    end
  endtask

  // Check the control outputs and results at every edge
  // After the first two edges of the reset, res_valid, fill_credit and
  // stat_slot_full are low until the partition is released, and res_valid
  // is high exactly in the cycles of each block's results.
  longint cycle = 0;
  longint run_count = 0;

  always @(posedge clk) begin
    longint index;
    bit expect_valid;
    int id;
    int pixel;

    cycle++;
    index = run_count;
    if (pix_run) run_count++;

    if (!rst_n && cycle > 2) begin
      if (res_valid !== 1'b0 || fill_credit !== 1'b0 || stat_slot_full !== 3'b000)
        fail($sformatf("in reset, cycle %0d: res_valid %b fill_credit %b stat_slot_full %b", cycle, res_valid,
                       fill_credit, stat_slot_full));
    end

    if (rst_n && pix_run) begin
      expect_valid = 1'b0;
      id = 0;
      pixel = 0;
      for (int b = 0; b < BLOCKS; b++)
        if (block_started[b] && index >= block_start[b] + LATENCY && index < block_start[b] + LATENCY + PIXELS) begin
          expect_valid = 1'b1;
          id = b;
          pixel = int'(index - block_start[b]) - LATENCY;
        end
      if (res_valid !== expect_valid) begin
        fail($sformatf("res_valid %b in running cycle %0d, expected %b", res_valid, index, expect_valid));
      end else if (expect_valid) begin
        if (res_w !== 8'(expected_w[id][pixel]) || res_y !== 18'(expected_y[id][pixel]) ||
            res_c !== 18'(expected_c[id][pixel]))
          fail($sformatf("block %0d pixel (%0d, %0d): res_w %0d res_y %0d res_c %0d, expected %0d %0d %0d", id,
                         pixel / 16, pixel % 16, res_w, res_y, res_c, expected_w[id][pixel], expected_y[id][pixel],
                         expected_c[id][pixel]));
        block_results[id]++;
        if (pixel == PIXELS - 1) begin
          $display("ref_power_up_tb: block %0d done in cycle %0d, %0d results", id, cycle, block_results[id]);
          blocks_done++;
        end
      end
    end

    // Count credits only once the reset has acted
    if (rst_n && fill_credit === 1'b1) credits++;
  end

  // Drive pix_start and the block's luma shortly after each edge
  task automatic run_block(int id);
    @(posedge clk);
    #(clk_period_ns * 0.1);
    block_start[id] = run_count;
    block_started[id] = 1'b1;
    pix_start = 1'b1;
    pix_slot = 2'(id);
    pix_last_row = 4'd15;
    $display("ref_power_up_tb: block %0d starts on slot %0d in cycle %0d", id, id, cycle);
    for (int n = 1; n < LUMA_LEAD + PIXELS; n++) begin
      @(posedge clk);
      #(clk_period_ns * 0.1);
      pix_start = 1'b0;
      pix_y = n >= LUMA_LEAD ? 10'(block_luma[id][n - LUMA_LEAD]) : 10'($urandom_range(1023));
    end
    @(posedge clk);
    #(clk_period_ns * 0.1);
    pix_y = 10'($urandom_range(1023));
  endtask

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d of %0d blocks done after %0d cycles", blocks_done, BLOCKS, cycle));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

  // Main
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    allocate_memory();
    $display("ref_power_up_tb: seed %0d, test_mode %b, reset held from time zero", seed, test_mode);

    // Reset from power-up, then release with pix_run still low
    repeat (RESET_CYCLES) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Run idle, then fill both slots and filter one block on each, with an
    // idle stretch between and after them
    #(clk_period_ns * 0.1);
    pix_run = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    for (int id = 0; id < BLOCKS; id++) begin
      fill_slot_rows(id);
      while (stat_slot_full[id] !== 1'b1) @(posedge clk);
      plan_block(id);
      run_block(id);
      repeat (LATENCY + IDLE_CYCLES) @(posedge clk);
    end

    if (blocks_done != BLOCKS) fail($sformatf("%0d of %0d blocks done", blocks_done, BLOCKS));
    $display("ref_power_up_tb: %0d blocks, %0d cycles", blocks_done, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

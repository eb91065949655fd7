// Partition stall testbench
`timescale 1ns / 1ps

module ref_stall_tb;

  import tnr_model_pkg::*;

  localparam int LATENCY = tnr_pkg::REF_LATENCY;
  localparam int LUMA_LEAD = 6;
  localparam int PIXELS = 256;
  localparam int ROWS = 17;
  localparam int ROW_BYTES = 45;
  localparam int SLOTS = 3;
  localparam int CREDITS = 2;
  localparam int BLOCKS = 12;
  localparam int LONG_STALL = 7;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Pixel p is addressed in running cycle start + p + 1 and read from the
  // banks at the end of cycle start + p + 2, whose data registers take its
  // words at the end of the next running cycle
  localparam int READ_CYCLE = 2;

  // Stall points: first and last pixel of the block and of rows, with
  // every pair of row and column parity
  localparam int POINTS = 11;
  localparam int STALL_PIXELS [POINTS] = '{0, 1, 15, 16, 17, 31, 128, 129, 240, 254, 255};

  // Column shifts of the slots, the clamped edges among them
  localparam int SHIFTS [6] = '{-17, -1, 0, 5, 16, 17};

  // Phases of the last four blocks
  localparam int PHASE_ORDER [4] = '{3, 0, 2, 1};

  // Run options
  real clk_period_ns = 6.667;
  int unsigned seed = 1;
  int first_phase = 0;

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
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // Failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("ref_stall_tb: %s", message);
  endfunction

  // Slot contents and configuration as the partition should hold them
  bit [7:0] slot_bytes [SLOTS][ROWS][ROW_BYTES];
  int slot_shift [SLOTS];
  int config_curve [CURVE_POINTS];
  int config_clip = 'h3FF;
  int config_noise = 'h100;

  // Blocks
  int block_slot [BLOCKS];
  int block_phase [BLOCKS];
  int block_last [BLOCKS];
  int block_stall [BLOCKS];
  int block_luma [BLOCKS][PIXELS];
  int expected_w [BLOCKS][PIXELS];
  int expected_y [BLOCKS][PIXELS];
  int expected_c [BLOCKS][PIXELS];
  longint block_start [BLOCKS];
  bit block_started [BLOCKS];
  int block_results [BLOCKS];
  int block_reads [BLOCKS];
  int blocks_queued = 0;
  int blocks_started = 0;
  int blocks_done = 0;

  // Pipeline state: every clk edge, and the cycles with pix_run high
  longint cycle = 0;
  longint run_count = 0;
  longint next_start_earliest = 0;
  int stall_plan [longint];
  longint stalled_before = -1;
  int stall_left = 0;
  int stalled_cycles = 0;
  int credits = CREDITS;
  bit checking = 1'b0;
  bit previous_stall = 1'b0;
  logic [44:0] previous_result = '0;
  longint reads = 0;
  longint read_cycles = 0;

  // Banks that pixel p reads at phase {fy, fx}
  function automatic logic [3:0] banks_needed(int pixel, int phase);
    logic [3:0] banks;
    logic [1:0] tap;

    for (int bank = 0; bank < 4; bank++) begin
      tap = 2'(bank) ^ {pixel[4], pixel[0]};
      banks[bank] = (!tap[0] || phase[0]) && (!tap[1] || phase[1]);
    end
    return banks;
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
    vx = 2 * slot_shift[slot] + (block_phase[id] & 1);
    vy = 2 * (last - 16) + ((block_phase[id] >> 1) & 1);
    vectors = '0;
    vectors[7:0] = vx[7:0];
    vectors[15:8] = vy[7:0];
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) current_luma[i][j] = block_luma[id][16 * i + j];
    partition_block(frame, 0, 0, 1, vectors);
  endfunction

  // Take current luma near the interpolated reference, so that weights stay
  // high and every interpolation error shows in res_y and res_c
  function automatic void plan_block(int id);
    int spread;

    for (int p = 0; p < PIXELS; p++) block_luma[id][p] = 0;
    model_block(id);
    spread = (id % 3 == 0) ? 0 : 40;
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++)
        block_luma[id][16 * i + j] = clamp(interpolated_luma[i][j] + int'($urandom_range(2 * spread)) - spread, 0, 1023);
    model_block(id);
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 16; j++) begin
        expected_w[id][16 * i + j] = partition_weight[0][i][j];
        expected_y[id][16 * i + j] = partition_luma[0][i][j];
        expected_c[id][16 * i + j] = partition_chroma[0][i][j];
      end
  endfunction

  // Stall before running cycles start + p + 1 to start + p + 4 of every
  // stall point: before the address, before and after the read, and after
  // the data registers take the words
  function automatic void plan_stalls(int id);
    for (int n = 0; n < POINTS; n++)
      for (int offset = 1; offset <= 4; offset++)
        stall_plan[block_start[id] + STALL_PIXELS[n] + offset] = block_stall[id];
  endfunction

  // Read enables, sampled in the middle of each cycle, where the
  // simulators agree on them
  logic [3:0] read_at_last_run = '0;
  logic [3:0] load_expected = '0;
  logic [3:0][29:0] read_words;

  // A netlist (GATE_LEVEL) has no read_enable or neighbourhood bus, so
  // take the enables at the macros' B_MEN pins there and leave out the
  // checks of the read registers
  logic [3:0] read_enable;

`ifdef GATE_LEVEL
  assign read_enable = {dut.\g_bank[3].u_sram.u_macro .B_MEN, dut.\g_bank[2].u_sram.u_macro .B_MEN,
                        dut.\g_bank[1].u_sram.u_macro .B_MEN, dut.\g_bank[0].u_sram.u_macro .B_MEN};
`else
  assign read_enable = dut.read_enable;
`endif

  always @(negedge clk) begin
    logic [3:0] banks;
    logic [3:0] read_now;
    int pixel;

    read_now = read_enable;
`ifndef GATE_LEVEL
    for (int bank = 0; bank < 4; bank++) read_words[bank] = dut.neighbourhood[bank];
`endif
    if (!rst_n) begin
      read_at_last_run = '0;
      load_expected = '0;
    end else if (checking) begin
      // No read port is enabled while pix_run is low
      if (!pix_run && read_now !== 4'b0000)
        fail($sformatf("B_MEN %b with pix_run low in cycle %0d", read_now, cycle));

      // Read exactly the banks of the pixel's phase
      if (pix_run) begin
        banks = 4'b0000;
        for (int b = 0; b < BLOCKS; b++) begin
          pixel = int'(run_count - block_start[b]) - READ_CYCLE;
          if (block_started[b] && pixel >= 0 && pixel < PIXELS) begin
            banks = banks_needed(pixel, block_phase[b]);
            block_reads[b] += $countones(read_now);
          end
        end
        if (read_now !== banks)
          fail($sformatf("banks %b read in running cycle %0d, expected %b", read_now, run_count, banks));
        if (banks != 4'b0000) begin
          reads += $countones(read_now);
          read_cycles++;
        end
      end

      // Data registers load at the next edge only if their bank was read at
      // the last running edge
      load_expected = pix_run ? read_at_last_run : 4'b0000;
      if (pix_run) read_at_last_run = read_now;
    end
  end

  // Check the results of the cycle that each edge ends and drive the next
  always @(posedge clk) begin
    bit run;
    longint index;
    logic [44:0] result;
    int pixel;
    bit expect_valid;
    int id;
    longint next_index;
    logic next_run;
    logic next_start;
    logic [1:0] next_slot;
    logic [3:0] next_last_row;
    logic [9:0] next_y;

    run = pix_run;
    cycle++;
    index = run_count;
    if (run) run_count++;

    if (rst_n && checking) begin
      // Results in running cycle start + REF_LATENCY + p
      result = {res_valid, res_y, res_c, res_w};
      if (run) begin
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
            fail($sformatf("block %0d pixel (%0d, %0d) at phase %0d: res_w %0d res_y %0d res_c %0d, expected %0d %0d %0d",
                           id, pixel / 16, pixel % 16, block_phase[id], res_w, res_y, res_c, expected_w[id][pixel],
                           expected_y[id][pixel], expected_c[id][pixel]));
          block_results[id]++;
          if (pixel == PIXELS - 1) begin
            $display("ref_stall_tb: block %0d done: %0d results, %0d bank reads", id, block_results[id],
                     block_reads[id]);
            blocks_done++;
          end
        end
      end

      // Results hold through a stall
      if (previous_stall && result !== previous_result)
        fail($sformatf("res_* changed after a cycle with pix_run low in cycle %0d", cycle));
      previous_result = result;
      previous_stall = !run;
    end

    // Credits come back one per row
    if (fill_credit === 1'b1) credits++;

    // Drive the pixel side: stalls as planned and block starts back to back
    next_index = run_count;
    next_start = 1'b0;
    next_slot = pix_slot;
    next_last_row = pix_last_row;
    next_y = pix_y;

    if (!rst_n || !checking) begin
      next_run = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      next_run = 1'b0;
    end else if (stall_plan.exists(next_index) && stalled_before != next_index) begin
      stall_left = stall_plan[next_index] - 1;
      stalled_before = next_index;
      next_run = 1'b0;
    end else begin
      next_run = 1'b1;
    end
    if (!next_run) stalled_cycles++;

    if (next_run && checking) begin
      if (blocks_started < blocks_queued && next_index >= next_start_earliest) begin
        block_start[blocks_started] = next_index;
        block_started[blocks_started] = 1'b1;
        plan_stalls(blocks_started);
        next_start = 1'b1;
        next_slot = 2'(block_slot[blocks_started]);
        next_last_row = 4'(block_last[blocks_started]);
        next_start_earliest = next_index + PIXELS;
        $display("ref_stall_tb: block %0d starts on slot %0d, phase (fy %0d, fx %0d), stalls of %0d cycles",
                 blocks_started, block_slot[blocks_started], block_phase[blocks_started] >> 1,
                 block_phase[blocks_started] & 1, block_stall[blocks_started]);
        blocks_started++;
      end
      next_y = 10'($urandom_range(1023));
      for (int b = 0; b < BLOCKS; b++) begin
        pixel = int'(next_index - block_start[b]) - LUMA_LEAD;
        if (block_started[b] && pixel >= 0 && pixel < PIXELS) next_y = 10'(block_luma[b][pixel]);
      end
    end

    // Drive shortly after the edge, as the top's registers would
    #(clk_period_ns * 0.1);
    pix_run = next_run;
    pix_start = next_start;
    pix_slot = next_slot;
    pix_last_row = next_last_row;
    pix_y = next_y;
  end

  // Read data registers: each takes a clock edge exactly after its bank was
  // read at the last running edge, and holds otherwise
`ifndef GATE_LEVEL
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always @(posedge clk) begin
      #(clk_period_ns * 0.25);
      if (checking && rst_n) begin
        if (dut.u_read.g_bank[bank].data_clk !== load_expected[bank])
          fail($sformatf("bank %0d read register clock %b in cycle %0d, expected %b", bank,
                         dut.u_read.g_bank[bank].data_clk, cycle, load_expected[bank]));
        if (!load_expected[bank] && dut.neighbourhood[bank] !== read_words[bank])
          fail($sformatf("bank %0d read register changed in cycle %0d with no read", bank, cycle));
      end
    end
  end
`endif

  // Unknowns at the ports of a netlist that starts from X: the valid and
  // the control outputs in every cycle after reset, the results whenever
  // res_valid is high. scan_out is left out, since it follows the last flop
  // of a chain, which can hold data that has no reset.
`ifdef GATE_LEVEL
  longint known_cycles = 0;
  longint valid_cycles = 0;
  longint known_results = 0;
  int unknowns = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      known_cycles++;
      if ($isunknown({res_valid, fill_credit, stat_slot_full})) begin
        unknowns++;
        fail($sformatf("UNKNOWN control output in cycle %0d: res_valid %b fill_credit %b stat_slot_full %b", cycle,
                       res_valid, fill_credit, stat_slot_full));
      end
      if (res_valid === 1'b1) begin
        valid_cycles++;
        if (pix_run) known_results++;
        if ($isunknown({res_y, res_c, res_w})) begin
          unknowns++;
          fail($sformatf("UNKNOWN result with res_valid high in cycle %0d: res_y %h res_c %h res_w %h", cycle, res_y,
                         res_c, res_w));
        end
      end
    end
  end
`endif

  // Write one configuration register
  task automatic write_config(int address, int data);
    @(posedge clk);
    #(clk_period_ns * 0.1);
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

  // Send the 17 rows of a slot, each at a random byte offset
  task automatic fill_slot_rows(int slot, int shift, int phase);
    logic [767:0] row_data;
    int offset;
    int beats;

    slot_shift[slot] = shift;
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
        fill_shift = 6'(shift);
        fill_frac = 2'(phase);
      end
      @(posedge clk);
      #(clk_period_ns * 0.1);
      fill_valid = 1'b0;
    end
  endtask

  // Main
  initial begin
    int id;
    longint waited;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("first_phase=%d", first_phase));
    void'($urandom(seed));
    allocate_memory();
    for (int k = 0; k < CURVE_POINTS; k++) config_curve[k] = (255 - 8 * k > 0) ? 255 - 8 * k : 0;
    $display("ref_stall_tb: seed %0d, %0d blocks, stalls at %0d pixels", seed, BLOCKS, POINTS);

    // Phases in turn from +first_phase with one-cycle stalls, then with
    // long ones, then in another order with stalls of random length
    for (int n = 0; n < BLOCKS; n++) begin
      block_slot[n] = n % SLOTS;
      block_phase[n] = (n < 8) ? (n + first_phase) % 4 : PHASE_ORDER[n % 4];
      block_stall[n] = (n < 4) ? 1 : (n < 8) ? LONG_STALL : $urandom_range(2, 9);
      block_last[n] = (n % 5 == 4) ? $urandom_range(14) : 15;
    end

    repeat (10) @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;

    $display("ref_stall_tb: configuration");
    write_config(tnr_pkg::CFG_CLIP_LEVEL, 600);
    write_config(tnr_pkg::CFG_NOISE_SCALE, 'h00C0);
    write_config(0, 250);
    write_config(3, 200);

    // Three blocks back to back on the three slots, then the next three
    for (int group = 0; group < BLOCKS / SLOTS; group++) begin
      for (int k = 0; k < SLOTS; k++) begin
        id = SLOTS * group + k;
        fill_slot_rows(block_slot[id], SHIFTS[$urandom_range(5)], block_phase[id]);
      end
      waited = 0;
      while (stat_slot_full !== 3'b111 && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (stat_slot_full !== 3'b111) fail($sformatf("slots not full after the fill: %b", stat_slot_full));
      for (int k = 0; k < SLOTS; k++) begin
        id = SLOTS * group + k;
        plan_block(id);
        blocks_queued++;
      end
      while (blocks_done < blocks_queued && cycle < WATCHDOG_CYCLES) @(posedge clk);
      if (cycle >= WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: %0d of %0d blocks done after %0d cycles", blocks_done, blocks_queued, cycle));
        break;
      end
    end

    repeat (40) @(posedge clk);
    $display("ref_stall_tb: %0d blocks, %0d cycles, %0d of them stalled, %0.2f banks read per pixel", blocks_done,
             cycle, stalled_cycles, real'(reads) / real'(read_cycles));
`ifdef GATE_LEVEL
    $display("ref_stall_tb: unknown check: %0d cycles after reset, %0d with res_valid high (%0d results), %0d unknown",
             known_cycles, valid_cycles, known_results, unknowns);
`endif
    if (errors == 0) $display("STALL BENCH PASS");
    else $display("STALL BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

// Reference partition

module tnr_ref #(
  parameter int WINDOW_WIDTH = tnr_pkg::WINDOW_WIDTH,
  parameter int WINDOW_HEIGHT = tnr_pkg::WINDOW_HEIGHT
) (
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         fill_first,
  input  logic         fill_last,
  input  logic [4:0]   fill_offset,
  input  logic [4:0]   fill_row,
  input  logic [1:0]   fill_slot,
  input  logic [5:0]   fill_shift,
  input  logic [1:0]   fill_frac,
  output logic         fill_credit,

  input  logic         pix_run,
  input  logic         pix_start,
  input  logic [1:0]   pix_slot,
  input  logic [3:0]   pix_last_row,
  input  logic [9:0]   pix_y,

  output logic         res_valid,
  output logic [17:0]  res_y,
  output logic [17:0]  res_c,
  output logic [7:0]   res_w,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  output logic [2:0]   stat_slot_full,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // Pipeline depth, in cycles of pix_run from pix_start at the ports
  localparam int RADIUS_X = (WINDOW_WIDTH - 1) / 2;
  localparam int RADIUS_Y = (WINDOW_HEIGHT - 1) / 2;
  localparam int REF_LATENCY = 15 + 16 * RADIUS_Y + RADIUS_X;
  localparam int LOOKAHEAD = 16 * RADIUS_Y + RADIUS_X;
  localparam int LUMA_CYCLE = 7;
  localparam int RESIDUAL_CYCLE = LUMA_CYCLE + 1;
  localparam int SUM_CYCLE = RESIDUAL_CYCLE + LOOKAHEAD + 2;
  localparam int WEIGHT_CYCLE = SUM_CYCLE + 4;
  localparam int OUTPUT_CYCLE = WEIGHT_CYCLE + 1;

  if (OUTPUT_CYCLE != REF_LATENCY) begin : g_latency_check
    $fatal(1, "tnr_ref: pipeline gives %0d cycles, REF_LATENCY is %0d", OUTPUT_CYCLE, REF_LATENCY);
  end

  if (WINDOW_WIDTH == tnr_pkg::WINDOW_WIDTH && WINDOW_HEIGHT == tnr_pkg::WINDOW_HEIGHT && REF_LATENCY != tnr_pkg::REF_LATENCY) begin : g_package_check
    $fatal(1, "tnr_ref: REF_LATENCY differs from tnr_pkg");
  end

  if (WINDOW_WIDTH % 2 == 0 || WINDOW_HEIGHT % 2 == 0 || WINDOW_WIDTH * WINDOW_HEIGHT > 15) begin : g_window_check
    $fatal(1, "tnr_ref: window %0dx%0d is not odd or does not fit the 14-bit sum", WINDOW_WIDTH, WINDOW_HEIGHT);
  end

  // Reset release
  // verilator lint_off SYNCASYNCNET
  logic reset_n;
  // verilator lint_on SYNCASYNCNET

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // Fill and configuration input registers
  logic         fill_valid_q;
  logic         fill_clk;
  logic [255:0] fill_data_q;
  logic         fill_first_q;
  logic         fill_last_q;
  logic [4:0]   fill_offset_q;
  logic [4:0]   fill_row_q;
  logic [1:0]   fill_slot_q;
  logic [5:0]   fill_shift_q;
  logic [1:0]   fill_frac_q;
  logic         cfg_valid_q;
  logic [5:0]   cfg_addr_q;
  logic [15:0]  cfg_data_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      cfg_valid_q <= cfg_valid;
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_data;
    fill_first_q <= fill_first;
    fill_last_q <= fill_last;
    fill_offset_q <= fill_offset;
    fill_row_q <= fill_row;
    fill_slot_q <= fill_slot;
    fill_shift_q <= fill_shift;
    fill_frac_q <= fill_frac;
  end

  // Take the address and data only with a write, which ref_config reads
  // alone through cfg_valid_q
  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
  end

  // Pixel input registers and the start delay line, all on pix_run
  logic                     pixel_clk;
  logic                     start_q;
  logic [1:0]               slot_q;
  logic [3:0]               last_row_q;
  logic [9:0]               pix_y_q;
  logic [OUTPUT_CYCLE-8:1]  start_line;

  // Open in reset, as in the pipeline modules
  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pix_run || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge reset_n) begin
    if (!reset_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= pix_start;
    end
  end

  always_ff @(posedge pixel_clk) begin
    slot_q <= pix_slot;
    last_row_q <= pix_last_row;
    pix_y_q <= pix_y;
  end

  // Tap k of the line shows the start in cycle k + 1
  ref_start_line #(
    .DEPTH (OUTPUT_CYCLE - 8)
  ) u_start_line (
    .clk     (pixel_clk),
    .rst_n   (reset_n),
    .start   (start_q),
    .delayed (start_line)
  );

  // Configuration
  logic [32:0][7:0] curve;
  logic [9:0]       clip_level;
  logic [15:0]      noise_scale;

  ref_config u_config (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .cfg_valid   (cfg_valid_q),
    .cfg_addr    (cfg_addr_q),
    .cfg_data    (cfg_data_q),
    .curve       (curve),
    .clip_level  (clip_level),
    .noise_scale (noise_scale)
  );

  // Fill through port A
  logic [2:0][1:0]  frac_table;
  logic [3:0]       write_enable;
  logic [3:0][7:0]  write_address;
  logic [3:0][29:0] write_data;

  ref_fill u_fill (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_valid_q),
    .fill_data    (fill_data_q),
    .fill_first   (fill_first_q),
    .fill_last    (fill_last_q),
    .fill_offset  (fill_offset_q),
    .fill_row     (fill_row_q),
    .fill_slot    (fill_slot_q),
    .fill_shift   (fill_shift_q),
    .fill_frac    (fill_frac_q),
    .fill_credit  (fill_credit),
    .block_start  (start_q),
    .block_slot   (slot_q),
    .slot_full    (stat_slot_full),
    .frac_table   (frac_table),
    .bank_enable  (write_enable),
    .bank_address (write_address),
    .bank_data    (write_data)
  );

  // Read through port B
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0][29:0] read_data;
  logic [3:0][29:0] neighbourhood;
  logic [1:0]       parity;
  logic [1:0]       phase;

  ref_read u_read (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .pix_run       (pix_run),
    .block_start   (start_q),
    .block_slot    (slot_q),
    .frac_table    (frac_table),
    .bank_enable   (read_enable),
    .bank_address  (read_address),
    .bank_data     (read_data),
    .neighbourhood (neighbourhood),
    .parity        (parity),
    .phase         (phase)
  );

  // Banks by {row[0], column[0]}
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] port_a_data;
    logic [31:0] port_b_data;
    // verilator lint_on UNUSEDSIGNAL

    sram_2p_256x32 u_sram (
      .clk          (clk),
      .a_enable     (write_enable[bank]),
      .a_write      (1'b1),
      .a_address    (write_address[bank]),
      .a_write_data ({2'b00, write_data[bank]}),
      .a_read_data  (port_a_data),
      .b_enable     (read_enable[bank]),
      .b_write      (1'b0),
      .b_address    (read_address[bank]),
      .b_write_data (32'd0),
      .b_read_data  (port_b_data)
    );

    assign read_data[bank] = port_b_data[29:0];
  end

  // Interpolation
  logic [9:0] luma;
  logic [9:0] chroma;

  ref_interp u_interp (
    .clk           (clk),
    .scan_en       (scan_en),
    .pix_run       (pix_run),
    .neighbourhood (neighbourhood),
    .parity        (parity),
    .phase         (phase),
    .luma          (luma),
    .chroma        (chroma)
  );

  // Residual window
  logic        sum_valid;
  logic [13:0] window_sum;

  ref_residual #(
    .WINDOW_WIDTH  (WINDOW_WIDTH),
    .WINDOW_HEIGHT (WINDOW_HEIGHT)
  ) u_residual (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .pix_run        (pix_run),
    .block_start    (start_q),
    .block_last_row (last_row_q),
    .start_rows     (start_line[RESIDUAL_CYCLE - 2]),
    .start_columns  (start_line[RESIDUAL_CYCLE - 2 + 16 * RADIUS_Y]),
    .start_sum      (start_line[SUM_CYCLE - 3]),
    .luma           (luma),
    .current_luma   (pix_y_q),
    .clip_level     (clip_level),
    .sum_valid      (sum_valid),
    .window_sum     (window_sum)
  );

  // Weight
  logic       weight_valid;
  logic [7:0] weight;

  ref_weight u_weight (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .pix_run      (pix_run),
    .sum_valid    (sum_valid),
    .window_sum   (window_sum),
    .noise_scale  (noise_scale),
    .curve        (curve),
    .weight_valid (weight_valid),
    .weight       (weight)
  );

  // Results
  ref_output #(
    .DELAY (WEIGHT_CYCLE - LUMA_CYCLE)
  ) u_output (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .pix_run      (pix_run),
    .luma         (luma),
    .chroma       (chroma),
    .weight_valid (weight_valid),
    .weight       (weight),
    .res_valid    (res_valid),
    .res_y        (res_y),
    .res_c        (res_c),
    .res_w        (res_w)
  );

  // Results follow pix_start by REF_LATENCY cycles of pix_run, counted on the
  // gated clock, which also runs in reset. A reset drops the blocks in the
  // pipeline, so each check starts only once the reset has been high at each
  // of the last REF_LATENCY edges. held_N covers the last N edges, and a
  // window of CHECK_WINDOW edges with a copy CHECK_SHIFT edges older covers
  // REF_LATENCY exactly.
  localparam int CHECK_WINDOW = REF_LATENCY >= 64 ? 64 : REF_LATENCY >= 32 ? 32 : REF_LATENCY >= 16 ? 16 : 8;
  localparam int CHECK_SHIFT = REF_LATENCY - CHECK_WINDOW;

  // verilator lint_off TICKCOUNT
  let held_1 = $past(reset_n, 1);
  let held_2 = held_1 && $past(held_1, 1);
  let held_4 = held_2 && $past(held_2, 2);
  let held_8 = held_4 && $past(held_4, 4);
  let held_16 = held_8 && $past(held_8, 8);
  let held_32 = held_16 && $past(held_16, 16);
  let held_64 = held_32 && $past(held_32, 32);
  let held_window = CHECK_WINDOW == 64 ? held_64 : CHECK_WINDOW == 32 ? held_32 : CHECK_WINDOW == 16 ? held_16 : held_8;
  let settled = held_window && (CHECK_SHIFT == 0 || $past(held_window, CHECK_SHIFT > 0 ? CHECK_SHIFT : 1));

  assert property (@(posedge pixel_clk) disable iff (!reset_n)
    settled && $past(pix_start, REF_LATENCY) |-> res_valid);

  assert property (@(posedge pixel_clk) disable iff (!reset_n)
    settled && $rose(res_valid) |-> $past(pix_start, REF_LATENCY));
  // verilator lint_on TICKCOUNT

  // The slot rule keeps the two ports of a bank on different words
  for (genvar bank = 0; bank < 4; bank++) begin : g_port_check
    assert property (@(posedge clk) disable iff (!reset_n)
      !(write_enable[bank] && read_enable[bank] && write_address[bank] == read_address[bank]));
  end

endmodule

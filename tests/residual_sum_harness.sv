// Residual window as the partition drives it

module residual_sum_harness #(
  parameter int WINDOW_WIDTH = tnr_pkg::WINDOW_WIDTH,
  parameter int WINDOW_HEIGHT = tnr_pkg::WINDOW_HEIGHT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_run,
  input  logic        pix_start,
  input  logic [3:0]  pix_last_row,
  input  logic [9:0]  luma,
  input  logic [9:0]  current_luma,
  input  logic [9:0]  clip_level,
  output logic        sum_valid,
  output logic [13:0] window_sum
);

  // Cycles of the partition's pipeline, as tnr_ref counts them
  localparam int RADIUS_X = (WINDOW_WIDTH - 1) / 2;
  localparam int RADIUS_Y = (WINDOW_HEIGHT - 1) / 2;
  localparam int LOOKAHEAD = 16 * RADIUS_Y + RADIUS_X;
  localparam int LUMA_CYCLE = 7;
  localparam int RESIDUAL_CYCLE = LUMA_CYCLE + 1;
  localparam int SUM_CYCLE = RESIDUAL_CYCLE + LOOKAHEAD + 2;
  localparam int OUTPUT_CYCLE = SUM_CYCLE + 5;

  // Stop where the partition's latency has moved, since its starts may then have moved too
  if (OUTPUT_CYCLE != tnr_pkg::REF_LATENCY) begin : g_latency_check
    $fatal(1, "residual_sum_harness: pipeline gives %0d cycles, REF_LATENCY is %0d", OUTPUT_CYCLE,
           tnr_pkg::REF_LATENCY);
  end

  // Start register and start line on the pixel clock, as in tnr_ref
  logic                    pixel_clk;
  logic                    start_q;
  logic [OUTPUT_CYCLE-8:1] start_line;

  clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pix_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= pix_start;
    end
  end

  ref_start_line #(
    .DEPTH (OUTPUT_CYCLE - 8)
  ) u_start_line (
    .clk     (pixel_clk),
    .rst_n   (rst_n),
    .start   (start_q),
    .delayed (start_line)
  );

  // Take luma, current luma, the clip level and the last row from the inputs
  // in every cycle, which covers whatever the interpolation and the
  // registers of tnr_ref give
  ref_residual #(
    .WINDOW_WIDTH  (WINDOW_WIDTH),
    .WINDOW_HEIGHT (WINDOW_HEIGHT)
  ) u_residual (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pix_run        (pix_run),
    .block_start    (start_q),
    .block_last_row (pix_last_row),
    .start_rows     (start_line[RESIDUAL_CYCLE - 2]),
    .start_columns  (start_line[RESIDUAL_CYCLE - 2 + 16 * RADIUS_Y]),
    .start_sum      (start_line[SUM_CYCLE - 3]),
    .luma           (luma),
    .current_luma   (current_luma),
    .clip_level     (clip_level),
    .sum_valid      (sum_valid),
    .window_sum     (window_sum)
  );

endmodule

// Residual window sum

module ref_residual #(
  parameter int WINDOW_WIDTH = tnr_pkg::WINDOW_WIDTH,
  parameter int WINDOW_HEIGHT = tnr_pkg::WINDOW_HEIGHT
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_run,
  input  logic        block_start,
  input  logic [3:0]  block_last_row,
  input  logic        start_rows,
  input  logic        start_columns,
  input  logic        start_sum,
  input  logic [9:0]  luma,
  input  logic [9:0]  current_luma,
  input  logic [9:0]  clip_level,
  output logic        sum_valid,
  output logic [13:0] window_sum
);

  localparam int RADIUS_X = (WINDOW_WIDTH - 1) / 2;
  localparam int RADIUS_Y = (WINDOW_HEIGHT - 1) / 2;
  localparam int LINE_DEPTH = RADIUS_Y > 0 ? 32 * RADIUS_Y : 16;

  // Keep the gate open in reset: a simulation from a random start that sees no reset edge
  // still clears the reset registers at the clock
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pix_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Clipped absolute difference
  logic [10:0] rise;
  logic [9:0]  fall;
  logic [9:0]  magnitude;
  logic [9:0]  residual;

  assign rise = {1'b0, luma} - {1'b0, current_luma};
  assign fall = current_luma - luma;
  assign magnitude = rise[10] ? fall : rise[9:0];

  always_ff @(posedge run_clk) begin
    residual <= magnitude > clip_level ? clip_level : magnitude;
  end

  // Hold the block's last picture row until its residuals arrive
  logic [3:0] pending_last_row;
  logic [3:0] last_row;

  always_ff @(posedge run_clk) begin
    if (block_start) begin
      pending_last_row <= block_last_row;
    end
    if (start_rows) begin
      last_row <= pending_last_row;
    end
  end

  // Repeat the last picture row below it: such a row takes the entry 16 back
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] row_index;
  // verilator lint_on UNUSEDSIGNAL
  logic       row_active;
  logic [9:0] entry;
  logic [9:0] line [1:LINE_DEPTH];

  ref_position u_row_position (
    .clk    (run_clk),
    .rst_n  (rst_n),
    .start  (start_rows),
    .index  (row_index),
    .active (row_active)
  );

  assign entry = row_active && row_index[7:4] > last_row ? line[16] : residual;

  always_ff @(posedge run_clk) begin
    line[1] <= entry;
    for (int stage = 2; stage <= LINE_DEPTH; stage++) begin
      line[stage] <= line[stage-1];
    end
  end

  // Sum each column over the window rows, clamped to rows 0 to 15
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  column_index;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]  row_value [2 * RADIUS_Y + 1];
  logic [9:0]  row_term;
  logic [11:0] column_total;

  ref_position u_column_position (
    .clk    (run_clk),
    .rst_n  (rst_n),
    .start  (start_columns),
    .index  (column_index),
    // verilator lint_off PINCONNECTEMPTY
    .active ()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_comb begin
    row_value[0] = entry;
    for (int age = 1; age <= 2 * RADIUS_Y; age++) begin
      row_value[age] = line[16 * age];
    end
  end

  always_comb begin
    column_total = 12'd0;
    for (int offset = -RADIUS_Y; offset <= RADIUS_Y; offset++) begin
      row_term = row_value[RADIUS_Y];
      for (int step = 1; step <= RADIUS_Y; step++) begin
        if (offset <= -step && column_index[7:4] >= 4'(step)) begin
          row_term = row_value[RADIUS_Y + step];
        end
        if (offset >= step && column_index[7:4] <= 4'(15 - step)) begin
          row_term = row_value[RADIUS_Y - step];
        end
      end
      column_total = column_total + {2'd0, row_term};
    end
  end

  logic [11:0] column_line [2 * RADIUS_X + 1];

  always_ff @(posedge run_clk) begin
    column_line[0] <= column_total;
    for (int age = 1; age <= 2 * RADIUS_X; age++) begin
      column_line[age] <= column_line[age-1];
    end
  end

  // Sum the window columns, clamped to columns 0 to 15
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]  sum_index;
  // verilator lint_on UNUSEDSIGNAL
  logic        sum_active;
  logic [11:0] column_term;
  logic [13:0] total;

  ref_position u_sum_position (
    .clk    (run_clk),
    .rst_n  (rst_n),
    .start  (start_sum),
    .index  (sum_index),
    .active (sum_active)
  );

  always_comb begin
    total = 14'd0;
    for (int offset = -RADIUS_X; offset <= RADIUS_X; offset++) begin
      column_term = column_line[RADIUS_X];
      for (int step = 1; step <= RADIUS_X; step++) begin
        if (offset <= -step && sum_index[3:0] >= 4'(step)) begin
          column_term = column_line[RADIUS_X + step];
        end
        if (offset >= step && sum_index[3:0] <= 4'(15 - step)) begin
          column_term = column_line[RADIUS_X - step];
        end
      end
      total = total + {2'd0, column_term};
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sum_active;
    end
  end

  always_ff @(posedge run_clk) begin
    window_sum <= total;
  end

endmodule

// Weight from the window sum

module ref_weight (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pix_run,
  input  logic             sum_valid,
  input  logic [13:0]      window_sum,
  input  logic [15:0]      noise_scale,
  input  logic [32:0][7:0] curve,
  output logic             weight_valid,
  output logic [7:0]       weight
);

  // Keep the gate open in reset: a simulation from a random start that sees no reset edge
  // still clears the reset registers at the clock
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pix_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Carry the valid bit through the four stages
  logic [2:0] valid_stages;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stages <= 3'b000;
      weight_valid <= 1'b0;
    end else begin
      valid_stages <= {valid_stages[1:0], sum_valid};
      weight_valid <= valid_stages[2];
    end
  end

  // Scale by the noise level, one byte of the scale in each half
  logic [13:0] low_product;
  logic [21:0] high_product;

  always_ff @(posedge run_clk) begin
    low_product <= 14'(({8'd0, window_sum} * noise_scale[7:0]) >> 8);
    high_product <= window_sum * noise_scale[15:8];
  end

  // Drop eight fraction bits and saturate at 4095
  logic [22:0] scaled;
  logic [11:0] level;

  assign scaled = {1'b0, high_product} + {9'd0, low_product};

  always_ff @(posedge run_clk) begin
    level <= scaled[22:12] != 11'd0 ? 12'hFFF : scaled[11:0];
  end

  // Look up the segment ends
  logic [4:0]        segment;
  logic [7:0]        base_point;
  logic signed [8:0] rise;
  logic [6:0]        fraction;

  assign segment = level[11:7];

  always_ff @(posedge run_clk) begin
    base_point <= curve[segment];
    rise <= signed'({1'b0, curve[{1'b0, segment} + 6'd1]}) - signed'({1'b0, curve[segment]});
    fraction <= level[6:0];
  end

  // Interpolate in the segment, rounding to the nearest step
  logic signed [16:0] slope;
  logic        [7:0]  rounded;

  assign slope = rise * signed'({1'b0, fraction});
  assign rounded = 8'((slope + 17'sd64) >>> 7);

  always_ff @(posedge run_clk) begin
    weight <= base_point + rounded;
  end

endmodule

// Filter configuration registers

module ref_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic [5:0]       cfg_addr,
  input  logic [15:0]      cfg_data,
  output logic [32:0][7:0] curve,
  output logic [9:0]       clip_level,
  output logic [15:0]      noise_scale
);

  // Every gate opens in reset: a simulation from a random start that sees no reset edge
  // still loads the reset values at the clock

  // Curve points
  for (genvar point = 0; point < tnr_pkg::CURVE_POINTS; point++) begin : g_point
    localparam logic [7:0] RESET_VALUE = 8'(point < 32 ? 255 - 8 * point : 0);

    logic       point_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_valid && cfg_addr == 6'(point) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RESET_VALUE;
      end else begin
        value <= cfg_data[7:0];
      end
    end

    assign curve[point] = value;
  end

  // Clip level
  logic clip_clk;

  clock_gate u_clip_gate (
    .clk         (clk),
    .enable      (cfg_valid && cfg_addr == 6'(tnr_pkg::CFG_CLIP_LEVEL) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clip_clk)
  );

  always_ff @(posedge clip_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_level <= 10'h3FF;
    end else begin
      clip_level <= cfg_data[9:0];
    end
  end

  // Noise scale
  logic noise_clk;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (cfg_valid && cfg_addr == 6'(tnr_pkg::CFG_NOISE_SCALE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_scale <= 16'h0100;
    end else begin
      noise_scale <= cfg_data;
    end
  end

endmodule

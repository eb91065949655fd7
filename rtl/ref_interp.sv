// Half-pel bilinear interpolation

module ref_interp (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             pix_run,
  input  logic [3:0][29:0] neighbourhood,
  input  logic [1:0]       parity,
  input  logic [1:0]       phase,
  output logic [9:0]       luma,
  output logic [9:0]       chroma
);

  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pix_run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Carry the vertical phase and column parity
  logic vertical_half;
  logic odd_column_first;
  logic odd_column_second;

  always_ff @(posedge run_clk) begin
    vertical_half <= phase[1];
    odd_column_first <= parity[0];
    odd_column_second <= odd_column_first;
  end

  // Interpolate Y, Cb and Cr alike
  logic [2:0][9:0] interpolated;

  for (genvar component = 0; component < 3; component++) begin : g_component
    logic [9:0]  top_left;
    logic [9:0]  top_right;
    logic [9:0]  bottom_left;
    logic [9:0]  bottom_right;
    logic [10:0] upper;
    logic [10:0] lower;
    logic [11:0] total;
    logic [9:0]  value;

    // Place the banks by the parity of the pixel
    assign top_left = neighbourhood[parity][component * 10 +: 10];
    assign top_right = neighbourhood[parity ^ 2'b01][component * 10 +: 10];
    assign bottom_left = neighbourhood[parity ^ 2'b10][component * 10 +: 10];
    assign bottom_right = neighbourhood[parity ^ 2'b11][component * 10 +: 10];

    // Weigh the columns
    always_ff @(posedge run_clk) begin
      upper <= phase[0] ? {1'b0, top_left} + {1'b0, top_right} : {top_left, 1'b0};
      lower <= phase[0] ? {1'b0, bottom_left} + {1'b0, bottom_right} : {bottom_left, 1'b0};
    end

    // Weigh the rows and round
    assign total = vertical_half ? {1'b0, upper} + {1'b0, lower} : {upper, 1'b0};

    always_ff @(posedge run_clk) begin
      value <= 10'((total + 12'd2) >> 2);
    end

    assign interpolated[component] = value;
  end

  // Take Cb at even columns and the previous pixel's Cr at odd ones
  logic [9:0] previous_cr;

  always_ff @(posedge run_clk) begin
    luma <= interpolated[0];
    previous_cr <= interpolated[2];
    chroma <= odd_column_second ? previous_cr : interpolated[1];
  end

endmodule

// Normalization by reciprocal

module filter_normalize (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_run,
  input  logic        sum_valid,
  input  logic [20:0] sum_y,
  input  logic [20:0] sum_c,
  input  logic [10:0] sum_weight,
  output logic        out_valid,
  output logic [9:0]  out_y,
  output logic [9:0]  out_c
);

  localparam int STAGES = 3;

  logic        norm_clk;
  logic [STAGES:1] valid;

  // Reciprocal stage
  logic [3:0]  shift;
  logic [10:0] normalized;
  logic [10:0] table_value [1024];
  logic        reciprocal_power;
  logic [10:0] reciprocal_low;
  logic [20:0] reciprocal_y;
  logic [20:0] reciprocal_c;

  // Multiply
  logic [12:0] reciprocal;
  logic [12:0] scaled_y;
  logic [12:0] scaled_c;

  // Round
  logic [12:0] product_y;
  logic [12:0] product_c;

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (pix_run),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  // Find the shift that puts d << s in [1024, 2047]
  always_comb begin
    shift = 4'd0;
    for (int position = 0; position <= 10; position++) begin
      if (sum_weight[position]) begin
        shift = 4'(10 - position);
      end
    end
  end

  assign normalized = sum_weight << shift;

  // Look up 2^22 // (d << s) by the ten bits below the top one. The quotient is 4096 for
  // d << s = 1024 and lies in [2049, 4095] for every other divisor, so bits 12 and 11
  // follow from the power-of-two case and the table holds bits 10 to 0.
  for (genvar fraction = 0; fraction < 1024; fraction++) begin : g_table
    assign table_value[fraction] = 11'((1 << 22) / (1024 + fraction));
  end

  // Shift n by s as well, so that the multiply stage needs no shifter: n is at most
  // 1023 d, so n << s stays below 2^21
  always_ff @(posedge norm_clk) begin
    reciprocal_power <= normalized[9:0] == 10'd0;
    reciprocal_low <= table_value[normalized[9:0]];
    reciprocal_y <= sum_y << shift;
    reciprocal_c <= sum_c << shift;
  end

  // Multiply. (n x r + 2^(21-s)) >> (22-s) is (t + 1) >> 1 with
  // t = ((n << s) x r) >> 21. The product is registered before the rounding,
  // since the multiply alone fills most of the 6.667 ns period.
  assign reciprocal = {reciprocal_power, !reciprocal_power, reciprocal_low};
  assign scaled_y = 13'(({13'd0, reciprocal_y} * {21'd0, reciprocal}) >> 21);
  assign scaled_c = 13'(({13'd0, reciprocal_c} * {21'd0, reciprocal}) >> 21);

  always_ff @(posedge norm_clk) begin
    product_y <= scaled_y;
    product_c <= scaled_c;
  end

  // Round half up and saturate
  always_ff @(posedge norm_clk) begin
    if (product_y[12:11] != 2'd0 || product_y[10:0] == 11'h7ff) begin
      out_y <= 10'd1023;
    end else begin
      out_y <= 10'((product_y[10:0] + 11'd1) >> 1);
    end
    if (product_c[12:11] != 2'd0 || product_c[10:0] == 11'h7ff) begin
      out_c <= 10'd1023;
    end else begin
      out_c <= 10'((product_c[10:0] + 11'd1) >> 1);
    end
  end

  // Track valid pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (pix_run) begin
      valid <= {valid[STAGES-1:1], sum_valid};
    end
  end

  assign out_valid = valid[STAGES];

  /* verilator lint_off SYNCASYNCNET */
  // Every term of n is a weight times a 10-bit value
  assert property (@(posedge clk) disable iff (!rst_n)
    pix_run && sum_valid |-> sum_y <= 21'(1023) * sum_weight && sum_c <= 21'(1023) * sum_weight);
  /* verilator lint_on SYNCASYNCNET */

endmodule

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

  // Quotient bits of 2^22 // d, from bit 12 down
  localparam int STEPS = 13;
  localparam int STEPS_PER_STAGE = 2;
  localparam int DIVIDE_STAGES = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int STAGES = DIVIDE_STAGES + 4;

  logic        norm_clk;
  logic [STAGES:1] valid;

  // Shift stage
  logic [3:0]  shift;
  logic [3:0]  first_shift;
  logic [10:0] first_divisor;
  logic [20:0] first_y;
  logic [20:0] first_c;

  // Divide stages
  logic [10:0] remainder [DIVIDE_STAGES];
  logic [12:0] quotient [DIVIDE_STAGES];
  logic [10:0] divisor [DIVIDE_STAGES];
  logic [3:0]  divide_shift [DIVIDE_STAGES];
  logic [20:0] divide_y [DIVIDE_STAGES];
  logic [20:0] divide_c [DIVIDE_STAGES];

  // Multiply stages
  logic [27:0] low_y;
  logic [27:0] low_c;
  logic [26:0] high_y;
  logic [26:0] high_c;
  logic [3:0]  low_shift;
  logic [33:0] product_y;
  logic [33:0] product_c;
  logic [3:0]  product_shift;
  logic [34:0] rounded_y;
  logic [34:0] rounded_c;
  logic [34:0] shifted_y;
  logic [34:0] shifted_c;

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (pix_run),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  // One restoring step: double the remainder and subtract the divisor where it fits
  function automatic logic [11:0] divide_step(input logic [10:0] part, input logic [10:0] by);
    logic [11:0] doubled;
    logic [10:0] difference;
    doubled = {part, 1'b0};
    difference = doubled[10:0] - by;
    if (doubled >= {1'b0, by}) begin
      divide_step = {1'b1, difference};
    end else begin
      divide_step = {1'b0, doubled[10:0]};
    end
  endfunction

  // Find the shift that puts d << s in [1024, 2047]
  always_comb begin
    shift = 4'd0;
    for (int position = 0; position <= 10; position++) begin
      if (sum_weight[position]) begin
        shift = 4'(10 - position);
      end
    end
  end

  always_ff @(posedge norm_clk) begin
    first_shift <= shift;
    first_divisor <= sum_weight << shift;
    first_y <= sum_y;
    first_c <= sum_c;
  end

  // Divide 2^22 by the normalized d
  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    logic [10:0] part_in;
    logic [12:0] bits_in;
    logic [10:0] by_in;
    logic [3:0]  shift_in;
    logic [20:0] y_in;
    logic [20:0] c_in;
    logic [10:0] part_out;
    logic [12:0] bits_out;

    if (stage == 0) begin : g_first
      assign part_in = 11'd512;
      assign bits_in = 13'd0;
      assign by_in = first_divisor;
      assign shift_in = first_shift;
      assign y_in = first_y;
      assign c_in = first_c;
    end else begin : g_next
      assign part_in = remainder[stage - 1];
      assign bits_in = quotient[stage - 1];
      assign by_in = divisor[stage - 1];
      assign shift_in = divide_shift[stage - 1];
      assign y_in = divide_y[stage - 1];
      assign c_in = divide_c[stage - 1];
    end

    always_comb begin
      part_out = part_in;
      bits_out = bits_in;
      for (int step = 0; step < STEPS_PER_STAGE; step++) begin
        if (stage * STEPS_PER_STAGE + step < STEPS) begin
          {bits_out[STEPS - 1 - stage * STEPS_PER_STAGE - step], part_out} = divide_step(part_out, by_in);
        end
      end
    end

    always_ff @(posedge norm_clk) begin
      remainder[stage] <= part_out;
      quotient[stage] <= bits_out;
      divisor[stage] <= by_in;
      divide_shift[stage] <= shift_in;
      divide_y[stage] <= y_in;
      divide_c[stage] <= c_in;
    end
  end

  // Multiply n by the reciprocal, in two halves of r
  always_ff @(posedge norm_clk) begin
    low_y <= {7'd0, divide_y[DIVIDE_STAGES - 1]} * {21'd0, quotient[DIVIDE_STAGES - 1][6:0]};
    low_c <= {7'd0, divide_c[DIVIDE_STAGES - 1]} * {21'd0, quotient[DIVIDE_STAGES - 1][6:0]};
    high_y <= {6'd0, divide_y[DIVIDE_STAGES - 1]} * {21'd0, quotient[DIVIDE_STAGES - 1][12:7]};
    high_c <= {6'd0, divide_c[DIVIDE_STAGES - 1]} * {21'd0, quotient[DIVIDE_STAGES - 1][12:7]};
    low_shift <= divide_shift[DIVIDE_STAGES - 1];
  end

  always_ff @(posedge norm_clk) begin
    product_y <= {6'd0, low_y} + {high_y, 7'd0};
    product_c <= {6'd0, low_c} + {high_c, 7'd0};
    product_shift <= low_shift;
  end

  // Round at bit 21 - s, drop 22 - s bits and saturate
  assign rounded_y = {1'b0, product_y} + (35'd1 << (5'd21 - {1'b0, product_shift}));
  assign rounded_c = {1'b0, product_c} + (35'd1 << (5'd21 - {1'b0, product_shift}));
  assign shifted_y = rounded_y >> (5'd22 - {1'b0, product_shift});
  assign shifted_c = rounded_c >> (5'd22 - {1'b0, product_shift});

  always_ff @(posedge norm_clk) begin
    out_y <= (shifted_y[34:10] != 25'd0) ? 10'd1023 : shifted_y[9:0];
    out_c <= (shifted_c[34:10] != 25'd0) ? 10'd1023 : shifted_c[9:0];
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

endmodule

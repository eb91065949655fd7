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

  // 2^22 // d has 13 bits: bit 12 is set only for d << s = 1024, the rest come two a stage
  localparam int DIVIDE_STAGES = 6;
  localparam int STAGES = DIVIDE_STAGES + 4;

  logic        norm_clk;
  logic [STAGES:1] valid;

  // Shift stage
  logic [3:0]  shift;
  logic [10:0] normalized;
  logic [3:0]  first_shift;
  logic [9:0]  first_divisor;
  logic [12:0] first_triple;
  logic        first_power;
  logic [20:0] first_y;
  logic [20:0] first_c;

  // Outputs of the divide stages
  logic [10:0] stage_remainder [DIVIDE_STAGES];
  logic [11:0] stage_quotient [DIVIDE_STAGES];
  logic [9:0]  stage_divisor [DIVIDE_STAGES];
  logic [12:0] stage_triple [DIVIDE_STAGES];
  logic        stage_power [DIVIDE_STAGES];
  logic [3:0]  stage_shift [DIVIDE_STAGES];
  logic [20:0] stage_y [DIVIDE_STAGES];
  logic [20:0] stage_c [DIVIDE_STAGES];

  // Multiply stages
  logic [12:0] reciprocal;
  logic [20:0] part0_y;
  logic [24:0] part1_y;
  logic [24:0] part2_y;
  logic [20:0] part0_c;
  logic [24:0] part1_c;
  logic [24:0] part2_c;
  logic [3:0]  part_shift;
  logic [21:0] product_y;
  logic [21:0] product_c;
  logic [3:0]  product_shift;
  logic [21:0] scaled_y;
  logic [21:0] scaled_c;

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

  // Carry the divisor without its top bit, which is always set, and its triple for the divide
  always_ff @(posedge norm_clk) begin
    first_shift <= shift;
    first_divisor <= normalized[9:0];
    first_triple <= {1'b0, normalized, 1'b0} + {2'd0, normalized};
    first_power <= normalized[9:0] == 10'd0;
    first_y <= sum_y;
    first_c <= sum_c;
  end

  // Divide in radix 4: four times the remainder against one, two and three divisors at once
  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    logic [10:0]       part_in;
    logic [9:0]        by_in;
    logic [12:0]       triple_in;
    logic              power_in;
    logic [3:0]        shift_in;
    logic [20:0]       y_in;
    logic [20:0]       c_in;
    logic [12:0]       quadruple;
    logic              fits_one;
    logic              fits_two;
    logic              fits_three;
    logic [1:0]        digit;
    logic [2*stage+1:0] bits_q;
    logic              power_q;
    logic [3:0]        shift_q;
    logic [20:0]       y_q;
    logic [20:0]       c_q;

    // The remainder after bit 12 is 1024, or 0 where the divisor is 1024 itself
    if (stage == 0) begin : g_first
      assign part_in = first_power ? 11'd0 : 11'd1024;
      assign by_in = first_divisor;
      assign triple_in = first_triple;
      assign power_in = first_power;
      assign shift_in = first_shift;
      assign y_in = first_y;
      assign c_in = first_c;

      always_ff @(posedge norm_clk) begin
        bits_q <= digit;
      end
    end else begin : g_next
      assign part_in = stage_remainder[stage - 1];
      assign by_in = stage_divisor[stage - 1];
      assign triple_in = stage_triple[stage - 1];
      assign power_in = stage_power[stage - 1];
      assign shift_in = stage_shift[stage - 1];
      assign y_in = stage_y[stage - 1];
      assign c_in = stage_c[stage - 1];

      always_ff @(posedge norm_clk) begin
        bits_q <= {stage_quotient[stage - 1][2*stage-1:0], digit};
      end
    end

    assign quadruple = {part_in, 2'b00};
    assign fits_one = quadruple >= {3'b001, by_in};
    assign fits_two = quadruple >= {2'b01, by_in, 1'b0};
    assign fits_three = quadruple >= triple_in;
    assign digit = fits_three ? 2'd3 : fits_two ? 2'd2 : fits_one ? 2'd1 : 2'd0;

    always_ff @(posedge norm_clk) begin
      power_q <= power_in;
      shift_q <= shift_in;
      y_q <= y_in;
      c_q <= c_in;
    end

    // Quotient bits so far, right-aligned
    assign stage_quotient[stage] = 12'(bits_q);
    assign stage_power[stage] = power_q;
    assign stage_shift[stage] = shift_q;
    assign stage_y[stage] = y_q;
    assign stage_c[stage] = c_q;

    // Subtract the digit's multiple; the last stage needs neither remainder nor divisor
    if (stage < DIVIDE_STAGES - 1) begin : g_carry
      logic [10:0] part_out;
      logic [10:0] part_q;
      logic [9:0]  by_q;
      logic [12:0] triple_q;

      always_comb begin
        case (digit)
          2'd3:    part_out = 11'(quadruple - triple_in);
          2'd2:    part_out = 11'(quadruple - {2'b01, by_in, 1'b0});
          2'd1:    part_out = 11'(quadruple - {3'b001, by_in});
          default: part_out = quadruple[10:0];
        endcase
      end

      always_ff @(posedge norm_clk) begin
        part_q <= part_out;
        by_q <= by_in;
        triple_q <= triple_in;
      end

      assign stage_remainder[stage] = part_q;
      assign stage_divisor[stage] = by_q;
      assign stage_triple[stage] = triple_q;
    end else begin : g_end
      assign stage_remainder[stage] = 11'd0;
      assign stage_divisor[stage] = 10'd0;
      assign stage_triple[stage] = 13'd0;
    end
  end

  // Multiply n by the reciprocal in three partial products. The lowest four bits of the
  // first never reach bit 11 of the sum, and n x r stays below 2^33, so neither is kept.
  assign reciprocal = {stage_power[DIVIDE_STAGES - 1], stage_quotient[DIVIDE_STAGES - 1]};

  always_ff @(posedge norm_clk) begin
    part0_y <= 21'(({4'd0, stage_y[DIVIDE_STAGES - 1]} * {21'd0, reciprocal[3:0]}) >> 4);
    part1_y <= {4'd0, stage_y[DIVIDE_STAGES - 1]} * {21'd0, reciprocal[7:4]};
    part2_y <= 25'({5'd0, stage_y[DIVIDE_STAGES - 1]} * {21'd0, reciprocal[12:8]});
    part0_c <= 21'(({4'd0, stage_c[DIVIDE_STAGES - 1]} * {21'd0, reciprocal[3:0]}) >> 4);
    part1_c <= {4'd0, stage_c[DIVIDE_STAGES - 1]} * {21'd0, reciprocal[7:4]};
    part2_c <= 25'({5'd0, stage_c[DIVIDE_STAGES - 1]} * {21'd0, reciprocal[12:8]});
    part_shift <= stage_shift[DIVIDE_STAGES - 1];
  end

  // Keep n x r >> 11: with s at most 10 the rounding never reads the lower bits
  always_ff @(posedge norm_clk) begin
    product_y <= 22'(({9'd0, part0_y} + {5'd0, part1_y} + {1'b0, part2_y, 4'd0}) >> 7);
    product_c <= 22'(({9'd0, part0_c} + {5'd0, part1_c} + {1'b0, part2_c, 4'd0}) >> 7);
    product_shift <= part_shift;
  end

  // Round half up and saturate: (n x r + 2^(21-s)) >> (22-s) is (t + 1) >> 1 with t = (n x r) >> (21-s)
  assign scaled_y = product_y >> (4'd10 - product_shift);
  assign scaled_c = product_c >> (4'd10 - product_shift);

  always_ff @(posedge norm_clk) begin
    if (scaled_y[21:11] != 11'd0 || scaled_y[10:0] == 11'h7ff) begin
      out_y <= 10'd1023;
    end else begin
      out_y <= 10'((scaled_y[10:0] + 11'd1) >> 1);
    end
    if (scaled_c[21:11] != 11'd0 || scaled_c[10:0] == 11'h7ff) begin
      out_c <= 10'd1023;
    end else begin
      out_c <= 10'((scaled_c[10:0] + 11'd1) >> 1);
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

endmodule

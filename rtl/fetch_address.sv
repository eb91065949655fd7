// Row address pipeline

module fetch_address (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  picture_width,
  input  logic [11:0]  picture_height,
  input  logic [15:0]  stride,
  input  logic [31:0]  current_base,
  input  logic [127:0] reference_base,
  output logic         advance,
  input  logic         row_valid,
  input  logic         row_reference,
  input  logic [1:0]   row_part,
  input  logic [4:0]   row_index,
  input  logic [1:0]   row_slot,
  input  logic [7:0]   row_block_x,
  input  logic [7:0]   row_block_y,
  input  logic [15:0]  row_vector,
  output logic         request_valid,
  input  logic         request_taken,
  output logic [31:0]  request_address,
  output logic [1:0]   request_beats,
  output logic         request_crossing,
  output logic [1:0]   request_first_beats,
  output logic         request_reference,
  output logic [1:0]   request_part,
  output logic [4:0]   request_row,
  output logic [1:0]   request_slot,
  output logic [5:0]   request_shift,
  output logic [1:0]   request_frac
);

  // Row identity {reference, part, row, slot}, carried down the stages
  logic [9:0]  row_tag;
  logic [9:0]  stage2_tag;
  logic [9:0]  stage3_tag;
  logic [9:0]  stage4_tag;
  logic [9:0]  stage5_tag;
  logic [9:0]  stage6_tag;
  logic [5:0]  stage_valid;
  logic        stage_clock;

  logic [11:0] last_line;
  logic [10:0] last_pair;
  logic [10:0] line_stride;
  logic [5:0]  unused_low_bits;

  logic [14:0] vector_x;
  logic [14:0] vector_y;
  logic [14:0] stage2_column;
  logic [14:0] stage2_line;
  logic [1:0]  stage2_frac;

  logic        line_below;
  logic        line_above;
  logic [14:0] half_column;
  logic        pair_below;
  logic        pair_above;
  logic [11:0] stage3_line;
  logic [10:0] stage3_pair;
  logic [14:0] stage3_column;
  logic [1:0]  stage3_frac;

  logic [17:0] stage4_product_low;
  logic [16:0] stage4_product_high;
  logic [13:0] stage4_column_bytes;
  logic signed [14:0] stage4_shift;
  logic [31:0] stage4_base;
  logic [1:0]  stage4_frac;

  logic [22:0] stage5_product;
  logic [13:0] stage5_column_bytes;
  logic [31:0] stage5_base;
  logic [5:0]  stage5_shift;
  logic [1:0]  stage5_frac;

  logic [13:0] stage6_low;
  logic [19:0] stage6_base;
  logic [15:0] stage6_product;
  logic [1:0]  stage6_column_bytes;
  logic [5:0]  stage6_shift;
  logic [1:0]  stage6_frac;
  logic [1:0]  stage6_beats;

  // All stages move together when the last one is empty or taken
  assign advance = !request_valid || request_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else if (advance) begin
      stage_valid <= {stage_valid[4:0], row_valid};
    end
  end

  assign request_valid = stage_valid[5];

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  // Frame constants, held for the whole frame. The picture width is a
  // multiple of 16 and the stride a multiple of 32.
  always_ff @(posedge clk) begin
    last_line <= picture_height - 12'd1;
    last_pair <= picture_width[11:1] - 11'd9;
    line_stride <= stride[15:5];
  end

  assign unused_low_bits = {picture_width[0], stride[4:0]};

  // Stage 2: block origin plus half the vector; 40 bytes a block for current rows
  assign row_tag = {row_reference, row_part, row_index, row_slot};
  assign vector_x = {{8{row_vector[7]}}, row_vector[7:1]};
  assign vector_y = {{8{row_vector[15]}}, row_vector[15:9]};

  always_ff @(posedge stage_clock) begin
    stage2_tag <= row_tag;
    stage2_frac <= {row_vector[8], row_vector[0]};
    if (row_reference) begin
      stage2_column <= {3'd0, row_block_x, 4'd0} + vector_x;
      stage2_line <= {3'd0, row_block_y, 4'd0} + vector_y + {10'd0, row_index};
    end else begin
      stage2_column <= {2'd0, row_block_x, 5'd0} + {4'd0, row_block_x, 3'd0};
      stage2_line <= {3'd0, row_block_y, row_index[3:0]};
    end
  end

  // Stage 3: clamp the line and the first pair to the picture
  assign line_below = stage2_line[14];
  assign line_above = stage2_line[13:0] > {2'd0, last_line};
  assign half_column = {stage2_column[14], stage2_column[14:1]};
  assign pair_below = half_column[14];
  assign pair_above = half_column[13:0] > {3'd0, last_pair};

  always_ff @(posedge stage_clock) begin
    stage3_tag <= stage2_tag;
    stage3_frac <= stage2_frac;
    stage3_column <= stage2_column;
    if (stage2_tag[9] && line_below) begin
      stage3_line <= 12'd0;
    end else if (stage2_tag[9] && line_above) begin
      stage3_line <= last_line;
    end else begin
      stage3_line <= stage2_line[11:0];
    end
    if (pair_below) begin
      stage3_pair <= 11'd0;
    end else if (pair_above) begin
      stage3_pair <= last_pair;
    end else begin
      stage3_pair <= half_column[10:0];
    end
  end

  // Stage 4: line times stride in two parts, five bytes a pair, frame base
  always_ff @(posedge stage_clock) begin
    stage4_tag <= stage3_tag;
    stage4_frac <= stage3_frac;
    stage4_product_low <= {6'd0, stage3_line} * {12'd0, line_stride[5:0]};
    stage4_product_high <= {5'd0, stage3_line} * {12'd0, line_stride[10:6]};
    stage4_column_bytes <= stage3_tag[9] ? {1'b0, stage3_pair, 2'd0} + {3'd0, stage3_pair} : stage3_column[13:0];
    stage4_shift <= stage3_column - {3'd0, stage3_pair, 1'b0};
    stage4_base <= stage3_tag[9] ? reference_base[{stage3_tag[8:7], 5'd0} +: 32] : current_base;
  end

  // Stage 5: join the product and clamp the column shift
  always_ff @(posedge stage_clock) begin
    stage5_tag <= stage4_tag;
    stage5_frac <= stage4_frac;
    stage5_product <= {5'd0, stage4_product_low} + {stage4_product_high, 6'd0};
    stage5_column_bytes <= stage4_column_bytes;
    stage5_base <= stage4_base;
    if (stage4_shift < -15'sd17) begin
      stage5_shift <= 6'b101111;
    end else if (stage4_shift > 15'sd17) begin
      stage5_shift <= 6'b010001;
    end else begin
      stage5_shift <= stage4_shift[5:0];
    end
  end

  // Stage 6: low 12 bits of base + line * stride + column, with their carry.
  // The low five bits of the row address give the offset and the beats.
  always_ff @(posedge stage_clock) begin
    stage6_tag <= stage5_tag;
    stage6_frac <= stage5_frac;
    stage6_shift <= stage5_shift;
    stage6_low <= {2'd0, stage5_base[11:0]} + {2'd0, stage5_product[6:0], 5'd0} + {2'd0, stage5_column_bytes[11:0]};
    stage6_base <= stage5_base[31:12];
    stage6_product <= stage5_product[22:7];
    stage6_column_bytes <= stage5_column_bytes[13:12];
    stage6_beats <= stage5_tag[9] && stage5_column_bytes[4:0] >= 5'd20 ? 2'd3 : 2'd2;
  end

  // Stage 7: upper address bits, and whether the row runs past 4 KB
  always_ff @(posedge stage_clock) begin
    {request_reference, request_part, request_row, request_slot} <= stage6_tag;
    request_frac <= stage6_frac;
    request_shift <= stage6_shift;
    request_beats <= stage6_beats;
    request_address[11:0] <= stage6_low[11:0];
    request_address[31:12] <= stage6_base + {4'd0, stage6_product} + {18'd0, stage6_column_bytes} + {18'd0, stage6_low[13:12]};
    if (stage6_beats == 2'd3) begin
      request_crossing <= stage6_low[11:6] == 6'h3f;
      request_first_beats <= stage6_low[11:6] != 6'h3f ? 2'd3 : stage6_low[5] ? 2'd1 : 2'd2;
    end else begin
      request_crossing <= stage6_low[11:5] == 7'h7f;
      request_first_beats <= stage6_low[11:5] == 7'h7f ? 2'd1 : 2'd2;
    end
  end

endmodule

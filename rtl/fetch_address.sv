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
  logic [9:0]  clamp_tag;
  logic [9:0]  product_tag;
  logic [1:0]  stage_valid;
  logic        stage_clock;

  logic [11:0] last_line;
  logic [10:0] last_pair;
  logic [10:0] line_stride;
  logic [5:0]  unused_low_bits;

  logic [14:0] vector_x;
  logic [14:0] vector_y;
  logic [14:0] column;
  logic [14:0] line;
  logic        line_below;
  logic        line_above;
  logic [14:0] half_column;
  logic        pair_below;
  logic        pair_above;

  logic [11:0] clamp_line;
  logic [10:0] clamp_pair;
  logic [14:0] clamp_column;
  logic [1:0]  clamp_frac;

  logic signed [14:0] shift;
  logic [22:0] product;
  logic [13:0] column_bytes;
  logic [5:0]  product_shift;
  logic [1:0]  product_frac;

  logic [31:0] base;
  logic [31:0] address;
  logic [1:0]  beats;

  // All stages move together when the last one is empty or taken
  assign advance = !request_valid || request_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 2'd0;
      request_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= {stage_valid[0], row_valid};
      request_valid <= stage_valid[1];
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  // Frame constants, held for the whole frame. The picture width is a
  // multiple of 16 and the stride a multiple of 32.
  assign last_line = picture_height - 12'd1;
  assign last_pair = picture_width[11:1] - 11'd9;
  assign line_stride = stride[15:5];
  assign unused_low_bits = {picture_width[0], stride[4:0]};

  // Block origin plus half the vector; 40 bytes a block for current rows
  assign row_tag = {row_reference, row_part, row_index, row_slot};
  assign vector_x = {{8{row_vector[7]}}, row_vector[7:1]};
  assign vector_y = {{8{row_vector[15]}}, row_vector[15:9]};

  always_comb begin
    if (row_reference) begin
      column = {3'd0, row_block_x, 4'd0} + vector_x;
      line = {3'd0, row_block_y, 4'd0} + vector_y + {10'd0, row_index};
    end else begin
      column = {2'd0, row_block_x, 5'd0} + {4'd0, row_block_x, 3'd0};
      line = {3'd0, row_block_y, row_index[3:0]};
    end
  end

  // Stage 1: clamp the line and the first pair to the picture
  assign line_below = line[14];
  assign line_above = line[13:0] > {2'd0, last_line};
  assign half_column = {column[14], column[14:1]};
  assign pair_below = half_column[14];
  assign pair_above = half_column[13:0] > {3'd0, last_pair};

  always_ff @(posedge stage_clock) begin
    clamp_tag <= row_tag;
    clamp_frac <= {row_vector[8], row_vector[0]};
    clamp_column <= column;
    if (row_reference && line_below) begin
      clamp_line <= 12'd0;
    end else if (row_reference && line_above) begin
      clamp_line <= last_line;
    end else begin
      clamp_line <= line[11:0];
    end
    if (pair_below) begin
      clamp_pair <= 11'd0;
    end else if (pair_above) begin
      clamp_pair <= last_pair;
    end else begin
      clamp_pair <= half_column[10:0];
    end
  end

  // Stage 2: line times stride, five bytes a pair, and the clamped column shift
  assign shift = clamp_column - {3'd0, clamp_pair, 1'b0};

  always_ff @(posedge stage_clock) begin
    product_tag <= clamp_tag;
    product_frac <= clamp_frac;
    product <= {11'd0, clamp_line} * {12'd0, line_stride};
    column_bytes <= clamp_tag[9] ? {1'b0, clamp_pair, 2'd0} + {3'd0, clamp_pair} : clamp_column[13:0];
    if (shift < -15'sd17) begin
      product_shift <= 6'b101111;
    end else if (shift > 15'sd17) begin
      product_shift <= 6'b010001;
    end else begin
      product_shift <= shift[5:0];
    end
  end

  // Stage 3: base + line * stride + column, the beats, and whether the row
  // runs past 4 KB. The low five bits of the row address give the offset.
  assign base = product_tag[9] ? reference_base[{product_tag[8:7], 5'd0} +: 32] : current_base;
  assign address = base + {4'd0, product, 5'd0} + {18'd0, column_bytes};
  assign beats = product_tag[9] && column_bytes[4:0] >= 5'd20 ? 2'd3 : 2'd2;

  always_ff @(posedge stage_clock) begin
    {request_reference, request_part, request_row, request_slot} <= product_tag;
    request_frac <= product_frac;
    request_shift <= product_shift;
    request_beats <= beats;
    request_address <= address;
    if (beats == 2'd3) begin
      request_crossing <= address[11:6] == 6'h3f;
      request_first_beats <= address[11:6] != 6'h3f ? 2'd3 : address[5] ? 2'd1 : 2'd2;
    end else begin
      request_crossing <= address[11:5] == 7'h7f;
      request_first_beats <= address[11:5] == 7'h7f ? 2'd1 : 2'd2;
    end
  end

endmodule

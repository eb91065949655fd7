// Output pair packer and row addresses

module filter_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pix_run,
  input  logic [31:0]  output_base,
  input  logic [15:0]  stride,
  input  logic         context_load,
  input  logic [7:0]   context_x,
  input  logic [7:0]   context_y,
  input  logic         context_last,
  input  logic         out_valid,
  input  logic [9:0]   out_y,
  input  logic [9:0]   out_c,
  output logic         row_push,
  output logic [27:0]  row_address,
  output logic         row_final,
  output logic         beat_push,
  output logic [127:0] beat_data,
  output logic [1:0]   beat_index,
  output logic         beat_offset,
  output logic         beat_last
);

  // Block base in units of 8 bytes, built by shift and add after each start
  logic [3:0]  base_step;
  logic [28:0] base_address;
  logic [28:0] base_shifted;
  logic [28:0] base_addend;
  logic        base_load;
  logic        base_clk;

  // Row state
  logic [7:0]  pixel;
  logic [3:0]  column;
  logic        block_final;
  logic [28:0] next_row;
  logic [28:0] row_start;
  logic        row_offset;
  logic [1:0]  row_split;            // beats in the first burst of a row split at 4 KB, else 0
  logic        row_load;
  logic        row_clk;

  // Pair assembly
  logic        pack_clk;
  logic [9:0]  even_y;
  logic [9:0]  even_c;
  logic [39:0] pair;
  logic [2:0]  pair_index;
  logic [3:0]  pair_lane;
  logic        pair_done;
  logic [1:0]  pair_beat;
  logic [7:0]  lane_bytes [16];

  // Multiply y by stride / 32 from the top bit of y, then add the base at 64 times that
  // product, and 4 x and x. The working set holds y, x, stride and base for the whole block.
  always_comb begin
    base_shifted = {base_address[27:0], 1'b0};
    base_addend = {21'd0, context_x};
    if (base_step <= 4'd8) begin
      base_addend = context_y[3'(4'd8 - base_step)] ? {18'd0, stride[15:5]} : 29'd0;
    end else if (base_step == 4'd9) begin
      base_shifted = {base_address[22:0], 6'd0};
      base_addend = output_base[31:3];
    end else begin
      base_shifted = base_address;
      if (base_step == 4'd10) begin
        base_addend = {19'd0, context_x, 2'd0};
      end
    end
  end

  assign base_load = context_load || base_step != 4'd0;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_step <= 4'd0;
      base_address <= 29'd0;
    end else if (context_load) begin
      base_step <= 4'd1;
      base_address <= 29'd0;
    end else begin
      base_step <= (base_step == 4'd11) ? 4'd0 : base_step + 4'd1;
      base_address <= base_shifted + base_addend;
    end
  end

  // Count pixels of the block in raster order
  assign column = pixel[3:0];
  assign row_start = (pixel == 8'd0) ? base_address : next_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= 8'd0;
      block_final <= 1'b0;
    end else if (pix_run && out_valid) begin
      pixel <= pixel + 8'd1;
      if (pixel == 8'd0) begin
        block_final <= context_last;
      end
    end
  end

  // Gate the row start on the first pixel of each row
  assign row_load = pix_run && out_valid && column == 4'd0;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= 29'd0;
      row_offset <= 1'b0;
      row_split <= 2'd0;
    end else begin
      next_row <= row_start + {16'd0, stride[15:5], 2'd0};
      row_offset <= row_start[0];
      row_split <= (row_start[8:1] == 8'd254) ? 2'd2 : (row_start[8:1] == 8'd255) ? 2'd1 : 2'd0;
    end
  end

  // Send each row's address ahead of its data
  assign row_push = pix_run && out_valid && column == 4'd0;
  assign row_address = row_start[28:1];
  assign row_final = block_final && pixel[7:4] == 4'd15;

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pix_run),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  // Pair q of the row goes to byte 8 * offset + 5q, modulo the one-beat buffer
  assign pair = {out_y, out_c, even_y, even_c};
  assign pair_index = column[3:1];
  assign pair_lane = 4'({1'b0, row_offset, 3'd0} + {2'd0, pair_index} + {pair_index, 2'd0});

  always_ff @(posedge pack_clk) begin
    if (out_valid && !column[0]) begin
      even_y <= out_y;
      even_c <= out_c;
    end
    if (out_valid && column[0]) begin
      for (int lane = 0; lane < 16; lane++) begin
        case (4'(lane - pair_lane))
          4'd0:    lane_bytes[lane] <= pair[7:0];
          4'd1:    lane_bytes[lane] <= pair[15:8];
          4'd2:    lane_bytes[lane] <= pair[23:16];
          4'd3:    lane_bytes[lane] <= pair[31:24];
          4'd4:    lane_bytes[lane] <= pair[39:32];
          default: lane_bytes[lane] <= lane_bytes[lane];
        endcase
      end
    end
  end

  // Pairs that complete a beat: 3, 6 and 7 at offset 0, else 1, 4 and 7
  always_comb begin
    pair_done = 1'b1;
    pair_beat = 2'd2;
    case ({row_offset, pair_index})
      4'b0_011: pair_beat = 2'd0;
      4'b0_110: pair_beat = 2'd1;
      4'b1_001: pair_beat = 2'd0;
      4'b1_100: pair_beat = 2'd1;
      4'b0_111: pair_beat = 2'd2;
      4'b1_111: pair_beat = 2'd2;
      default:  pair_done = 1'b0;
    endcase
  end

  // Hand a beat over with the pair that completes it. Bytes of that pair that wrap past
  // lane 15 belong to the next beat, so the beat takes the buffer's lanes there.
  assign beat_push = pix_run && out_valid && column[0] && pair_done;
  assign beat_index = pair_beat;
  assign beat_offset = row_offset;
  assign beat_last = pair_beat == 2'd2 || {1'b0, pair_beat} + 3'd1 == {1'b0, row_split};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      beat_data[8 * lane +: 8] = lane_bytes[lane];
      if (lane >= int'(pair_lane)) begin
        case (4'(lane - pair_lane))
          4'd0:    beat_data[8 * lane +: 8] = pair[7:0];
          4'd1:    beat_data[8 * lane +: 8] = pair[15:8];
          4'd2:    beat_data[8 * lane +: 8] = pair[23:16];
          4'd3:    beat_data[8 * lane +: 8] = pair[31:24];
          4'd4:    beat_data[8 * lane +: 8] = pair[39:32];
          default: beat_data[8 * lane +: 8] = lane_bytes[lane];
        endcase
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  // The base address must be ready before the block reaches the packer
  assert property (@(posedge clk) disable iff (!rst_n)
    pix_run && out_valid && pixel == 8'd0 |-> base_step == 4'd0);

  // Stride and base are multiples of 32
  assert property (@(posedge clk) disable iff (!rst_n) stride[4:0] == 5'd0 && output_base[4:0] == 5'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule

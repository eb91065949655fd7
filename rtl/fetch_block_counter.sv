// Raster block position

module fetch_block_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       advance,
  input  logic [7:0] width_blocks,
  input  logic [7:0] height_blocks,
  output logic [7:0] block_x,
  output logic [7:0] block_y
);

  logic row_end;
  logic column_end;
  logic count_clk;

  assign row_end = block_x == width_blocks - 8'd1;
  assign column_end = block_y == height_blocks - 8'd1;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (clear || advance),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Step in raster order, wrapping at the frame geometry
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_x <= 8'd0;
      block_y <= 8'd0;
    end else if (clear) begin
      block_x <= 8'd0;
      block_y <= 8'd0;
    end else if (row_end) begin
      block_x <= 8'd0;
      block_y <= column_end ? 8'd0 : block_y + 8'd1;
    end else begin
      block_x <= block_x + 8'd1;
    end
  end

endmodule

// Pixel position counter

module ref_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic [7:0] index,
  output logic       active
);

  // Count the 256 pixels of a block from its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 8'd0;
      active <= 1'b0;
    end else if (start) begin
      index <= 8'd0;
      active <= 1'b1;
    end else if (active) begin
      index <= index + 8'd1;
      active <= index != 8'd255;
    end
  end

endmodule

// Block start delay line

module ref_start_line #(
  parameter int DEPTH = 24
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  output logic [DEPTH:1] delayed
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= {delayed[DEPTH-1:1], start};
    end
  end

endmodule

// Clock gate for the model checker

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Latch the enable while the clock is low, as the library's gate does
  logic open_latch;

  always_latch begin
    if (!clk) begin
      open_latch = enable || test_enable;
    end
  end

  assign gated_clk = clk && open_latch;

endmodule

// Delayed reset release

module reset_delay #(
  parameter int CYCLES = 33
) (
  input  logic clk,
  input  logic rst_n_sync,
  input  logic rst_n,
  input  logic test_mode,
  output logic released,
  output logic rst_n_delayed
);

  localparam int COUNT_BITS = $clog2(CYCLES);

  logic [COUNT_BITS-1:0] count;

  // Count the edges after the domain's own release
  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      count <= count + 1'b1;
      released <= count == COUNT_BITS'(CYCLES - 1);
    end
  end

  // Bypass in test mode so that shift sees the pin.
  // A kit mux is placed so that the choice cannot be rebuilt from gates that
  // could pulse the asynchronous clears.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_delayed)
  );

endmodule

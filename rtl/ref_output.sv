// Weighted results

module ref_output #(
  parameter int DELAY = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_run,
  input  logic [9:0]  luma,
  input  logic [9:0]  chroma,
  input  logic        weight_valid,
  input  logic [7:0]  weight,
  output logic        res_valid,
  output logic [17:0] res_y,
  output logic [17:0] res_c,
  output logic [7:0]  res_w
);

  // Keep the gate open in reset: a simulation from a random start that sees no reset edge
  // still clears the reset registers at the clock
  logic run_clk;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pix_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  // Hold Y and C until the weight is ready
  logic [9:0] delayed_luma;
  logic [9:0] delayed_chroma;

  ref_delay_line #(
    .WIDTH (20),
    .DEPTH (DELAY)
  ) u_delay (
    .clk      (run_clk),
    .data_in  ({luma, chroma}),
    .data_out ({delayed_luma, delayed_chroma})
  );

  // Output registers
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= weight_valid;
    end
  end

  always_ff @(posedge run_clk) begin
    res_y <= weight * delayed_luma;
    res_c <= weight * delayed_chroma;
    res_w <= weight;
  end

endmodule

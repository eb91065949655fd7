// Residual window of the RTL beside a mutant

module residual_sum_miter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pix_run,
  input  logic       pix_start,
  input  logic [3:0] pix_last_row,
  input  logic [9:0] luma,
  input  logic [9:0] current_luma,
  input  logic [9:0] clip_level
);

  logic        golden_valid;
  logic        mutant_valid;
  logic [13:0] golden_sum;
  logic [13:0] mutant_sum;

  // Share every input, with scan off
  residual_sum_harness_golden u_golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pix_run      (pix_run),
    .pix_start    (pix_start),
    .pix_last_row (pix_last_row),
    .luma         (luma),
    .current_luma (current_luma),
    .clip_level   (clip_level),
    .sum_valid    (golden_valid),
    .window_sum   (golden_sum)
  );

  residual_sum_harness_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pix_run      (pix_run),
    .pix_start    (pix_start),
    .pix_last_row (pix_last_row),
    .luma         (luma),
    .current_luma (current_luma),
    .clip_level   (clip_level),
    .sum_valid    (mutant_valid),
    .window_sum   (mutant_sum)
  );

  // Hold reset over the first two clock edges
  // Registers without a reset start at any value. Later resets are free.
  logic [1:0] edges = 2'd0;

  always @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  always @(*) begin
    if (edges != 2'd2) begin
      assume (!rst_n);
    end
  end

  // Compare the window sum whenever the RTL marks it valid
  // The weight and output stages carry the sum and its valid bit through
  // the same number of running edges to res_* and res_valid, and the top
  // takes res_* only in the cycles where the RTL's res_valid is high. The
  // valid bit itself reaches only res_valid, which the top reads in an
  // assertion alone, so it is not compared.
  always @(*) begin
    if (edges == 2'd2 && golden_valid) begin
      assert (mutant_sum == golden_sum);
    end
  end

endmodule

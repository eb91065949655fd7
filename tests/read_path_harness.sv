// Read path from the banks to the interpolation

module read_path_harness (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pix_run,
  input  logic             block_start,
  input  logic [1:0]       block_slot,
  input  logic [2:0][1:0]  frac_table,
  input  logic [3:0][29:0] bank_data,
  output logic             pixel_valid,
  output logic [9:0]       luma,
  output logic [9:0]       chroma
);

  logic [3:0][29:0] neighbourhood;
  logic [1:0]       parity;
  logic [1:0]       phase;
  logic [9:0]       pixel_luma;
  logic [9:0]       pixel_chroma;

  // Leave the banks' enables and addresses out of the comparison
  // Bank-selective reads change them by design. The benches and the stall
  // cases cover the enables, and the bank outputs are free inputs that both
  // sides share.
  ref_read u_read (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pix_run       (pix_run),
    .block_start   (block_start),
    .block_slot    (block_slot),
    .frac_table    (frac_table),
    .bank_enable   (),
    .bank_address  (),
    .bank_data     (bank_data),
    .neighbourhood (neighbourhood),
    .parity        (parity),
    .phase         (phase)
  );

  ref_interp u_interp (
    .clk           (clk),
    .scan_en       (scan_en),
    .pix_run       (pix_run),
    .neighbourhood (neighbourhood),
    .parity        (parity),
    .phase         (phase),
    .luma          (pixel_luma),
    .chroma        (pixel_chroma)
  );

  // Mark the 256 pixels of each block at the interpolation's output
  // Pixel 0 leaves the interpolation six running edges after the edge that
  // takes block_start. Outside a block the bank outputs are words that no
  // pixel asked for, which Release 2.2 interpolated and the partition never
  // sums, so the comparison covers the pixels of blocks alone.
  logic       run_clk;
  logic [5:1] start_delayed;
  logic [7:0] pixel_index;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pix_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  ref_start_line #(
    .DEPTH (5)
  ) u_start_line (
    .clk     (run_clk),
    .rst_n   (rst_n),
    .start   (block_start),
    .delayed (start_delayed)
  );

  ref_position u_position (
    .clk    (run_clk),
    .rst_n  (rst_n),
    .start  (start_delayed[5]),
    .index  (pixel_index),
    .active (pixel_valid)
  );

  assign luma = pixel_valid ? pixel_luma : 10'd0;
  assign chroma = pixel_valid ? pixel_chroma : 10'd0;

endmodule

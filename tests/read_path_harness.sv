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
  output logic [9:0]       luma,
  output logic [9:0]       chroma
);

  logic [3:0][29:0] neighbourhood;
  logic [1:0]       parity;
  logic [1:0]       phase;

  // Leave the banks' enables and addresses out of the comparison
  // Bank-selective reads change them by design, so only the interpolated
  // pixel is compared. The benches and the stall cases cover the enables.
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
    .luma          (luma),
    .chroma        (chroma)
  );

endmodule

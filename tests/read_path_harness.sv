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
  // A block_start at a running edge begins 256 pixels, counted as the
  // partition's read counts them, and pixel 0 leaves the interpolation six
  // running edges later. Outside a block the bank outputs are words that no
  // pixel asked for, which Release 2.2 interpolated and the partition never
  // sums, so the comparison covers the pixels of blocks alone.
  logic       run_clk;
  logic       block_busy;
  logic [7:0] block_index;
  logic       pixel_addressed;
  logic [6:1] pixel_line;

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (pix_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  assign pixel_addressed = block_start || block_busy;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      block_index <= 8'd0;
      pixel_line <= '0;
    end else begin
      block_index <= block_start ? 8'd1 : block_index + 8'd1;
      block_busy <= block_start || block_busy && block_index != 8'd255;
      pixel_line <= {pixel_line[5:1], pixel_addressed};
    end
  end

  assign pixel_valid = pixel_line[6];

  assign luma = pixel_valid ? pixel_luma : 10'd0;
  assign chroma = pixel_valid ? pixel_chroma : 10'd0;

endmodule

// Read path of Release 2.2 beside Release 3.0

module read_path_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_run,
  input  logic         block_start,
  input  logic [1:0]   block_slot,
  input  logic [5:0]   frac_table,
  input  logic [119:0] bank_data
);

  logic       valid_22;
  logic       valid_30;
  logic [9:0] luma_22;
  logic [9:0] luma_30;
  logic [9:0] chroma_22;
  logic [9:0] chroma_30;

  // Share every input, with scan off
  read_path_release_22 u_release_22 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .pix_run     (pix_run),
    .block_start (block_start),
    .block_slot  (block_slot),
    .frac_table  (frac_table),
    .bank_data   (bank_data),
    .pixel_valid (valid_22),
    .luma        (luma_22),
    .chroma      (chroma_22)
  );

  read_path_release_30 u_release_30 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .pix_run     (pix_run),
    .block_start (block_start),
    .block_slot  (block_slot),
    .frac_table  (frac_table),
    .bank_data   (bank_data),
    .pixel_valid (valid_30),
    .luma        (luma_30),
    .chroma      (chroma_30)
  );

  // Hold reset over the first two clock edges
  // Registers without a reset start at any value.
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

  // Compare the outputs after that
  always @(*) begin
    if (edges == 2'd2) begin
      assert (valid_22 == valid_30 && luma_22 == luma_30 && chroma_22 == chroma_30);
    end
  end

endmodule

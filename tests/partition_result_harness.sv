// Partition as the top reads it

module partition_result_harness (
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic         fill_first,
  input  logic         fill_last,
  input  logic [4:0]   fill_offset,
  input  logic [4:0]   fill_row,
  input  logic [1:0]   fill_slot,
  input  logic [5:0]   fill_shift,
  input  logic [1:0]   fill_frac,
  output logic         fill_credit,

  input  logic         pix_run,
  input  logic         pix_start,
  input  logic [1:0]   pix_slot,
  input  logic [3:0]   pix_last_row,
  input  logic [9:0]   pix_y,

  output logic         result_due,
  output logic [17:0]  res_y,
  output logic [17:0]  res_c,
  output logic [7:0]   res_w,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  output logic [2:0]   stat_slot_full,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int LATENCY = tnr_pkg::REF_LATENCY;

  logic [17:0] partition_y;
  logic [17:0] partition_c;
  logic [7:0]  partition_w;

  // Leave res_valid out of the comparison
  // The top sums res_y, res_c and res_w in the cycles of its own count from
  // pix_start, and reads res_valid only in an assertion.
  tnr_ref u_partition (
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_offset    (fill_offset),
    .fill_row       (fill_row),
    .fill_slot      (fill_slot),
    .fill_shift     (fill_shift),
    .fill_frac      (fill_frac),
    .fill_credit    (fill_credit),
    .pix_run        (pix_run),
    .pix_start      (pix_start),
    .pix_slot       (pix_slot),
    .pix_last_row   (pix_last_row),
    .pix_y          (pix_y),
    .res_valid      (),
    .res_y          (partition_y),
    .res_c          (partition_c),
    .res_w          (partition_w),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .stat_slot_full (stat_slot_full),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Release the count with the partition
  // A pix_start in the two edges before the partition's own release is
  // dropped there, so the count must drop it too.
  logic count_reset_n;

  reset_sync u_count_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (count_reset_n)
  );

  // Count the top's arrival cycles
  // Pixel p of a block is due LATENCY + p running cycles after its
  // pix_start, and the top takes it at the end of a running cycle. A new
  // pix_start is not held back by the 256-cycle rule of the interface, so
  // the comparison also covers blocks that overlap.
  logic [LATENCY-1:1] start_line;
  logic [7:0]         pixel_index;
  logic               pixel_due;

  always_ff @(posedge clk or negedge count_reset_n) begin
    if (!count_reset_n) begin
      start_line <= '0;
      pixel_index <= 8'd0;
      pixel_due <= 1'b0;
    end else if (pix_run) begin
      start_line <= {start_line[LATENCY-2:1], pix_start};
      if (start_line[LATENCY-1]) begin
        pixel_index <= 8'd0;
        pixel_due <= 1'b1;
      end else if (pixel_due) begin
        pixel_index <= pixel_index + 8'd1;
        pixel_due <= pixel_index != 8'd255;
      end
    end
  end

  // Show the results only when the top takes them
  assign result_due = pixel_due && pix_run;
  assign res_y = result_due ? partition_y : 18'd0;
  assign res_c = result_due ? partition_c : 18'd0;
  assign res_w = result_due ? partition_w : 8'd0;

endmodule

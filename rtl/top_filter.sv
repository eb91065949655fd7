// Filter pipeline and write master

module top_filter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [11:0]  picture_height,
  input  logic [15:0]  stride,
  input  logic [31:0]  output_base,
  input  logic [7:0]   own_weight,
  input  logic [3:0]   reference_enable,
  input  logic         stop,
  input  logic         block_valid,
  output logic         block_ready,
  input  logic [7:0]   block_x,
  input  logic [7:0]   block_y,
  input  logic         block_last,
  output logic         block_start,
  output logic         block_release,
  input  logic [1:0]   current_full,
  output logic         current_read_enable,
  output logic         current_read_half,
  output logic [7:0]   current_read_address,
  input  logic [31:0]  current_read_data,
  output logic         pix_run,
  output logic         pix_start,
  output logic [1:0]   pix_slot,
  output logic [3:0]   pix_last_row,
  output logic [9:0]   pix_y,
  input  logic [3:0]   res_valid,
  input  logic [71:0]  res_y,
  input  logic [71:0]  res_c,
  input  logic [31:0]  res_w,
  input  logic [11:0]  stat_slot_full,
  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [31:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  output logic [127:0] wr_wdata,
  output logic [15:0]  wr_wstrb,
  output logic         wr_wlast,
  input  logic         wr_bvalid,
  output logic         wr_bready,
  input  logic [1:0]   wr_bresp,
  output logic         write_error_event,
  output logic         frame_done_event,
  output logic         write_idle
);

  logic         buffer_valid;
  logic [7:0]   context_x;
  logic [7:0]   context_y;
  logic         context_last;
  logic         arrival_valid;
  logic         own_valid;
  logic [9:0]   own_pixel_y;
  logic [9:0]   own_pixel_c;
  logic [17:0]  own_y;
  logic [17:0]  own_c;
  logic         sum_valid;
  logic [20:0]  sum_y;
  logic [20:0]  sum_c;
  logic [10:0]  sum_weight;
  logic         out_valid;
  logic [9:0]   out_y;
  logic [9:0]   out_c;
  logic         row_push;
  logic [27:0]  row_address;
  logic         row_final;
  logic         beat_push;
  logic [127:0] beat_data;
  logic [1:0]   beat_index;
  logic         beat_offset;
  logic         beat_last;
  logic         room;

  filter_start u_start (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .pix_run              (pix_run),
    .picture_height       (picture_height),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_x              (block_x),
    .block_y              (block_y),
    .block_last           (block_last),
    .block_start          (block_start),
    .block_release        (block_release),
    .current_full         (current_full),
    .stat_slot_full       (stat_slot_full),
    .current_read_enable  (current_read_enable),
    .current_read_half    (current_read_half),
    .current_read_address (current_read_address),
    .buffer_valid         (buffer_valid),
    .pix_start            (pix_start),
    .pix_slot             (pix_slot),
    .pix_last_row         (pix_last_row),
    .context_x            (context_x),
    .context_y            (context_y),
    .context_last         (context_last)
  );

  filter_own u_own (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pix_run           (pix_run),
    .buffer_valid      (buffer_valid),
    .current_read_data (current_read_data),
    .own_weight        (own_weight),
    .pix_y             (pix_y),
    .arrival_valid     (arrival_valid),
    .own_valid         (own_valid),
    .own_pixel_y       (own_pixel_y),
    .own_pixel_c       (own_pixel_c),
    .own_y             (own_y),
    .own_c             (own_c)
  );

  filter_sum u_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pix_run       (pix_run),
    .res_valid     (res_valid),
    .res_y         (res_y),
    .res_c         (res_c),
    .res_w         (res_w),
    .arrival_valid (arrival_valid),
    .own_valid     (own_valid),
    .own_pixel_y   (own_pixel_y),
    .own_pixel_c   (own_pixel_c),
    .own_y         (own_y),
    .own_c         (own_c),
    .own_weight    (own_weight),
    .reference_enable (reference_enable),
    .sum_valid     (sum_valid),
    .sum_y         (sum_y),
    .sum_c         (sum_c),
    .sum_weight    (sum_weight)
  );

  filter_normalize u_normalize (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pix_run    (pix_run),
    .sum_valid  (sum_valid),
    .sum_y      (sum_y),
    .sum_c      (sum_c),
    .sum_weight (sum_weight),
    .out_valid  (out_valid),
    .out_y      (out_y),
    .out_c      (out_c)
  );

  filter_pack u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pix_run      (pix_run),
    .output_base  (output_base),
    .stride       (stride),
    .context_load (block_start),
    .context_x    (context_x),
    .context_y    (context_y),
    .context_last (context_last),
    .out_valid    (out_valid),
    .out_y        (out_y),
    .out_c        (out_c),
    .row_push     (row_push),
    .row_address  (row_address),
    .row_final    (row_final),
    .beat_push    (beat_push),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_offset  (beat_offset),
    .beat_last    (beat_last)
  );

  filter_write u_write (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stop              (stop),
    .row_push          (row_push),
    .row_address       (row_address),
    .row_final         (row_final),
    .beat_push         (beat_push),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_offset       (beat_offset),
    .beat_last         (beat_last),
    .room              (room),
    .wr_awvalid        (wr_awvalid),
    .wr_awready        (wr_awready),
    .wr_awaddr         (wr_awaddr),
    .wr_awlen          (wr_awlen),
    .wr_wvalid         (wr_wvalid),
    .wr_wready         (wr_wready),
    .wr_wdata          (wr_wdata),
    .wr_wstrb          (wr_wstrb),
    .wr_wlast          (wr_wlast),
    .wr_bvalid         (wr_bvalid),
    .wr_bready         (wr_bready),
    .wr_bresp          (wr_bresp),
    .write_error_event (write_error_event),
    .frame_done_event  (frame_done_event),
    .write_idle        (write_idle)
  );

  // Run the whole pipeline, partitions included, while the FIFOs have room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_run <= 1'b1;
    end else begin
      pix_run <= room;
    end
  end

  // Check that every pixel reaches the sum within 32 pipeline cycles of its buffer read.
  // Times are kept modulo 64, which is exact because the oldest pixel is checked every cycle.
  localparam int SUM_LIMIT = 32;

  logic [5:0] counted_cycle;
  logic [5:0] read_time [64];
  logic [5:0] read_pointer;
  logic [5:0] sum_pointer;
  logic       sum_event;

  assign sum_event = pix_run && own_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_cycle <= 6'd0;
      read_pointer <= 6'd0;
      sum_pointer <= 6'd0;
    end else begin
      if (pix_run) begin
        counted_cycle <= counted_cycle + 6'd1;
      end
      if (current_read_enable) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (sum_event) begin
        sum_pointer <= sum_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (current_read_enable) begin
      read_time[read_pointer] <= counted_cycle;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    sum_event |-> read_pointer != sum_pointer && counted_cycle - read_time[sum_pointer] <= 6'(SUM_LIMIT));

  assert property (@(posedge clk) disable iff (!rst_n)
    current_read_enable |-> read_pointer + 6'd1 != sum_pointer);

  assert property (@(posedge clk) disable iff (!rst_n)
    pix_run && read_pointer != sum_pointer |-> counted_cycle - read_time[sum_pointer] <= 6'(SUM_LIMIT));
  /* verilator lint_on SYNCASYNCNET */

endmodule

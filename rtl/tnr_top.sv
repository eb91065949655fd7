// Jaconet-TNR top level

module tnr_top (
  output logic         rd_arvalid,
  input  logic         rd_arready,
  output logic [31:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  input  logic         rd_rvalid,
  output logic         rd_rready,
  input  logic [255:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,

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

  input  logic         vec_tvalid,
  output logic         vec_tready,
  input  logic [63:0]  vec_tdata,
  input  logic         vec_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  // Reset and control
  logic         core_rst_n;
  logic         armed;
  logic         frame_armed;
  logic         partitions_released;
  logic         partition_rst_n;
  logic         stop;
  logic         frame_start;
  logic         frame_copy;
  logic         frame_active;
  logic         idle;
  logic         vec_enable;
  logic         frame_done_event;
  logic         read_error_event;
  logic         write_error_event;
  logic         vector_error_event;
  logic         read_idle;
  logic         write_idle;

  // Working set
  logic [7:0]   width_blocks;
  logic [7:0]   height_blocks;
  logic [11:0]  picture_width;
  logic [11:0]  picture_height;
  logic [15:0]  stride;
  logic [31:0]  current_base;
  logic [31:0]  output_base;
  logic [127:0] reference_base;
  logic [15:0]  noise_scale;
  logic [9:0]   clip_level;
  logic [7:0]   own_weight;
  logic [263:0] curve;
  logic [3:0]   reference_enable;

  // Frame copy
  logic [7:0]   frame_width_blocks;
  logic [7:0]   frame_height_blocks;
  logic [11:0]  frame_picture_width;
  logic [11:0]  frame_picture_height;
  logic [15:0]  frame_stride;
  logic [31:0]  frame_current_base;
  logic [31:0]  frame_output_base;
  logic [127:0] frame_reference_base;
  logic [7:0]   frame_own_weight;
  logic [3:0]   frame_reference_enable;

  // Partition buses
  logic         cfg_valid;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic [3:0]   fill_valid;
  logic [255:0] fill_data;
  logic         fill_first;
  logic         fill_last;
  logic [4:0]   fill_offset;
  logic [4:0]   fill_row;
  logic [1:0]   fill_slot;
  logic [5:0]   fill_shift;
  logic [1:0]   fill_frac;
  logic [3:0]   fill_credit;
  logic         pix_run;
  logic         pix_start;
  logic [1:0]   pix_slot;
  logic [3:0]   pix_last_row;
  logic [9:0]   pix_y;
  logic [3:0]   res_valid;
  logic [71:0]  res_y;
  logic [71:0]  res_c;
  logic [31:0]  res_w;
  logic [11:0]  stat_slot_full;

  // Fetch to filter
  logic         block_valid;
  logic         block_ready;
  logic [7:0]   block_x;
  logic [7:0]   block_y;
  logic         block_last;
  logic         block_start;
  logic         block_release;
  logic [1:0]   current_full;
  logic         current_read_enable;
  logic         current_read_half;
  logic [7:0]   current_read_address;
  logic [31:0]  current_read_data;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // Partition reset
  // The partitions are released REF_LATENCY edges after the rest of the
  // clk domain. They clock their pixel pipelines while in reset, so every
  // reset then runs a whole pipeline's depth and leaves nothing of a block
  // from before it, however short the pin's low time. No frame starts
  // before they are released.
  reset_delay #(
    .CYCLES (tnr_pkg::REF_LATENCY)
  ) u_partition_reset (
    .clk           (clk),
    .rst_n_sync    (core_rst_n),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .released      (partitions_released),
    .rst_n_delayed (partition_rst_n)
  );

  assign frame_armed = armed && partitions_released;

  apb_regs u_regs (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .irq                (irq),
    .armed              (armed),
    .stop               (stop),
    .frame_start        (frame_start),
    .frame_copy         (frame_copy),
    .frame_active       (frame_active),
    .idle               (idle),
    .frame_done_event   (frame_done_event),
    .read_error_event   (read_error_event),
    .write_error_event  (write_error_event),
    .vector_error_event (vector_error_event),
    .width_blocks       (width_blocks),
    .height_blocks      (height_blocks),
    .picture_width      (picture_width),
    .picture_height     (picture_height),
    .stride             (stride),
    .current_base       (current_base),
    .output_base        (output_base),
    .reference_base     (reference_base),
    .noise_scale        (noise_scale),
    .clip_level         (clip_level),
    .own_weight         (own_weight),
    .curve              (curve),
    .reference_enable   (reference_enable)
  );

  top_frame u_frame (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .armed                (frame_armed),
    .stop                 (stop),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .picture_width        (picture_width),
    .picture_height       (picture_height),
    .stride               (stride),
    .current_base         (current_base),
    .output_base          (output_base),
    .reference_base       (reference_base),
    .noise_scale          (noise_scale),
    .clip_level           (clip_level),
    .own_weight           (own_weight),
    .curve                (curve),
    .reference_enable     (reference_enable),
    .frame_done_event     (frame_done_event),
    .read_idle            (read_idle),
    .write_idle           (write_idle),
    .frame_start          (frame_start),
    .frame_copy           (frame_copy),
    .frame_active         (frame_active),
    .idle                 (idle),
    .vec_enable           (vec_enable),
    .frame_width_blocks   (frame_width_blocks),
    .frame_height_blocks  (frame_height_blocks),
    .frame_picture_width  (frame_picture_width),
    .frame_picture_height (frame_picture_height),
    .frame_stride         (frame_stride),
    .frame_current_base   (frame_current_base),
    .frame_output_base    (frame_output_base),
    .frame_reference_base (frame_reference_base),
    .frame_own_weight     (frame_own_weight),
    .frame_reference_enable (frame_reference_enable),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data)
  );

  top_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .vec_enable           (vec_enable),
    .stop                 (stop),
    .width_blocks         (frame_width_blocks),
    .height_blocks        (frame_height_blocks),
    .picture_width        (frame_picture_width),
    .picture_height       (frame_picture_height),
    .stride               (frame_stride),
    .current_base         (frame_current_base),
    .reference_base       (frame_reference_base),
    .vec_tvalid           (vec_tvalid),
    .vec_tready           (vec_tready),
    .vec_tdata            (vec_tdata),
    .vec_tlast            (vec_tlast),
    .rd_arvalid           (rd_arvalid),
    .rd_arready           (rd_arready),
    .rd_araddr            (rd_araddr),
    .rd_arlen             (rd_arlen),
    .rd_rvalid            (rd_rvalid),
    .rd_rready            (rd_rready),
    .rd_rdata             (rd_rdata),
    .rd_rresp             (rd_rresp),
    .rd_rlast             (rd_rlast),
    .fill_valid           (fill_valid),
    .fill_data            (fill_data),
    .fill_first           (fill_first),
    .fill_last            (fill_last),
    .fill_offset          (fill_offset),
    .fill_row             (fill_row),
    .fill_slot            (fill_slot),
    .fill_shift           (fill_shift),
    .fill_frac            (fill_frac),
    .fill_credit          (fill_credit),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_x              (block_x),
    .block_y              (block_y),
    .block_last           (block_last),
    .block_start          (block_start),
    .block_release        (block_release),
    .current_full         (current_full),
    .current_read_enable  (current_read_enable),
    .current_read_half    (current_read_half),
    .current_read_address (current_read_address),
    .current_read_data    (current_read_data),
    .read_error_event     (read_error_event),
    .vector_error_event   (vector_error_event),
    .read_idle            (read_idle)
  );

  top_filter u_filter (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .frame_start          (frame_start),
    .picture_height       (frame_picture_height),
    .stride               (frame_stride),
    .output_base          (frame_output_base),
    .own_weight           (frame_own_weight),
    .reference_enable     (frame_reference_enable),
    .stop                 (stop),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_x              (block_x),
    .block_y              (block_y),
    .block_last           (block_last),
    .block_start          (block_start),
    .block_release        (block_release),
    .current_full         (current_full),
    .current_read_enable  (current_read_enable),
    .current_read_half    (current_read_half),
    .current_read_address (current_read_address),
    .current_read_data    (current_read_data),
    .pix_run              (pix_run),
    .pix_start            (pix_start),
    .pix_slot             (pix_slot),
    .pix_last_row         (pix_last_row),
    .pix_y                (pix_y),
    .res_valid            (res_valid),
    .res_y                (res_y),
    .res_c                (res_c),
    .res_w                (res_w),
    .stat_slot_full       (stat_slot_full),
    .wr_awvalid           (wr_awvalid),
    .wr_awready           (wr_awready),
    .wr_awaddr            (wr_awaddr),
    .wr_awlen             (wr_awlen),
    .wr_wvalid            (wr_wvalid),
    .wr_wready            (wr_wready),
    .wr_wdata             (wr_wdata),
    .wr_wstrb             (wr_wstrb),
    .wr_wlast             (wr_wlast),
    .wr_bvalid            (wr_bvalid),
    .wr_bready            (wr_bready),
    .wr_bresp             (wr_bresp),
    .write_error_event    (write_error_event),
    .frame_done_event     (frame_done_event),
    .write_idle           (write_idle)
  );

  // Reference partitions: all share every input but fill_valid and the scan chains
  tnr_ref u_ref0 (
    .fill_valid     (fill_valid[0]),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_offset    (fill_offset),
    .fill_row       (fill_row),
    .fill_slot      (fill_slot),
    .fill_shift     (fill_shift),
    .fill_frac      (fill_frac),
    .fill_credit    (fill_credit[0]),
    .pix_run        (pix_run),
    .pix_start      (pix_start),
    .pix_slot       (pix_slot),
    .pix_last_row   (pix_last_row),
    .pix_y          (pix_y),
    .res_valid      (res_valid[0]),
    .res_y          (res_y[17:0]),
    .res_c          (res_c[17:0]),
    .res_w          (res_w[7:0]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .stat_slot_full (stat_slot_full[2:0]),
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  tnr_ref u_ref1 (
    .fill_valid     (fill_valid[1]),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_offset    (fill_offset),
    .fill_row       (fill_row),
    .fill_slot      (fill_slot),
    .fill_shift     (fill_shift),
    .fill_frac      (fill_frac),
    .fill_credit    (fill_credit[1]),
    .pix_run        (pix_run),
    .pix_start      (pix_start),
    .pix_slot       (pix_slot),
    .pix_last_row   (pix_last_row),
    .pix_y          (pix_y),
    .res_valid      (res_valid[1]),
    .res_y          (res_y[35:18]),
    .res_c          (res_c[35:18]),
    .res_w          (res_w[15:8]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .stat_slot_full (stat_slot_full[5:3]),
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  tnr_ref u_ref2 (
    .fill_valid     (fill_valid[2]),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_offset    (fill_offset),
    .fill_row       (fill_row),
    .fill_slot      (fill_slot),
    .fill_shift     (fill_shift),
    .fill_frac      (fill_frac),
    .fill_credit    (fill_credit[2]),
    .pix_run        (pix_run),
    .pix_start      (pix_start),
    .pix_slot       (pix_slot),
    .pix_last_row   (pix_last_row),
    .pix_y          (pix_y),
    .res_valid      (res_valid[2]),
    .res_y          (res_y[53:36]),
    .res_c          (res_c[53:36]),
    .res_w          (res_w[23:16]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .stat_slot_full (stat_slot_full[8:6]),
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  tnr_ref u_ref3 (
    .fill_valid     (fill_valid[3]),
    .fill_data      (fill_data),
    .fill_first     (fill_first),
    .fill_last      (fill_last),
    .fill_offset    (fill_offset),
    .fill_row       (fill_row),
    .fill_slot      (fill_slot),
    .fill_shift     (fill_shift),
    .fill_frac      (fill_frac),
    .fill_credit    (fill_credit[3]),
    .pix_run        (pix_run),
    .pix_start      (pix_start),
    .pix_slot       (pix_slot),
    .pix_last_row   (pix_last_row),
    .pix_y          (pix_y),
    .res_valid      (res_valid[3]),
    .res_y          (res_y[71:54]),
    .res_c          (res_c[71:54]),
    .res_w          (res_w[31:24]),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .stat_slot_full (stat_slot_full[11:9]),
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains are stitched in layout
  assign scan_out[20:16] = 5'd0;

endmodule

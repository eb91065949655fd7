// Block fetch and current-block buffer

module top_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         vec_enable,
  input  logic         stop,
  input  logic [7:0]   width_blocks,
  input  logic [7:0]   height_blocks,
  input  logic [11:0]  picture_width,
  input  logic [11:0]  picture_height,
  input  logic [15:0]  stride,
  input  logic [31:0]  current_base,
  input  logic [127:0] reference_base,
  input  logic         vec_tvalid,
  output logic         vec_tready,
  input  logic [63:0]  vec_tdata,
  input  logic         vec_tlast,
  output logic         rd_arvalid,
  input  logic         rd_arready,
  output logic [31:0]  rd_araddr,
  output logic [7:0]   rd_arlen,
  input  logic         rd_rvalid,
  output logic         rd_rready,
  input  logic [255:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,
  output logic [3:0]   fill_valid,
  output logic [255:0] fill_data,
  output logic         fill_first,
  output logic         fill_last,
  output logic [4:0]   fill_offset,
  output logic [4:0]   fill_row,
  output logic [1:0]   fill_slot,
  output logic [5:0]   fill_shift,
  output logic [1:0]   fill_frac,
  input  logic [3:0]   fill_credit,
  output logic         block_valid,
  input  logic         block_ready,
  output logic [7:0]   block_x,
  output logic [7:0]   block_y,
  output logic         block_last,
  input  logic         block_start,
  input  logic         block_release,
  output logic [1:0]   current_full,
  input  logic         current_read_enable,
  input  logic         current_read_half,
  input  logic [7:0]   current_read_address,
  output logic [31:0]  current_read_data,
  output logic         read_error_event,
  output logic         vector_error_event,
  output logic         read_idle
);

  logic         head_valid;
  logic [63:0]  head_vectors;
  logic         head_last;
  logic         head_pop;

  logic         block_push;
  logic [16:0]  block_push_data;
  logic         block_empty;
  logic [2:0]   block_count;

  logic         advance;
  logic         row_valid;
  logic         row_reference;
  logic [1:0]   row_part;
  logic [4:0]   row_index;
  logic [1:0]   row_slot;
  logic [7:0]   row_block_x;
  logic [7:0]   row_block_y;
  logic [15:0]  row_vector;

  logic         request_valid;
  logic         request_taken;
  logic         request_load;
  logic [31:0]  request_address;
  logic [1:0]   request_beats;
  logic         request_crossing;
  logic [1:0]   request_first_beats;
  logic         request_reference;
  logic [1:0]   request_part;
  logic [4:0]   request_row;
  logic [1:0]   request_slot;
  logic [5:0]   request_shift;
  logic [1:0]   request_frac;

  logic         tag_valid;
  logic [2:0]   tag_destination;
  logic [4:0]   tag_row;
  logic [1:0]   tag_slot;
  logic [1:0]   tag_beats;
  logic         tag_first;
  logic         tag_last;
  logic         tag_pop;
  logic         burst_done;

  logic [4:0]   beat_valid;
  logic         writer_credit;
  logic         write_valid;
  logic         write_half;
  logic [6:0]   write_address;
  logic [19:0]  write_even;
  logic [19:0]  write_odd;

  logic [1:0]   filter_read;
  logic [1:0]   writer_write;
  logic [31:0]  unused_port_a [2];
  logic [31:0]  port_b_data [2];
  logic         read_half;
  logic         word_half;
  logic [19:0]  read_word [2];
  logic [23:0]  unused_port_b;

  // Vector stream
  fetch_vector u_vector (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .vec_enable         (vec_enable),
    .width_blocks       (width_blocks),
    .height_blocks      (height_blocks),
    .vec_tvalid         (vec_tvalid),
    .vec_tready         (vec_tready),
    .vec_tdata          (vec_tdata),
    .vec_tlast          (vec_tlast),
    .head_pop           (head_pop),
    .head_valid         (head_valid),
    .head_vectors       (head_vectors),
    .head_last          (head_last),
    .vector_error_event (vector_error_event)
  );

  // Row order and block descriptors
  fetch_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .stop            (stop),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .head_valid      (head_valid),
    .head_vectors    (head_vectors),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .block_release   (block_release),
    .block_push      (block_push),
    .block_push_data (block_push_data),
    .advance         (advance),
    .row_valid       (row_valid),
    .row_reference   (row_reference),
    .row_part        (row_part),
    .row_index       (row_index),
    .row_slot        (row_slot),
    .row_block_x     (row_block_x),
    .row_block_y     (row_block_y),
    .row_vector      (row_vector)
  );

  fetch_fifo #(
    .WIDTH      (17),
    .INDEX_BITS (2)
  ) u_blocks (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (block_push),
    .push_data (block_push_data),
    .pop       (block_valid && block_ready),
    .head_data ({block_last, block_y, block_x}),
    .empty     (block_empty),
    .count     (block_count)
  );

  assign block_valid = !block_empty;

  // Row addresses
  fetch_address u_address (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .picture_width       (picture_width),
    .picture_height      (picture_height),
    .stride              (stride),
    .current_base        (current_base),
    .reference_base      (reference_base),
    .advance             (advance),
    .row_valid           (row_valid),
    .row_reference       (row_reference),
    .row_part            (row_part),
    .row_index           (row_index),
    .row_slot            (row_slot),
    .row_block_x         (row_block_x),
    .row_block_y         (row_block_y),
    .row_vector          (row_vector),
    .request_valid       (request_valid),
    .request_taken       (request_taken),
    .request_address     (request_address),
    .request_beats       (request_beats),
    .request_crossing    (request_crossing),
    .request_first_beats (request_first_beats),
    .request_reference   (request_reference),
    .request_part        (request_part),
    .request_row         (request_row),
    .request_slot        (request_slot),
    .request_shift       (request_shift),
    .request_frac        (request_frac)
  );

  // Read address channel
  fetch_read_master u_read_master (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .stop                (stop),
    .request_valid       (request_valid),
    .request_taken       (request_taken),
    .request_address     (request_address[31:5]),
    .request_beats       (request_beats),
    .request_crossing    (request_crossing),
    .request_first_beats (request_first_beats),
    .request_reference   (request_reference),
    .request_part        (request_part),
    .request_row         (request_row),
    .request_slot        (request_slot),
    .request_load        (request_load),
    .rd_arvalid          (rd_arvalid),
    .rd_arready          (rd_arready),
    .rd_araddr           (rd_araddr),
    .rd_arlen            (rd_arlen),
    .tag_valid           (tag_valid),
    .tag_destination     (tag_destination),
    .tag_row             (tag_row),
    .tag_slot            (tag_slot),
    .tag_beats           (tag_beats),
    .tag_first           (tag_first),
    .tag_last            (tag_last),
    .tag_pop             (tag_pop),
    .burst_done          (burst_done),
    .read_idle           (read_idle)
  );

  // Read data and fill broadcast
  fetch_read_data u_read_data (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .rd_rvalid            (rd_rvalid),
    .rd_rready            (rd_rready),
    .rd_rdata             (rd_rdata),
    .rd_rresp             (rd_rresp),
    .rd_rlast             (rd_rlast),
    .tag_valid            (tag_valid),
    .tag_destination      (tag_destination),
    .tag_row              (tag_row),
    .tag_slot             (tag_slot),
    .tag_beats            (tag_beats),
    .tag_first            (tag_first),
    .tag_last             (tag_last),
    .tag_pop              (tag_pop),
    .burst_done           (burst_done),
    .descriptor_write     (request_load),
    .descriptor_reference (request_reference),
    .descriptor_part      (request_part),
    .descriptor_slot      (request_slot),
    .descriptor_offset    (request_address[4:0]),
    .descriptor_shift     (request_shift),
    .descriptor_frac      (request_frac),
    .fill_credit          (fill_credit),
    .writer_credit        (writer_credit),
    .beat_valid           (beat_valid),
    .fill_data            (fill_data),
    .fill_first           (fill_first),
    .fill_last            (fill_last),
    .fill_offset          (fill_offset),
    .fill_row             (fill_row),
    .fill_slot            (fill_slot),
    .fill_shift           (fill_shift),
    .fill_frac            (fill_frac),
    .read_error_event     (read_error_event)
  );

  assign fill_valid = beat_valid[3:0];

  // Current rows into the idle half
  fetch_current_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .beat_valid    (beat_valid[4]),
    .beat_data     (fill_data),
    .beat_first    (fill_first),
    .beat_last     (fill_last),
    .beat_offset   (fill_offset[4:3]),
    .beat_row      (fill_row[3:0]),
    .beat_half     (fill_slot[0]),
    .writer_credit (writer_credit),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_address (write_address),
    .write_even    (write_even),
    .write_odd     (write_odd),
    .block_start   (block_start),
    .current_full  (current_full)
  );

  // Current-block buffer. Port A of a half takes the even pixel of each
  // write and port B the odd one, unless the filter reads that half.
  assign filter_read[0] = current_read_enable && !current_read_half;
  assign filter_read[1] = current_read_enable && current_read_half;
  assign writer_write[0] = write_valid && !write_half;
  assign writer_write[1] = write_valid && write_half;

  sram_2p_256x32 u_current0 (
    .clk          (clk),
    .a_enable     (writer_write[0]),
    .a_write      (1'b1),
    .a_address    ({write_address, 1'b0}),
    .a_write_data ({12'd0, write_even}),
    .a_read_data  (unused_port_a[0]),
    .b_enable     (filter_read[0] || writer_write[0]),
    .b_write      (!filter_read[0]),
    .b_address    (filter_read[0] ? current_read_address : {write_address, 1'b1}),
    .b_write_data ({12'd0, write_odd}),
    .b_read_data  (port_b_data[0])
  );

  sram_2p_256x32 u_current1 (
    .clk          (clk),
    .a_enable     (writer_write[1]),
    .a_write      (1'b1),
    .a_address    ({write_address, 1'b0}),
    .a_write_data ({12'd0, write_even}),
    .a_read_data  (unused_port_a[1]),
    .b_enable     (filter_read[1] || writer_write[1]),
    .b_write      (!filter_read[1]),
    .b_address    (filter_read[1] ? current_read_address : {write_address, 1'b1}),
    .b_write_data ({12'd0, write_odd}),
    .b_read_data  (port_b_data[1])
  );

  // Read registers, one beside each half. The read data arrive 5.6 ns after
  // the clock at the slow corner and the two halves lie about 1 mm apart, so
  // each half's word is taken at its own SRAM and the half is chosen after
  // the registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (current_read_enable) begin
      read_half <= current_read_half;
    end
  end

  always_ff @(posedge clk) begin
    word_half <= read_half;
    read_word[0] <= port_b_data[0][19:0];
    read_word[1] <= port_b_data[1][19:0];
  end

  // Bits 31:20 of every word are written as zero
  assign current_read_data = {12'd0, word_half ? read_word[1] : read_word[0]};
  assign unused_port_b = {port_b_data[1][31:20], port_b_data[0][31:20]};

  // A half is never written and read in one cycle
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) filter_read[0] |-> !writer_write[0]);
  assert property (@(posedge clk) disable iff (!rst_n) filter_read[1] |-> !writer_write[1]);
  assert property (@(posedge clk) disable iff (!rst_n) block_push |-> block_count != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) rd_rvalid && rd_rready |-> !read_idle);
  /* verilator lint_on SYNCASYNCNET */

endmodule

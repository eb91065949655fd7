// Row sequencer as the fetch drives and reads it

module sequencer_harness (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        stop,
  input  logic [7:0]  width_blocks,
  input  logic [7:0]  height_blocks,
  input  logic        head_valid,
  input  logic [63:0] head_vectors,
  input  logic        head_last,
  output logic        head_pop,
  input  logic        block_release,
  output logic        block_push,
  output logic [16:0] block_push_data,
  input  logic        advance,
  output logic        row_valid,
  output logic        row_reference,
  output logic [1:0]  row_part,
  output logic [4:0]  row_index,
  output logic [1:0]  row_slot,
  output logic [7:0]  row_block_x,
  output logic [7:0]  row_block_y,
  output logic [15:0] row_vector
);

  // Give vectors only after a frame start
  // The vector queue starts empty from reset and takes beats only once
  // vec_enable is high, which the frame control sets on the configuration
  // send that follows a start.
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (frame_start) begin
      started <= 1'b1;
    end
  end

  logic        sequencer_reference;
  logic [1:0]  sequencer_part;
  logic [4:0]  sequencer_index;
  logic [1:0]  sequencer_slot;
  logic [7:0]  sequencer_x;
  logic [7:0]  sequencer_y;
  logic [15:0] sequencer_vector;

  fetch_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .stop            (stop),
    .width_blocks    (width_blocks),
    .height_blocks   (height_blocks),
    .head_valid      (head_valid && started),
    .head_vectors    (head_vectors),
    .head_last       (head_last),
    .head_pop        (head_pop),
    .block_release   (block_release),
    .block_push      (block_push),
    .block_push_data (block_push_data),
    .advance         (advance),
    .row_valid       (row_valid),
    .row_reference   (sequencer_reference),
    .row_part        (sequencer_part),
    .row_index       (sequencer_index),
    .row_slot        (sequencer_slot),
    .row_block_x     (sequencer_x),
    .row_block_y     (sequencer_y),
    .row_vector      (sequencer_vector)
  );

  // Show the row only while it is valid
  // The address stages carry the row fields in every cycle, but the read
  // master takes a request, and with it the fields, only when the row's
  // valid bit has reached it.
  assign row_reference = row_valid && sequencer_reference;
  assign row_part = row_valid ? sequencer_part : 2'd0;
  assign row_index = row_valid ? sequencer_index : 5'd0;
  assign row_slot = row_valid ? sequencer_slot : 2'd0;
  assign row_block_x = row_valid ? sequencer_x : 8'd0;
  assign row_block_y = row_valid ? sequencer_y : 8'd0;
  assign row_vector = row_valid ? sequencer_vector : 16'd0;

endmodule

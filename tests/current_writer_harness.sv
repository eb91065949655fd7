// Current-block writer as the buffer reads it

module current_writer_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic [1:0]   beat_offset,
  input  logic [3:0]   beat_row,
  input  logic         beat_half,
  input  logic         block_start,
  output logic         writer_credit,
  output logic         write_valid,
  output logic         write_half,
  output logic [6:0]   write_address,
  output logic [19:0]  write_even,
  output logic [19:0]  write_odd,
  output logic [1:0]   current_full
);

  logic [3:0]  request_row;
  logic        request_half;
  logic        writer_valid;
  logic        writer_half;
  logic [6:0]  writer_address;
  logic [19:0] writer_even;
  logic [19:0] writer_odd;

  // Hold the row and half of the last first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_row <= 4'd0;
      request_half <= 1'b0;
    end else if (beat_valid && beat_first) begin
      request_row <= beat_row;
      request_half <= beat_half;
    end
  end

  // Give the writer only beats that the fetch can send
  // A current row is 40 bytes from byte 0, 8, 16 or 24 of a 32-byte beat,
  // so it comes as a first and a last beat. Both carry the row and half of
  // its read request, also when a 4 KB boundary splits it into two bursts.
  fetch_current_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_first    (beat_first),
    .beat_last     (!beat_first),
    .beat_offset   (beat_offset),
    .beat_row      (beat_valid && !beat_first ? request_row : beat_row),
    .beat_half     (beat_valid && !beat_first ? request_half : beat_half),
    .writer_credit (writer_credit),
    .write_valid   (writer_valid),
    .write_half    (writer_half),
    .write_address (writer_address),
    .write_even    (writer_even),
    .write_odd     (writer_odd),
    .block_start   (block_start),
    .current_full  (current_full)
  );

  // Show address, half and data only with a write
  // The buffer's ports take them only while write_valid is high, and
  // port B takes the filter's read address whenever the filter reads.
  assign write_valid = writer_valid;
  assign write_half = writer_valid && writer_half;
  assign write_address = writer_valid ? writer_address : 7'd0;
  assign write_even = writer_valid ? writer_even : 20'd0;
  assign write_odd = writer_valid ? writer_odd : 20'd0;

endmodule

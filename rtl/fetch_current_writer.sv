// Current-block row writer

module fetch_current_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [1:0]   beat_offset,
  input  logic [3:0]   beat_row,
  input  logic         beat_half,
  output logic         writer_credit,
  output logic         write_valid,
  output logic         write_half,
  output logic [6:0]   write_address,
  output logic [19:0]  write_even,
  output logic [19:0]  write_odd,
  input  logic         block_start,
  output logic [1:0]   current_full
);

  logic [63:0]  aligned_groups [5];
  logic [4:0]   first_groups;
  logic [4:0]   group_enable;
  logic [4:0]   group_clock;
  logic [63:0]  row_groups [5];
  logic [319:0] row_pairs;
  logic [3:0]   buffer_row;
  logic         buffer_half;
  logic         buffer_full;
  logic [2:0]   drain_pair;
  logic [39:0]  pair;

  logic         write_block_end;
  logic         start_half;

  // Rotate the beat so that row byte b sits at byte b mod 32; a row starts
  // at byte 0, 8, 16 or 24 of its first beat.
  for (genvar group = 0; group < 5; group++) begin : g_align
    logic [1:0] source;

    assign source = 2'(group) + beat_offset;
    assign aligned_groups[group] = beat_data[{source, 6'd0} +: 64];

    // Groups below 4 - offset come from the first beat, the rest from the second
    assign first_groups[group] = 3'(group) < 3'd4 - {1'b0, beat_offset};
  end

  // Row buffer, written a group of eight bytes at a time
  assign group_enable = {5{beat_valid}} & (beat_first ? first_groups : ~first_groups);

  for (genvar group = 0; group < 5; group++) begin : g_group
    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clock[group])
    );

    // Keep each group a register of its own: an array written from five
    // gated clocks reads as a memory that no flow maps to flip-flops
    logic [63:0] stored;

    always_ff @(posedge group_clock[group]) begin
      stored <= aligned_groups[group];
    end

    assign row_groups[group] = stored;
  end

  assign row_pairs = {row_groups[4], row_groups[3], row_groups[2], row_groups[1], row_groups[0]};

  // Buffer state
  // The credit goes back while pair 3 drains. The next row's first beat
  // reaches the buffer at least three cycles later, with pair 6, and writes
  // only groups 0 to 3, which pair 7 does not read. Its second beat, which
  // writes group 4, comes after pair 7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pair <= 3'd0;
      buffer_full <= 1'b0;
      buffer_row <= 4'd0;
      buffer_half <= 1'b0;
      writer_credit <= 1'b0;
    end else begin
      writer_credit <= buffer_full && drain_pair == 3'd3;
      if (beat_valid && beat_first) begin
        buffer_row <= beat_row;
        buffer_half <= beat_half;
      end
      if (buffer_full) begin
        drain_pair <= drain_pair + 3'd1;
      end
      if (beat_valid && beat_last) begin
        buffer_full <= 1'b1;
      end else if (buffer_full && drain_pair == 3'd7) begin
        buffer_full <= 1'b0;
      end
    end
  end

  // Pair {Y1, Cr, Y0, Cb} into even and odd pixel words {C, Y}
  assign pair = row_pairs[40 * drain_pair +: 40];

  // Take the row and the half with pair 0, since the next row's first beat
  // can replace them before pair 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_half <= 1'b0;
      write_block_end <= 1'b0;
    end else begin
      write_valid <= buffer_full;
      if (drain_pair == 3'd0) begin
        write_half <= buffer_half;
      end
      write_block_end <= buffer_full && drain_pair == 3'd7 && write_address[6:3] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_pair == 3'd0) begin
      write_address[6:3] <= buffer_row;
    end
    write_address[2:0] <= drain_pair;
    write_even <= {pair[9:0], pair[19:10]};
    write_odd <= {pair[29:20], pair[39:30]};
  end

  // A half is full once row 15 is written, and empties after its block starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_full <= 2'b00;
      start_half <= 1'b0;
    end else begin
      if (write_block_end) begin
        current_full[write_half] <= 1'b1;
      end
      if (block_start) begin
        current_full[start_half] <= 1'b0;
      end
      if (frame_start) begin
        start_half <= 1'b0;
      end else if (block_start) begin
        start_half <= !start_half;
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid && beat_first |-> !buffer_full || drain_pair >= 3'd6);
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid && !beat_first |-> !buffer_full || drain_pair == 3'd7);
  /* verilator lint_on SYNCASYNCNET */

endmodule

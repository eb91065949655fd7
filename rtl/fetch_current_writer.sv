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
  logic [4:0]   group_enable [2];
  logic         group_clock [2][5];
  logic [63:0]  row_groups [2][5];
  logic [319:0] row_pairs [2];
  logic [3:0]   buffer_row [2];
  logic         buffer_half [2];
  logic [1:0]   buffer_full;
  logic         fill_buffer;
  logic         drain_buffer;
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

  // Row buffers, written a group of eight bytes at a time
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    assign group_enable[buffer] = {5{beat_valid && fill_buffer == buffer}} & (beat_first ? first_groups : ~first_groups);

    for (genvar group = 0; group < 5; group++) begin : g_group
      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable[buffer][group]),
        .test_enable (scan_en),
        .gated_clk   (group_clock[buffer][group])
      );

      // Keep each group a register of its own: an array written from ten
      // gated clocks reads as a memory that no flow maps to flip-flops
      logic [63:0] stored;

      always_ff @(posedge group_clock[buffer][group]) begin
        stored <= aligned_groups[group];
      end

      assign row_groups[buffer][group] = stored;
    end

    assign row_pairs[buffer] = {row_groups[buffer][4], row_groups[buffer][3], row_groups[buffer][2], row_groups[buffer][1], row_groups[buffer][0]};
  end

  // Buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      drain_buffer <= 1'b0;
      drain_pair <= 3'd0;
      buffer_full <= 2'b00;
      buffer_row[0] <= 4'd0;
      buffer_row[1] <= 4'd0;
      buffer_half[0] <= 1'b0;
      buffer_half[1] <= 1'b0;
      writer_credit <= 1'b0;
    end else begin
      writer_credit <= 1'b0;
      if (beat_valid && beat_first) begin
        buffer_row[fill_buffer] <= beat_row;
        buffer_half[fill_buffer] <= beat_half;
      end
      if (beat_valid && beat_last) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer <= !fill_buffer;
      end
      if (buffer_full[drain_buffer]) begin
        drain_pair <= drain_pair + 3'd1;
        if (drain_pair == 3'd7) begin
          buffer_full[drain_buffer] <= 1'b0;
          drain_buffer <= !drain_buffer;
          writer_credit <= 1'b1;
        end
      end
    end
  end

  // Pair {Y1, Cr, Y0, Cb} into even and odd pixel words {C, Y}
  assign pair = row_pairs[drain_buffer][40 * drain_pair +: 40];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_half <= 1'b0;
      write_block_end <= 1'b0;
    end else begin
      write_valid <= buffer_full[drain_buffer];
      write_half <= buffer_half[drain_buffer];
      write_block_end <= buffer_full[drain_buffer] && drain_pair == 3'd7 && buffer_row[drain_buffer] == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {buffer_row[drain_buffer], drain_pair};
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
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid && beat_first |-> !buffer_full[fill_buffer]);
  /* verilator lint_on SYNCASYNCNET */

endmodule

// Reference block fill

module ref_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              fill_valid,
  input  logic [255:0]      fill_data,
  input  logic              fill_first,
  input  logic              fill_last,
  input  logic [4:0]        fill_offset,
  input  logic [4:0]        fill_row,
  input  logic [1:0]        fill_slot,
  input  logic [5:0]        fill_shift,
  input  logic [1:0]        fill_frac,
  output logic              fill_credit,

  input  logic              block_start,
  input  logic [1:0]        block_slot,
  output logic [2:0]        slot_full,
  output logic [2:0][1:0]   frac_table,

  output logic [3:0]        bank_enable,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][29:0]  bank_data
);

  // Bring the row's first byte to lane 0
  logic [255:0] rotated;

  assign rotated = 256'({fill_data, fill_data} >> {fill_offset, 3'b000});

  // Count the beats of a row
  logic [1:0] beat_count;
  logic [1:0] beat;

  assign beat = fill_first ? 2'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
    end else if (fill_valid) begin
      beat_count <= beat + 2'd1;
    end
  end

  // Select the row bytes that this beat carries
  logic [44:0] byte_enable;

  for (genvar index = 0; index < 45; index++) begin : g_byte_enable
    localparam int LANE = index % 32;
    localparam int FIRST_BEAT = index / 32;

    logic wraps;

    assign wraps = {1'b0, fill_offset} + 6'(LANE) >= 6'd32;
    assign byte_enable[index] = fill_valid && beat == 2'(FIRST_BEAT) + {1'b0, wraps};
  end

  // Alternate between the two row buffers
  logic       row_done;
  logic       fill_target;
  logic       drain_source;
  logic       drain_end;
  logic [1:0] buffer_full;

  assign row_done = fill_valid && fill_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_target <= 1'b0;
      buffer_full <= 2'b00;
    end else begin
      if (row_done) begin
        fill_target <= !fill_target;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (row_done && fill_target == 1'(buffer)) begin
          buffer_full[buffer] <= 1'b1;
        end else if (drain_end && drain_source == 1'(buffer)) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  logic [1:0][359:0] row_bytes;
  logic [1:0][1:0]   row_slot;
  logic [1:0][4:0]   row_number;
  logic [1:0][5:0]   row_shift;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic selected;

    assign selected = fill_target == 1'(buffer);

    ref_row_buffer u_buffer (
      .clk               (clk),
      .scan_en           (scan_en),
      .beat              (rotated),
      .byte_enable       (selected ? byte_enable : 45'd0),
      .descriptor_enable (row_done && selected),
      .slot_in           (fill_slot),
      .row_in            (fill_row),
      .shift_in          (fill_shift),
      .row_bytes         (row_bytes[buffer]),
      .slot              (row_slot[buffer]),
      .row               (row_number[buffer]),
      .shift             (row_shift[buffer])
    );
  end

  // Drain a full buffer in nine steps of two columns
  logic       drain_busy;
  logic       drain_begin;
  logic [3:0] drain_step;

  assign drain_begin = !drain_busy && buffer_full[drain_source];
  assign drain_end = drain_busy && drain_step == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
      drain_source <= 1'b0;
      drain_step <= 4'd0;
    end else if (drain_begin) begin
      drain_busy <= 1'b1;
      drain_step <= 4'd0;
    end else if (drain_end) begin
      drain_busy <= 1'b0;
      drain_source <= !drain_source;
    end else if (drain_busy) begin
      drain_step <= drain_step + 4'd1;
    end
  end

  // Track s + j and clamp it to the fetched pixels 0 to 17
  logic signed [6:0] drain_position;
  logic signed [6:0] next_position;
  logic        [4:0] next_fetched;
  logic        [3:0] pair_index;
  logic              fetched_odd;
  logic              repeated;

  assign next_position = drain_busy ? drain_position + 7'sd2 : 7'(signed'(row_shift[drain_source]));

  always_comb begin
    if (next_position < 7'sd0) begin
      next_fetched = 5'd0;
    end else if (next_position > 7'sd17) begin
      next_fetched = 5'd17;
    end else begin
      next_fetched = next_position[4:0];
    end
  end

  // Step only while draining. The gate opens in reset, so that a
  // simulation from a random start that sees no reset edge still clears
  // the pixel selects at the clock.
  logic drain_clk;

  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_begin || drain_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_position <= next_position;
  end

  // Reset the pixel selects so that the write data is known from power-up
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= 4'd0;
      fetched_odd <= 1'b0;
      repeated <= 1'b0;
    end else begin
      pair_index <= next_fetched[4:1];
      fetched_odd <= next_fetched[0];
      repeated <= next_position < 7'sd0 || next_position >= 7'sd17;
    end
  end

  logic [1:0][29:0] column_pixels;

  ref_row_pixels u_pixels (
    .row_bytes   (row_bytes[drain_source]),
    .pair_index  (pair_index),
    .fetched_odd (fetched_odd),
    .repeated    (repeated),
    .pixels      (column_pixels)
  );

  // Write two columns through port A, registered beside each bank
  logic [1:0] source_slot;
  logic [4:0] source_row;
  logic [7:0] word;

  assign source_slot = row_slot[drain_source];
  assign source_row = row_number[drain_source];
  assign word = 8'(source_slot * 8'd81 + source_row[4:1] * 8'd9 + {4'd0, drain_step});

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam bit ROW_ODD = bank >= 2;
    localparam bit COLUMN_ODD = bank % 2 == 1;

    logic        write_next;
    logic        write;
    logic        word_clk;
    logic [7:0]  address;
    logic [29:0] data;

    assign write_next = drain_busy && source_row[0] == ROW_ODD && (!COLUMN_ODD || drain_step != 4'd8);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write <= 1'b0;
      end else begin
        write <= write_next;
      end
    end

    // Take the address and data only for a write
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_next),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      address <= word;
      data <= column_pixels[COLUMN_ODD];
    end

    assign bank_enable[bank] = write;
    assign bank_address[bank] = address;
    assign bank_data[bank] = data;
  end

  // Return a credit as the last columns are written
  logic [1:0] credit_slot;
  logic       credit_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= drain_end;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_end) begin
      credit_slot <= source_slot;
      credit_final <= source_row == 5'd16;
    end
  end

  // Slot status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 3'b000;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (fill_credit && credit_final && credit_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (block_start && block_slot == 2'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  // Half-pel phase of each slot, taken with row 0
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (row_done && fill_row == 5'd0 && fill_slot == 2'(slot)) begin
        frac_table[slot] <= fill_frac;
      end
    end
  end

endmodule

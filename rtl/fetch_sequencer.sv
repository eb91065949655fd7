// Row request order

module fetch_sequencer (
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

  logic [4:0] reference_row;
  logic [1:0] reference_part;
  logic [1:0] reference_slot;
  logic [1:0] reference_pending;
  logic [1:0] reference_run;
  logic [7:0] reference_x;
  logic [7:0] reference_y;
  logic       reference_first;
  logic       reference_final;
  logic       reference_waiting;
  logic [3:0] current_row;
  logic       current_half;
  logic [1:0] current_pending;
  logic [7:0] current_x;
  logic [7:0] current_y;
  logic       current_waiting;
  logic       pick_current;
  logic       launch_reference;
  logic       launch_current;
  logic       row_clock;

  // Eligible rows
  assign reference_first = reference_row == 5'd0 && reference_part == 2'd0;
  assign reference_final = reference_row == 5'd16 && reference_part == 2'd3;

  // A block's reference rows wait for its slot, which block n-3 frees at
  // release; its current rows wait for its half, which block n-2 frees, and
  // never run ahead of the block's reference rows.
  assign reference_waiting = head_valid && (!reference_first || reference_pending != 2'd3);
  assign current_waiting = current_row != 4'd0 || (current_pending != 2'd2 && reference_pending > current_pending);

  // One current row after every three reference rows
  assign pick_current = current_waiting && (!reference_waiting || reference_run == 2'd3);
  assign launch_current = advance && !stop && pick_current;
  assign launch_reference = advance && !stop && reference_waiting && !pick_current;

  assign head_pop = launch_reference && reference_final;

  // Push the block descriptor in the cycle after its first reference row.
  // The position and head stay put until the block's last row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_push <= 1'b0;
    end else begin
      block_push <= launch_reference && reference_first;
    end
  end

  assign block_push_data = {head_last, reference_y, reference_x};

  // Row register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (advance) begin
      row_valid <= launch_reference || launch_current;
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_reference <= !pick_current;
    row_part <= reference_part;
    row_index <= pick_current ? {1'b0, current_row} : reference_row;
    row_slot <= pick_current ? {1'b0, current_half} : reference_slot;
    row_block_x <= pick_current ? current_x : reference_x;
    row_block_y <= pick_current ? current_y : reference_y;
    row_vector <= head_vectors[{reference_part, 4'd0} +: 16];
  end

  // Row, part, slot and half counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_row <= 5'd0;
      reference_part <= 2'd0;
      reference_slot <= 2'd0;
      reference_run <= 2'd0;
      current_row <= 4'd0;
      current_half <= 1'b0;
    end else if (frame_start) begin
      reference_row <= 5'd0;
      reference_part <= 2'd0;
      reference_slot <= 2'd0;
      reference_run <= 2'd0;
      current_row <= 4'd0;
      current_half <= 1'b0;
    end else begin
      if (launch_reference) begin
        reference_part <= reference_part + 2'd1;
        if (reference_part == 2'd3) begin
          reference_row <= reference_final ? 5'd0 : reference_row + 5'd1;
        end
        if (reference_final) begin
          reference_slot <= reference_slot == 2'd2 ? 2'd0 : reference_slot + 2'd1;
        end
        if (reference_run != 2'd3) begin
          reference_run <= reference_run + 2'd1;
        end
      end
      if (launch_current) begin
        current_row <= current_row + 4'd1;
        reference_run <= 2'd0;
        if (current_row == 4'd15) begin
          current_half <= !current_half;
        end
      end
    end
  end

  // Blocks started and not yet released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_pending <= 2'd0;
      current_pending <= 2'd0;
    end else begin
      reference_pending <= reference_pending + {1'b0, block_push} - {1'b0, block_release};
      current_pending <= current_pending + {1'b0, launch_current && current_row == 4'd0} - {1'b0, block_release};
    end
  end

  // Block positions
  fetch_block_counter u_reference_position (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (frame_start),
    .advance       (head_pop),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .block_x       (reference_x),
    .block_y       (reference_y)
  );

  fetch_block_counter u_current_position (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (frame_start),
    .advance       (launch_current && current_row == 4'd15),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .block_x       (current_x),
    .block_y       (current_y)
  );

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) block_release |-> reference_pending != 2'd0 && current_pending != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) current_pending <= reference_pending);
  /* verilator lint_on SYNCASYNCNET */

endmodule

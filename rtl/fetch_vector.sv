// Vector stream input

module fetch_vector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        vec_enable,
  input  logic [7:0]  width_blocks,
  input  logic [7:0]  height_blocks,
  input  logic        vec_tvalid,
  output logic        vec_tready,
  input  logic [63:0] vec_tdata,
  input  logic        vec_tlast,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [63:0] head_vectors,
  output logic        head_last,
  output logic        vector_error_event
);

  logic        beat_valid;
  logic [63:0] beat_vectors;
  logic        beat_last;
  logic        beat_clock;
  logic [64:0] entries [4];
  logic [3:0]  entry_clock;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        last_taken;
  logic        last_handshake;
  logic        ready_base;
  logic [2:0]  queue_count;
  logic        wrapped;
  logic        final_block;
  logic [7:0]  block_x;
  logic [7:0]  block_y;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= vec_tvalid & vec_tready;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (vec_tready),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_vectors <= vec_tdata;
    beat_last <= vec_tlast;
  end

  // Vector FIFO of four beats
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_index == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [64:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= {beat_last, beat_vectors};
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (beat_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (head_pop) begin
        read_index <= read_index + 2'd1;
      end
      queue_count <= queue_count + {2'd0, beat_valid} - {2'd0, head_pop};
    end
  end

  assign head_valid = queue_count != 3'd0;
  assign {head_last, head_vectors} = entries[read_index];

  // Ready leaves room for the beat in the input register and one more, and
  // drops in the cycle after the handshake that carried vec_tlast.
  assign ready_base = vec_enable && !last_taken && (queue_count + {2'b0, beat_valid} + {2'b0, vec_tready} <= 3'd3);
  assign last_handshake = vec_tvalid && vec_tready && vec_tlast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_tready <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      vec_tready <= ready_base && !last_handshake;
      if (frame_start) begin
        last_taken <= 1'b0;
      end else if (last_handshake) begin
        last_taken <= 1'b1;
      end
    end
  end

  // Block index of each accepted beat
  fetch_block_counter u_position (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (frame_start),
    .advance       (beat_valid),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .block_x       (block_x),
    .block_y       (block_y)
  );

  assign final_block = !wrapped && block_x == width_blocks - 8'd1 && block_y == height_blocks - 8'd1;

  // Flag vec_tlast on any block but width * height - 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrapped <= 1'b0;
      vector_error_event <= 1'b0;
    end else begin
      vector_error_event <= beat_valid && beat_last && !final_block;
      if (frame_start) begin
        wrapped <= 1'b0;
      end else if (beat_valid && final_block) begin
        wrapped <= 1'b1;
      end
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> queue_count != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule

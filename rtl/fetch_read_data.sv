// Read data capture and fill broadcast

module fetch_read_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_rvalid,
  output logic         rd_rready,
  input  logic [255:0] rd_rdata,
  input  logic [1:0]   rd_rresp,
  input  logic         rd_rlast,
  input  logic         tag_valid,
  input  logic [2:0]   tag_destination,
  input  logic [4:0]   tag_row,
  input  logic [1:0]   tag_slot,
  input  logic [1:0]   tag_beats,
  input  logic         tag_first,
  input  logic         tag_last,
  output logic         tag_pop,
  output logic         burst_done,
  input  logic         descriptor_write,
  input  logic         descriptor_reference,
  input  logic [1:0]   descriptor_part,
  input  logic [1:0]   descriptor_slot,
  input  logic [4:0]   descriptor_offset,
  input  logic [5:0]   descriptor_shift,
  input  logic [1:0]   descriptor_frac,
  input  logic [3:0]   fill_credit,
  input  logic         writer_credit,
  output logic [4:0]   beat_valid,
  output logic [255:0] fill_data,
  output logic         fill_first,
  output logic         fill_last,
  output logic [4:0]   fill_offset,
  output logic [4:0]   fill_row,
  output logic [1:0]   fill_slot,
  output logic [5:0]   fill_shift,
  output logic [1:0]   fill_frac,
  output logic         read_error_event
);

  logic         accept;
  logic         main_valid;
  logic         main_valid_next;
  logic [255:0] main_data;
  logic [1:0]   main_resp;
  logic         main_last;
  logic         main_free;
  logic         main_advance;
  logic         main_clock;

  logic         burst_valid;
  logic [2:0]   burst_destination;
  logic [4:0]   burst_row;
  logic [1:0]   burst_slot;
  logic [1:0]   burst_beats;
  logic         burst_first;
  logic         burst_last;
  logic [1:0]   burst_beat;
  logic         burst_final;
  logic         burst_load;
  logic         row_start;
  logic         burst_valid_next;
  logic [2:0]   destination_next;
  logic         first_next;
  logic [1:0]   beat_next;
  logic         row_start_next;

  localparam logic [9:0] CREDIT_LIMITS = {2'd1, 2'd2, 2'd2, 2'd2, 2'd2};

  logic [1:0]   credits [5];
  logic [1:0]   credits_next [5];
  logic [4:0]   credit_left_next;
  logic         credit_free_next;
  logic [4:0]   credit_return;
  logic [4:0]   credit_take;
  logic [4:0]   destination_select;
  logic [4:0]   credit_left;
  logic         credit_free;

  // Descriptor of each slot and partition {offset, shift, frac}, and the
  // byte offset of each current half
  logic [12:0]  reference_descriptors [3][4];
  logic [1:0]   current_offsets [2];
  logic [12:0]  descriptor;

  logic         fill_clock;

  // Input register
  assign main_free = !main_valid || main_advance;
  assign accept = rd_rvalid && rd_rready;
  assign main_valid_next = accept || !main_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
    end
  end

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    main_data <= rd_rdata;
    main_resp <= rd_rresp;
    main_last <= rd_rlast;
  end

  // Burst being received, loaded from the tag FIFO
  assign row_start = burst_first && burst_beat == 2'd0;
  assign destination_select = 5'd1 << burst_destination;
  assign credit_free = (credit_left & destination_select) != 5'd0;
  assign main_advance = main_valid && burst_valid && (!row_start || credit_free);
  assign burst_final = burst_beat == burst_beats - 2'd1;
  assign burst_done = main_advance && burst_final;
  assign burst_load = !burst_valid || burst_done;
  assign tag_pop = tag_valid && burst_load;

  assign burst_valid_next = burst_load ? tag_valid : 1'b1;
  assign destination_next = tag_pop ? tag_destination : burst_destination;
  assign first_next = tag_pop ? tag_first : burst_first;
  assign beat_next = burst_load ? 2'd0 : burst_beat + {1'b0, main_advance};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_valid <= 1'b0;
      burst_destination <= 3'd0;
      burst_first <= 1'b0;
      burst_beat <= 2'd0;
      burst_row <= 5'd0;
      burst_slot <= 2'd0;
      burst_beats <= 2'd0;
      burst_last <= 1'b0;
    end else begin
      burst_valid <= burst_valid_next;
      burst_destination <= destination_next;
      burst_first <= first_next;
      burst_beat <= beat_next;
      if (tag_pop) begin
        burst_row <= tag_row;
        burst_slot <= tag_slot;
        burst_beats <= tag_beats;
        burst_last <= tag_last;
      end
    end
  end

  // Row buffer credits, two for each partition and one for the current writer
  assign credit_return = {writer_credit, fill_credit};
  assign credit_take = destination_select & {5{main_advance && row_start}};

  for (genvar index = 0; index < 5; index++) begin : g_credit
    assign credit_left[index] = credits[index] != 2'd0;
    assign credits_next[index] = credits[index] + {1'b0, credit_return[index]} - {1'b0, credit_take[index]};
    assign credit_left_next[index] = credits_next[index] != 2'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 5; index++) begin
        credits[index] <= CREDIT_LIMITS[2 * index +: 2];
      end
    end else begin
      for (int index = 0; index < 5; index++) begin
        credits[index] <= credits_next[index];
      end
    end
  end

  // Read ready
  // rd_rready leaves a register, so it is formed a cycle ahead from the next
  // state of the input register, the burst and the credits: it is high
  // while the input register will be empty or will hand its beat on. A beat
  // therefore never waits for a second register.
  assign row_start_next = first_next && beat_next == 2'd0;
  assign credit_free_next = (credit_left_next & (5'd1 << destination_next)) != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_rready <= 1'b0;
    end else begin
      rd_rready <= !main_valid_next || (burst_valid_next && (!row_start_next || credit_free_next));
    end
  end

  // Descriptor tables, written with each row's address request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_offsets[0] <= 2'd0;
      current_offsets[1] <= 2'd0;
    end else if (descriptor_write && !descriptor_reference) begin
      current_offsets[descriptor_slot[0]] <= descriptor_offset[4:3];
    end
  end

  // Gate each reference descriptor on its own write
  for (genvar slot = 0; slot < 3; slot++) begin : g_descriptor_slot
    for (genvar part = 0; part < 4; part++) begin : g_descriptor_part
      logic        descriptor_clock;
      logic [12:0] entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (descriptor_write && descriptor_reference && descriptor_slot == 2'(slot) && descriptor_part == 2'(part)),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clock)
      );

      always_ff @(posedge descriptor_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry <= 13'd0;
        end else begin
          entry <= {descriptor_offset, descriptor_shift, descriptor_frac};
        end
      end

      assign reference_descriptors[slot][part] = entry;
    end
  end

  assign descriptor = burst_slot[1] ? reference_descriptors[2][burst_destination[1:0]] : reference_descriptors[{1'b0, burst_slot[0]}][burst_destination[1:0]];

  // Broadcast register, driving the partitions and the current writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 5'd0;
      read_error_event <= 1'b0;
    end else begin
      beat_valid <= destination_select & {5{main_advance}};
      read_error_event <= main_advance && (main_resp != 2'd0 || main_last != burst_final);
    end
  end

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (main_advance),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data <= main_data;
    fill_first <= row_start;
    fill_last <= burst_last && burst_final;
    fill_row <= burst_row;
    fill_slot <= burst_slot;
    fill_offset <= burst_destination[2] ? {current_offsets[burst_slot[0]], 3'd0} : descriptor[12:8];
    fill_shift <= descriptor[7:2];
    fill_frac <= descriptor[1:0];
  end

  // Credits and handshakes stay consistent
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) rd_rready |-> main_free);
  assert property (@(posedge clk) disable iff (!rst_n) accept |-> tag_valid || burst_valid || main_valid);
  for (genvar index = 0; index < 5; index++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!rst_n) !(credit_take[index] && credits[index] == 2'd0));
    assert property (@(posedge clk) disable iff (!rst_n) credits[index] + {1'b0, credit_return[index]} <= CREDIT_LIMITS[2 * index +: 2] + {1'b0, credit_take[index]});
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule

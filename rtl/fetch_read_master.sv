// Read address channel and burst tags

module fetch_read_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        request_valid,
  output logic        request_taken,
  input  logic [31:5] request_address,
  input  logic [1:0]  request_beats,
  input  logic        request_crossing,
  input  logic [1:0]  request_first_beats,
  input  logic        request_reference,
  input  logic [1:0]  request_part,
  input  logic [4:0]  request_row,
  input  logic [1:0]  request_slot,
  output logic        request_load,
  output logic        rd_arvalid,
  input  logic        rd_arready,
  output logic [31:0] rd_araddr,
  output logic [7:0]  rd_arlen,
  output logic        tag_valid,
  output logic [2:0]  tag_destination,
  output logic [4:0]  tag_row,
  output logic [1:0]  tag_slot,
  output logic [1:0]  tag_beats,
  output logic        tag_first,
  output logic        tag_last,
  input  logic        tag_pop,
  input  logic        burst_done,
  output logic        read_idle
);

  // Allow 44 bursts outstanding. They cover a read latency of 108 cycles
  // (0.72 us at 150 MHz) at the 922 pixels per 1,000 cycles that 1920 x 1200
  // at 60 frames a second needs, and the tag FIFO holds one entry a burst.
  localparam int BURST_LIMIT = 44;

  logic [1:0]  burst_beats;
  logic        second_part;
  logic [5:0]  outstanding;
  logic [5:0]  outstanding_next;
  logic        at_limit;
  logic        tag_empty;
  logic [6:0]  tag_count;
  logic [2:0]  destination;
  logic        address_clk;

  // A row whose beats run past a 4 KB boundary goes out as two bursts
  assign burst_beats = second_part ? request_beats - request_first_beats : request_first_beats;

  // Load the address register only while it is empty, so that rd_arready
  // reaches no more than the valid flag.
  assign request_load = !rd_arvalid && request_valid && !at_limit && !stop;
  assign request_taken = request_load && (!request_crossing || second_part);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_arvalid <= 1'b0;
    end else begin
      if (request_load) begin
        rd_arvalid <= 1'b1;
      end else if (rd_arready) begin
        rd_arvalid <= 1'b0;
      end
    end
  end

  // Gate the address register on each request taken
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_araddr <= 32'd0;
      rd_arlen <= 8'd0;
      second_part <= 1'b0;
    end else begin
      rd_araddr <= second_part ? {request_address[31:12] + 20'd1, 12'd0} : {request_address, 5'd0};
      rd_arlen <= {6'd0, burst_beats - 2'd1};
      second_part <= request_crossing && !second_part;
    end
  end

  // Bursts requested and not yet received in full
  // The limit is registered from the next count, so that the request stays
  // one flip-flop deep as it was with the 32-burst limit's top bit.
  assign outstanding_next = outstanding + {5'd0, request_load} - {5'd0, burst_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
      at_limit <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      at_limit <= outstanding_next == 6'(BURST_LIMIT);
    end
  end

  assign read_idle = outstanding == 6'd0;

  // Tag FIFO, one entry a burst
  assign destination = request_reference ? {1'b0, request_part} : 3'd4;

  fetch_fifo #(
    .WIDTH      (14),
    .INDEX_BITS (6),
    .DEPTH      (BURST_LIMIT)
  ) u_tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (request_load),
    .push_data ({destination, request_row, request_slot, burst_beats, !second_part, !request_crossing || second_part}),
    .pop       (tag_pop),
    .head_data ({tag_destination, tag_row, tag_slot, tag_beats, tag_first, tag_last}),
    .empty     (tag_empty),
    .count     (tag_count)
  );

  assign tag_valid = !tag_empty;

  // Bursts stay inside 4 KB and within the limit
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) rd_arvalid |-> {1'b0, rd_araddr[11:5]} + rd_arlen <= 8'd127);
  assert property (@(posedge clk) disable iff (!rst_n) rd_arvalid |-> rd_arlen <= 8'd2 && rd_araddr[4:0] == 5'd0);
  assert property (@(posedge clk) disable iff (!rst_n) rd_arvalid && !rd_arready |=> rd_arvalid && $stable(rd_araddr) && $stable(rd_arlen));
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 6'(BURST_LIMIT));
  assert property (@(posedge clk) disable iff (!rst_n) at_limit == (outstanding == 6'(BURST_LIMIT)));
  assert property (@(posedge clk) disable iff (!rst_n) tag_count <= {1'b0, outstanding});
  assert property (@(posedge clk) disable iff (!rst_n) burst_done |-> outstanding != 6'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule

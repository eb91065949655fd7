// Output FIFO and AXI write master

module filter_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stop,
  input  logic         row_push,
  input  logic [27:0]  row_address,
  input  logic         row_final,
  input  logic         beat_push,
  input  logic [127:0] beat_data,
  input  logic [1:0]   beat_index,
  input  logic         beat_offset,
  input  logic         beat_last,
  output logic         room,
  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [31:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  output logic [127:0] wr_wdata,
  output logic [15:0]  wr_wstrb,
  output logic         wr_wlast,
  input  logic         wr_bvalid,
  output logic         wr_bready,
  input  logic [1:0]   wr_bresp,
  output logic         write_error_event,
  output logic         frame_done_event,
  output logic         write_idle
);

  localparam int BEAT_DEPTH = 4;
  localparam int ROW_DEPTH = 4;
  localparam int MAX_OUTSTANDING = 32;

  // Beat FIFO
  logic [127:0] beat_store [BEAT_DEPTH];
  logic [3:0]   beat_tag_store [BEAT_DEPTH];
  logic [1:0]   beat_write;
  logic [1:0]   beat_read;
  logic [2:0]   beat_count;
  logic [3:0]   head_tag;
  logic         beat_pop;

  // Row FIFO
  logic [28:0]  row_store [ROW_DEPTH];
  logic [1:0]   row_write;
  logic [1:0]   row_read;
  logic [2:0]   row_count;
  logic [27:0]  head_address;
  logic         head_final;
  logic         row_pop;

  // Address channel
  logic         aw_free;
  logic         aw_handshake;
  logic         aw_allowed;
  logic         aw_final;
  logic [27:0]  aw_address;
  logic [1:0]   aw_length;
  logic         second_pending;
  logic [19:0]  second_page;
  logic         second_length;
  logic         second_final;
  logic [1:0]   first_length;
  logic         aw_load;
  logic         address_clk;
  logic         second_clk;

  // Data and response channels
  logic         w_free;
  logic         data_clk;
  logic [5:0]   w_credit;
  logic         w_load;
  logic [5:0]   outstanding;
  logic         response;
  logic         final_sent;

  // Store beats, one clock gate per entry
  for (genvar entry = 0; entry < BEAT_DEPTH; entry++) begin : g_beat
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [3:0]   entry_tag;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_push && beat_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= beat_data;
      entry_tag <= {beat_last, beat_offset, beat_index};
    end

    assign beat_store[entry] = entry_data;
    assign beat_tag_store[entry] = entry_tag;
  end

  assign head_tag = beat_tag_store[beat_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 3'd0;
    end else begin
      if (beat_push) begin
        beat_write <= beat_write + 2'd1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count + {2'd0, beat_push} - {2'd0, beat_pop};
    end
  end

  // Store row addresses, one clock gate per entry
  for (genvar entry = 0; entry < ROW_DEPTH; entry++) begin : g_row
    logic        entry_clk;
    logic [28:0] entry_row;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (row_push && row_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_row <= {row_final, row_address};
    end

    assign row_store[entry] = entry_row;
  end

  assign {head_final, head_address} = row_store[row_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 2'd0;
      row_read <= 2'd0;
      row_count <= 3'd0;
    end else begin
      if (row_push) begin
        row_write <= row_write + 2'd1;
      end
      if (row_pop) begin
        row_read <= row_read + 2'd1;
      end
      row_count <= row_count + {2'd0, row_push} - {2'd0, row_pop};
    end
  end

  // Two entries of each FIFO cover the pushes already on their way when pix_run falls
  assign room = {1'b0, beat_count} + {3'd0, beat_push} <= 4'(BEAT_DEPTH - 2)
             && {1'b0, row_count} + {3'd0, row_push} <= 4'(ROW_DEPTH - 2);

  // Split a row that crosses 4 KB after its beat 254 or 255 of the page
  always_comb begin
    case (head_address[7:0])
      8'd254:  first_length = 2'd1;
      8'd255:  first_length = 2'd0;
      default: first_length = 2'd2;
    endcase
  end

  assign aw_free = !wr_awvalid || wr_awready;
  assign aw_handshake = wr_awvalid && wr_awready;
  assign aw_allowed = !stop && outstanding + {5'd0, wr_awvalid} < 6'(MAX_OUTSTANDING);
  assign row_pop = aw_free && aw_allowed && !second_pending && row_count != 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_awvalid <= 1'b0;
      second_pending <= 1'b0;
    end else if (aw_free) begin
      if (aw_allowed && second_pending) begin
        wr_awvalid <= 1'b1;
        second_pending <= 1'b0;
      end else if (row_pop) begin
        wr_awvalid <= 1'b1;
        second_pending <= first_length != 2'd2;
      end else begin
        wr_awvalid <= 1'b0;
      end
    end
  end

  // Gate the burst address on each new burst
  assign aw_load = aw_free && ((aw_allowed && second_pending) || row_pop);

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (aw_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_address <= 28'd0;
      aw_length <= 2'd0;
      aw_final <= 1'b0;
    end else if (aw_allowed && second_pending) begin
      aw_address <= {second_page, 8'd0};
      aw_length <= {1'b0, second_length};
      aw_final <= second_final;
    end else begin
      aw_address <= head_address;
      aw_length <= first_length;
      aw_final <= head_final && first_length == 2'd2;
    end
  end

  // Gate the second burst's page on each row taken
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (row_pop),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_page <= 20'd0;
      second_length <= 1'b0;
      second_final <= 1'b0;
    end else begin
      second_page <= head_address[27:8] + 20'd1;
      second_length <= first_length == 2'd0;
      second_final <= head_final;
    end
  end

  // Bursts are 16-byte aligned and one to three beats long
  assign wr_awaddr = {aw_address, 4'd0};
  assign wr_awlen = {6'd0, aw_length};

  // Send data for each burst whose address is on the address channel or has
  // been accepted: AXI4 lets a slave wait for WVALID before AWREADY
  assign w_free = !wr_wvalid || wr_wready;
  assign w_load = w_free && beat_count != 3'd0 && w_credit != 6'd0;
  assign beat_pop = w_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_wvalid <= 1'b0;
    end else if (w_free) begin
      wr_wvalid <= w_load;
    end
  end

  // Load the data channel through a clock gate of its own
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_wdata <= 128'd0;
      wr_wstrb <= 16'd0;
      wr_wlast <= 1'b0;
    end else begin
      wr_wdata <= beat_store[beat_read];
      wr_wlast <= head_tag[3];
      case (head_tag[1:0])
        2'd0:    wr_wstrb <= head_tag[2] ? 16'hff00 : 16'hffff;
        2'd1:    wr_wstrb <= 16'hffff;
        default: wr_wstrb <= head_tag[2] ? 16'hffff : 16'h00ff;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_credit <= 6'd0;
    end else begin
      w_credit <= w_credit + {5'd0, aw_load} - {5'd0, w_load && head_tag[3]};
    end
  end

  // Register responses and count bursts in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bready <= 1'b0;
      response <= 1'b0;
      write_error_event <= 1'b0;
      outstanding <= 6'd0;
      final_sent <= 1'b0;
      frame_done_event <= 1'b0;
      write_idle <= 1'b1;
    end else begin
      wr_bready <= 1'b1;
      response <= wr_bvalid && wr_bready;
      write_error_event <= wr_bvalid && wr_bready && wr_bresp != 2'd0;
      outstanding <= outstanding + {5'd0, aw_handshake} - {5'd0, response};
      frame_done_event <= final_sent && response && outstanding == 6'd1;
      if (aw_handshake && aw_final) begin
        final_sent <= 1'b1;
      end else if (response && outstanding == 6'd1) begin
        final_sent <= 1'b0;
      end
      write_idle <= !wr_awvalid && outstanding == 6'd0;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  // Pushes never meet a full FIFO
  assert property (@(posedge clk) disable iff (!rst_n)
    beat_push |-> beat_count < 3'(BEAT_DEPTH) || beat_pop);
  assert property (@(posedge clk) disable iff (!rst_n)
    row_push |-> row_count < 3'(ROW_DEPTH) || row_pop);
  /* verilator lint_on SYNCASYNCNET */

endmodule

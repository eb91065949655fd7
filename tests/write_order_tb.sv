// Write order testbench
`timescale 1ns / 1ps

module write_order_tb;

  import tnr_model_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam int APB_TIMEOUT = 40;
  localparam int READ_LATENCY = 20;
  localparam int RESPONSE_DELAY = 3;
  localparam longint FRAME_WATCHDOG_CYCLES = 20000;
  localparam int STOP_DELAY = 800;
  localparam int STOP_HOLD = 300;

  // Two frames: the smallest picture, then one whose output base puts one
  // block row at beat 254 and one at beat 255 of a 4 KB page, so that both
  // kinds of split row are written
  localparam int FRAMES = 2;
  localparam int WIDTH_BLOCKS [FRAMES] = '{2, 4};
  localparam int HEIGHT_BLOCKS [FRAMES] = '{1, 2};
  localparam int STRIDES [FRAMES] = '{96, 160};
  localparam logic [31:0] OUTPUT_BASES [FRAMES] = '{32'h0020_0000, 32'h0060_0C20};
  localparam int MAX_BLOCKS = 8;
  localparam int VECTOR_RANGE = 16;

  // Register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INT_ENABLE = 12'h008;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] BLOCKS_REGISTER = 12'h010;
  localparam logic [11:0] PICTURE = 12'h014;
  localparam logic [11:0] STRIDE_REGISTER = 12'h018;
  localparam logic [11:0] CURRENT_BASE_REGISTER = 12'h020;
  localparam logic [11:0] OUTPUT_BASE_REGISTER = 12'h024;
  localparam logic [11:0] REFERENCE_BASE_REGISTER = 12'h028;

  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] IDLE = 32'h4;
  localparam logic [31:0] FRAME_DONE = 32'h1;

  // Run options: the slave raises wr_awready only in the cycle after a beat
  // of a burst whose address it has not taken, or with +address_wait=last
  // only after the last beat of such a burst
  real clk_period_ns = 6.667;
  int unsigned seed = 1;
  string address_wait = "beat";

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         test_mode = 1'b0;

  logic         rd_arvalid;
  logic         rd_arready = 1'b0;
  logic [31:0]  rd_araddr;
  logic [7:0]   rd_arlen;
  logic         rd_rvalid = 1'b0;
  logic         rd_rready;
  logic [255:0] rd_rdata = '0;
  logic         rd_rlast = 1'b0;
  logic         wr_awvalid;
  logic         wr_awready = 1'b0;
  logic [31:0]  wr_awaddr;
  logic [7:0]   wr_awlen;
  logic         wr_wvalid;
  logic [127:0] wr_wdata;
  logic [15:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_bvalid = 1'b0;
  logic         wr_bready;
  logic         vec_tvalid = 1'b0;
  logic         vec_tready;
  logic [63:0]  vec_tdata = '0;
  logic         vec_tlast = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [20:0]  scan_out;

  tnr_top dut (
    .rd_arvalid  (rd_arvalid),
    .rd_arready  (rd_arready),
    .rd_araddr   (rd_araddr),
    .rd_arlen    (rd_arlen),
    .rd_rvalid   (rd_rvalid),
    .rd_rready   (rd_rready),
    .rd_rdata    (rd_rdata),
    .rd_rresp    (2'b00),
    .rd_rlast    (rd_rlast),
    .wr_awvalid  (wr_awvalid),
    .wr_awready  (wr_awready),
    .wr_awaddr   (wr_awaddr),
    .wr_awlen    (wr_awlen),
    .wr_wvalid   (wr_wvalid),
    .wr_wready   (1'b1),
    .wr_wdata    (wr_wdata),
    .wr_wstrb    (wr_wstrb),
    .wr_wlast    (wr_wlast),
    .wr_bvalid   (wr_bvalid),
    .wr_bready   (wr_bready),
    .wr_bresp    (2'b00),
    .vec_tvalid  (vec_tvalid),
    .vec_tready  (vec_tready),
    .vec_tdata   (vec_tdata),
    .vec_tlast   (vec_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (21'd0),
    .scan_out    (scan_out)
  );

  always #(clk_period_ns / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("write_order_tb: %s", message);
  endfunction

  // Serve read bursts in order, the first beat READ_LATENCY cycles after its address
  typedef struct {
    longint due;
    logic [31:0] address;
    int beats;
  } read_burst_t;

  read_burst_t reads [$];
  int read_beat = 0;

  always @(posedge clk) begin
    read_burst_t burst;

    cycle++;
    if (rst_n && rd_arvalid && rd_arready) begin
      burst.due = cycle + READ_LATENCY;
      burst.address = rd_araddr;
      burst.beats = int'(rd_arlen) + 1;
      reads.push_back(burst);
    end
    if (rd_rvalid && rd_rready) begin
      read_beat++;
      if (read_beat == reads[0].beats) begin
        void'(reads.pop_front());
        read_beat = 0;
      end
    end
    if (rst_n && reads.size() > 0 && reads[0].due <= cycle + 1) begin
      rd_rvalid <= 1'b1;
      for (int b = 0; b < 32; b++) rd_rdata[8 * b +: 8] <= memory_byte(reads[0].address + 32 * read_beat + b);
      rd_rlast <= (read_beat == reads[0].beats - 1);
    end else begin
      rd_rvalid <= 1'b0;
      rd_rlast <= 1'b0;
    end
    rd_arready <= rst_n;
  end

  // Write slave. Every burst whose address has appeared on the address
  // channel is listed in order, whether or not the address has been taken,
  // and each beat goes to the oldest burst that still lacks data.
  typedef struct {
    logic [31:0] address;
    int beats;
    int received;
    bit taken;
    longint listed_cycle;
    longint taken_cycle;
    longint last_cycle;
  } write_burst_t;

  write_burst_t bursts [$];
  longint responses [$];
  bit expected_set [longint];
  bit [7:0] expected [longint];
  int written [longint];
  bit previous_awvalid = 1'b0;
  bit previous_handshake = 1'b0;
  logic [31:0] previous_awaddr;
  logic [7:0] previous_awlen;

  // Figures of the running frame
  int burst_count = 0;
  int burst_lengths [3] = '{0, 0, 0};
  int page_starts = 0;
  int beats_ahead = 0;
  int most_ahead = 0;
  int bytes_written = 0;

  // Answer the oldest burst whose address and last beat have both been taken
  function automatic void answer_bursts();
    while (bursts.size() > 0 && bursts[0].taken && bursts[0].received == bursts[0].beats) begin
      responses.push_back((bursts[0].taken_cycle > bursts[0].last_cycle ? bursts[0].taken_cycle : bursts[0].last_cycle)
                          + RESPONSE_DELAY);
      void'(bursts.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    write_burst_t burst;
    int index;
    longint address;
    bit early_beat;
    bit early_last;

    if (rst_n) begin
      // List a burst when its address first appears
      if (wr_awvalid && (!previous_awvalid || previous_handshake)) begin
        burst.address = wr_awaddr;
        burst.beats = int'(wr_awlen) + 1;
        burst.received = 0;
        burst.taken = 1'b0;
        burst.listed_cycle = cycle;
        burst.taken_cycle = 0;
        burst.last_cycle = 0;
        if (wr_awaddr[3:0] != 4'd0 || wr_awlen > 8'd2)
          fail($sformatf("burst at 0x%0h of %0d beats: not 16-byte aligned or longer than 3 beats", wr_awaddr,
                         burst.beats));
        if (wr_awaddr % 4096 + 16 * burst.beats > 4096)
          fail($sformatf("burst at 0x%0h of %0d beats crosses 4 KB", wr_awaddr, burst.beats));
        bursts.push_back(burst);
        burst_count++;
        if (burst.beats <= 3) burst_lengths[burst.beats - 1]++;
        if (wr_awaddr % 4096 == 0) page_starts++;
      end else if (previous_awvalid && !previous_handshake &&
                   (wr_awvalid !== 1'b1 || wr_awaddr !== previous_awaddr || wr_awlen !== previous_awlen)) begin
        fail($sformatf("address 0x%0h changed or withdrawn before wr_awready in cycle %0d", previous_awaddr, cycle));
      end

      // Take the address of the newest listed burst
      if (wr_awvalid && wr_awready) begin
        index = bursts.size() - 1;
        if (index < 0 || bursts[index].taken) begin
          fail($sformatf("address handshake in cycle %0d with no listed burst", cycle));
        end else begin
          bursts[index].taken = 1'b1;
          bursts[index].taken_cycle = cycle;
          beats_ahead += bursts[index].received;
          if (bursts[index].received > most_ahead) most_ahead = bursts[index].received;
        end
      end

      // Store each beat in the oldest burst that still lacks data
      early_beat = 1'b0;
      early_last = 1'b0;
      if (wr_wvalid) begin
        index = -1;
        foreach (bursts[n])
          if (index < 0 && bursts[n].received < bursts[n].beats) index = n;
        if (index < 0) begin
          fail($sformatf("write beat in cycle %0d with no burst address valid or taken", cycle));
        end else begin
          if (bursts[index].received == 0 && bursts[index].listed_cycle == cycle)
            fail($sformatf("first beat of the burst at 0x%0h in the cycle its address first appeared",
                           bursts[index].address));
          if (wr_wlast !== (bursts[index].received == bursts[index].beats - 1))
            fail($sformatf("wr_wlast %b on beat %0d of the %0d-beat burst at 0x%0h", wr_wlast, bursts[index].received,
                           bursts[index].beats, bursts[index].address));
          for (int b = 0; b < 16; b++)
            if (wr_wstrb[b]) begin
              address = longint'(bursts[index].address) + 16 * bursts[index].received + b;
              bytes_written++;
              if (!expected_set.exists(address))
                fail($sformatf("byte written at 0x%0h, outside the output pixels", address));
              else if (wr_wdata[8 * b +: 8] !== expected[address])
                fail($sformatf("byte at 0x%0h written as %h, expected %h", address, wr_wdata[8 * b +: 8],
                               expected[address]));
              if (written.exists(address)) written[address]++;
              else written[address] = 1;
            end
          early_beat = !bursts[index].taken;
          early_last = early_beat && wr_wlast;
          bursts[index].received++;
          if (bursts[index].received == bursts[index].beats) bursts[index].last_cycle = cycle;
        end
      end
      answer_bursts();
    end else begin
      bursts.delete();
      responses.delete();
      early_beat = 1'b0;
      early_last = 1'b0;
    end
    previous_awvalid = rst_n && wr_awvalid;
    previous_handshake = wr_awvalid && wr_awready;
    previous_awaddr = wr_awaddr;
    previous_awlen = wr_awlen;

    // Raise wr_awready only in the cycle after a beat, or a last beat, of a
    // burst whose address is still waiting
    wr_awready <= rst_n && (address_wait == "last" ? early_last : early_beat);

    // Respond in order, a few cycles after the address and last beat
    if (wr_bvalid && wr_bready) void'(responses.pop_front());
    wr_bvalid <= rst_n && responses.size() > 0 && responses[0] <= cycle;
  end

  // Offer the vector beats of the running frame
  logic [63:0] vectors [MAX_BLOCKS];
  int frame_blocks = 0;
  int vector_beats = 0;

  always @(posedge clk) begin
    if (vec_tvalid && vec_tready) vector_beats++;
    if (rst_n && vector_beats < frame_blocks) begin
      vec_tvalid <= 1'b1;
      vec_tdata <= vectors[vector_beats];
      vec_tlast <= vector_beats == frame_blocks - 1;
    end else begin
      vec_tvalid <= 1'b0;
      vec_tlast <= 1'b0;
    end
  end

  // Run one APB transfer from a falling apb_clk edge
  logic [31:0] read_word;

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waited;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) fail($sformatf("no apb_pready after %0d cycles at 0x%03h", waited, address));
    if (apb_pslverr === 1'b1) fail($sformatf("transfer at 0x%03h completed with apb_pslverr", address));
    read_word = apb_prdata;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_clk);
  endtask

  // Write the working set of a frame
  task automatic program_frame(frame_config_t frame);
    transfer(1'b1, BLOCKS_REGISTER, {8'd0, 8'(frame.height_blocks), 8'd0, 8'(frame.width_blocks)});
    transfer(1'b1, PICTURE, {4'd0, 12'(frame.height), 4'd0, 12'(frame.width)});
    transfer(1'b1, STRIDE_REGISTER, 32'(frame.stride));
    transfer(1'b1, CURRENT_BASE_REGISTER, frame.current_base);
    transfer(1'b1, OUTPUT_BASE_REGISTER, frame.output_base);
    for (int k = 0; k < PARTITIONS; k++) transfer(1'b1, REFERENCE_BASE_REGISTER + 12'(4 * k), frame.reference_base[k]);
  endtask

  // Fill a frame's regions with random bytes, draw its vectors and list
  // every output byte that the model gives
  function automatic frame_config_t make_frame(int number);
    frame_config_t frame;
    longint unsigned span;
    int blocks;

    frame = reset_config();
    frame.width_blocks = WIDTH_BLOCKS[number];
    frame.height_blocks = HEIGHT_BLOCKS[number];
    frame.width = 16 * frame.width_blocks;
    frame.height = 16 * frame.height_blocks;
    frame.stride = STRIDES[number];
    frame.current_base = 32'h0010_0000 + 32'h0040_0000 * number;
    frame.output_base = OUTPUT_BASES[number];
    for (int k = 0; k < PARTITIONS; k++)
      frame.reference_base[k] = 32'h0030_0000 + 32'h0040_0000 * number + 32'h0002_0000 * k + 32'h20 * (5 * k + 1);
    span = longint'(16 * frame.height_blocks) * frame.stride + 64;
    for (longint unsigned a = 0; a < span; a++) begin
      memory[memory_index(frame.current_base + a)] = 8'($urandom);
      for (int k = 0; k < PARTITIONS; k++) memory[memory_index(frame.reference_base[k] + a)] = 8'($urandom);
    end
    blocks = frame.width_blocks * frame.height_blocks;
    for (int n = 0; n < blocks; n++)
      for (int k = 0; k < PARTITIONS; k++)
        vectors[n][16 * k +: 16] = {8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE),
                                    8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE)};

    expected_set.delete();
    expected.delete();
    written.delete();
    for (int n = 0; n < blocks; n++) begin
      filter_block(frame, n % frame.width_blocks, n / frame.width_blocks, vectors[n]);
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 40; b++) begin
          longint address;

          address = longint'(output_address(frame, n % frame.width_blocks, n / frame.width_blocks, i, b));
          expected_set[address] = 1'b1;
          expected[address] = output_bytes[i][b];
        end
    end
    return frame;
  endfunction

  // Count the block rows that the model puts across a 4 KB boundary, by the
  // beat of the page that each starts in
  function automatic void count_split_rows(frame_config_t frame, output int at_254, output int at_255);
    longint unsigned start;

    at_254 = 0;
    at_255 = 0;
    for (int line = 0; line < 16 * frame.height_blocks; line++)
      for (int bx = 0; bx < frame.width_blocks; bx++) begin
        start = longint'(frame.output_base) + longint'(line) * frame.stride + 40 * bx;
        if (start % 4096 / 16 == 254) at_254++;
        if (start % 4096 / 16 == 255) at_255++;
      end
  endfunction

  // Check that every output byte was written exactly once
  function automatic void check_written(int number);
    int missing;
    int repeated;

    missing = 0;
    repeated = 0;
    foreach (expected_set[address]) begin
      if (!written.exists(address)) missing++;
      else if (written[address] > 1) repeated++;
    end
    if (missing > 0) fail($sformatf("frame %0d: %0d output bytes never written", number, missing));
    if (repeated > 0) fail($sformatf("frame %0d: %0d output bytes written more than once", number, repeated));
    if (missing == 0 && repeated == 0)
      $display("write_order_tb: frame %0d, all %0d output bytes written once and equal to the model", number,
               expected_set.num());
  endfunction

  initial begin
    frame_config_t frame;
    longint started;
    int at_254;
    int at_255;
    int rows;
    int stopped_bursts;
    longint stopped_cycle;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("address_wait=%s", address_wait));
    void'($urandom(seed));
    if (address_wait != "beat" && address_wait != "last") begin
      $error("write_order_tb: +address_wait=%s, expected beat or last", address_wait);
      $finish;
    end
    $display("write_order_tb: seed %0d, wr_awready only in the cycle after %s", seed,
             address_wait == "last" ? "the last beat of a waiting burst" : "a beat of a waiting burst");
    allocate_memory();

    // Reset both domains, with the synchronizers bypassed while the resets fall
    test_mode = 1'b1;
    #0.5;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
    repeat (10) @(negedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (8) @(negedge apb_clk);
    transfer(1'b1, INT_ENABLE, FRAME_DONE);

    for (int f = 0; f < FRAMES; f++) begin
      frame = make_frame(f);
      count_split_rows(frame, at_254, at_255);
      burst_count = 0;
      burst_lengths = '{0, 0, 0};
      page_starts = 0;
      beats_ahead = 0;
      most_ahead = 0;
      bytes_written = 0;
      $display("write_order_tb: frame %0d, %0d x %0d blocks, stride %0d, output at 0x%0h, %0d rows start at beat 254 and %0d at beat 255 of a page",
               f, frame.width_blocks, frame.height_blocks, frame.stride, frame.output_base, at_254, at_255);

      // Program, arm and send the vectors
      program_frame(frame);
      vector_beats = 0;
      frame_blocks = frame.width_blocks * frame.height_blocks;
      transfer(1'b1, CTRL, 32'h1);
      started = cycle;

      // Hold STOP in the second frame until the write master is idle, so
      // that rows and beats queue up and the first burst after it finds its
      // data waiting
      if (f == 1) begin
        repeat (STOP_DELAY) @(posedge clk);
        @(negedge apb_clk);
        transfer(1'b1, CTRL, STOP);
        stopped_cycle = cycle;
        do transfer(1'b0, STATUS, 32'h0); while ((read_word & IDLE) == 0 && cycle < started + FRAME_WATCHDOG_CYCLES);
        if ((read_word & IDLE) == 0) fail($sformatf("frame %0d: no STATUS.IDLE after STOP", f));
        stopped_bursts = burst_count;
        repeat (STOP_HOLD) @(posedge clk);
        if (burst_count != stopped_bursts) fail($sformatf("frame %0d: a burst was requested while STOP was set", f));
        @(negedge apb_clk);
        transfer(1'b1, CTRL, 32'h0);
        $display("write_order_tb: frame %0d held by STOP from cycle %0d to %0d after %0d bursts", f,
                 stopped_cycle, cycle, stopped_bursts);
      end

      // Wait for the frame's interrupt
      while (irq !== 1'b1 && cycle < started + FRAME_WATCHDOG_CYCLES) @(posedge clk);
      if (irq !== 1'b1) begin
        fail($sformatf("watchdog: frame %0d not done after %0d cycles, wr_awvalid %b wr_awready %b wr_wvalid %b, %0d bursts listed, %0d bytes written",
                       f, cycle - started, wr_awvalid, wr_awready, wr_wvalid, bursts.size(), bytes_written));
        break;
      end
      @(negedge apb_clk);
      transfer(1'b0, INT_STATUS, 32'h0);
      if (read_word != FRAME_DONE) fail($sformatf("INT_STATUS 0x%0h after frame %0d, expected FRAME_DONE alone", read_word, f));
      transfer(1'b0, STATUS, 32'h0);
      if (read_word != IDLE) fail($sformatf("STATUS 0x%0h after frame %0d, expected IDLE alone", read_word, f));
      transfer(1'b1, INT_STATUS, FRAME_DONE);

      // Check the output and the write channel's figures
      $display("write_order_tb: frame %0d done in %0d cycles, %0d bursts (%0d of 3 beats, %0d of 2, %0d of 1), %0d at a 4 KB boundary",
               f, cycle - started, burst_count, burst_lengths[2], burst_lengths[1], burst_lengths[0], page_starts);
      $display("write_order_tb: frame %0d, %0d beats came ahead of their address handshake, at most %0d of one burst",
               f, beats_ahead, most_ahead);
      check_written(f);
      if (beats_ahead == 0) fail($sformatf("frame %0d: no beat came ahead of its address handshake", f));
      // Each split row gives one burst of one beat and one of two
      rows = 16 * frame.height_blocks * frame.width_blocks;
      if (burst_count != rows + at_254 + at_255 || burst_lengths[0] != at_254 + at_255 ||
          burst_lengths[1] != at_254 + at_255)
        fail($sformatf("frame %0d: %0d bursts for %0d rows, %0d of them split", f, burst_count, rows, at_254 + at_255));
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

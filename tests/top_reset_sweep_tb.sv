// Test-mode reset sweep testbench
`timescale 1ns / 1ps

module top_reset_sweep_tb;

  import tnr_model_pkg::*;

  localparam int LATENCY = tnr_pkg::REF_LATENCY;
  localparam int APB_TIMEOUT = 40;
  localparam int READ_LATENCY = 20;
  localparam int RESPONSE_DELAY = 3;
  localparam longint FRAME_WATCHDOG_CYCLES = 20000;
  localparam longint WATCHDOG_CYCLES = 400000;

  // Frame of 3 x 2 blocks. The reset at distance d falls in cycle d of
  // block d modulo 6.
  localparam int WIDTH_BLOCKS = 3;
  localparam int HEIGHT_BLOCKS = 2;
  localparam int BLOCKS = WIDTH_BLOCKS * HEIGHT_BLOCKS;
  localparam int STRIDE = 128;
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

  localparam logic [31:0] IDLE = 32'h4;
  localparam logic [31:0] FRAME_DONE = 32'h1;

  // Run options: the distances swept, and the reset's length in clk periods
  real clk_period_ns = 40.0;
  int unsigned seed = 1;
  int first_distance = 0;
  int last_distance = LATENCY;
  int reset_cycles = 1;

  // Test mode with shift off, both clocks at the scan period
  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         test_mode = 1'b1;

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
    forever #(clk_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("top_reset_sweep_tb: %s", message);
  endfunction

  // Serve read bursts in order, the first beat READ_LATENCY cycles after
  // its address. The slave is reset with the block, as the interconnect
  // must be.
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
    if (!rst_n) begin
      reads.delete();
      read_beat = 0;
    end else begin
      if (rd_arvalid && rd_arready) begin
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

  // Write slave, which takes each beat into the oldest listed burst that
  // lacks data and raises wr_awready in the cycle after a beat of a burst
  // whose address it has not taken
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
  int bytes_written = 0;

  always @(posedge clk) begin
    write_burst_t burst;
    int index;
    longint address;
    bit early_beat;

    early_beat = 1'b0;
    if (!rst_n) begin
      bursts.delete();
      responses.delete();
    end else begin
      // List a burst when its address first appears
      if (wr_awvalid && (!previous_awvalid || previous_handshake)) begin
        burst.address = wr_awaddr;
        burst.beats = int'(wr_awlen) + 1;
        burst.received = 0;
        burst.taken = 1'b0;
        burst.listed_cycle = cycle;
        burst.taken_cycle = 0;
        burst.last_cycle = 0;
        bursts.push_back(burst);
      end

      // Take the address of the newest listed burst
      if (wr_awvalid && wr_awready) begin
        index = bursts.size() - 1;
        if (index < 0 || bursts[index].taken) begin
          fail($sformatf("address handshake in cycle %0d with no listed burst", cycle));
        end else begin
          bursts[index].taken = 1'b1;
          bursts[index].taken_cycle = cycle;
        end
      end

      // Store each beat and check it against the model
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
          bursts[index].received++;
          if (bursts[index].received == bursts[index].beats) bursts[index].last_cycle = cycle;
        end
      end

      // Answer the oldest burst whose address and last beat are both taken
      while (bursts.size() > 0 && bursts[0].taken && bursts[0].received == bursts[0].beats) begin
        responses.push_back((bursts[0].taken_cycle > bursts[0].last_cycle ? bursts[0].taken_cycle : bursts[0].last_cycle)
                            + RESPONSE_DELAY);
        void'(bursts.pop_front());
      end
    end
    previous_awvalid = rst_n && wr_awvalid;
    previous_handshake = wr_awvalid && wr_awready;
    wr_awready <= rst_n && early_beat;

    if (rst_n && wr_bvalid && wr_bready) void'(responses.pop_front());
    wr_bvalid <= rst_n && responses.size() > 0 && responses[0] <= cycle;
  end

  // Offer the vector beats of the running frame, from the first again after a reset
  logic [63:0] vectors [BLOCKS];
  int frame_blocks = 0;
  int vector_beats = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_blocks = 0;
      vector_beats = 0;
    end else if (vec_tvalid && vec_tready) begin
      vector_beats++;
    end
    if (rst_n && vector_beats < frame_blocks) begin
      vec_tvalid <= 1'b1;
      vec_tdata <= vectors[vector_beats];
      vec_tlast <= vector_beats == frame_blocks - 1;
    end else begin
      vec_tvalid <= 1'b0;
      vec_tlast <= 1'b0;
    end
  end

  // Check the control outputs low in reset, at once after the fall and at
  // every edge
  function automatic void check_reset_outputs(string moment);
    if ({rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, vec_tready, irq} !== 7'd0)
      fail($sformatf("%s: rd_arvalid %b rd_rready %b wr_awvalid %b wr_wvalid %b wr_bready %b vec_tready %b irq %b",
                     moment, rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, vec_tready, irq));
  endfunction

  always @(negedge rst_n)
    if (cycle > 2) begin
      #1;
      check_reset_outputs($sformatf("just after rst_n fell in cycle %0d", cycle));
    end

  always @(posedge clk)
    if (!rst_n && cycle > 2) check_reset_outputs($sformatf("in reset, cycle %0d", cycle));

  // Count the partitions' block starts
  int block_starts = 0;

  always @(posedge clk)
    if (!rst_n) block_starts = 0;
    else if (dut.u_ref0.pix_start === 1'b1) block_starts++;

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

  // Fill a frame's regions with random bytes, draw its vectors, list every
  // output byte that the model gives, and program and arm the frame
  task automatic start_frame(int number);
    frame_config_t frame;
    longint unsigned span;
    longint address;

    frame = reset_config();
    frame.width_blocks = WIDTH_BLOCKS;
    frame.height_blocks = HEIGHT_BLOCKS;
    frame.width = 16 * WIDTH_BLOCKS;
    frame.height = 16 * HEIGHT_BLOCKS;
    frame.stride = STRIDE;
    frame.current_base = 32'h0010_0000 + 32'h20 * (number % 64);
    frame.output_base = 32'h0020_0000 + 32'h0000_2000 * (number % 2);
    for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = 32'h0030_0000 + 32'h0001_0000 * k + 32'h20 * (5 * k + 1);
    span = longint'(16 * HEIGHT_BLOCKS) * STRIDE + 64;
    for (longint unsigned a = 0; a < span; a++) begin
      memory[memory_index(frame.current_base + a)] = 8'($urandom);
      for (int k = 0; k < PARTITIONS; k++) memory[memory_index(frame.reference_base[k] + a)] = 8'($urandom);
    end
    for (int n = 0; n < BLOCKS; n++)
      for (int k = 0; k < PARTITIONS; k++)
        vectors[n][16 * k +: 16] = {8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE),
                                    8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE)};
    expected_set.delete();
    expected.delete();
    written.delete();
    bytes_written = 0;
    for (int n = 0; n < BLOCKS; n++) begin
      filter_block(frame, n % WIDTH_BLOCKS, n / WIDTH_BLOCKS, vectors[n]);
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 40; b++) begin
          address = longint'(output_address(frame, n % WIDTH_BLOCKS, n / WIDTH_BLOCKS, i, b));
          expected_set[address] = 1'b1;
          expected[address] = output_bytes[i][b];
        end
    end

    transfer(1'b1, INT_ENABLE, FRAME_DONE);
    transfer(1'b1, BLOCKS_REGISTER, {8'd0, 8'(frame.height_blocks), 8'd0, 8'(frame.width_blocks)});
    transfer(1'b1, PICTURE, {4'd0, 12'(frame.height), 4'd0, 12'(frame.width)});
    transfer(1'b1, STRIDE_REGISTER, 32'(frame.stride));
    transfer(1'b1, CURRENT_BASE_REGISTER, frame.current_base);
    transfer(1'b1, OUTPUT_BASE_REGISTER, frame.output_base);
    for (int k = 0; k < PARTITIONS; k++) transfer(1'b1, REFERENCE_BASE_REGISTER + 12'(4 * k), frame.reference_base[k]);
    vector_beats = 0;
    frame_blocks = BLOCKS;
    block_starts = 0;
    transfer(1'b1, CTRL, 32'h1);
  endtask

  // Wait for the frame's interrupt, then check its status and every output byte
  task automatic finish_frame(int number);
    longint started;
    int missing;
    int repeated;

    started = cycle;
    while (irq !== 1'b1 && cycle < started + FRAME_WATCHDOG_CYCLES) @(posedge clk);
    if (irq !== 1'b1) begin
      fail($sformatf("watchdog: frame %0d not done after %0d cycles, wr_awvalid %b wr_wvalid %b rd_arvalid %b, %0d blocks started",
                     number, cycle - started, wr_awvalid, wr_wvalid, rd_arvalid, block_starts));
      return;
    end
    @(negedge apb_clk);
    transfer(1'b0, INT_STATUS, 32'h0);
    if (read_word != FRAME_DONE) fail($sformatf("INT_STATUS 0x%0h after frame %0d, expected FRAME_DONE alone", read_word, number));
    transfer(1'b0, STATUS, 32'h0);
    if (read_word != IDLE) fail($sformatf("STATUS 0x%0h after frame %0d, expected IDLE alone", read_word, number));
    transfer(1'b1, INT_STATUS, FRAME_DONE);

    missing = 0;
    repeated = 0;
    foreach (expected_set[address]) begin
      if (!written.exists(address)) missing++;
      else if (written[address] > 1) repeated++;
    end
    if (missing > 0) fail($sformatf("frame %0d: %0d output bytes never written", number, missing));
    if (repeated > 0) fail($sformatf("frame %0d: %0d output bytes written more than once", number, repeated));
  endtask

  initial begin
    int cut_block;
    int frames;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_distance=%d", first_distance));
    void'($value$plusargs("last_distance=%d", last_distance));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($urandom(seed));
    $display("top_reset_sweep_tb: seed %0d, test mode, resets of %0d clk period(s) at distances %0d to %0d from pix_start",
             seed, reset_cycles, first_distance, last_distance);
    allocate_memory();

    // Reset both domains from time zero, and run a first frame
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(negedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    frames = 0;
    start_frame(frames);
    finish_frame(frames);
    frames++;
    $display("top_reset_sweep_tb: first frame done in cycle %0d, %0d bytes written", cycle, bytes_written);

    for (int distance = first_distance; distance <= last_distance && errors == 0; distance++) begin
      // Start a frame and reset in cycle distance of one of its blocks,
      // counting from the cycle in which pix_start is high
      cut_block = distance % BLOCKS;
      start_frame(frames);
      frames++;
      @(negedge clk);
      while (!(dut.u_ref0.pix_start === 1'b1 && block_starts == cut_block) && irq !== 1'b1) @(negedge clk);
      if (irq === 1'b1) begin
        fail($sformatf("distance %0d: the frame ended before block %0d started", distance, cut_block));
        break;
      end
      repeat (distance) @(negedge clk);
      rst_n = 1'b0;
      repeat (reset_cycles) @(negedge clk);
      rst_n = 1'b1;

      // Program again from the first transfer that must be served after
      // the reset, whose access phase is first sampled at the fourth
      // apb_clk edge after the release, and check a whole frame
      repeat (2) @(posedge apb_clk);
      @(negedge apb_clk);
      start_frame(frames);
      finish_frame(frames);
      $display("top_reset_sweep_tb: distance %0d: reset in cycle %0d of block %0d, then frame %0d done in cycle %0d, %0d output bytes checked, %0d errors",
               distance, distance, cut_block, frames, cycle, expected_set.num(), errors);
      frames++;
    end

    $display("top_reset_sweep_tb: %0d frames, %0d cycles", frames, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no verdict after %0d cycles, %0d blocks started in the running frame", cycle,
                     block_starts));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

endmodule

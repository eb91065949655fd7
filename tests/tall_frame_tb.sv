// Tall frame and APB read hold testbench
`timescale 1ns / 1ps

module tall_frame_tb;

  localparam real APB_PERIOD_NS = 20.0;
  localparam int APB_TIMEOUT = 40;
  localparam longint WATCHDOG_CYCLES = 100000;

  // Frame of 2 x 129 blocks, whose block rows pass 127
  localparam int WIDTH_BLOCKS = 2;
  localparam int HEIGHT_BLOCKS = 129;
  localparam int PICTURE_HEIGHT = 2060;
  localparam int STRIDE = 96;
  localparam logic [31:0] CURRENT_BASE = 32'h0100_0000;
  localparam logic [31:0] OUTPUT_BASE = 32'h0200_0000;
  localparam logic [31:0] REFERENCE_BASE = 32'h0300_0000;
  localparam logic [31:0] REFERENCE_SPACING = 32'h0040_0000;
  localparam int FRAME_BYTES = 16 * HEIGHT_BLOCKS * STRIDE;

  // Register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INT_ENABLE = 12'h008;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] BLOCKS = 12'h010;
  localparam logic [11:0] PICTURE = 12'h014;
  localparam logic [11:0] STRIDE_REGISTER = 12'h018;
  localparam logic [11:0] CURRENT_BASE_REGISTER = 12'h020;
  localparam logic [11:0] OUTPUT_BASE_REGISTER = 12'h024;
  localparam logic [11:0] REFERENCE_BASE_REGISTER = 12'h028;
  localparam logic [11:0] UNLISTED = 12'h01C;

  // Run options
  real clk_period_ns = 6.667;
  int read_latency = 20;

  logic         clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         test_mode = 1'b0;

  logic         rd_arvalid;
  logic         rd_arready = 1'b1;
  logic [31:0]  rd_araddr;
  logic [7:0]   rd_arlen;
  logic         rd_rvalid = 1'b0;
  logic         rd_rready;
  logic [255:0] rd_rdata = '0;
  logic         rd_rlast = 1'b0;
  logic         wr_awvalid;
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
    .wr_awready  (1'b1),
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
    .vec_tdata   (64'd0),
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
    if (errors <= 20) $error("tall_frame_tb: %s", message);
  endfunction

  // Serve read bursts in order after a fixed latency
  typedef struct {
    longint due;
    logic [31:0] address;
    int beats;
  } burst_t;

  burst_t reads [$];
  int read_beat = 0;
  bit current_row_seen [HEIGHT_BLOCKS];
  int current_row_last = 0;
  int current_reads = 0;

  always @(posedge clk) begin
    burst_t burst;
    int block_row;

    cycle++;
    if (rst_n && rd_arvalid && rd_arready) begin
      burst.due = cycle + read_latency;
      burst.address = rd_araddr;
      burst.beats = int'(rd_arlen) + 1;
      reads.push_back(burst);

      // Check the raster order of the current block rows
      if (rd_araddr >= CURRENT_BASE && rd_araddr < CURRENT_BASE + FRAME_BYTES) begin
        block_row = int'(rd_araddr - CURRENT_BASE) / STRIDE / 16;
        current_reads++;
        if (block_row < current_row_last)
          fail($sformatf("current block row %0d read after row %0d", block_row, current_row_last));
        current_row_last = block_row;
        current_row_seen[block_row] = 1'b1;
      end
    end
    if (rd_rvalid && rd_rready) begin
      read_beat++;
      if (read_beat == reads[0].beats) begin
        void'(reads.pop_front());
        read_beat = 0;
      end
    end
    if (rst_n && reads.size() > 0 && reads[0].due <= cycle) begin
      rd_rvalid <= 1'b1;
      rd_rdata <= {8{reads[0].address + 32'(32 * read_beat)}};
      rd_rlast <= (read_beat == reads[0].beats - 1);
    end else begin
      rd_rvalid <= 1'b0;
      rd_rlast <= 1'b0;
    end
  end

  // Accept write bursts and answer each with OKAY
  int write_responses = 0;
  int write_bursts = 0;
  bit output_row_seen [HEIGHT_BLOCKS];

  always @(posedge clk) begin
    if (rst_n && wr_awvalid) begin
      write_bursts++;
      if (wr_awaddr >= OUTPUT_BASE && wr_awaddr < OUTPUT_BASE + FRAME_BYTES)
        output_row_seen[int'(wr_awaddr - OUTPUT_BASE) / STRIDE / 16] = 1'b1;
      else
        fail($sformatf("write burst at 0x%08h, outside the output frame", wr_awaddr));
    end
    if (wr_bvalid && wr_bready) write_responses--;
    if (rst_n && wr_wvalid && wr_wlast) write_responses++;
    wr_bvalid <= rst_n && write_responses > 0;
  end

  // Send one zero vector beat per block, the last with vec_tlast
  int vector_beats = 0;
  bit vectors_open = 1'b0;

  always @(posedge clk) begin
    if (vec_tvalid && vec_tready) vector_beats++;
    vec_tvalid <= vectors_open && vector_beats < WIDTH_BLOCKS * HEIGHT_BLOCKS;
    vec_tlast <= vector_beats == WIDTH_BLOCKS * HEIGHT_BLOCKS - 1;
  end

  // Watch apb_prdata just after every rising apb_clk edge
  // It must change only at the edge that completes a read without
  // apb_pslverr. Before the first such read its value is not defined.
  int completed_reads = 0;
  int held_cycles = 0;
  logic [31:0] last_read = '0;

  always @(posedge apb_clk) begin
    #1;
    if (apb_psel && apb_penable && apb_pready === 1'b1 && apb_pslverr === 1'b0 && !apb_pwrite) begin
      last_read = apb_prdata;
      completed_reads++;
    end else if (completed_reads > 0) begin
      held_cycles++;
      if (apb_prdata !== last_read) begin
        fail($sformatf("apb_prdata changed from %h to %h without a completed read (pready %b, psel %b, penable %b)",
                       last_read, apb_prdata, apb_pready, apb_psel, apb_penable));
        last_read = apb_prdata;
      end
    end
  end

  // Run one transfer from a falling apb_clk edge
  bit [31:0] read_word;
  bit transfer_failed;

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
    transfer_failed = (apb_pslverr === 1'b1);
    read_word = apb_prdata;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    @(negedge apb_clk);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    transfer(1'b1, address, data);
    if (transfer_failed) fail($sformatf("write of 0x%03h failed", address));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    transfer(1'b0, address, 32'h0);
    if (transfer_failed) fail($sformatf("read of 0x%03h failed", address));
    else if ((read_word & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h gave %h, expected %h under mask %h", address, read_word, expected, mask));
  endtask

  logic [11:0] addresses [$];
  logic [31:0] values [$];

  initial begin
    longint started;

    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("read_latency=%d", read_latency));
    $display("tall_frame_tb: %0d x %0d blocks, %0d lines, stride %0d, read latency %0d cycles", WIDTH_BLOCKS,
             HEIGHT_BLOCKS, PICTURE_HEIGHT, STRIDE, read_latency);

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

    // Program the working set, then read every word back
    addresses = '{BLOCKS, PICTURE, STRIDE_REGISTER, CURRENT_BASE_REGISTER, OUTPUT_BASE_REGISTER, INT_ENABLE};
    values = '{{8'd0, 8'(HEIGHT_BLOCKS), 8'd0, 8'(WIDTH_BLOCKS)}, {4'd0, 12'(PICTURE_HEIGHT), 4'd0, 12'(16 * WIDTH_BLOCKS)},
               32'(STRIDE), CURRENT_BASE, OUTPUT_BASE, 32'h1};
    for (int k = 0; k < 4; k++) begin
      addresses.push_back(REFERENCE_BASE_REGISTER + 12'(4 * k));
      values.push_back(REFERENCE_BASE + REFERENCE_SPACING * k);
    end
    foreach (addresses[n]) write(addresses[n], values[n]);
    foreach (addresses[n]) begin
      expect_read(addresses[n], values[n]);
      transfer(1'b0, UNLISTED, 32'h0);
      if (!transfer_failed) fail("read of an unlisted word completed without apb_pslverr");
      expect_read(STATUS, 32'h4);
    end
    $display("tall_frame_tb: working set written and read back, %0d reads", completed_reads);

    // Arm the frame and poll it, alternating two words that read differently
    write(CTRL, 32'h1);
    vectors_open = 1'b1;
    started = cycle;
    do begin
      repeat (100) @(negedge apb_clk);
      expect_read(BLOCKS, values[0]);
      transfer(1'b0, STATUS, 32'h0);
      if ((cycle - started) % 20000 < 300)
        $display("tall_frame_tb: cycle %0d, %0d vector beats, current block row %0d, %0d write bursts", cycle,
                 vector_beats, current_row_last, write_bursts);
    end while (read_word[0] && cycle < WATCHDOG_CYCLES);
    if (read_word[0]) fail($sformatf("frame still active after %0d cycles", cycle));
    $display("tall_frame_tb: frame done after %0d cycles", cycle - started);

    // Check the status and the interrupt
    expect_read(INT_STATUS, 32'h1);
    if (irq !== 1'b1) fail("irq low with FRAME_DONE and its enable set");
    write(INT_STATUS, 32'h1);
    expect_read(INT_STATUS, 32'h0);
    if (irq !== 1'b0) fail("irq high after FRAME_DONE was cleared");

    // Check every block row
    for (int row = 0; row < HEIGHT_BLOCKS; row++) begin
      if (!current_row_seen[row]) fail($sformatf("current block row %0d never read", row));
      if (!output_row_seen[row]) fail($sformatf("output block row %0d never written", row));
    end
    if (vector_beats != WIDTH_BLOCKS * HEIGHT_BLOCKS) fail($sformatf("%0d vector beats taken", vector_beats));
    $display("tall_frame_tb: %0d current row reads, %0d write bursts, %0d APB reads, apb_prdata held in %0d apb_clk cycles",
             current_reads, write_bursts, completed_reads, held_cycles);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  always @(posedge clk)
    if (cycle >= WATCHDOG_CYCLES + 2000) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

endmodule

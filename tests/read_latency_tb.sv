// Frames back to back at a long read latency
`timescale 1ns / 1ps

module read_latency_tb;

  import tnr_model_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam int APB_TIMEOUT = 40;
  localparam int THROUGHPUT_GOAL = 922;

  // Two frames of the workload's geometry (8 x 4 blocks of 64 lines), so that
  // the run takes in the boundary between them, where the pipeline drains and
  // fills again
  localparam int FRAMES = 2;
  localparam int WIDTH_BLOCKS = 8;
  localparam int HEIGHT_BLOCKS = 4;
  localparam int PICTURE_HEIGHT = 64;
  localparam int STRIDE = 352;
  localparam int BLOCKS = WIDTH_BLOCKS * HEIGHT_BLOCKS;
  localparam int VECTOR_RANGE = 16;
  localparam longint WATCHDOG_CYCLES = 60000;

  // Register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] BLOCKS_REGISTER = 12'h010;
  localparam logic [11:0] PICTURE = 12'h014;
  localparam logic [11:0] STRIDE_REGISTER = 12'h018;
  localparam logic [11:0] CURRENT_BASE_REGISTER = 12'h020;
  localparam logic [11:0] OUTPUT_BASE_REGISTER = 12'h024;
  localparam logic [11:0] REFERENCE_BASE_REGISTER = 12'h028;

  localparam logic [31:0] ACTIVE = 32'h1;
  localparam logic [31:0] ARMED = 32'h2;
  localparam logic [31:0] FRAME_DONE = 32'h1;

  // Run options
  real clk_period_ns = 6.667;
  int read_latency = 108;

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
    if (errors <= 20) $error("read_latency_tb: %s", message);
  endfunction

  // Serve read bursts in order. The first beat of a burst is taken
  // read_latency cycles after its address, as in the locked bench.
  typedef struct {
    longint due;
    logic [31:0] address;
    int beats;
  } burst_t;

  burst_t reads [$];
  int read_beat = 0;
  longint read_bursts = 0;

  always @(posedge clk) begin
    burst_t burst;

    cycle++;
    if (rst_n && rd_arvalid && rd_arready) begin
      burst.due = cycle + read_latency;
      burst.address = rd_araddr;
      burst.beats = int'(rd_arlen) + 1;
      reads.push_back(burst);
      read_bursts++;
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

  // Store write beats and answer each burst with OKAY
  logic [31:0] write_addresses [$];
  int write_beat = 0;
  int write_responses = 0;
  longint first_write [FRAMES];
  longint last_write [FRAMES];
  frame_config_t frames [FRAMES];

  always @(posedge clk) begin
    logic [31:0] address;

    if (rst_n && wr_awvalid) write_addresses.push_back(wr_awaddr);
    if (wr_bvalid && wr_bready) write_responses--;
    if (rst_n && wr_wvalid) begin
      if (write_addresses.size() == 0) begin
        fail("write data before its address");
      end else begin
        address = write_addresses[0] + 32'(16 * write_beat);
        for (int b = 0; b < 16; b++)
          if (wr_wstrb[b]) memory[memory_index(address + b)] = wr_wdata[8 * b +: 8];
        for (int f = 0; f < FRAMES; f++)
          if (address >= frames[f].output_base && address < frames[f].output_base + 16 * HEIGHT_BLOCKS * STRIDE) begin
            if (first_write[f] < 0) first_write[f] = cycle;
            last_write[f] = cycle;
          end
        write_beat++;
        if (wr_wlast) begin
          void'(write_addresses.pop_front());
          write_beat = 0;
          write_responses++;
        end
      end
    end
    wr_bvalid <= rst_n && write_responses > 0;
  end

  // Offer the vector beats of every frame in turn
  logic [63:0] vectors [FRAMES][BLOCKS];
  int vector_beats = 0;

  always @(posedge clk) begin
    if (vec_tvalid && vec_tready) vector_beats++;
    if (rst_n && vector_beats < FRAMES * BLOCKS) begin
      vec_tvalid <= 1'b1;
      vec_tdata <= vectors[vector_beats / BLOCKS][vector_beats % BLOCKS];
      vec_tlast <= vector_beats % BLOCKS == BLOCKS - 1;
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

  // Fill a frame's regions with random bytes and draw its vectors
  function automatic frame_config_t make_frame(int number);
    frame_config_t frame;
    longint unsigned span;

    frame = reset_config();
    frame.width_blocks = WIDTH_BLOCKS;
    frame.height_blocks = HEIGHT_BLOCKS;
    frame.width = 16 * WIDTH_BLOCKS;
    frame.height = PICTURE_HEIGHT;
    frame.stride = STRIDE;
    frame.current_base = 32'h0010_0000 * (6 * number + 1) + 32'h20 * number;
    frame.output_base = 32'h0010_0000 * (6 * number + 2);
    for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = 32'h0010_0000 * (6 * number + 3 + k) + 32'h20 * (5 * k + 1);
    span = longint'(16 * HEIGHT_BLOCKS) * STRIDE + 64;
    for (longint unsigned a = 0; a < span; a++) begin
      memory[memory_index(frame.current_base + a)] = 8'($urandom);
      memory[memory_index(frame.output_base + a)] = 8'($urandom);
      for (int k = 0; k < PARTITIONS; k++) memory[memory_index(frame.reference_base[k] + a)] = 8'($urandom);
    end
    for (int n = 0; n < BLOCKS; n++)
      for (int k = 0; k < PARTITIONS; k++)
        vectors[number][n][16 * k +: 16] = {8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE),
                                            8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE)};
    return frame;
  endfunction

  // Compare every output pair of a frame with the model
  function automatic void check_frame(int number);
    int mismatches;
    logic [7:0] got;

    mismatches = 0;
    for (int n = 0; n < BLOCKS; n++) begin
      filter_block(frames[number], n % WIDTH_BLOCKS, n / WIDTH_BLOCKS, vectors[number][n]);
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 40; b++) begin
          got = memory_byte(output_address(frames[number], n % WIDTH_BLOCKS, n / WIDTH_BLOCKS, i, b));
          if (got !== output_bytes[i][b]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("frame %0d block %0d row %0d byte %0d is %h, expected %h", number, n, i, b, got,
                             output_bytes[i][b]));
          end
        end
    end
    if (mismatches > 0) fail($sformatf("frame %0d: %0d output bytes differ from the model", number, mismatches));
    else $display("read_latency_tb: frame %0d, all %0d blocks match the model", number, BLOCKS);
  endfunction

  initial begin
    longint pixels;
    int figure;

    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("read_latency=%d", read_latency));
    $display("read_latency_tb: %0d frames of %0d x %0d blocks, read latency %0d cycles", FRAMES, WIDTH_BLOCKS,
             HEIGHT_BLOCKS, read_latency);
    allocate_memory();
    for (int f = 0; f < FRAMES; f++) begin
      frames[f] = make_frame(f);
      first_write[f] = -1;
      last_write[f] = -1;
    end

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

    // Start the first frame, then arm each next one while the one before runs
    program_frame(frames[0]);
    transfer(1'b1, CTRL, 32'h1);
    for (int f = 1; f < FRAMES; f++) begin
      do transfer(1'b0, STATUS, 32'h0); while ((read_word & ARMED) != 0 && cycle < WATCHDOG_CYCLES);
      program_frame(frames[f]);
      transfer(1'b1, CTRL, 32'h1);
      transfer(1'b0, STATUS, 32'h0);
      if ((read_word & (ACTIVE | ARMED)) != (ACTIVE | ARMED))
        fail($sformatf("STATUS 0x%0h after frame %0d was armed, expected ACTIVE and ARMED", read_word, f));
      $display("read_latency_tb: frame %0d armed in cycle %0d", f, cycle);
    end

    // Wait for the last frame to end
    do begin
      repeat (20) @(negedge apb_clk);
      transfer(1'b0, STATUS, 32'h0);
    end while ((read_word & (ACTIVE | ARMED)) != 0 && cycle < WATCHDOG_CYCLES);
    if ((read_word & (ACTIVE | ARMED)) != 0) fail($sformatf("frames still running after %0d cycles", cycle));
    transfer(1'b0, INT_STATUS, 32'h0);
    if (read_word != FRAME_DONE) fail($sformatf("INT_STATUS 0x%0h at the end, expected FRAME_DONE alone", read_word));

    // Check every output byte, then the throughput from the first write of
    // the first frame to the last write of the last
    for (int f = 0; f < FRAMES; f++) begin
      check_frame(f);
      if (first_write[f] < 0) fail($sformatf("frame %0d wrote nothing", f));
      else $display("read_latency_tb: frame %0d alone gives %0d pixels per kcycle from its first write to its last", f,
                    int'(256 * longint'(BLOCKS) * 1000 / (last_write[f] - first_write[f] + 1)));
      if (f > 0)
        $display("read_latency_tb: %0d cycles from the last write of frame %0d to the first of frame %0d",
                 first_write[f] - last_write[f - 1], f - 1, f);
    end
    pixels = 256 * longint'(FRAMES * BLOCKS);
    figure = 0;
    if (first_write[0] >= 0 && last_write[FRAMES - 1] > first_write[0])
      figure = int'(pixels * 1000 / (last_write[FRAMES - 1] - first_write[0] + 1));
    $display("read_latency_tb: %0d read bursts, %0d pixels from cycle %0d to %0d", read_bursts, pixels, first_write[0],
             last_write[FRAMES - 1]);
    $display("read_latency_tb: %0d pixels per kcycle over all frames", figure);
    if (figure < THROUGHPUT_GOAL)
      fail($sformatf("throughput of %0d pixels per kcycle is below %0d at a read latency of %0d cycles", figure,
                     THROUGHPUT_GOAL, read_latency));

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

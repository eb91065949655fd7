// Frame of 1200 lines testbench
`timescale 1ns / 1ps

module frame_1200_tb;

  import tnr_model_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam int APB_TIMEOUT = 40;
  localparam longint WATCHDOG_CYCLES = 100000;

  // A strip of three block columns of a 1920 x 1200 frame: all 75 block rows
  // of 16 lines and no padding line, at the full frame's stride of 4,800
  // bytes. A full frame takes 9,000 blocks, about 2.3 million cycles, which
  // the sign-off cannot repeat in gate simulation and for every mutant, so
  // the width is cut and the height kept.
  localparam int WIDTH_BLOCKS = 3;
  localparam int HEIGHT_BLOCKS = 75;
  localparam int PICTURE_HEIGHT = 1200;
  localparam int STRIDE = 4800;
  localparam int BLOCKS = WIDTH_BLOCKS * HEIGHT_BLOCKS;
  localparam int VECTOR_RANGE = 12;
  localparam int NOISE = 8;

  // Give the six regions 128 bytes each of the same lines, so that the full
  // stride fits the model's memory window of 16 MB
  localparam logic [31:0] FRAME_BASE = 32'h0020_0000;
  localparam int REGION_BYTES = 128;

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
    if (errors <= 20) $error("frame_1200_tb: %s", message);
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
  longint boundary_bursts = 0;

  always @(posedge clk) begin
    burst_t burst;

    cycle++;
    if (rst_n && rd_arvalid && rd_arready) begin
      burst.due = cycle + read_latency;
      burst.address = rd_araddr;
      burst.beats = int'(rd_arlen) + 1;
      reads.push_back(burst);
      read_bursts++;
      if (rd_araddr[11:0] == 12'd0) boundary_bursts++;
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

  // Store write beats inside the output region and answer each burst with OKAY
  frame_config_t frame;
  logic [31:0] write_addresses [$];
  int write_beat = 0;
  int write_responses = 0;
  longint write_bursts = 0;
  longint write_beats = 0;
  longint first_write = -1;
  longint last_write = -1;

  function automatic bit in_output(longint unsigned address);
    longint offset;

    offset = longint'(address) - longint'(frame.output_base);
    return offset >= 0 && offset / STRIDE < PICTURE_HEIGHT && offset % STRIDE < 40 * WIDTH_BLOCKS;
  endfunction

  always @(posedge clk) begin
    logic [31:0] address;

    if (rst_n && wr_awvalid) begin
      write_addresses.push_back(wr_awaddr);
      write_bursts++;
    end
    if (wr_bvalid && wr_bready) write_responses--;
    if (rst_n && wr_wvalid) begin
      if (write_addresses.size() == 0) begin
        fail("write data before its address");
      end else begin
        address = write_addresses[0] + 32'(16 * write_beat);
        for (int b = 0; b < 16; b++)
          if (wr_wstrb[b]) begin
            if (!in_output(address + b)) fail($sformatf("write strobe at 0x%08h, outside the output frame", address + b));
            else memory[memory_index(address + b)] = wr_wdata[8 * b +: 8];
          end
        if (first_write < 0) first_write = cycle;
        last_write = cycle;
        write_beats++;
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

  // Offer one vector beat per block, the last with vec_tlast
  logic [63:0] vectors [BLOCKS];
  int vector_beats = 0;
  bit vectors_open = 1'b0;

  always @(posedge clk) begin
    if (vec_tvalid && vec_tready) vector_beats++;
    if (vectors_open && vector_beats < BLOCKS) begin
      vec_tvalid <= 1'b1;
      vec_tdata <= vectors[vector_beats];
      vec_tlast <= vector_beats == BLOCKS - 1;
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

  // Scene: a sawtooth of luma and chroma, shifted by a few pixels in each
  // past frame, with noise
  function automatic int scene(int x, int y, int slope);
    return 200 + ((slope * (x + 64) + 3 * y) % 400) + (((x + 64) / 8 + y / 8) % 2) * 150;
  endfunction

  function automatic int noisy(int value);
    value += $urandom_range(2 * NOISE) - NOISE;
    return value < 0 ? 0 : (value > 1023 ? 1023 : value);
  endfunction

  function automatic void draw_picture(longint unsigned base, int shift);
    bit [39:0] word;
    int x;

    for (int y = 0; y < PICTURE_HEIGHT; y++)
      for (int q = 0; q < 8 * WIDTH_BLOCKS; q++) begin
        x = 2 * q - shift;
        word = pack_pair(noisy(scene(x, y, 7)), noisy(scene(x, y, 3)), noisy(scene(x + 1, y, 7)),
                         noisy(scene(x, y, 5)));
        for (int b = 0; b < pair_bytes; b++) memory[memory_index(base + longint'(y) * STRIDE + 5 * q + b)] = word[8 * b +: 8];
      end
  endfunction

  // Compare every output byte with the model
  function automatic void check_frame();
    int mismatches;
    int bx;
    int by;
    logic [7:0] got;

    mismatches = 0;
    for (int n = 0; n < BLOCKS; n++) begin
      bx = n % WIDTH_BLOCKS;
      by = n / WIDTH_BLOCKS;
      filter_block(frame, bx, by, vectors[n]);
      for (int i = 0; i < 16; i++)
        for (int b = 0; b < 40; b++) begin
          got = memory_byte(output_address(frame, bx, by, i, b));
          if (got !== output_bytes[i][b]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("block (%0d, %0d) row %0d byte %0d is %h, expected %h", bx, by, i, b, got,
                             output_bytes[i][b]));
          end
        end
      if (n % (20 * WIDTH_BLOCKS) == 0) $display("frame_1200_tb: block row %0d checked", by);
    end
    if (mismatches > 0) fail($sformatf("%0d output bytes differ from the model", mismatches));
    else $display("frame_1200_tb: all %0d blocks match the model", BLOCKS);
  endfunction

  initial begin
    longint started;

    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("read_latency=%d", read_latency));
    $display("frame_1200_tb: %0d x %0d blocks, %0d lines, stride %0d, read latency %0d cycles", WIDTH_BLOCKS,
             HEIGHT_BLOCKS, PICTURE_HEIGHT, STRIDE, read_latency);

    // Draw the pictures and the vectors
    allocate_memory();
    frame = reset_config();
    frame.width_blocks = WIDTH_BLOCKS;
    frame.height_blocks = HEIGHT_BLOCKS;
    frame.width = 16 * WIDTH_BLOCKS;
    frame.height = PICTURE_HEIGHT;
    frame.stride = STRIDE;
    frame.current_base = FRAME_BASE;
    frame.output_base = FRAME_BASE + REGION_BYTES;
    for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = FRAME_BASE + REGION_BYTES * (k + 2);
    for (longint unsigned a = 0; a < longint'(PICTURE_HEIGHT) * STRIDE; a++) memory[memory_index(FRAME_BASE + a)] = 8'($urandom);
    draw_picture(frame.current_base, 0);
    for (int k = 0; k < PARTITIONS; k++) draw_picture(frame.reference_base[k], k + 1);
    for (int n = 0; n < BLOCKS; n++)
      for (int k = 0; k < PARTITIONS; k++)
        vectors[n][16 * k +: 16] = {8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE),
                                    8'($urandom_range(2 * VECTOR_RANGE - 1) - VECTOR_RANGE)};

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

    // Program the working set and arm the frame
    transfer(1'b1, BLOCKS_REGISTER, {8'd0, 8'(HEIGHT_BLOCKS), 8'd0, 8'(WIDTH_BLOCKS)});
    transfer(1'b1, PICTURE, {4'd0, 12'(PICTURE_HEIGHT), 4'd0, 12'(16 * WIDTH_BLOCKS)});
    transfer(1'b1, STRIDE_REGISTER, 32'(STRIDE));
    transfer(1'b1, CURRENT_BASE_REGISTER, frame.current_base);
    transfer(1'b1, OUTPUT_BASE_REGISTER, frame.output_base);
    for (int k = 0; k < PARTITIONS; k++) transfer(1'b1, REFERENCE_BASE_REGISTER + 12'(4 * k), frame.reference_base[k]);
    transfer(1'b1, INT_ENABLE, FRAME_DONE);
    transfer(1'b1, CTRL, 32'h1);
    vectors_open = 1'b1;
    started = cycle;

    // Wait for FRAME_DONE
    while (irq !== 1'b1 && cycle < WATCHDOG_CYCLES) begin
      repeat (1000) @(posedge clk);
      if ((cycle - started) % 20000 < 1000)
        $display("frame_1200_tb: cycle %0d, %0d vector beats, %0d write bursts", cycle, vector_beats, write_bursts);
    end
    if (irq !== 1'b1) fail($sformatf("no irq after %0d cycles", cycle));
    transfer(1'b0, INT_STATUS, 32'h0);
    if (read_word != FRAME_DONE) fail($sformatf("INT_STATUS 0x%0h at the end of the frame, expected FRAME_DONE", read_word));
    transfer(1'b1, INT_STATUS, FRAME_DONE);
    transfer(1'b0, STATUS, 32'h0);
    if (read_word[1:0] != 2'b00) fail($sformatf("STATUS 0x%0h after the frame, expected neither ACTIVE nor ARMED", read_word));
    $display("frame_1200_tb: frame done, %0d read bursts (%0d on a 4 KB boundary), %0d write bursts, %0d pixels per kcycle",
             read_bursts, boundary_bursts, write_bursts, int'(256 * longint'(BLOCKS) * 1000 / (last_write - first_write + 1)));
    if (vector_beats != BLOCKS) fail($sformatf("%0d vector beats taken", vector_beats));
    if (write_beats != 48 * BLOCKS) fail($sformatf("%0d write beats, expected %0d", write_beats, 48 * BLOCKS));

    check_frame();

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

// Jaconet-TNR top-level testbench

`timescale 1ns / 1ps

module tnr_tb;

  import tnr_model_pkg::*;

  localparam real APB_PERIOD_NS = 20.0;
  localparam real RESET_LOW_NS = 8 * APB_PERIOD_NS;
  localparam int APB_TIMEOUT = 64;
  localparam int THROUGHPUT_GOAL = 915;

  // Register offsets
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] INT_ENABLE = 12'h008;
  localparam bit [11:0] INT_STATUS = 12'h00C;
  localparam bit [11:0] BLOCKS = 12'h010;
  localparam bit [11:0] PICTURE = 12'h014;
  localparam bit [11:0] STRIDE = 12'h018;
  localparam bit [11:0] CURRENT_BASE = 12'h020;
  localparam bit [11:0] OUTPUT_BASE = 12'h024;
  localparam bit [11:0] REFERENCE_BASE = 12'h028;
  localparam bit [11:0] NOISE_SCALE = 12'h040;
  localparam bit [11:0] CLIP_LEVEL = 12'h044;
  localparam bit [11:0] OWN_WEIGHT = 12'h048;
  localparam bit [11:0] REFERENCE_ENABLE = 12'h04C;
  localparam bit [11:0] CURVE = 12'h080;
  localparam bit [11:0] FRAME_START = 12'h104;

  localparam bit [31:0] FRAME_DONE = 32'h1;
  localparam bit [31:0] READ_ERROR = 32'h2;
  localparam bit [31:0] WRITE_ERROR = 32'h4;
  localparam bit [31:0] VECTOR_ERROR = 32'h8;

  localparam bit [31:0] ACTIVE = 32'h1;
  localparam bit [31:0] ARMED = 32'h2;
  localparam bit [31:0] IDLE = 32'h4;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 7.299;
  real apb_phase_ns = 3.1;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  bit reset_applied = 1'b0;
  bit clocks_running = 1'b0;

  always begin
    wait (clocks_running);
    #(clk_period_ns / 2.0) clk = ~clk;
  end

  always begin
    wait (clocks_running);
    #(apb_phase_ns);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // Design ports
  logic rd_arvalid;
  logic rd_arready = 1'b0;
  logic [31:0] rd_araddr;
  logic [7:0] rd_arlen;
  logic rd_rvalid;
  logic rd_rready;
  logic [255:0] rd_rdata = '0;
  logic [1:0] rd_rresp = '0;
  logic rd_rlast = 1'b0;
  logic wr_awvalid;
  logic wr_awready = 1'b0;
  logic [31:0] wr_awaddr;
  logic [7:0] wr_awlen;
  logic wr_wvalid;
  logic wr_wready = 1'b0;
  logic [127:0] wr_wdata;
  logic [15:0] wr_wstrb;
  logic wr_wlast;
  logic wr_bvalid;
  logic wr_bready;
  logic [1:0] wr_bresp = '0;
  logic vec_tvalid = 1'b0;
  logic vec_tready;
  logic [63:0] vec_tdata = '0;
  logic vec_tlast = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  tnr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .rd_arvalid  (rd_arvalid),
    .rd_arready  (rd_arready),
    .rd_araddr   (rd_araddr),
    .rd_arlen    (rd_arlen),
    .rd_rvalid   (rd_rvalid),
    .rd_rready   (rd_rready),
    .rd_rdata    (rd_rdata),
    .rd_rresp    (rd_rresp),
    .rd_rlast    (rd_rlast),
    .wr_awvalid  (wr_awvalid),
    .wr_awready  (wr_awready),
    .wr_awaddr   (wr_awaddr),
    .wr_awlen    (wr_awlen),
    .wr_wvalid   (wr_wvalid),
    .wr_wready   (wr_wready),
    .wr_wdata    (wr_wdata),
    .wr_wstrb    (wr_wstrb),
    .wr_wlast    (wr_wlast),
    .wr_bvalid   (wr_bvalid),
    .wr_bready   (wr_bready),
    .wr_bresp    (wr_bresp),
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
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Random numbers, one xorshift stream per bus model
  function automatic int unsigned next_random(int unsigned state);
    int unsigned value;

    value = (state == 0) ? 32'h9E37_79B9 : state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int unsigned test_random = 1;

  function automatic int random_range(int low, int high);
    test_random = next_random(test_random);
    return low + int'(test_random % (high - low + 1));
  endfunction

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("FAIL: %t: %s", $realtime, message);
    if (errors == 40) $display("FAIL: further failures are counted only");
  endfunction

  // Count core cycles and track the resets
  longint cycle = 0;
  int core_reset_cycles = 0;
  int core_reset_apb_edges = 0;
  bit first_reset_done = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
  end

  always @(posedge apb_clk) core_reset_apb_edges <= rst_n ? 0 : core_reset_apb_edges + 1;

  always @(posedge rst_n or posedge apb_rst_n) if (rst_n && apb_rst_n) first_reset_done = 1'b1;

  // Check that no port accepts a transfer in reset
  always @(posedge clk) begin
    if (!rst_n && (first_reset_done || core_reset_cycles > 0)) begin
      if (rd_arvalid !== 1'b0) fail("rd_arvalid not low during rst_n");
      if (rd_rready !== 1'b0) fail("rd_rready not low during rst_n");
      if (wr_awvalid !== 1'b0) fail("wr_awvalid not low during rst_n");
      if (wr_wvalid !== 1'b0) fail("wr_wvalid not low during rst_n");
      if (wr_bready !== 1'b0) fail("wr_bready not low during rst_n");
      if (vec_tready !== 1'b0) fail("vec_tready not low during rst_n");
      if (irq !== 1'b0) fail("irq not low during rst_n");
    end
  end

  // Check that the APB outputs move only at apb_clk edges
  realtime last_apb_edge = -1.0;

  always @(posedge apb_clk or negedge apb_clk) last_apb_edge = $realtime;

  always @(apb_pready or apb_pslverr)
    if (first_reset_done && $realtime != last_apb_edge)
      fail("apb_pready or apb_pslverr changed between apb_clk edges");

  // Check that valid requests hold with stable contents until accepted
  logic ar_waiting = 1'b0;
  logic [39:0] ar_held = '0;
  logic aw_waiting = 1'b0;
  logic [39:0] aw_held = '0;
  logic w_waiting = 1'b0;
  logic [144:0] w_held = '0;

  always @(posedge clk) begin
    if (rst_n && reset_applied) begin
      if (ar_waiting && (rd_arvalid !== 1'b1 || {rd_araddr, rd_arlen} !== ar_held))
        fail("rd_arvalid dropped or the read address changed before rd_arready");
      if (aw_waiting && (wr_awvalid !== 1'b1 || {wr_awaddr, wr_awlen} !== aw_held))
        fail("wr_awvalid dropped or the write address changed before wr_awready");
      if (w_waiting && (wr_wvalid !== 1'b1 || {wr_wdata, wr_wstrb, wr_wlast} !== w_held))
        fail("wr_wvalid dropped or the write data changed before wr_wready");
    end
    ar_waiting <= rst_n && reset_applied && rd_arvalid && !rd_arready;
    ar_held <= {rd_araddr, rd_arlen};
    aw_waiting <= rst_n && reset_applied && wr_awvalid && !wr_awready;
    aw_held <= {wr_awaddr, wr_awlen};
    w_waiting <= rst_n && reset_applied && wr_wvalid && !wr_wready;
    w_held <= {wr_wdata, wr_wstrb, wr_wlast};
  end

  // Frames in flight, oldest first
  class frame_job;
    frame_config_t frame;
    bit [63:0] vectors [$];
    int last_index;
    bit compare;
    int number;
    bit [7:0] snapshot [];
    longint first_write;
    longint last_write;
    longint read_beats_at_start;
    longint read_beats_at_end;
    longint written_beats;
    longint last_response;

    function new();
      compare = 1'b1;
      first_write = -1;
      last_write = -1;
      last_response = -1;
      written_beats = 0;
    endfunction
  endclass

  frame_job jobs [$];
  int jobs_started = 0;

  // Watch for the first read of a frame's regions
  longint unsigned watch_start [$];
  longint unsigned watch_end [$];
  longint watch_first_read = -1;

  function automatic void watch_read(longint unsigned address);
    foreach (watch_start[n])
      if (watch_first_read < 0 && address >= watch_start[n] && address < watch_end[n]) watch_first_read = cycle;
  endfunction

  // Read memory
  typedef struct {
    longint unsigned address;
    bit last;
    bit final_beat;
    bit [1:0] response;
    longint ready_cycle;
  } read_beat_t;

  read_beat_t read_queue [$];
  int read_latency = 20;
  int ar_throttle = 0;
  int r_throttle = 0;
  longint read_stall_at = -1;
  int read_stall_cycles = 0;
  longint read_stall_until = 0;
  int read_burst_chance = 0;
  int read_burst_length = 0;
  longint read_error_burst = -1;
  longint rlast_error_burst = -1;
  longint read_bursts = 0;
  longint read_beats = 0;
  longint read_bursts_on_4k = 0;
  int read_outstanding = 0;
  int outstanding_at_reset = 0;
  bit offer_in_reset = 1'b0;
  logic r_valid_q = 1'b0;
  int unsigned ar_random = 11;
  int unsigned r_random = 12;

  assign rd_rvalid = r_valid_q;

  function automatic bit in_window(longint unsigned address, longint unsigned bytes);
    return address >= memory_origin && address + bytes <= memory_origin + MEMORY_BYTES;
  endfunction

  function automatic bit [255:0] read_data(longint unsigned address);
    bit [255:0] data;

    for (int b = 0; b < 32; b++) data[8 * b +: 8] = memory_byte(address + b);
    return data;
  endfunction

  function automatic void accept_read_burst(longint unsigned address, int length);
    read_beat_t beat;

    if (address % 32 != 0) fail($sformatf("read burst at 0x%0h is not 32-byte aligned", address));
    if (length > 2) fail($sformatf("read burst at 0x%0h has rd_arlen %0d", address, length));
    if ((address % 4096) + 32 * (length + 1) > 4096)
      fail($sformatf("read burst at 0x%0h of %0d beats crosses 4 KB", address, length + 1));
    if (!in_window(address, 32 * (length + 1)))
      fail($sformatf("read burst at 0x%0h is outside the memory window", address));
    if (address % 4096 == 0) read_bursts_on_4k++;

    for (int b = 0; b <= length; b++) begin
      beat.address = address + 32 * b;
      beat.last = (b == length);
      beat.final_beat = (b == length);
      if (read_bursts == rlast_error_burst && length > 0) beat.last = (b == 0);
      beat.response = (read_bursts == read_error_burst) ? 2'b10 : 2'b00;
      beat.ready_cycle = cycle + read_latency;
      read_queue.push_back(beat);
    end
    read_bursts++;
    read_outstanding++;
    watch_read(address);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !reset_applied) begin
      read_queue.delete();
      read_outstanding = 0;
      r_valid_q <= offer_in_reset;
      rd_arready <= 1'b0;
      rd_rlast <= 1'b0;
      rd_rresp <= 2'b00;
    end else begin
      // Take a read address
      if (rd_arvalid && rd_arready) accept_read_burst(rd_araddr, rd_arlen);

      // Retire a read beat
      if (r_valid_q && rd_rready) begin
        if (read_queue.size() > 0 && read_queue[0].final_beat) read_outstanding--;
        void'(read_queue.pop_front());
        read_beats++;
        if (read_beats == read_stall_at) read_stall_until = cycle + read_stall_cycles;
      end

      // Offer the next read beat, holding one that waits but not a beat offered in reset
      if (!(r_valid_q && !rd_rready) || read_queue.size() == 0) begin
        r_random = next_random(r_random);
        if (read_queue.size() > 0 && read_queue[0].ready_cycle <= cycle + 1 && cycle + 1 >= read_stall_until &&
            r_random % 100 >= r_throttle) begin
          r_valid_q <= 1'b1;
          rd_rdata <= read_data(read_queue[0].address);
          rd_rresp <= read_queue[0].response;
          rd_rlast <= read_queue[0].last;
        end else begin
          r_valid_q <= 1'b0;
        end
      end

      // Start a random read stall
      ar_random = next_random(ar_random);
      if (read_burst_chance > 0 && cycle >= read_stall_until && ar_random % 1000 < read_burst_chance)
        read_stall_until = cycle + 1 + (ar_random >> 10) % read_burst_length;

      ar_random = next_random(ar_random);
      rd_arready <= (ar_random % 100 >= ar_throttle);
    end
  end

  // Write memory
  typedef struct {
    longint unsigned address;
    int length;
    int beats;
    bit [1:0] response;
    int job;
    int line;
    int column_block;
  } write_burst_t;

  typedef struct {
    longint ready_cycle;
    bit [1:0] response;
    int job;
  } write_response_t;

  typedef struct {
    bit [127:0] data;
    bit [15:0] strobe;
    bit last;
  } write_beat_t;

  int strobe_bytes = 16;
  write_burst_t write_queue [$];
  write_beat_t early_beats [$];
  write_response_t response_queue [$];
  int aw_throttle = 0;
  int w_throttle = 0;
  int b_delay_max = 0;
  int boundary_stall = 0;
  longint write_stall_until = 0;
  int write_burst_chance = 0;
  int write_burst_length = 0;
  longint write_bursts = 0;
  longint write_responses = 0;
  longint unsigned last_aw_address = 0;
  longint write_error_burst = -1;
  longint write_bursts_on_4k = 0;
  int last_aw_line_block = -1;
  logic aw_ready_q = 1'b0;
  logic w_ready_q = 1'b0;
  logic b_valid_q = 1'b0;
  bit b_hold = 1'b0;
  int b_release = 0;
  longint b_error_at = -1;
  bit b_hold_last = 1'b0;
  longint b_last_at = -1;
  bit last_response_held = 1'b0;
  int unsigned aw_random = 21;
  int unsigned w_random = 22;
  int unsigned b_random = 23;

  assign wr_bvalid = b_valid_q;

  // Tell whether the only response waiting is the last one of the oldest frame, whose blocks each take 48
  // write beats
  function automatic bit holds_last_response();
    return response_queue.size() == 1 && jobs.size() > 0 && response_queue[0].job == jobs[0].number &&
           jobs[0].written_beats == 48 * longint'(jobs[0].last_index + 1);
  endfunction

  // Find the block row of an output byte in a running frame
  function automatic bit output_location(frame_config_t frame, longint unsigned address, output int line,
                                         output int column_block);
    longint offset;

    line = -1;
    column_block = -1;
    if (address < frame.output_base) return 1'b0;
    offset = address - frame.output_base;
    line = int'(offset / frame.stride);
    column_block = int'((offset % frame.stride) / 40);
    return line < 16 * frame.height_blocks && (offset % frame.stride) < 40 * frame.width_blocks;
  endfunction

  function automatic void store_write_beat(ref write_burst_t burst, input bit [127:0] data,
                                           input bit [15:0] strobes);
    longint unsigned address;
    int line;
    int column_block;
    bit placed;

    address = burst.address + 16 * burst.beats;
    for (int b = 0; b < strobe_bytes; b++) begin
      if (!strobes[b]) continue;
      placed = 1'b0;
      for (int j = 0; j < jobs.size() && !placed; j++)
        if (output_location(jobs[j].frame, address + b, line, column_block)) begin
          if (burst.job < 0) begin
            burst.job = jobs[j].number;
            burst.line = line;
            burst.column_block = column_block;
          end
          placed = (burst.job == jobs[j].number && burst.line == line && burst.column_block == column_block);
        end
      if (!placed)
        fail($sformatf("write strobe at 0x%0h is outside the block row of its burst at 0x%0h", address + b,
                       burst.address));
      else memory[memory_index(address + b)] = data[8 * b +: 8];
    end
    foreach (jobs[j])
      if (jobs[j].number == burst.job) begin
        if (jobs[j].first_write < 0) jobs[j].first_write = cycle;
        jobs[j].last_write = cycle;
        jobs[j].written_beats++;
      end
  endfunction

  function automatic void accept_write_burst(longint unsigned address, int length);
    write_burst_t burst;

    if (address % 16 != 0) fail($sformatf("write burst at 0x%0h is not 16-byte aligned", address));
    if (length > 2) fail($sformatf("write burst at 0x%0h has wr_awlen %0d", address, length));
    if ((address % 4096) + 16 * (length + 1) > 4096)
      fail($sformatf("write burst at 0x%0h of %0d beats crosses 4 KB", address, length + 1));
    if (address % 4096 == 0) write_bursts_on_4k++;

    burst.address = address;
    burst.length = length + 1;
    burst.beats = 0;
    last_aw_address = address;
    burst.response = (write_bursts == write_error_burst) ? 2'b10 : 2'b00;
    burst.job = -1;
    burst.line = -1;
    burst.column_block = -1;
    write_queue.push_back(burst);
    write_bursts++;
  endfunction

  // Name the block of a write address by its line block and column
  function automatic int write_block(longint unsigned address);
    int line;
    int column_block;

    if (jobs.size() == 0) return -1;
    void'(output_location(jobs[0].frame, address + 15, line, column_block));
    return (line / 16) * 4096 + column_block;
  endfunction

  // Store a write beat in the oldest burst whose address has been taken
  function automatic void take_write_beat(bit [127:0] data, bit [15:0] strobe, bit last);
    write_burst_t burst;
    write_response_t response;

    burst = write_queue.pop_front();
    store_write_beat(burst, data, strobe);
    if (last !== (burst.beats == burst.length - 1))
      fail($sformatf("wr_wlast is %0b on beat %0d of a %0d-beat burst at 0x%0h", last, burst.beats,
                     burst.length, burst.address));
    burst.beats++;
    if (burst.beats == burst.length) begin
      b_random = next_random(b_random);
      response.ready_cycle = cycle + 1 + (b_delay_max > 0 ? b_random % (b_delay_max + 1) : 0);
      response.response = burst.response;
      response.job = burst.job;
      response_queue.push_back(response);
    end else begin
      write_queue.push_front(burst);
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    write_response_t response;

    if (!rst_n || !reset_applied) begin
      write_queue.delete();
      early_beats.delete();
      response_queue.delete();
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      b_valid_q <= offer_in_reset;
      wr_bresp <= 2'b00;
    end else begin
      // Store a write beat; AXI4 lets write data lead its address, so keep such a beat until the address comes
      if (wr_wvalid && wr_wready) begin
        if (write_queue.size() > 0) take_write_beat(wr_wdata, wr_wstrb, wr_wlast);
        else early_beats.push_back('{wr_wdata, wr_wstrb, wr_wlast});
      end

      // Take a write address, with the beats that came ahead of it
      if (wr_awvalid && wr_awready) begin
        accept_write_burst(wr_awaddr, wr_awlen);
        while (early_beats.size() > 0 && write_queue.size() > 0) begin
          write_beat_t beat;
          beat = early_beats.pop_front();
          take_write_beat(beat.data, beat.strobe, beat.last);
        end
      end

      // Hold back a new block at its first address
      if (boundary_stall > 0 && wr_awvalid && !wr_awready && write_block(wr_awaddr) != last_aw_line_block) begin
        last_aw_line_block = write_block(wr_awaddr);
        write_stall_until = cycle + boundary_stall;
      end

      // Give write responses in order
      if (b_valid_q && wr_bready && response_queue.size() > 0) begin
        response = response_queue.pop_front();
        write_responses++;
        foreach (jobs[j])
          if (jobs[j].number == response.job) jobs[j].last_response = cycle;
      end
      if (b_valid_q && !wr_bready && response_queue.size() > 0)
        fail("wr_bready low while a write response is offered");

      // Offer the next response; a forced error response goes out at its cycle even while responses are held,
      // and so do the responses that the bench frees one at a time
      if (!(b_valid_q && !wr_bready) || response_queue.size() == 0) begin
        if (response_queue.size() > 0 && b_error_at == cycle + 1) begin
          b_valid_q <= 1'b1;
          wr_bresp <= 2'b10;
        end else if (b_hold_last && holds_last_response()) begin
          // Hold the last response of the oldest frame until the cycle that the bench sets
          last_response_held = 1'b1;
          b_valid_q <= (b_last_at == cycle + 1);
          wr_bresp <= response_queue[0].response;
        end else if (response_queue.size() > 0 && (!b_hold || b_release > 0) &&
                     response_queue[0].ready_cycle <= cycle + 1) begin
          b_valid_q <= 1'b1;
          wr_bresp <= response_queue[0].response;
          if (b_hold) b_release--;
        end else begin
          b_valid_q <= 1'b0;
        end
      end

      // Start a random write stall
      w_random = next_random(w_random);
      if (write_burst_chance > 0 && cycle >= write_stall_until && w_random % 1000 < write_burst_chance)
        write_stall_until = cycle + 1 + (w_random >> 10) % write_burst_length;

      aw_random = next_random(aw_random);
      w_random = next_random(w_random);
      if (boundary_stall > 0)
        aw_ready_q <= wr_awvalid && !wr_awready && cycle + 1 >= write_stall_until &&
                      write_block(wr_awaddr) == last_aw_line_block;
      else aw_ready_q <= (aw_random % 100 >= aw_throttle) && cycle + 1 >= write_stall_until;
      w_ready_q <= (w_random % 100 >= w_throttle) && cycle + 1 >= write_stall_until;
    end
  end

  assign wr_awready = aw_ready_q;
  assign wr_wready = w_ready_q;

  // Interrupt watcher
  logic irq_previous = 1'b0;
  int irq_rises = 0;
  bit irq_rise_idle = 1'b0;

  always @(posedge clk) begin
    irq_previous <= irq;
    if (rst_n && reset_applied && irq === 1'b1 && irq_previous !== 1'b1) begin
      irq_rises++;
      irq_rise_idle = (write_queue.size() == 0 && early_beats.size() == 0 && response_queue.size() == 0 &&
                       read_queue.size() == 0);
    end
  end

  // Record irq edges for the INT_STATUS probe
  bit probe_watch = 1'b0;
  longint probe_fall = -1;
  longint probe_rise = -1;

  always @(posedge clk)
    if (probe_watch) begin
      if (irq === 1'b0 && irq_previous === 1'b1 && probe_fall < 0) probe_fall = cycle;
      if (irq === 1'b1 && irq_previous === 1'b0 && probe_rise < 0) probe_rise = cycle;
    end

  // Record when the vector stream opens after a reset or the last beat of a frame
  bit open_pending = 1'b1;
  longint open_cycle = -1;
  longint tlast_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      open_pending = 1'b1;
    end else if (reset_applied) begin
      if (vec_tready === 1'b1 && open_pending) begin
        open_cycle = cycle;
        open_pending = 1'b0;
      end
      if (vec_tvalid && vec_tready && vec_tlast) begin
        tlast_cycle = cycle;
        open_pending = 1'b1;
      end
    end
  end

  // Vector source
  typedef struct {
    bit [63:0] data;
    bit last;
  } vector_beat_t;

  vector_beat_t vector_queue [$];
  int vector_opens = 0;
  int vector_opens_seen = 0;
  int vector_gap = 0;
  int vector_interval = 0;
  longint vector_last_accept = -100000;
  longint vectors_accepted = 0;
  bit vector_closed = 1'b0;
  int unsigned vector_random = 31;

  always @(posedge clk) begin
    // Reopen at a reset, at irq and when a frame is armed with none running
    if (!rst_n || (irq === 1'b1 && irq_previous !== 1'b1) || vector_opens != vector_opens_seen) begin
      vector_closed <= 1'b0;
      vector_opens_seen <= vector_opens;
    end else if (vec_tready && vector_closed) begin
      fail("vec_tready high after the last beat of a frame before the next frame");
    end

    if (vec_tvalid && vec_tready && rst_n && reset_applied) begin
      void'(vector_queue.pop_front());
      vectors_accepted++;
      vector_last_accept = cycle;
      if (vec_tlast) vector_closed <= 1'b1;
    end

    // Offer the next beat unless one is waiting; the bench may withdraw a waiting beat by emptying the queue
    if (!(vec_tvalid && !(vec_tready && rst_n && reset_applied)) || vector_queue.size() == 0) begin
      vector_random = next_random(vector_random);
      if (vector_queue.size() > 0 && vector_random % 100 >= vector_gap &&
          cycle + 1 >= vector_last_accept + vector_interval) begin
        vec_tvalid <= 1'b1;
        vec_tdata <= vector_queue[0].data;
        vec_tlast <= vector_queue[0].last;
      end else begin
        vec_tvalid <= 1'b0;
      end
    end
  end

  // APB master on apb_clk; it is reset by neither reset so that it can probe the bridge in reset.
  // The bench class posts requests here because simulators do not propagate signals that class
  // methods write into the design's combinational logic.
  int apb_requests = 0;
  int apb_completions = 0;
  bit apb_request_write = 1'b0;
  bit [11:0] apb_request_address = '0;
  bit [31:0] apb_request_data = '0;
  bit apb_busy = 1'b0;
  bit apb_access = 1'b0;
  int apb_waited = 0;
  bit apb_in_reset = 1'b0;
  bit [31:0] apb_last_read = '0;
  bit apb_last_error = 1'b0;
  bit apb_last_in_reset = 1'b0;
  bit apb_last_timeout = 1'b0;
  int apb_last_cycles = 0;
  longint arm_setup_cycle = -1;
  longint clear_setup_cycle = -1;
  int b_error_delay = 0;
  longint start_clear_setup_cycle = -1;
  int b_last_delay = 0;

  function automatic bit apb_side_in_reset();
    return !apb_rst_n || core_reset_apb_edges >= 3;
  endfunction

  always @(posedge apb_clk) begin
    if (!apb_busy) begin
      // Start the setup phase of a posted transfer
      if (apb_requests != apb_completions) begin
        if (apb_request_write && apb_request_address[11:2] == CTRL[11:2] && apb_request_data[0])
          arm_setup_cycle = cycle;
        if (apb_request_write && apb_request_address[11:2] == INT_STATUS[11:2]) begin
          clear_setup_cycle = cycle;
          if (b_error_delay > 0) b_error_at = cycle + b_error_delay;
          b_error_delay = 0;
        end
        if (apb_request_write && apb_request_address[11:2] == FRAME_START[11:2]) begin
          start_clear_setup_cycle = cycle;
          if (b_last_delay > 0) b_last_at = cycle + b_last_delay;
          b_last_delay = 0;
        end
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= apb_request_write;
        apb_paddr <= apb_request_address;
        apb_pwdata <= apb_request_data;
        apb_busy <= 1'b1;
        apb_access <= 1'b0;
      end
    end else if (!apb_access) begin
      apb_penable <= 1'b1;
      apb_access <= 1'b1;
      apb_waited <= 0;
      apb_in_reset <= apb_side_in_reset();
    end else if (apb_pready === 1'b1 || apb_waited + 1 >= APB_TIMEOUT) begin
      // Complete the transfer
      apb_last_read <= apb_prdata;
      apb_last_error <= (apb_pslverr === 1'b1);
      apb_last_in_reset <= apb_in_reset && apb_side_in_reset();
      apb_last_timeout <= (apb_pready !== 1'b1);
      apb_last_cycles <= apb_waited + 2;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_busy <= 1'b0;
      apb_completions <= apb_completions + 1;
    end else begin
      apb_waited <= apb_waited + 1;
      apb_in_reset <= apb_in_reset && apb_side_in_reset();
    end
  end

  // Reset driver: a pulse at an offset from an apb_clk edge, or from the start of the next APB transfer
  int reset_requests = 0;
  int reset_completions = 0;
  bit reset_core = 1'b0;
  bit reset_apb = 1'b0;
  bit reset_with_transfer = 1'b0;
  real reset_offset_ns = 0.0;

  always @(posedge apb_clk) begin
    if (reset_requests != reset_completions &&
        (!reset_with_transfer || (!apb_busy && apb_requests != apb_completions))) begin
      #(reset_offset_ns);
      outstanding_at_reset = read_outstanding;
      if (reset_core) rst_n = 1'b0;
      if (reset_apb) apb_rst_n = 1'b0;
      reset_applied = 1'b1;
      #(RESET_LOW_NS);
      if (reset_core) rst_n = 1'b1;
      if (reset_apb) apb_rst_n = 1'b1;
      reset_completions = reset_requests;
    end
  end

  // Register shadow of what the design holds
  bit [31:0] shadow [int];

  // Outcomes of the writes that a reset sweep hits
  int sweep_new = 0;
  int sweep_old = 0;
  int sweep_errors = 0;

  // Slots of the memory window that hold frames
  localparam int SLOT_BYTES = 'h2_0000;
  bit slot_used [int];

  // Bench procedures. They are static methods of a class because simulators inline
  // plain tasks at every call site, which multiplies the build time.
  class bench;

    // Post one transfer to the APB master and wait for it
    static task apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data);
      int ticket;

      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = data;
      apb_requests++;
      ticket = apb_requests;
      wait (apb_completions == ticket);

      if (apb_last_timeout) fail($sformatf("APB transfer to 0x%03h never completed", address));
      if (apb_last_in_reset && !apb_last_error)
        fail($sformatf("APB transfer to 0x%03h inside a reset completed without apb_pslverr", address));
    endtask

    // Post a reset pulse of the minimum length
    static task post_reset(bit core, bit apb, real offset_ns, bit with_transfer);
      reset_core = core;
      reset_apb = apb;
      reset_offset_ns = offset_ns;
      reset_with_transfer = with_transfer;
      reset_requests++;
    endtask

    static task pulse_reset(bit core, bit apb, real offset_ns);
      post_reset(core, apb, offset_ns, 1'b0);
      wait (reset_completions == reset_requests);
    endtask

    static function bit [31:0] register_reset(bit [11:0] address);
      case (address)
        STATUS: return IDLE;
        BLOCKS: return 32'h0044_0078;
        PICTURE: return 32'h0438_0780;
        STRIDE: return 32'h0000_12C0;
        NOISE_SCALE: return 32'h0000_0100;
        CLIP_LEVEL: return 32'h0000_03FF;
        OWN_WEIGHT: return 32'h0000_0040;
        REFERENCE_ENABLE: return 32'h0000_000F;
        default:
          if (address >= CURVE && address <= CURVE + 4 * 32)
            return (255 - 8 * int'((address - CURVE) / 4)) > 0 ? 32'(255 - 8 * int'((address - CURVE) / 4)) : 0;
          else return 0;
      endcase
    endfunction

    static function bit [31:0] register_mask(bit [11:0] address);
      case (address)
        CTRL: return 32'h0000_0002;
        INT_ENABLE: return 32'h0000_000F;
        BLOCKS: return 32'h00FF_00FF;
        PICTURE: return 32'h0FFF_0FFF;
        STRIDE: return 32'h0000_FFE0;
        CURRENT_BASE, OUTPUT_BASE: return 32'hFFFF_FFE0;
        NOISE_SCALE: return 32'h0000_FFFF;
        CLIP_LEVEL: return 32'h0000_03FF;
        OWN_WEIGHT: return 32'h0000_00FF;
        REFERENCE_ENABLE: return 32'h0000_000F;
        default:
          if (address >= REFERENCE_BASE && address < REFERENCE_BASE + 16) return 32'hFFFF_FFE0;
          else if (address >= CURVE && address <= CURVE + 4 * 32) return 32'h0000_00FF;
          else return 0;
      endcase
    endfunction

    static function bit register_listed(bit [11:0] address);
      bit [11:0] word;

      word = {address[11:2], 2'b00};
      return word inside {CTRL, STATUS, INT_ENABLE, INT_STATUS} || register_mask(word) != 0;
    endfunction

    static function void reset_shadow();
      shadow.delete();
      for (int address = 0; address < 'h104; address += 4)
        if (register_listed(12'(address))) shadow[address] = register_reset(12'(address));
    endfunction

    static task apb_write(bit [11:0] address, bit [31:0] data);
      apb_transfer(1'b1, address, data);
      if (apb_last_error) fail($sformatf("APB write to 0x%03h completed with apb_pslverr", address));
      else if (register_mask(address) != 0) shadow[address] = data & register_mask(address);
    endtask

    static task apb_read(input bit [11:0] address, output bit [31:0] data);
      apb_transfer(1'b0, address, 32'h0);
      if (apb_last_error) fail($sformatf("APB read of 0x%03h completed with apb_pslverr", address));
      data = apb_last_read;
    endtask

    static task apb_expect(bit [11:0] address, bit [31:0] expected, string what);
      bit [31:0] data;

      apb_read(address, data);
      if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data,
                                            expected));
    endtask

    // Write a register only where the design differs from the wanted value
    static task apb_update(bit [11:0] address, bit [31:0] data);
      if (!shadow.exists(address) || shadow[address] != (data & register_mask(address))) apb_write(address, data);
    endtask

    static task wait_apb_edge();
      @(posedge apb_clk);
    endtask

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // Drop what a core reset throws away
    static function void forget_frames();
      jobs.delete();
      vector_queue.delete();
      reset_shadow();
    endfunction

    // Place a region at a random 32-byte boundary in free slots of the memory window, with 4 KB to spare
    static function int unsigned place_region(longint unsigned bytes);
      int slots;
      int first;
      bit free;

      // Take random slots for small regions and the first free run for large ones, which would fragment the window
      slots = int'((bytes + 4096 + 64 + SLOT_BYTES - 1) / SLOT_BYTES);
      for (int attempt = 0; attempt < 1000; attempt++) begin
        first = (slots <= 4) ? random_range(0, MEMORY_BYTES / SLOT_BYTES - slots) : attempt;
        if (first + slots > MEMORY_BYTES / SLOT_BYTES) break;
        free = 1'b1;
        for (int n = first; n < first + slots; n++)
          if (slot_used.exists(n)) free = 1'b0;
        if (free) begin
          for (int n = first; n < first + slots; n++) slot_used[n] = 1'b1;
          return 32'(memory_origin + longint'(first) * SLOT_BYTES +
                     32 * random_range(0, int'((longint'(slots) * SLOT_BYTES - bytes - 4096 - 64) / 32)));
        end
      end
      fail("no free space left in the memory window");
      return 32'(memory_origin);
    endfunction

    static function void free_memory();
      slot_used.delete();
    endfunction

    // Working set and geometry, with every frame placed at random in the memory window
    static function frame_config_t make_frame(int width_blocks, int height_blocks, int height, int stride);
      frame_config_t frame;
      longint unsigned span;

      frame = reset_config();
      frame.width_blocks = width_blocks;
      frame.height_blocks = height_blocks;
      frame.width = 16 * width_blocks;
      frame.height = height;
      frame.stride = stride;
      span = longint'(16 * height_blocks) * stride + 64;
      frame.current_base = place_region(span);
      frame.output_base = place_region(span);
      for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = place_region(span);
      return frame;
    endfunction

    // Write the whole working set, so that pixel runs do not rest on reset values
    static task program_frame(frame_config_t frame);
      bit [11:0] addresses [$];
      bit [31:0] values [$];

      addresses = '{BLOCKS, PICTURE, STRIDE, CURRENT_BASE, OUTPUT_BASE, NOISE_SCALE, CLIP_LEVEL, OWN_WEIGHT};
      values = '{{8'h0, 8'(frame.height_blocks), 8'h0, 8'(frame.width_blocks)},
                 {4'h0, 12'(frame.height), 4'h0, 12'(frame.width)}, 32'(frame.stride), frame.current_base,
                 frame.output_base, 32'(frame.noise_scale), 32'(frame.clip_level), 32'(frame.own_weight)};
      for (int k = 0; k < PARTITIONS; k++) begin
        addresses.push_back(REFERENCE_BASE + 12'(4 * k));
        values.push_back(frame.reference_base[k]);
      end
      for (int k = 0; k < CURVE_POINTS; k++) begin
        addresses.push_back(CURVE + 12'(4 * k));
        values.push_back(32'(frame.curve[k]));
      end
      foreach (addresses[n]) apb_write(addresses[n], values[n]);

      // Write the enable only where it changes, so that a frame after a core reset runs on its reset value
      apb_update(REFERENCE_ENABLE, 32'(frame.reference_enable));
    endtask

    // Queue a frame's vectors and the expected result
    static function frame_job new_job(frame_config_t frame, bit [63:0] vectors [$]);
      frame_job job;
      longint span;

      job = new();
      job.frame = frame;
      job.vectors = vectors;
      job.last_index = vectors.size() - 1;
      job.number = jobs_started++;
      span = longint'(16 * frame.height_blocks - 1) * frame.stride + 40 * frame.width_blocks;
      job.snapshot = new[span];
      for (longint a = 0; a < span; a++) job.snapshot[a] = memory_byte(frame.output_base + a);
      return job;
    endfunction

    // Queue the vector beats of a frame from beat first to beat last, or to its end
    static function void send_vectors(frame_job job, int first = 0, int last = -1);
      vector_beat_t beat;

      if (last < 0) last = job.last_index;
      for (int n = first; n <= last; n++) begin
        beat.data = job.vectors[n];
        beat.last = (n == job.last_index);
        vector_queue.push_back(beat);
      end
    endfunction

    static task start_frame(frame_job job, int queued_beats = -1);
      job.read_beats_at_start = read_beats;
      if (jobs.size() == 0) vector_opens++;
      jobs.push_back(job);
      send_vectors(job, 0, queued_beats - 1);
      apb_transfer(1'b1, CTRL, shadow[CTRL] | 32'h1);
      if (apb_last_error) fail("ARM write completed with apb_pslverr");
    endtask

    static function string pair_difference(bit [39:0] got, bit [39:0] expected, bit filtered);
      string text;

      text = $sformatf("Y %0d %0d C %0d %0d, expected Y %0d %0d C %0d %0d", got[19:10], got[39:30], got[9:0],
                       got[29:20], expected[19:10], expected[39:30], expected[9:0], expected[29:20]);
      if (!filtered) text = {text, " unchanged, as the block is not in the frame"};
      return text;
    endfunction

    // Compare every output byte of a frame with the model
    static function void check_frame(frame_job job);
      int last_beat [int];
      int blocks;
      int mismatches;
      int block;
      int bx;
      int by;
      longint unsigned address;
      bit [39:0] expected_pair;
      bit [39:0] got_pair;

      blocks = job.frame.width_blocks * job.frame.height_blocks;
      for (int n = 0; n <= job.last_index; n++) last_beat[n % blocks] = n;

      mismatches = 0;
      for (block = 0; block < blocks; block++) begin
        bx = block % job.frame.width_blocks;
        by = block / job.frame.width_blocks;
        if (last_beat.exists(block)) filter_block(job.frame, bx, by, job.vectors[last_beat[block]]);
        for (int i = 0; i < block_size; i++)
          for (int q = 0; q < block_size / 2; q++) begin
            address = output_address(job.frame, bx, by, i, 5 * q);
            for (int b = 0; b < pair_bytes; b++) begin
              got_pair[8 * b +: 8] = memory_byte(address + b);
              if (last_beat.exists(block)) expected_pair[8 * b +: 8] = output_bytes[i][5 * q + b];
              else expected_pair[8 * b +: 8] = job.snapshot[address + b - job.frame.output_base];
            end
            if (got_pair != expected_pair) begin
              mismatches++;
              if (mismatches <= 8)
                fail($sformatf("frame %0d block (%0d, %0d) row %0d pixels %0d-%0d: %s", job.number, bx, by, i, 2 * q,
                               2 * q + 1, pair_difference(got_pair, expected_pair, last_beat.exists(block))));
            end
          end
      end
      if (mismatches > 0) fail($sformatf("frame %0d: %0d output pairs differ from the model", job.number, mismatches));
      else $display("frame %0d: all %0d blocks match the model", job.number, last_beat.size());
    endfunction

    // Wait for FRAME_DONE through irq, clear it and check the frame
    static task finish_frame(longint timeout_cycles, bit [31:0] other_status = 0);
      frame_job job;
      longint deadline;
      bit [31:0] status;
      int rises;

      deadline = cycle + timeout_cycles;
      rises = irq_rises;
      status = 0;
      while (!(status & FRAME_DONE)) begin
        while (irq !== 1'b1 && cycle < deadline) @(posedge clk);
        if (cycle >= deadline) begin
          fail($sformatf("frame %0d did not finish within %0d cycles", jobs.size() > 0 ? jobs[0].number : -1,
                         timeout_cycles));
          return;
        end
        apb_read(INT_STATUS, status);
        if (!(status & FRAME_DONE)) wait_cycles(20);
      end

      if ((status & ~FRAME_DONE) != other_status)
        fail($sformatf("INT_STATUS is 0x%0h at the end of the frame, expected 0x%0h", status,
                       other_status | FRAME_DONE));
      if (other_status == 0 && irq_rises > rises && !irq_rise_idle)
        fail("FRAME_DONE raised irq while write responses or read data were still outstanding");

      apb_write(INT_STATUS, FRAME_DONE);
      wait_cycles(4);
      if (other_status == 0 && irq !== 1'b0) fail("irq still high after FRAME_DONE was cleared");

      if (jobs.size() == 0) begin
        fail("FRAME_DONE with no frame running");
        return;
      end
      job = jobs.pop_front();
      job.read_beats_at_end = read_beats;
      if (job.compare) check_frame(job);
    endtask

    // Report throughput of a finished frame
    static function int pixels_per_kcycle(frame_job job);
      longint pixels;

      pixels = 256 * longint'(job.last_index + 1);
      if (job.first_write < 0 || job.last_write <= job.first_write) return 0;
      return int'((pixels * 1000) / (job.last_write - job.first_write + 1));
    endfunction

    static function real read_beats_per_block(frame_job job);
      return real'(job.read_beats_at_end - job.read_beats_at_start) / (job.last_index + 1);
    endfunction

    // Scene content: a sawtooth picture, panned for each past frame, with noise
    static function int scene_luma(int x, int y);
      x += 4096;
      return 100 + ((9 * x + 5 * y) % 512) + (((x / 8) + (y / 8)) % 2) * 200;
    endfunction

    static function int scene_blue(int x, int y);
      x += 4096;
      return 300 + ((3 * x + 2 * y) % 300);
    endfunction

    static function int scene_red(int x, int y);
      x += 4096;
      return 350 + ((2 * x + 5 * y) % 250);
    endfunction

    static function int add_noise(int value, int noise);
      int result;

      if (noise == 0) return value;
      result = value + random_range(-noise, noise);
      return result < 0 ? 0 : (result > 1023 ? 1023 : result);
    endfunction

    static function void store_pair(longint unsigned line_address, int pair, int blue, int luma_even, int red,
                                       int luma_odd);
      bit [39:0] word;

      word = pack_pair(luma_even, blue, luma_odd, red);
      for (int b = 0; b < pair_bytes; b++) memory[memory_index(line_address + 5 * pair + b)] = word[8 * b +: 8];
    endfunction

    // Replace the chroma of one pair and keep its luma
    static function void store_chroma(longint unsigned line_address, int pair, int blue, int red);
      bit [39:0] word;

      word = read_pair(line_address, pair);
      word[9:0] = 10'(blue);
      word[29:20] = 10'(red);
      for (int b = 0; b < pair_bytes; b++) memory[memory_index(line_address + 5 * pair + b)] = word[8 * b +: 8];
    endfunction

    static function void fill_random(longint unsigned start, longint unsigned bytes);
      for (longint unsigned a = start; a < start + bytes; a++) memory[memory_index(a)] = 8'(random_range(0, 255));
    endfunction

    // Fill every line of a frame's regions with random bytes, then write the picture lines of the scene
    static function void fill_scene(frame_config_t frame, int pan, int noise, bit equal_shift = 1'b0);
      int shift;
      longint unsigned base;

      for (int region = -2; region < PARTITIONS; region++) begin
        base = (region == -2) ? frame.output_base : (region == -1) ? frame.current_base : frame.reference_base[region];
        for (int y = 0; y < 16 * frame.height_blocks; y++)
          fill_random(base + longint'(y) * frame.stride, 40 * frame.width_blocks + 64);
      end

      for (int k = -1; k < PARTITIONS; k++) begin
        base = (k < 0) ? frame.current_base : frame.reference_base[k];
        shift = (k < 0) ? 0 : (equal_shift ? pan : pan * (k + 1));
        for (int y = 0; y < frame.height; y++)
          for (int q = 0; q < frame.width / 2; q++)
            store_pair(base + longint'(y) * frame.stride, q, add_noise(scene_blue(2 * q - shift, y), noise),
                       add_noise(scene_luma(2 * q - shift, y), noise), add_noise(scene_red(2 * q - shift, y), noise),
                       add_noise(scene_luma(2 * q + 1 - shift, y), noise));
      end
    endfunction

    // Vector sets
    static function bit [15:0] vector(int vx, int vy);
      return {8'(vy), 8'(vx)};
    endfunction

    static function void random_vectors(frame_config_t frame, int range, ref bit [63:0] vectors [$]);
      bit [63:0] beat;

      vectors.delete();
      for (int n = 0; n < frame.width_blocks * frame.height_blocks; n++) begin
        for (int k = 0; k < PARTITIONS; k++) beat[16 * k +: 16] = vector(random_range(-range, range - 1),
                                                                          random_range(-range, range - 1));
        vectors.push_back(beat);
      end
    endfunction

    // Give every block and partition the same vector
    static function void equal_vectors(frame_config_t frame, int vx, int vy, ref bit [63:0] vectors [$]);
      bit [63:0] beat;

      vectors.delete();
      for (int k = 0; k < PARTITIONS; k++) beat[16 * k +: 16] = vector(vx, vy);
      for (int n = 0; n < frame.width_blocks * frame.height_blocks; n++) vectors.push_back(beat);
    endfunction

    // Mix zero and extreme half-pel vectors over the blocks and partitions
    static function void extreme_vectors(frame_config_t frame, int offset, ref bit [63:0] vectors [$]);
      int extremes [3] = '{0, -128, 127};
      bit [63:0] beat;
      int pick;

      vectors.delete();
      for (int n = 0; n < frame.width_blocks * frame.height_blocks; n++) begin
        for (int k = 0; k < PARTITIONS; k++) begin
          pick = (n + 3 * k + offset) % 9;
          beat[16 * k +: 16] = vector(extremes[pick % 3], extremes[pick / 3]);
        end
        vectors.push_back(beat);
      end
    endfunction

    // Choose vectors whose reference rows each need three read beats
    static function void worst_alignment_vectors(frame_config_t frame, ref bit [63:0] vectors [$]);
      bit [63:0] beat;
      int candidates [$];
      int bx;
      int by;
      int x0;
      int y_low;
      int y_high;

      vectors.delete();
      for (int n = 0; n < frame.width_blocks * frame.height_blocks; n++) begin
        bx = n % frame.width_blocks;
        by = n / frame.width_blocks;
        for (int k = 0; k < PARTITIONS; k++) begin
          candidates.delete();
          for (int vx = -40; vx < 40; vx++) begin
            x0 = 16 * bx + (vx >>> 1);
            if (x0 >= 0 && x0 + 16 <= frame.width - 1 && (5 * (x0 >>> 1)) % 32 >= 20) candidates.push_back(vx);
          end
          y_low = -2 * 16 * by;
          y_high = 2 * (frame.height - 17 - 16 * by);
          if (y_low < -8) y_low = -8;
          if (y_high > 7) y_high = 7;
          if (y_high < y_low) y_high = y_low;
          if (candidates.size() == 0) fail($sformatf("no worst-alignment vector for block %0d", n));
          else beat[16 * k +: 16] = vector(candidates[random_range(0, candidates.size() - 1)],
                                            random_range(y_low, y_high));
        end
        vectors.push_back(beat);
      end
    endfunction

    // Count lines whose bytes straddle a 4 KB boundary
    static function int straddling_lines(longint unsigned base, frame_config_t frame);
      int count;
      longint unsigned start;
      longint unsigned finish;

      count = 0;
      for (int y = 0; y < 16 * frame.height_blocks; y++) begin
        start = base + longint'(y) * frame.stride;
        finish = start + 40 * frame.width_blocks;
        if (start / 4096 != (finish - 1) / 4096 && finish % 4096 != 0) count++;
      end
      return count;
    endfunction

    static function longint unsigned straddling_base(longint unsigned region, frame_config_t frame);
      longint unsigned best;
      int best_count;

      best = region;
      best_count = -1;
      for (int offset = 0; offset < 4096; offset += 32)
        if (straddling_lines(region + offset, frame) > best_count) begin
          best_count = straddling_lines(region + offset, frame);
          best = region + offset;
        end
      return best;
    endfunction

    // Reset the bus models' knobs between phases
    static function void quiet_bus();
      ar_throttle = 0;
      r_throttle = 0;
      aw_throttle = 0;
      w_throttle = 0;
      b_delay_max = 0;
      boundary_stall = 0;
      vector_gap = 0;
      vector_interval = 0;
      read_stall_at = -1;
      read_burst_chance = 0;
      write_burst_chance = 0;
      read_error_burst = -1;
      rlast_error_burst = -1;
      write_error_burst = -1;
      offer_in_reset = 1'b0;
    endfunction

    static function longint frame_timeout(frame_config_t frame, int slowdown);
      return 5000 + longint'(frame.width_blocks) * frame.height_blocks * 300 * slowdown;
    endfunction

    // Run one frame from programming to the check
    static task run_frame(frame_config_t frame, bit [63:0] vectors [$], int slowdown, output frame_job job);
      job = new_job(frame, vectors);
      program_frame(frame);
      apb_update(INT_ENABLE, FRAME_DONE);
      start_frame(job);
      finish_frame(frame_timeout(frame, slowdown));
      free_memory();
    endtask

    // Power up with both resets falling before the first clock edge, so that the first
    // reset has an edge and no register runs from its random start state
    static task apply_first_reset();
      wait_cycles(4);
      wait_apb_edge();
      pulse_reset(1'b1, 1'b1, 0.0);
      reset_shadow();
      wait_cycles(8);
      wait_apb_edge();
      wait_apb_edge();
    endtask

    // -------------------------------------------------------------------------------------------
    // Runs

    static task test_workload();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      int figure;

      frame = make_frame(8, 4, 64, 352);
      fill_scene(frame, 1, 6);
      random_vectors(frame, 16, vectors);
      run_frame(frame, vectors, 1, job);

      figure = pixels_per_kcycle(job);
      $display("workload: %0d blocks, read beats per block %0.1f, write beats %0d", job.last_index + 1,
               read_beats_per_block(job), job.written_beats);
      $display("FIGURE pixels_per_kcycle %0d", figure);
      if (figure < THROUGHPUT_GOAL)
        fail($sformatf("workload throughput %0d pixels per kcycle is below %0d", figure, THROUGHPUT_GOAL));
    endtask

    static task test_stalls();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;

      frame = make_frame(4, 3, 48, 224);
      fill_scene(frame, 2, 20);
      random_vectors(frame, 24, vectors);
      ar_throttle = 40;
      r_throttle = 40;
      aw_throttle = 50;
      w_throttle = 50;
      b_delay_max = 12;
      vector_gap = 70;
      $display("stalls: back-pressure on every channel and gaps in the vector stream");
      run_frame(frame, vectors, 4, job);

      // Long stalls at random points, which stop the pipeline at any pixel
      quiet_bus();
      random_vectors(frame, 24, vectors);
      read_burst_chance = 8;
      read_burst_length = 60;
      write_burst_chance = 15;
      write_burst_length = 120;
      $display("stalls: random read and write stalls of up to 60 and 120 cycles");
      run_frame(frame, vectors, 4, job);

      // Back-to-back blocks held at every block boundary, so that the fill runs ahead of the own term
      quiet_bus();
      frame = make_frame(4, 3, 48, 160);
      fill_scene(frame, 1, 4);
      random_vectors(frame, 8, vectors);
      boundary_stall = 300;
      $display("stalls: write back-pressure of %0d cycles at every block boundary", boundary_stall);
      run_frame(frame, vectors, 3, job);
    endtask

    static task test_edges();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;

      // Height 40 in three block rows, padding random
      frame = make_frame(4, 3, 40, 'h3E0);
      fill_scene(frame, 0, 3);
      extreme_vectors(frame, 0, vectors);
      $display("edges: 64 x 40 picture, zero and extreme vectors");
      run_frame(frame, vectors, 1, job);

      // Minimum width, one picture line in the last block row
      frame = make_frame(2, 2, 17, 'hFFE0);
      frame.noise_scale = 'h40;
      fill_scene(frame, 0, 3);
      extreme_vectors(frame, 4, vectors);
      $display("edges: 32 x 17 picture, zero and extreme vectors");
      run_frame(frame, vectors, 1, job);
    endtask

    // Move each region of a frame within its 4 KB so that the most lines straddle a boundary
    static function void straddle_frame(ref frame_config_t frame);
      frame.current_base = 32'(straddling_base(frame.current_base / 4096 * 4096, frame));
      frame.output_base = 32'(straddling_base(frame.output_base / 4096 * 4096, frame));
      for (int k = 0; k < PARTITIONS; k++)
        frame.reference_base[k] = 32'(straddling_base(frame.reference_base[k] / 4096 * 4096, frame));
    endfunction

    static task boundary_frame(int stride);
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      int read_lines;
      int write_lines;
      longint read_on_4k;
      longint write_on_4k;

      frame = make_frame(8, 2, 32, stride);
      straddle_frame(frame);
      read_lines = straddling_lines(frame.current_base, frame);
      for (int k = 0; k < PARTITIONS; k++) read_lines += straddling_lines(frame.reference_base[k], frame);
      write_lines = straddling_lines(frame.output_base, frame);
      $display("boundary: stride %0d, %0d read lines and %0d output lines straddle 4 KB", stride, read_lines,
               write_lines);
      if (read_lines == 0 || write_lines == 0) fail("boundary: the chosen bases put no line across 4 KB");

      fill_scene(frame, 1, 6);
      random_vectors(frame, 12, vectors);
      read_on_4k = read_bursts_on_4k;
      write_on_4k = write_bursts_on_4k;
      run_frame(frame, vectors, 1, job);
      $display("boundary: %0d read bursts and %0d write bursts started on a 4 KB boundary",
               read_bursts_on_4k - read_on_4k, write_bursts_on_4k - write_on_4k);
    endtask

    // Hold every write response until the write master stops taking bursts, then free one response at a
    // time, so that each later burst waits at the master's limit. The last row of block split_block lies
    // across 4 KB, so that the second part of its split waits behind the first. When that block is not the
    // frame's last, the vector stream then pauses until every write has its response, and the frame must
    // not end before the rest of its blocks.
    static task held_response_frame(int width_blocks, int split_block);
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      bit [31:0] status;
      longint unsigned region;
      longint unsigned split_burst;
      longint first_bursts;
      longint bursts;
      int quiet;
      int limit;
      int outstanding;

      frame = make_frame(width_blocks, 1, 16, 224);
      region = frame.output_base / 4096 * 4096;
      for (int offset = 0; offset < 4096; offset += 32) begin
        frame.output_base = 32'(region + offset);
        split_burst = output_address(frame, split_block, 0, 15, 0) / 16 * 16;
        if (split_burst % 4096 >= 4064) break;
      end
      fill_scene(frame, 1, 6);
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      program_frame(frame);
      apb_update(INT_ENABLE, FRAME_DONE);
      b_hold = 1'b1;
      b_release = 0;
      first_bursts = write_bursts;
      bursts = write_bursts;
      start_frame(job, split_block + 1);

      // Find how many bursts the master keeps outstanding
      quiet = 0;
      while (quiet < 200) begin
        wait_cycles(1);
        quiet = (write_bursts != bursts || write_bursts == first_bursts) ? 0 : quiet + 1;
        bursts = write_bursts;
      end
      limit = int'(write_bursts - write_responses);

      // Free responses one by one until the split row's first part is taken
      while (last_aw_address != split_burst) begin
        bursts = write_bursts;
        b_release++;
        for (int wait_cycle = 0; wait_cycle < 300 && write_bursts == bursts; wait_cycle++) wait_cycles(1);
        if (write_bursts == bursts) begin
          fail("boundary: no write burst followed a freed response");
          break;
        end
      end
      outstanding = int'(write_bursts - write_responses);
      $display("boundary: last row of block %0d of %0d split at 0x%0h with %0d bursts outstanding, the master's limit",
               split_block, width_blocks, split_burst + (4096 - split_burst % 4096), outstanding);
      if (outstanding != limit)
        fail($sformatf("boundary: the split row's first part was taken with %0d bursts outstanding, not at the limit %0d",
                       outstanding, limit));
      wait_cycles(100);
      b_hold = 1'b0;

      // Drain every write before the rest of the frame
      if (split_block < width_blocks - 1) begin
        for (int wait_cycle = 0; wait_cycle < 2000 && (write_bursts != write_responses || vec_tvalid); wait_cycle++)
          wait_cycles(1);
        wait_cycles(100);
        if (write_bursts != write_responses) fail("boundary: the writes never drained in the vector pause");
        apb_read(INT_STATUS, status);
        $display("boundary: every write answered before block %0d was sent", split_block + 1);
        if (status & FRAME_DONE) fail("boundary: FRAME_DONE set before the frame's last block was sent");
        send_vectors(job, split_block + 1);
      end
      finish_frame(frame_timeout(frame, 4));
      free_memory();
    endtask

    // A 4,800-byte stride, then a stride that walks the 4 KB boundary across every position of a line,
    // then final rows split while the write master waits for responses
    static task test_boundary();
      boundary_frame(4800);
      boundary_frame(4128);
      held_response_frame(4, 2);
      held_response_frame(5, 4);
    endtask

    static task test_alignment();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      int figure;

      frame = make_frame(8, 4, 64, 320);
      fill_scene(frame, 1, 6);
      worst_alignment_vectors(frame, vectors);
      read_stall_at = read_beats + 2500;
      read_stall_cycles = 50;
      run_frame(frame, vectors, 1, job);

      figure = pixels_per_kcycle(job);
      $display("alignment: read beats per block %0.1f, one read stall of %0d cycles", read_beats_per_block(job),
               read_stall_cycles);
      $display("alignment: pixels per kcycle %0d", figure);
      if (figure < THROUGHPUT_GOAL)
        fail($sformatf("worst-alignment throughput %0d pixels per kcycle is below %0d", figure, THROUGHPUT_GOAL));

      quiet_bus();
      chroma_siting();
    endtask

    // Pairs 0 and 1 of every reference line hold (Cb, Cr) = (400, 600) and (600, 400), and each block is
    // fetched one whole pixel to the right with the full reference weight. Output pair 0 then takes both
    // components from reference pixel 1, the mean of the two pairs: (500, 500), where chroma sited at
    // the odd pixel would give (400, 400).
    static task chroma_siting();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      bit [39:0] pair;
      int expected [2] = '{500, 500};

      frame = make_frame(2, 1, 16, 96);
      frame.own_weight = 0;
      for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = 255;
      fill_scene(frame, 0, 4);
      for (int k = 0; k < PARTITIONS; k++)
        for (int y = 0; y < frame.height; y++) begin
          store_chroma(frame.reference_base[k] + longint'(y) * frame.stride, 0, 400, 600);
          store_chroma(frame.reference_base[k] + longint'(y) * frame.stride, 1, 600, 400);
        end
      equal_vectors(frame, 2, 0, vectors);
      $display("alignment: chroma siting, vector (2, 0) over reference pairs (400, 600) and (600, 400)");
      run_frame(frame, vectors, 1, job);

      // Hold the model to the hand value, then the design's output to both
      filter_block(frame, 0, 0, vectors[0]);
      for (int i = 0; i < block_size; i++) begin
        if (output_chroma[i][0] != expected[0] || output_chroma[i][1] != expected[1])
          fail($sformatf("chroma siting: the model gives (%0d, %0d) in row %0d, expected (%0d, %0d)",
                         output_chroma[i][0], output_chroma[i][1], i, expected[0], expected[1]));
        for (int b = 0; b < pair_bytes; b++) pair[8 * b +: 8] = memory_byte(output_address(frame, 0, 0, i, b));
        if (pair[9:0] != expected[0] || pair[29:20] != expected[1])
          fail($sformatf("chroma siting: output pair 0 of row %0d carries (Cb, Cr) = (%0d, %0d), expected (%0d, %0d)",
                         i, pair[9:0], pair[29:20], expected[0], expected[1]));
        else if (i == 0)
          $display("alignment: output pair 0 carries (Cb, Cr) = (%0d, %0d) as the model gives", pair[9:0],
                   pair[29:20]);
      end
    endtask

    static task test_zero();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;

      // Zero denominator everywhere
      frame = make_frame(4, 2, 32, 192);
      frame.own_weight = 0;
      for (int k = 0; k < CURVE_POINTS; k++) frame.curve[k] = 0;
      fill_scene(frame, 0, 30);
      random_vectors(frame, 8, vectors);
      $display("zero: own weight 0 and an all-zero curve");
      run_frame(frame, vectors, 1, job);

      // Zero denominator only where the residual is large
      frame.curve[0] = 255;
      frame.noise_scale = 'h800;
      random_vectors(frame, 8, vectors);
      $display("zero: own weight 0 with a curve that reaches 0");
      run_frame(frame, vectors, 1, job);

      bypass_frames();
    endtask

    // Disable every past frame and put every base on the current frame, as the interface allows. Each
    // output pixel must then be the current pixel, for own weights above 0 and, through the zero-denominator
    // rule, for 0.
    static task bypass_frames();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      int weights [4];
      int mismatches;
      longint unsigned line;

      weights = '{random_range(2, 254), 255, 1, 0};
      foreach (weights[n]) begin
        frame = make_frame(2, 2, 29, 96);
        frame.reference_enable = 0;
        frame.own_weight = weights[n];
        for (int k = 0; k < PARTITIONS; k++) frame.reference_base[k] = frame.current_base;
        fill_scene(frame, 0, 40);
        random_vectors(frame, 8, vectors);
        $display("zero: every past frame disabled and based on the current frame, own weight %0d", weights[n]);
        run_frame(frame, vectors, 1, job);

        // Compare the output bytes with the current frame's, padding lines included
        mismatches = 0;
        for (int y = 0; y < 16 * frame.height_blocks; y++) begin
          line = longint'(y) * frame.stride;
          for (int b = 0; b < 40 * frame.width_blocks; b++)
            if (memory_byte(frame.output_base + line + b) != memory_byte(frame.current_base + line + b)) mismatches++;
        end
        if (mismatches > 0)
          fail($sformatf("zero: %0d output bytes differ from the current frame with every past frame disabled",
                         mismatches));
        else $display("zero: output equals the current frame in all %0d lines", 16 * frame.height_blocks);
      end
    endtask

    static task test_errors();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      bit [31:0] status;

      frame = make_frame(4, 2, 32, 'h7E0);
      fill_scene(frame, 1, 6);
      apb_update(INT_ENABLE, 32'hF);

      // Read error response and a wrong rd_rlast
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      job.compare = 1'b0;
      program_frame(frame);
      read_error_burst = read_bursts + 40;
      rlast_error_burst = read_bursts + 90;
      $display("errors: SLVERR on read burst %0d, early rd_rlast on read burst %0d", read_error_burst,
               rlast_error_burst);
      start_frame(job);
      finish_frame(frame_timeout(frame, 1), READ_ERROR);
      apb_expect(INT_STATUS, READ_ERROR, "READ_ERROR after a read error response");
      if (irq !== 1'b1) fail("irq low while READ_ERROR is set and enabled");
      apb_write(INT_STATUS, READ_ERROR);
      wait_cycles(4);
      apb_expect(INT_STATUS, 0, "INT_STATUS after clearing READ_ERROR");
      if (irq !== 1'b0) fail("irq high after READ_ERROR was cleared");
      quiet_bus();

      // Write error response
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      write_error_burst = write_bursts + 30;
      $display("errors: SLVERR on write burst %0d", write_error_burst);
      start_frame(job);
      finish_frame(frame_timeout(frame, 1), WRITE_ERROR);
      if (irq !== 1'b1) fail("irq low while WRITE_ERROR is set and enabled");
      apb_write(INT_STATUS, WRITE_ERROR);
      wait_cycles(4);
      apb_expect(INT_STATUS, 0, "INT_STATUS after clearing WRITE_ERROR");
      quiet_bus();

      // Early vec_tlast: the frame ends there and the rest of the output is untouched
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      job.last_index = 4;
      $display("errors: vec_tlast on beat 4 of an 8-block frame");
      start_frame(job);
      finish_frame(frame_timeout(frame, 1), VECTOR_ERROR);
      apb_write(INT_STATUS, VECTOR_ERROR);

      // Late vec_tlast: block coordinates wrap
      random_vectors(frame, 8, vectors);
      vectors.push_back(vectors[0] ^ 64'h0003_0003_0003_0003);
      vectors.push_back(vectors[1] ^ 64'h0300_0300_0300_0300);
      job = new_job(frame, vectors);
      $display("errors: vec_tlast on beat 9 of an 8-block frame");
      start_frame(job);
      finish_frame(frame_timeout(frame, 2), VECTOR_ERROR);
      apb_write(INT_STATUS, VECTOR_ERROR);
      wait_cycles(4);
      apb_expect(INT_STATUS, 0, "INT_STATUS after clearing VECTOR_ERROR");
      if (irq !== 1'b0) fail("irq high with INT_STATUS clear");

      // Masked status raises no interrupt
      apb_write(INT_ENABLE, 0);
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      start_frame(job);
      wait_cycles(int'(frame_timeout(frame, 1)));
      if (irq !== 1'b0) fail("irq high with every interrupt disabled");
      apb_read(INT_STATUS, status);
      if (status != FRAME_DONE) fail($sformatf("INT_STATUS 0x%0h after a masked frame, expected FRAME_DONE", status));
      apb_write(INT_ENABLE, FRAME_DONE);
      wait_cycles(4);
      if (irq !== 1'b1) fail("irq low after FRAME_DONE was enabled");
      finish_frame(100);

      quiet_bus();
      status_probe();
    endtask

    // Hold write responses until one waits
    static task wait_for_response();
      for (int wait_cycle = 0; wait_cycle < 3000 && response_queue.size() == 0; wait_cycle++) wait_cycles(1);
      if (response_queue.size() == 0) fail("no write response to time: the frame ended before the probe did");
    endtask

    // Time a write error response against a write of 1 that clears WRITE_ERROR, to the cycle. The ports do
    // not show the cycle in which the clear acts, but irq does: it falls one cycle after the clear, and rises
    // a fixed latency after an error response that finds the bit clear. A round in which irq never falls is
    // one in which the response set the bit in the clear's own cycle, and the bit must then read 1. A fall
    // exactly when the response's set was due means that the clear won.
    static task status_probe();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      bit [31:0] status;
      int latency;
      longint response_cycle;
      longint set_cycle;
      bit set;
      int met;
      int earlier;
      int later;
      int delay;
      longint distance;

      frame = make_frame(8, 3, 48, 'h1E0);
      fill_scene(frame, 1, 6);
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      program_frame(frame);
      apb_write(INT_ENABLE, WRITE_ERROR);
      $display("errors: write error responses timed against writes that clear WRITE_ERROR");
      start_frame(job);

      latency = -1;
      set = 1'b0;
      met = 0;
      earlier = 0;
      later = 0;
      distance = -1;
      for (int round = 0; round < 32 && errors == 0; round++) begin
        // Sweep the response across the write, then aim it at the clear's cycle as last seen. The clear's
        // distance from the setup phase moves by a cycle with the phase of the two clocks.
        delay = (round < 16 || distance < 0) ? 2 + round % 16 : distance - latency;
        b_hold = 1'b1;
        wait_for_response();

        // Set the bit from clear, and measure the cycles from the response to irq
        if (!set) begin
          probe_rise = -1;
          probe_watch = 1'b1;
          wait_cycles(1);
          b_error_at = cycle + 2;
          response_cycle = b_error_at;
          while (probe_rise < 0 && cycle < response_cycle + 40) wait_cycles(1);
          probe_watch = 1'b0;
          if (probe_rise < 0) begin
            fail("a write error response did not raise irq");
            break;
          end
          if (latency < 0) $display("errors: irq rises %0d cycles after a write error response", probe_rise -
                                    response_cycle);
          else if (probe_rise - response_cycle != latency)
            fail($sformatf("irq rose %0d cycles after a write error response, earlier %0d", probe_rise -
                           response_cycle, latency));
          latency = int'(probe_rise - response_cycle);
          wait_for_response();
        end

        // Clear the bit while the next error response arrives delay cycles after the write's setup phase
        probe_fall = -1;
        probe_rise = -1;
        probe_watch = 1'b1;
        b_error_delay = delay;
        apb_write(INT_STATUS, WRITE_ERROR);
        while (cycle < b_error_at + latency + 3) wait_cycles(1);
        probe_watch = 1'b0;
        apb_read(INT_STATUS, status);
        set = (status & WRITE_ERROR) != 0;
        set_cycle = b_error_at + latency;
        b_hold = 1'b0;

        if (probe_fall >= 0) distance = probe_fall - 1 - clear_setup_cycle;
        if (probe_fall < 0) begin
          met++;
          if (!set) fail($sformatf("round %0d: irq never fell, yet WRITE_ERROR reads clear", round));
          else $display("errors: round %0d: error response and clear met in one cycle, WRITE_ERROR stayed set", round);
        end else if (probe_fall == set_cycle) begin
          fail($sformatf("round %0d: the clear won over an error response in its own cycle %0d", round,
                         probe_fall - 1));
        end else if (probe_fall < set_cycle) begin
          later++;
          if (probe_rise != set_cycle || !set)
            fail($sformatf("round %0d: irq fell in %0d, the set due in %0d gave a rise in %0d and bit %0b", round,
                           probe_fall, set_cycle, probe_rise, set));
        end else begin
          earlier++;
          if (probe_rise >= 0 || set)
            fail($sformatf("round %0d: the set came first, yet irq rose again or WRITE_ERROR stayed set", round));
        end
      end
      $display("errors: WRITE_ERROR set before the clear in %0d rounds, in its cycle in %0d, after it in %0d",
               earlier, met, later);
      if (met == 0) fail("no round put the error response in the clear's cycle");

      // Let the frame finish with only FRAME_DONE left
      b_hold = 1'b0;
      if (set) apb_write(INT_STATUS, WRITE_ERROR);
      apb_write(INT_ENABLE, FRAME_DONE);
      finish_frame(frame_timeout(frame, 1));
      free_memory();
    endtask

    static task test_frames();
      frame_config_t first;
      frame_config_t second;
      bit [63:0] first_vectors [$];
      bit [63:0] second_vectors [$];
      frame_job first_job;
      frame_job second_job;
      bit [31:0] status;
      longint requests;
      int rises;

      first = make_frame(6, 2, 32, 256);
      second = make_frame(6, 3, 41, 'hBE0);
      first.reference_enable = 'h9;
      second.reference_enable = 'h6;
      second.noise_scale = 'h200;
      second.clip_level = 'h80;
      second.own_weight = 'h20;
      for (int k = 0; k < CURVE_POINTS; k++) second.curve[k] = (k * 37) % 256;
      fill_scene(first, 1, 6);
      fill_scene(second, 2, 10);
      random_vectors(first, 8, first_vectors);
      random_vectors(second, 10, second_vectors);

      // Start the first frame
      first_job = new_job(first, first_vectors);
      second_job = new_job(second, second_vectors);
      program_frame(first);
      apb_update(INT_ENABLE, FRAME_DONE);
      start_frame(first_job);
      wait_cycles(300);
      apb_read(STATUS, status);
      if ((status & ACTIVE) == 0) fail("STATUS.ACTIVE low while the first frame runs");

      // Rewrite the working set and arm twice while the first frame runs
      $display("frames: working set rewritten and ARM written twice during the first frame");
      $display("frames: REFERENCE_ENABLE 0x%0h in the first frame, 0x%0h written during it", first.reference_enable,
               second.reference_enable);
      program_frame(second);
      apb_expect(PICTURE, {4'h0, 12'(second.height), 4'h0, 12'(second.width)}, "PICTURE read during the frame");
      apb_expect(REFERENCE_ENABLE, second.reference_enable, "REFERENCE_ENABLE read during the frame");
      apb_read(STATUS, status);
      if ((status & ACTIVE) == 0) fail("the first frame ended before the working set was rewritten");
      rises = irq_rises;
      start_frame(second_job);
      apb_transfer(1'b1, CTRL, 32'h1);
      apb_read(STATUS, status);
      if ((status & (ACTIVE | ARMED)) != (ACTIVE | ARMED) && irq_rises == rises)
        fail($sformatf("STATUS 0x%0h after ARM during a frame, expected ACTIVE and ARMED", status));
      apb_read(CTRL, status);
      if ((status & 1) != 1 && irq_rises == rises) fail("CTRL.ARM does not read as ARMED");

      finish_frame(frame_timeout(first, 1));

      // Quiesce the second frame with STOP, then let it finish
      wait_cycles(600);
      apb_write(CTRL, 32'h2);
      status = 0;
      for (int poll = 0; poll < 200 && !(status & IDLE); poll++) apb_read(STATUS, status);
      if (!(status & IDLE)) fail("STATUS.IDLE never set after STOP");
      requests = read_bursts + write_bursts;
      wait_cycles(400);
      if (read_bursts + write_bursts != requests) fail("a burst was requested while STOP was set and IDLE reported");
      if (rd_arvalid === 1'b1 || wr_awvalid === 1'b1) fail("a request is pending while STOP was set and IDLE reported");
      $display("frames: STOP held the second frame idle for 400 cycles");
      apb_write(CTRL, 32'h0);
      finish_frame(frame_timeout(second, 1));

      // Only one frame was armed
      wait_cycles(100);
      apb_read(STATUS, status);
      if ((status & (ACTIVE | ARMED)) != 0)
        fail($sformatf("STATUS 0x%0h after the second frame: a third frame ran", status));
      if (read_queue.size() != 0 || write_queue.size() != 0 || early_beats.size() != 0)
        fail("bus traffic after the last armed frame");

      quiet_bus();
      frame_separation();
      single_disabled_frames();
    endtask

    // Take each past frame out of the sum in turn, with the others enabled. The model with every frame
    // enabled must differ, or the disabled frame was never seen to carry weight.
    static task single_disabled_frames();
      frame_config_t frame;
      frame_config_t enabled;
      bit [63:0] vectors [$];
      frame_job job;
      bit [7:0] masked [16][40];
      bit differs;
      int changed;

      for (int k = 0; k < PARTITIONS; k++) begin
        frame = make_frame(4, 2, 32, 192);
        frame.reference_enable = 'hF & ~(1 << k);
        fill_scene(frame, 1, 6);
        random_vectors(frame, 8, vectors);

        // Count the output pairs that the disabled frame would change
        enabled = frame;
        enabled.reference_enable = 'hF;
        changed = 0;
        for (int n = 0; n < vectors.size(); n++) begin
          filter_block(frame, n % frame.width_blocks, n / frame.width_blocks, vectors[n]);
          masked = output_bytes;
          filter_block(enabled, n % frame.width_blocks, n / frame.width_blocks, vectors[n]);
          for (int i = 0; i < block_size; i++)
            for (int q = 0; q < block_size / 2; q++) begin
              differs = 1'b0;
              for (int b = 0; b < pair_bytes; b++) differs |= (output_bytes[i][5 * q + b] != masked[i][5 * q + b]);
              if (differs) changed++;
            end
        end
        $display("frames: past frame t-%0d disabled, REFERENCE_ENABLE 0x%0h, %0d of %0d pairs depend on it", k + 1,
                 frame.reference_enable, changed, vectors.size() * block_size * block_size / 2);
        if (changed == 0) fail($sformatf("frames: past frame t-%0d changes no output pair, so its enable is untested",
                                         k + 1));
        run_frame(frame, vectors, 1, job);
      end
    endtask

    // Queue the next frame's vectors right behind vec_tlast and rewrite every base address, then arm, as
    // soon as vec_tlast is accepted. The running frame's last blocks must still go to its own output, and
    // the next frame may start only after its last write response and the 35 configuration cycles.
    static task frame_separation();
      frame_config_t first;
      frame_config_t second;
      bit [63:0] first_vectors [$];
      bit [63:0] second_vectors [$];
      frame_job first_job;
      frame_job second_job;
      longint previous_open;
      longint previous_tlast;
      longint rewritten;
      longint first_tlast;
      longint start_gap;

      // Two frames alike but for their bases and enables
      first = make_frame(4, 2, 32, 'h1A0);
      second = make_frame(4, 2, 32, 'h1A0);
      second.reference_enable = 'h3;
      fill_scene(first, 1, 6);
      fill_scene(second, 2, 6);
      random_vectors(first, 8, first_vectors);
      random_vectors(second, 8, second_vectors);
      first_job = new_job(first, first_vectors);
      second_job = new_job(second, second_vectors);
      program_frame(first);
      apb_update(INT_ENABLE, FRAME_DONE);

      // Watch the second frame's reads, and slow the writes so that the first frame drains for longer
      watch_start.delete();
      watch_end.delete();
      watch_start.push_back(second.current_base);
      for (int k = 0; k < PARTITIONS; k++) watch_start.push_back(second.reference_base[k]);
      foreach (watch_start[n])
        watch_end.push_back(watch_start[n] + longint'(16 * second.height_blocks) * second.stride);
      watch_first_read = -1;
      w_throttle = 40;
      b_delay_max = 24;

      // Start the first frame from idle, with the second frame's vectors queued behind its last one
      $display("frames: next frame's vectors queued behind vec_tlast, bases rewritten once it is accepted");
      previous_open = open_cycle;
      previous_tlast = tlast_cycle;
      start_frame(first_job);
      jobs.push_back(second_job);
      send_vectors(second_job);
      wait (open_cycle != previous_open);
      start_gap = open_cycle - arm_setup_cycle;
      $display("frames: vec_tready rose %0d cycles after the setup phase of the ARM write", start_gap);
      if (start_gap <= 35)
        fail($sformatf("vec_tready rose %0d cycles after the ARM write, within the configuration", start_gap));

      // Rewrite the bases and arm as soon as vec_tlast is accepted
      wait (tlast_cycle != previous_tlast);
      first_tlast = tlast_cycle;
      previous_open = open_cycle;
      apb_write(OUTPUT_BASE, second.output_base);
      apb_write(CURRENT_BASE, second.current_base);
      apb_write(REFERENCE_ENABLE, second.reference_enable);
      for (int k = 0; k < PARTITIONS; k++) apb_write(REFERENCE_BASE + 12'(4 * k), second.reference_base[k]);
      apb_transfer(1'b1, CTRL, 32'h1);
      rewritten = cycle;

      finish_frame(frame_timeout(first, 2));
      finish_frame(frame_timeout(second, 2));

      // The rewrite must have come while the first frame still ran, or the case was not reached
      $display("frames: bases rewritten and ARM written %0d cycles after vec_tlast, %0d before the last response",
               rewritten - first_tlast, first_job.last_response - rewritten);
      if (rewritten >= first_job.last_response)
        fail("the bases were rewritten only after the first frame ended, so the case was not reached");

      // The second frame starts only after the first frame's last write response
      $display("frames: second frame's first read in cycle %0d, vec_tready rose in cycle %0d", watch_first_read,
               open_cycle);
      if (watch_first_read < 0) fail("the second frame's reads were never seen");
      else if (watch_first_read <= first_job.last_response)
        fail($sformatf("the second frame read in cycle %0d, before the last write response in cycle %0d",
                       watch_first_read, first_job.last_response));
      if (open_cycle == previous_open) fail("vec_tready never rose for the second frame");
      else if (open_cycle - first_job.last_response <= 35)
        fail($sformatf("vec_tready rose %0d cycles after the last write response, within the configuration",
                       open_cycle - first_job.last_response));
      else $display("frames: vec_tready rose %0d cycles after the first frame's last write response",
                    open_cycle - first_job.last_response);
      watch_start.delete();
      watch_end.delete();
      free_memory();
    endtask

    static task test_pan();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      int figure;

      // At full rate, then with one block every 279 cycles, the 1080p60 rate at 137 MHz rounded down
      for (int pass = 0; pass < 2; pass++) begin
        frame = make_frame(8, 3, 48, 320);
        fill_scene(frame, 2, 4, 1'b1);
        equal_vectors(frame, 4, 0, vectors);
        vector_interval = (pass == 0) ? 0 : 279;
        if (pass == 0) $display("pan: two-pixel pan, vector (4, 0) in every block and partition, vectors at once");
        else $display("pan: two-pixel pan, vector (4, 0) in every block and partition, one block every %0d cycles",
                      vector_interval);
        run_frame(frame, vectors, 2, job);
        figure = pixels_per_kcycle(job);
        $display("pan: pixels per kcycle %0d, read beats per block %0.1f", figure, read_beats_per_block(job));
        if (figure < THROUGHPUT_GOAL)
          fail($sformatf("pan throughput %0d pixels per kcycle is below %0d", figure, THROUGHPUT_GOAL));
      end
    endtask

    // Check one register's reset value, write mask and read-back
    static task check_register(bit [11:0] address);
      bit [31:0] mask;
      bit [31:0] value;

      mask = register_mask(address);
      apb_expect(address, register_reset(address), "reset value");
      if (mask == 0) return;
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, mask, "all ones written");
      value = {random_range(0, 65535), random_range(0, 65535)};
      apb_write(address, value);
      apb_expect(address, value & mask, "random value written");
      apb_write(address, 0);
      apb_expect(address, 0, "zero written");
      apb_write(address, register_reset(address));
    endtask

    // Write REFERENCE_ENABLE, reset one domain alone, then read it back and write its complement
    static task enable_across_reset(bit core, bit [31:0] value);
      string what;

      what = core ? "REFERENCE_ENABLE after rst_n alone" : "REFERENCE_ENABLE after apb_rst_n alone";
      apb_write(REFERENCE_ENABLE, value);
      apb_expect(REFERENCE_ENABLE, value, "REFERENCE_ENABLE before the reset");
      pulse_reset(core, !core, random_range(0, 199) / 10.0);
      if (core) reset_shadow();
      repeat (6) wait_apb_edge();
      apb_expect(REFERENCE_ENABLE, shadow[REFERENCE_ENABLE], what);
      apb_write(REFERENCE_ENABLE, ~value);
      apb_expect(REFERENCE_ENABLE, ~value & 32'hF, {what, " and a write"});
      apb_write(REFERENCE_ENABLE, register_reset(REFERENCE_ENABLE));
    endtask

    static task test_registers();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      bit [11:0] unlisted [$] = '{12'h01C, 12'h038, 12'h03C, 12'h050, 12'h07C, 12'h108, 12'h200, 12'hFFC};
      bit [31:0] status;

      $display("registers: reset values and read-back");
      for (int address = 0; address < 'h104; address += 4)
        if (register_listed(12'(address)) && address != CTRL) check_register(12'(address));

      // STATUS is read-only and ignores writes
      apb_write(STATUS, 32'hFFFF_FFFF);
      apb_expect(STATUS, IDLE, "STATUS after a write");

      // Byte lanes of the address are ignored
      apb_write(OWN_WEIGHT, 32'h5A);
      apb_expect(OWN_WEIGHT + 3, 32'h5A, "OWN_WEIGHT through address bits 1:0");
      apb_write(OWN_WEIGHT, 32'h40);

      // Unlisted addresses fail and change nothing
      $display("registers: apb_pslverr on unlisted addresses");
      foreach (unlisted[n]) begin
        apb_transfer(1'b1, unlisted[n], 32'hFFFF_FFFF);
        if (!apb_last_error) fail($sformatf("write to unlisted 0x%03h completed without apb_pslverr", unlisted[n]));
        apb_transfer(1'b0, unlisted[n], 0);
        if (!apb_last_error) fail($sformatf("read of unlisted 0x%03h completed without apb_pslverr", unlisted[n]));
      end
      for (int address = 0; address < 'h104; address += 4)
        if (register_listed(12'(address)) && address != CTRL)
          apb_expect(12'(address), shadow[address], "after unlisted accesses");

      // REFERENCE_ENABLE keeps its value through apb_rst_n alone and returns to 0xF at rst_n alone
      $display("registers: REFERENCE_ENABLE across each reset alone");
      enable_across_reset(1'b0, 32'h5);
      enable_across_reset(1'b1, 32'hA);

      // ARM with STOP set arms without starting, then clearing STOP starts the frame
      frame = make_frame(2, 1, 16, 96);
      fill_scene(frame, 1, 8);
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      program_frame(frame);
      apb_write(INT_ENABLE, FRAME_DONE);
      apb_write(CTRL, 32'h2);
      apb_expect(CTRL, 32'h2, "CTRL with STOP");
      jobs.push_back(job);
      send_vectors(job);
      apb_write(CTRL, 32'h3);
      wait_cycles(100);
      apb_expect(CTRL, 32'h3, "CTRL armed with STOP");
      apb_expect(STATUS, ARMED | IDLE, "STATUS armed with STOP");
      if (vectors_accepted != 0) fail("vector accepted while STOP held the frame");
      apb_write(CTRL, 32'h0);
      finish_frame(frame_timeout(frame, 1));

      // INT_STATUS is write-one-to-clear
      apb_write(INT_ENABLE, 0);
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      start_frame(job);
      wait_cycles(int'(frame_timeout(frame, 1)));
      apb_expect(INT_STATUS, FRAME_DONE, "INT_STATUS after a frame");
      apb_write(INT_STATUS, 32'hFFFF_FFFE);
      apb_expect(INT_STATUS, FRAME_DONE, "INT_STATUS after writing zero to FRAME_DONE");
      apb_write(INT_ENABLE, FRAME_DONE);
      wait_cycles(3);
      if (irq !== 1'b1) fail("irq low with FRAME_DONE set and enabled");
      apb_write(INT_STATUS, FRAME_DONE);
      apb_expect(INT_STATUS, 0, "INT_STATUS after writing one to FRAME_DONE");
      wait_cycles(3);
      if (irq !== 1'b0) fail("irq high after FRAME_DONE was cleared");
      apb_read(STATUS, status);
      if (status != IDLE) fail($sformatf("STATUS 0x%0h at rest, expected IDLE", status));
      job = jobs.pop_front();
      check_frame(job);

      frame_start_register();
      frame_start_probe();
    endtask

    // -------------------------------------------------------------------------------------------
    // FRAME_START, added in Release 2.2

    // Read FRAME_START and compare it, and irq a few cycles later, with the model
    static task expect_frame_start(bit [31:0] expected, string what);
      bit [31:0] int_status;
      bit [31:0] int_enable;

      apb_expect(FRAME_START, expected, what);
      apb_read(INT_STATUS, int_status);
      apb_read(INT_ENABLE, int_enable);
      wait_cycles(3);
      if (irq !== interrupt_level(int_status, int_enable, expected))
        fail($sformatf("%s: irq is %b with FRAME_START 0x%0h, INT_STATUS 0x%0h and INT_ENABLE 0x%0h", what, irq,
                       expected, int_status, int_enable));
    endtask

    // Write FRAME_START and follow the write in the model
    static task write_frame_start(inout bit [31:0] value, input bit [31:0] data, input string what);
      apb_write(FRAME_START, data);
      value = frame_start_next(value, 1'b1, data, 1'b0);
      expect_frame_start(value, what);
    endtask

    // Wait for FRAME_DONE of the oldest frame by polling, clear it and check the frame
    static task end_frame(frame_job job, longint timeout_cycles);
      bit [31:0] status;
      longint deadline;

      deadline = cycle + timeout_cycles;
      status = 0;
      while (!(status & FRAME_DONE) && cycle < deadline) begin
        apb_read(INT_STATUS, status);
        if (!(status & FRAME_DONE)) wait_cycles(20);
      end
      if (!(status & FRAME_DONE)) fail($sformatf("frame %0d did not finish within %0d cycles", job.number,
                                                 timeout_cycles));
      apb_write(INT_STATUS, FRAME_DONE);
      if (jobs.size() == 0 || jobs[0] != job) begin
        fail($sformatf("frame %0d is not the oldest frame at its end", job.number));
        return;
      end
      void'(jobs.pop_front());
      job.read_beats_at_end = read_beats;
      check_frame(job);
    endtask

    static task frame_start_register();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      bit [31:0] value;
      bit [31:0] status;
      longint previous_open;
      longint rise;
      int rises;
      bit [11:0] unlisted [$] = '{12'h108, 12'h10C, 12'h114, 12'h144, 12'h184, 12'h1FC, 12'h304, 12'h504, 12'h904};

      // The frames of this run have set FRAME_STARTED, and START_ENABLE is still at its reset value
      $display("registers: FRAME_START at 0x%03h, and the words around it still fail", FRAME_START);
      value = FRAME_STARTED;
      expect_frame_start(value, "FRAME_START after the frames of this run");
      apb_expect(FRAME_START + 2, value, "FRAME_START through address bits 1:0");
      foreach (unlisted[n]) begin
        apb_transfer(1'b1, unlisted[n], 32'hFFFF_FFFF);
        if (!apb_last_error) fail($sformatf("write to unlisted 0x%03h completed without apb_pslverr", unlisted[n]));
        apb_transfer(1'b0, unlisted[n], 0);
        if (!apb_last_error) fail($sformatf("read of unlisted 0x%03h completed without apb_pslverr", unlisted[n]));
      end
      expect_frame_start(value, "FRAME_START after writes to the words around it");

      // Writing 0 keeps the status, START_ENABLE puts it on irq, and writing 1 clears it
      $display("registers: FRAME_STARTED onto irq, and write-one-to-clear");
      write_frame_start(value, 32'h0, "FRAME_START after writing 0");
      write_frame_start(value, START_ENABLE, "FRAME_START with START_ENABLE written");
      if (irq !== 1'b1) fail("irq low while FRAME_STARTED and START_ENABLE are set");
      write_frame_start(value, FRAME_STARTED | START_ENABLE, "FRAME_START after writing 1 to FRAME_STARTED");
      if (irq !== 1'b0) fail("irq high after FRAME_STARTED was cleared");
      write_frame_start(value, 32'hFFFF_FFFF, "FRAME_START after writing all ones");
      write_frame_start(value, 32'h0, "FRAME_START after writing 0");

      // A frame start sets FRAME_STARTED, and irq rises before vec_tready does
      $display("registers: a frame start sets FRAME_STARTED");
      frame = make_frame(2, 1, 16, 96);
      fill_scene(frame, 1, 8);
      random_vectors(frame, 8, vectors);
      program_frame(frame);
      apb_write(INT_ENABLE, FRAME_DONE);
      write_frame_start(value, START_ENABLE, "FRAME_START before the frame");
      job = new_job(frame, vectors);
      previous_open = open_cycle;
      rises = irq_rises;
      start_frame(job);
      rise = -1;
      for (int wait_cycle = 0; wait_cycle < 2000 && irq_rises == rises; wait_cycle++) wait_cycles(1);
      if (irq_rises == rises) fail("a frame start did not raise irq with START_ENABLE set");
      else rise = cycle;
      wait (open_cycle != previous_open);
      $display("registers: irq rose %0d cycles after the setup phase of the ARM write, vec_tready %0d", rise -
               arm_setup_cycle, open_cycle - arm_setup_cycle);
      if (rise >= open_cycle) fail("irq rose after vec_tready, so the status did not set at the frame start");
      value = frame_start_next(value, 1'b0, 0, 1'b1);
      expect_frame_start(value, "FRAME_START during the frame");

      // apb_rst_n alone keeps both bits
      $display("registers: FRAME_START across apb_rst_n alone");
      pulse_reset(1'b0, 1'b1, random_range(0, 199) / 10.0);
      repeat (6) wait_apb_edge();
      expect_frame_start(value, "FRAME_START after apb_rst_n alone");
      if (irq !== 1'b1) fail("irq low after apb_rst_n alone with FRAME_STARTED and START_ENABLE set");
      write_frame_start(value, FRAME_STARTED | START_ENABLE, "FRAME_START cleared during the frame");
      finish_frame(frame_timeout(frame, 1));
      free_memory();

      // rst_n alone clears START_ENABLE
      $display("registers: FRAME_START across rst_n alone");
      pulse_reset(1'b1, 1'b0, random_range(0, 199) / 10.0);
      reset_shadow();
      repeat (6) wait_apb_edge();
      value = 0;
      expect_frame_start(value, "FRAME_START after rst_n alone");

      // With all ones in INT_ENABLE and FRAME_START untouched since the reset, irq rises only for FRAME_DONE, as
      // in Release 2.1
      $display("registers: a frame with INT_ENABLE written all ones and FRAME_START untouched");
      frame = make_frame(2, 1, 16, 96);
      fill_scene(frame, 1, 8);
      random_vectors(frame, 8, vectors);
      program_frame(frame);
      apb_write(INT_ENABLE, 32'hFFFF_FFFF);
      apb_expect(INT_ENABLE, 32'hF, "INT_ENABLE after writing all ones");
      job = new_job(frame, vectors);
      rises = irq_rises;
      start_frame(job);
      wait (open_cycle != previous_open);
      wait_cycles(10);
      if (irq_rises != rises) fail("irq rose at a frame start with FRAME_START untouched");
      finish_frame(frame_timeout(frame, 1));
      if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times in a frame, expected once", irq_rises - rises));
      value = frame_start_next(value, 1'b0, 0, 1'b1);
      expect_frame_start(value, "FRAME_START after a frame with INT_ENABLE all ones");
      apb_write(INT_ENABLE, FRAME_DONE);
      free_memory();

      // rst_n alone clears FRAME_STARTED
      write_frame_start(value, START_ENABLE, "FRAME_START before rst_n");
      pulse_reset(1'b1, 1'b0, random_range(0, 199) / 10.0);
      reset_shadow();
      repeat (6) wait_apb_edge();
      value = 0;
      expect_frame_start(value, "FRAME_START after rst_n alone, set before");
      write_frame_start(value, START_ENABLE, "FRAME_START with START_ENABLE after rst_n");
      write_frame_start(value, 32'h0, "FRAME_START at rest");
    endtask

    // Time a frame start against a write of 1 that clears FRAME_STARTED, to the cycle. Frames of two blocks run
    // back to back, and the last write response of each is held and then given a chosen number of cycles after
    // the setup phase of the clear, so that the next frame starts at that distance from it. The ports do not
    // show the cycle in which the clear acts, but irq does, as for INT_STATUS in the errors run: it falls one
    // cycle after the clear and rises a fixed latency after the response that lets the next frame start. A
    // round in which irq never falls is one in which the start came in the clear's own cycle, and the bit must
    // then read 1. A round that leaves the bit clear is followed by a frame that sets it again.
    static task frame_start_probe();
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      frame_job next;
      bit [31:0] value;
      int latency;
      longint response_cycle;
      longint set_cycle;
      bit set;
      int met;
      int earlier;
      int later;
      int delay;
      int round;
      int frames;
      longint distance;

      frame = make_frame(2, 1, 16, 96);
      fill_scene(frame, 1, 8);
      random_vectors(frame, 8, vectors);
      program_frame(frame);
      apb_write(INT_ENABLE, 0);
      apb_write(FRAME_START, START_ENABLE);
      $display("registers: frame starts timed against writes that clear FRAME_STARTED");
      b_hold_last = 1'b1;
      job = new_job(frame, vectors);
      start_frame(job);

      latency = -1;
      set = 1'b0;
      met = 0;
      earlier = 0;
      later = 0;
      distance = -1;
      round = 0;
      frames = 0;
      while (round < 24 && frames < 48 && errors == 0) begin
        // Arm the next frame while the last response of this one waits
        for (int wait_cycle = 0; wait_cycle < 20000 && !last_response_held; wait_cycle++) wait_cycles(1);
        if (!last_response_held) begin
          fail("the last write response of a frame never came");
          break;
        end
        next = new_job(frame, vectors);
        jobs.push_back(next);
        vector_opens++;
        send_vectors(next);
        apb_transfer(1'b1, CTRL, 32'h1);
        if (apb_last_error) fail("ARM write completed with apb_pslverr");

        if (!set) begin
          // Clear the bit, then measure the cycles from the response to irq
          apb_write(FRAME_START, FRAME_STARTED | START_ENABLE);
          wait_cycles(4);
          if (irq !== 1'b0) fail("irq high with FRAME_STARTED cleared");
          probe_rise = -1;
          probe_watch = 1'b1;
          b_last_at = cycle + 2;
          response_cycle = b_last_at;
          while (probe_rise < 0 && cycle < response_cycle + 40) wait_cycles(1);
          probe_watch = 1'b0;
          if (probe_rise < 0) begin
            fail("a frame start did not raise irq");
            break;
          end
          if (latency < 0) $display("registers: irq rises %0d cycles after the response that ends a frame",
                                    probe_rise - response_cycle);
          else if (probe_rise - response_cycle != latency)
            fail($sformatf("irq rose %0d cycles after the response that ends a frame, earlier %0d", probe_rise -
                           response_cycle, latency));
          latency = int'(probe_rise - response_cycle);
          set = 1'b1;
        end else begin
          // Sweep the response across the clear, then aim it at the clear's cycle as last seen
          delay = (round < 16 || distance < 0) ? 2 + round % 16 : int'(distance) - latency;
          probe_fall = -1;
          probe_rise = -1;
          probe_watch = 1'b1;
          b_last_delay = delay;
          apb_write(FRAME_START, FRAME_STARTED | START_ENABLE);
          while (cycle < b_last_at + latency + 3) wait_cycles(1);
          probe_watch = 1'b0;
          apb_read(FRAME_START, value);
          set = (value & FRAME_STARTED) != 0;
          set_cycle = b_last_at + latency;

          if (probe_fall >= 0) distance = probe_fall - 1 - start_clear_setup_cycle;
          if (probe_fall < 0) begin
            met++;
            if (!set) fail($sformatf("round %0d: irq never fell, yet FRAME_STARTED reads clear", round));
            else $display("registers: round %0d: frame start and clear met in one cycle, FRAME_STARTED stayed set",
                          round);
          end else if (probe_fall == set_cycle) begin
            fail($sformatf("round %0d: the clear won over a frame start in its own cycle %0d", round,
                           probe_fall - 1));
          end else if (probe_fall < set_cycle) begin
            later++;
            if (probe_rise != set_cycle || !set)
              fail($sformatf("round %0d: irq fell in %0d, the start due in %0d gave a rise in %0d and bit %0b", round,
                             probe_fall, set_cycle, probe_rise, set));
          end else begin
            earlier++;
            if (probe_rise >= 0 || set)
              fail($sformatf("round %0d: the start came first, yet irq rose again or FRAME_STARTED stayed set",
                             round));
          end
          round++;
        end
        last_response_held = 1'b0;
        b_last_at = -1;
        end_frame(job, 2000);
        job = next;
        frames++;
      end
      $display("registers: frame start before the clear in %0d rounds, in its cycle in %0d, after it in %0d",
               earlier, met, later);
      if (met == 0) fail("no round put a frame start in the clear's cycle");

      // Let the last frame finish with its responses
      b_hold_last = 1'b0;
      last_response_held = 1'b0;
      end_frame(job, frame_timeout(frame, 1));
      apb_write(FRAME_START, FRAME_STARTED);
      apb_expect(FRAME_START, 0, "FRAME_START at the end");
      free_memory();
    endtask

    // -------------------------------------------------------------------------------------------
    // Resets

    // Check the registers against the shadow, reset values after a core reset
    static task check_shadow(string what);
      for (int address = 'h8; address < 'h104; address += 4)
        if (register_mask(12'(address)) != 0) apb_expect(12'(address), shadow[address], what);
    endtask

    // Access the bridge in the first apb_clk cycle after a release
    static task access_after_release(string what);
      bit [31:0] old_value;
      bit [31:0] value;

      old_value = shadow[NOISE_SCALE];
      value = 32'(random_range(1, 65535));
      apb_transfer(1'b1, NOISE_SCALE, value);
      if (!apb_last_error) shadow[NOISE_SCALE] = value;
      wait_apb_edge();
      for (int tries = 0; tries < 8; tries++) begin
        apb_transfer(1'b0, NOISE_SCALE, 0);
        if (!apb_last_error) break;
        wait_apb_edge();
      end
      if (apb_last_error) fail($sformatf("%s: the bridge still answers apb_pslverr long after the reset", what));
      else if (apb_last_read != shadow[NOISE_SCALE])
        fail($sformatf("%s: NOISE_SCALE reads 0x%0h after a first-cycle write of 0x%0h (old 0x%0h, accepted %0b)",
                       what, apb_last_read, value, old_value, shadow[NOISE_SCALE] == value));
    endtask

    // Check that transfers run in step: distinct values in two registers
    static task check_in_step(string what);
      bit [31:0] first;
      bit [31:0] second;

      first = 32'(random_range(0, 1023));
      second = 32'(random_range(0, 255));
      apb_write(CLIP_LEVEL, first);
      apb_write(OWN_WEIGHT, second);
      apb_expect(CLIP_LEVEL, first, what);
      apb_expect(OWN_WEIGHT, second, what);
      apb_expect(CLIP_LEVEL, first, what);
    endtask

    // List every register, CTRL and the read-only ones included
    static function void listed_registers(ref bit [11:0] addresses [$]);
      addresses.delete();
      for (int address = 0; address < 'h104; address += 4)
        if (register_listed(12'(address))) addresses.push_back(12'(address));
    endfunction

    // Compare count registers with the shadow, from position first of the list on, or all of them
    static task check_registers(int first, int count, string what);
      bit [11:0] addresses [$];

      listed_registers(addresses);
      if (count <= 0) count = addresses.size();
      for (int n = 0; n < count; n++) apb_expect(addresses[(first + n) % addresses.size()],
                                                 shadow[addresses[(first + n) % addresses.size()]], what);
    endtask

    // Write random values into count registers from position first of the list on, or into all of them
    static task scramble_registers(int first, int count);
      bit [11:0] addresses [$];
      bit [11:0] address;

      listed_registers(addresses);
      if (count <= 0) count = addresses.size();
      for (int n = 0; n < count; n++) begin
        address = addresses[(first + n) % addresses.size()];
        if (register_mask(address) != 0 && address != CTRL)
          apb_write(address, {16'(random_range(0, 65535)), 16'(random_range(0, 65535))});
      end
    endtask

    // Assert resets at an offset into an OUTPUT_BASE write. The new value flips every writable bit, so a
    // value taken while it changed would be neither old nor new. A core reset leaves every register at
    // its reset value; an APB reset alone leaves the written one old or new and the rest as they were.
    static task reset_in_transfer(bit core, bit apb, real offset_ns, int round);
      bit [31:0] value;
      bit [31:0] old_value;
      bit [31:0] read_value;
      string what;

      what = $sformatf("reset %0.2f ns into a write (rst_n %0b, apb_rst_n %0b)", offset_ns, core, apb);
      if (core) scramble_registers(2 * round, 2);
      old_value = shadow[OUTPUT_BASE];
      value = old_value ^ register_mask(OUTPUT_BASE);

      // Post both between edges, so that the transfer and the reset start from the same apb_clk edge
      @(negedge apb_clk);
      post_reset(core, apb, offset_ns, 1'b1);
      apb_transfer(1'b1, OUTPUT_BASE, value);
      if (apb_last_error) sweep_errors++;
      wait (reset_completions == reset_requests);
      if (core) reset_shadow();

      // Let both halves leave reset, then read back
      repeat (6) wait_apb_edge();
      apb_read(OUTPUT_BASE, read_value);
      if (core && read_value != register_reset(OUTPUT_BASE))
        fail($sformatf("%s: OUTPUT_BASE 0x%08h, expected its reset value", what, read_value));
      if (!core && read_value != old_value && read_value != value)
        fail($sformatf("%s: OUTPUT_BASE 0x%08h is neither old 0x%08h nor new 0x%08h", what, read_value, old_value,
                       value));
      if (read_value == value) sweep_new++;
      else sweep_old++;
      shadow[OUTPUT_BASE] = read_value;
      check_registers(6 * round, 6, what);
      check_in_step(what);
    endtask

    static task reset_mid_frame(bit core, bit apb, bit quiesce, int outstanding = 0);
      frame_config_t frame;
      bit [63:0] vectors [$];
      frame_job job;
      bit [31:0] status;
      longint accepted;
      vector_beat_t stray;

      stray.data = 64'h0;
      stray.last = 1'b1;
      frame = make_frame(4, 2, 32, 'h5E0);
      frame.reference_enable = random_range(0, 14);
      fill_scene(frame, 1, 6);
      random_vectors(frame, 8, vectors);
      job = new_job(frame, vectors);
      program_frame(frame);
      apb_update(INT_ENABLE, FRAME_DONE);
      start_frame(job);
      vector_gap = 30;
      r_throttle = (outstanding > 0) ? 60 : 20;
      if (outstanding > 0) begin
        for (int wait_cycle = 0; wait_cycle < 4000 && read_outstanding < outstanding; wait_cycle++) wait_cycles(1);
        if (read_outstanding < outstanding) fail($sformatf("only %0d read bursts ever outstanding, %0d wanted",
                                                           read_outstanding, outstanding));
      end else begin
        wait_cycles(random_range(300, 2000));
      end

      // Quiesce first when asked; IDLE means that the bus models hold nothing of this block
      if (quiesce) begin
        apb_write(CTRL, 32'h2);
        status = 0;
        for (int poll = 0; poll < 200 && !(status & IDLE); poll++) apb_read(STATUS, status);
        if (!(status & IDLE)) fail("STATUS.IDLE never set after STOP");
        else if (read_outstanding != 0 || write_queue.size() != 0 || early_beats.size() != 0 ||
                 response_queue.size() != 0)
          fail($sformatf("STATUS.IDLE with %0d read bursts, %0d write bursts, %0d write beats and %0d write responses outstanding",
                         read_outstanding, write_queue.size(), early_beats.size(), response_queue.size()));
      end

      offer_in_reset = core;
      pulse_reset(core, apb, random_range(0, 199) / 10.0);
      offer_in_reset = 1'b0;
      $display("resets: rst_n %0b, apb_rst_n %0b, STOP first %0b, in mid-traffic with %0d read bursts outstanding",
               core, apb, quiesce, outstanding_at_reset);
      $display("resets: REFERENCE_ENABLE 0x%0h in the frame", job.frame.reference_enable);

      // Access both sides in the first cycle after the release
      if (core) begin
        forget_frames();
        accepted = vectors_accepted;
        vector_queue.push_back(stray);
        access_after_release("core reset");
        if (vectors_accepted != accepted) fail("vector accepted after a core reset with no frame armed");
        vector_queue.delete();
        check_shadow("after a core reset in mid-traffic");
        quiet_bus();

        // Run the next frame on the reset value of REFERENCE_ENABLE, which program_frame then leaves alone
        frame.reference_enable = 'hF;
        run_frame(frame, vectors, 1, job);
      end else begin
        access_after_release("APB reset");
        quiet_bus();
        finish_frame(frame_timeout(frame, 2));
        check_shadow("after an APB reset in mid-traffic");
      end
    endtask

    // In test mode the reset pins bypass the two-stage synchronizers, so the core leaves rst_n sooner.
    // wr_bready, high whenever the core is out of reset, shows the release.
    static task test_mode_release();
      int release_edges [2];

      for (int mode = 0; mode < 2; mode++) begin
        test_mode = mode[0];
        pulse_reset(1'b1, 1'b0, random_range(0, 199) / 10.0);
        release_edges[mode] = 0;
        while (wr_bready !== 1'b1 && release_edges[mode] < 16) begin
          @(negedge clk);
          release_edges[mode]++;
        end
      end
      test_mode = 1'b0;
      $display("resets: wr_bready rises %0d clk edges after rst_n in functional mode, %0d in test mode",
               release_edges[0], release_edges[1]);
      if (release_edges[0] >= 16) fail("wr_bready never rose after rst_n");
      else if (release_edges[1] >= release_edges[0])
        fail("test mode does not bypass the reset synchronizers: the core leaves reset no sooner");

      // Leave test mode through one more reset
      pulse_reset(1'b1, 1'b0, 0.0);
      reset_shadow();
    endtask

    static task test_resets();
      bit [11:0] address;

      // Each reset alone and both together in mid-traffic, the core reset alone with 20 read bursts outstanding
      reset_mid_frame(1'b1, 1'b0, 1'b0, 20);
      reset_mid_frame(1'b0, 1'b1, 1'b0);
      reset_mid_frame(1'b1, 1'b1, 1'b0);
      reset_mid_frame(1'b1, 1'b0, 1'b1);

      // Resets at their minimum length from random register states
      $display("resets: minimum-length resets from random states");
      for (int round = 0; round < 6; round++) begin
        for (int n = 0; n < 6; n++) begin
          address = 12'(4 * random_range(4, 'h40));
          if (register_mask(address) != 0) apb_write(address, {random_range(0, 65535), random_range(0, 65535)});
        end
        case (round % 3)
          0: pulse_reset(1'b1, 1'b0, random_range(0, 199) / 10.0);
          1: pulse_reset(1'b0, 1'b1, random_range(0, 199) / 10.0);
          default: pulse_reset(1'b1, 1'b1, random_range(0, 199) / 10.0);
        endcase
        if (round % 3 != 1) reset_shadow();
        access_after_release($sformatf("minimum-length reset %0d", round));
        check_shadow($sformatf("after minimum-length reset %0d", round));
      end

      test_mode_release();

      // Transfers while each reset is held fail and change nothing
      $display("resets: APB transfers while each reset is held");
      for (int kind = 0; kind < 3; kind++) begin
        bit [31:0] value;

        value = shadow[OWN_WEIGHT];
        post_reset(kind != 1, kind != 0, 0.0, 1'b0);
        wait (!rst_n || !apb_rst_n);
        repeat (4) wait_apb_edge();
        apb_transfer(1'b1, OWN_WEIGHT, ~value);
        if (!apb_last_in_reset) fail("APB write meant to fall inside a reset did not");
        apb_transfer(1'b0, OWN_WEIGHT, 0);
        wait (reset_completions == reset_requests);
        if (kind != 1) reset_shadow();
        repeat (6) wait_apb_edge();
        apb_expect(OWN_WEIGHT, shadow[OWN_WEIGHT], "after a write inside a reset");
      end

      // The design still runs a frame
      begin
        frame_config_t frame;
        bit [63:0] vectors [$];
        frame_job job;

        frame = make_frame(2, 1, 16, 96);
        fill_scene(frame, 1, 6);
        random_vectors(frame, 8, vectors);
        run_frame(frame, vectors, 1, job);
      end
    endtask

    // Sweep each reset across an APB write that the clk half carries out. The sweep steps by half a clk
    // period, so that the assertion falls in every clk cycle of the write and in both halves of each
    // apb_clk cycle. Zero-delay simulation shows which edge first sees a reset, but it cannot show a glitch
    // on an asynchronous path, so apb_pready and apb_pslverr are only checked to move at apb_clk edges.
    static task test_crossing();
      real transfer_ns;
      real step_ns;
      int rounds;
      string names [3] = '{"apb_rst_n alone", "rst_n alone", "both resets"};

      $display("crossing: every register written with a random value");
      scramble_registers(0, 0);
      check_registers(0, 0, "after the random writes");

      wait_apb_edge();
      apb_write(OUTPUT_BASE, 32'h1234_5660);
      transfer_ns = (apb_last_cycles + 1) * APB_PERIOD_NS;
      $display("crossing: an APB write takes %0d apb_clk cycles", apb_last_cycles);
      for (int kind = 0; kind < 3; kind++) begin
        step_ns = (kind == 2) ? clk_period_ns : clk_period_ns / 2.0;
        rounds = 0;
        sweep_new = 0;
        sweep_old = 0;
        sweep_errors = 0;
        for (real offset = 0.0; offset <= transfer_ns; offset += step_ns) begin
          wait_apb_edge();
          reset_in_transfer(kind != 0, kind != 1, offset, rounds);
          rounds++;
        end
        check_registers(0, 0, $sformatf("after the sweep of %s", names[kind]));
        $display("crossing: %s asserted at %0d points %0.2f ns apart across the write, registers checked", names[kind],
                 rounds, step_ns);
        $display("crossing: the write completed with apb_pslverr %0d times, left the new value %0d times, the old %0d",
                 sweep_errors, sweep_new, sweep_old);
      end

      // The design still runs a frame
      begin
        frame_config_t frame;
        bit [63:0] vectors [$];
        frame_job job;

        frame = make_frame(2, 1, 16, 96);
        fill_scene(frame, 1, 6);
        random_vectors(frame, 8, vectors);
        run_frame(frame, vectors, 1, job);
      end
    endtask

  endclass

  // -------------------------------------------------------------------------------------------
  // Main

  longint watchdog_cycles = 150000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    apb_phase_ns = 1.0 + (seed % 17);
    clocks_running = 1'b1;
    // Zero-delay simulators act on an asynchronous clear only at its falling
    // edge. With the synchronizers bypassed for the first nanosecond, every
    // register of both domains sees its reset fall before the first clock edge.
    test_mode = 1'b1;
    #0.5;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #0.5;
    test_mode = 1'b0;
    allocate_memory();
    test_random = next_random(seed * 32'h2545_F491 + 7);
    ar_random = next_random(seed + 11);
    r_random = next_random(seed + 12);
    aw_random = next_random(seed + 21);
    w_random = next_random(seed + 22);
    b_random = next_random(seed + 23);
    vector_random = next_random(seed + 31);
    // Give each run its own high address bits, so that every base register bit is seen both ways
    case (test_name)
      "workload": memory_origin = 'hA5;
      "stalls": memory_origin = 'h5A;
      "edges": memory_origin = 'hC3;
      "crossing": memory_origin = 'h3C;
      "boundary": memory_origin = 'h96;
      "alignment": memory_origin = 'h69;
      "zero": memory_origin = 'hF0;
      "resets": memory_origin = 'h0F;
      "errors": memory_origin = 'h81;
      "frames": memory_origin = 'h7E;
      "pan": memory_origin = 'hE7;
      default: memory_origin = 'h18;
    endcase
    memory_origin = ((memory_origin ^ (seed - 1)) & 'hFF) * MEMORY_BYTES;
    $timeformat(-9, 1, " ns", 0);
    $display("tnr_tb: test %s, seed %0d, clk period %0.3f ns, memory at 0x%08h", test_name, seed, clk_period_ns,
             memory_origin);

    bench::apply_first_reset();

    case (test_name)
      "workload": bench::test_workload();
      "stalls": bench::test_stalls();
      "edges": bench::test_edges();
      "crossing": bench::test_crossing();
      "boundary": bench::test_boundary();
      "alignment": bench::test_alignment();
      "zero": bench::test_zero();
      "resets": bench::test_resets();
      "errors": bench::test_errors();
      "frames": bench::test_frames();
      "pan": bench::test_pan();
      "registers": bench::test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    bench::wait_cycles(10);
    if (jobs.size() != 0) fail($sformatf("%0d frames never finished", jobs.size()));
    $display("tnr_tb: %0d cycles", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", cycle));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

endmodule

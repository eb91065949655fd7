// Reset check of the top level in four states
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Run both clocks at their functional periods
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always begin
    #3.649 clk = 1'b1;
    #3.650 clk = 1'b0;
  end

  always #10 apb_clk = ~apb_clk;

  // Hold every other input idle
  logic         rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         rd_arready = 1'b0;
  logic         rd_rvalid = 1'b0;
  logic [255:0] rd_rdata = '0;
  logic [1:0]   rd_rresp = '0;
  logic         rd_rlast = 1'b0;
  logic         wr_awready = 1'b0;
  logic         wr_wready = 1'b0;
  logic         wr_bvalid = 1'b0;
  logic [1:0]   wr_bresp = '0;
  logic         vec_tvalid = 1'b0;
  logic [63:0]  vec_tdata = '0;
  logic         vec_tlast = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;

  logic         rd_arvalid;
  logic [31:0]  rd_araddr;
  logic [7:0]   rd_arlen;
  logic         rd_rready;
  logic         wr_awvalid;
  logic [31:0]  wr_awaddr;
  logic [7:0]   wr_awlen;
  logic         wr_wvalid;
  logic [127:0] wr_wdata;
  logic [15:0]  wr_wstrb;
  logic         wr_wlast;
  logic         wr_bready;
  logic         vec_tready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic [20:0]  scan_out;

  tnr_top dut (.*);

  // Outputs that must be known once reset has acted
  localparam int CONTROLS = 9;

  function automatic logic [CONTROLS-1:0] control_values();
    return {rd_arvalid, rd_rready, wr_awvalid, wr_wvalid, wr_bready, vec_tready, apb_pready, apb_pslverr, irq};
  endfunction

  function automatic string control_name(input int index);
    string names [CONTROLS] = '{"rd_arvalid", "rd_rready", "wr_awvalid", "wr_wvalid", "wr_bready",
                                "vec_tready", "apb_pready", "apb_pslverr", "irq"};
    return names[index];
  endfunction

  // Outputs that are low while rst_n is low, by the specification
  localparam logic [CONTROLS-1:0] LOW_IN_RESET = 9'b111111001;

  int failures = 0;
  int samples = 0;
  logic [CONTROLS-1:0] reported = '0;

  // Count every bad sample, print the first one of each output
  task automatic report(input int index, input string message);
    failures++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $display("%s %s, first at %0.3f ns", control_name(index), message, $realtime);
    end
  endtask

  task automatic check_known(input string phase);
    logic [CONTROLS-1:0] values;
    values = control_values();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(values[CONTROLS - 1 - index])) begin
        report(index, $sformatf("UNKNOWN (%b) %s", values[CONTROLS - 1 - index], phase));
      end
    end
  endtask

  task automatic check_low();
    logic [CONTROLS-1:0] values;
    values = control_values();
    for (int index = 0; index < CONTROLS; index++) begin
      if (LOW_IN_RESET[CONTROLS - 1 - index] && values[CONTROLS - 1 - index] !== 1'b0) begin
        report(index, $sformatf("NOT LOW (%b) during rst_n", values[CONTROLS - 1 - index]));
      end
    end
  endtask

  initial begin
    // List what is checked and what is left out
    for (int index = 0; index < CONTROLS; index++) begin
      $display("checked %s", control_name(index));
    end
    $display("excluded rd_araddr: payload of rd_arvalid");
    $display("excluded rd_arlen: payload of rd_arvalid");
    $display("excluded wr_awaddr: payload of wr_awvalid");
    $display("excluded wr_awlen: payload of wr_awvalid");
    $display("excluded wr_wdata: payload of wr_wvalid");
    $display("excluded wr_wstrb: payload of wr_wvalid");
    $display("excluded wr_wlast: payload of wr_wvalid");
    $display("excluded apb_prdata: payload of apb_pready");
    $display("excluded scan_out: read only in scan shift");

    // Assert both resets for longer than both minimum lengths
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    $display("reset xcheck: both resets asserted at %0.3f ns", $realtime);
    repeat (8) @(posedge apb_clk);

    // Sample the last four periods of the reset
    repeat (16) begin
      @(negedge clk);
      check_known("late in reset");
      check_low();
    end

    // Release off the clock edges
    @(posedge apb_clk);
    #3.1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    $display("reset xcheck: both resets released at %0.3f ns", $realtime);
    reported = '0;

    // Sample every clk cycle for 128 cycles after the release
    repeat (128) begin
      @(negedge clk);
      check_known("after reset");
    end

    $display("reset xcheck: %0d control outputs in %0d samples, %0d bad values", CONTROLS, samples, failures);
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule

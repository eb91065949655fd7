// Pixel broadcast and own term

module filter_own (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_run,
  input  logic        buffer_valid,
  input  logic [31:0] current_read_data,
  input  logic [7:0]  own_weight,
  output logic [9:0]  pix_y,
  output logic        arrival_valid,
  output logic        own_valid,
  output logic [9:0]  own_pixel_y,
  output logic [9:0]  own_pixel_c,
  output logic [17:0] own_y,
  output logic [17:0] own_c
);

  import tnr_pkg::*;

  // Stages count from the buffer read: results arrive in REF_LATENCY - 4 and are registered in the next
  localparam int SUM_STAGE = REF_LATENCY - 3;

  logic             line_clk;
  logic             was_running;
  logic [19:0]      held_word;
  logic             hold_clk;
  logic [19:0]      read_word;
  logic [9:0]       line_y [2:SUM_STAGE];
  logic [9:0]       line_c [2:SUM_STAGE];
  logic [SUM_STAGE:1] valid;

  // Gate the delay line on pix_run
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (pix_run),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  // The read register loads once after every read, stall or not. Keep the word it held
  // in the first stalled cycle and take that one when pix_run returns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_running <= 1'b1;
    end else begin
      was_running <= pix_run;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (was_running && !pix_run),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word <= current_read_data[19:0];
  end

  assign read_word = was_running ? current_read_data[19:0] : held_word;

  // Broadcast register and the rest of the line
  always_ff @(posedge line_clk) begin
    line_y[2] <= read_word[9:0];
    line_c[2] <= read_word[19:10];
    for (int stage = 3; stage <= SUM_STAGE; stage++) begin
      line_y[stage] <= line_y[stage - 1];
      line_c[stage] <= line_c[stage - 1];
    end
  end

  assign pix_y = line_y[2];
  assign own_pixel_y = line_y[SUM_STAGE];
  assign own_pixel_c = line_c[SUM_STAGE];

  // Multiply by the own weight in the last stage
  always_ff @(posedge line_clk) begin
    own_y <= {8'd0, line_y[SUM_STAGE - 1]} * {10'd0, own_weight};
    own_c <= {8'd0, line_c[SUM_STAGE - 1]} * {10'd0, own_weight};
  end

  // Track valid pixels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (pix_run) begin
      valid <= {valid[SUM_STAGE-1:1], buffer_valid};
    end
  end

  assign arrival_valid = valid[SUM_STAGE - 1];
  assign own_valid = valid[SUM_STAGE];

  /* verilator lint_off SYNCASYNCNET */
  // Buffer words carry {12'b0, C, Y}
  assert property (@(posedge clk) disable iff (!rst_n) current_read_data[31:20] == 12'd0);
  /* verilator lint_on SYNCASYNCNET */

endmodule

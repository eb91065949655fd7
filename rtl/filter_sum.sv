// Four-way sum with the own term

module filter_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_run,
  input  logic [3:0]  res_valid,
  input  logic [71:0] res_y,
  input  logic [71:0] res_c,
  input  logic [31:0] res_w,
  input  logic        arrival_valid,
  input  logic        own_valid,
  input  logic [9:0]  own_pixel_y,
  input  logic [9:0]  own_pixel_c,
  input  logic [17:0] own_y,
  input  logic [17:0] own_c,
  input  logic [7:0]  own_weight,
  input  logic [3:0]  reference_enable,
  output logic        sum_valid,
  output logic [20:0] sum_y,
  output logic [20:0] sum_c,
  output logic [10:0] sum_weight
);

  logic        sum_clk;
  logic [71:0] result_y;
  logic [71:0] result_c;
  logic [31:0] result_w;
  logic        pass;
  logic [20:0] total_y;
  logic [20:0] total_c;
  logic [10:0] total_weight;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (pix_run),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // Register the partition results, zero for a disabled past frame
  always_ff @(posedge sum_clk) begin
    for (int frame = 0; frame < 4; frame++) begin
      result_y[18 * frame +: 18] <= res_y[18 * frame +: 18] & {18{reference_enable[frame]}};
      result_c[18 * frame +: 18] <= res_c[18 * frame +: 18] & {18{reference_enable[frame]}};
      result_w[8 * frame +: 8] <= res_w[8 * frame +: 8] & {8{reference_enable[frame]}};
    end
  end

  // Add all five terms in one cycle
  assign total_y = {3'd0, own_y}
                 + {3'd0, result_y[17:0]} + {3'd0, result_y[35:18]}
                 + {3'd0, result_y[53:36]} + {3'd0, result_y[71:54]};
  assign total_c = {3'd0, own_c}
                 + {3'd0, result_c[17:0]} + {3'd0, result_c[35:18]}
                 + {3'd0, result_c[53:36]} + {3'd0, result_c[71:54]};
  assign total_weight = {3'd0, own_weight}
                      + {3'd0, result_w[7:0]} + {3'd0, result_w[15:8]}
                      + {3'd0, result_w[23:16]} + {3'd0, result_w[31:24]};

  // A zero denominator passes the pixel: n = pixel with d = 1 normalizes to the pixel itself
  assign pass = own_weight == 8'd0 && result_w == 32'd0;

  always_ff @(posedge sum_clk) begin
    sum_y <= pass ? {11'd0, own_pixel_y} : total_y;
    sum_c <= pass ? {11'd0, own_pixel_c} : total_c;
    sum_weight <= pass ? 11'd1 : total_weight;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (pix_run) begin
      sum_valid <= own_valid;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  // Partitions deliver each pixel exactly REF_LATENCY cycles after pix_start
  assert property (@(posedge clk) disable iff (!rst_n)
    pix_run |-> res_valid == {4{arrival_valid}});
  /* verilator lint_on SYNCASYNCNET */

endmodule

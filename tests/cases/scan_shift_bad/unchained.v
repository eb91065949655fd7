// Two chains of three, and a seventh flip-flop on neither
module scan_unchained (clk, rst_n, scan_en, test_mode, data, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input data;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b2, c0;

  sg13g2_sdfrbpq_1 a_0 (.Q(a0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(data), .SCE(scan_en));
  sg13g2_sdfrbpq_1 a_1 (.Q(a1), .CLK(clk), .RESET_B(rst_n), .SCD(a0), .D(data), .SCE(scan_en));
  sg13g2_sdfrbpq_1 a_2 (.Q(a2), .CLK(clk), .RESET_B(rst_n), .SCD(a1), .D(data), .SCE(scan_en));
  sg13g2_buf_2 out_0 (.A(a2), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 b_0 (.Q(b0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[1]), .D(data), .SCE(scan_en));
  sg13g2_sdfrbpq_1 b_1 (.Q(b1), .CLK(clk), .RESET_B(rst_n), .SCD(b0), .D(data), .SCE(scan_en));
  sg13g2_sdfrbpq_1 b_2 (.Q(b2), .CLK(clk), .RESET_B(rst_n), .SCD(b1), .D(data), .SCE(scan_en));
  sg13g2_buf_2 out_1 (.A(b2), .X(scan_out[1]));

  sg13g2_sdfrbpq_1 c_0 (.Q(c0), .CLK(clk), .RESET_B(rst_n), .SCD(c0), .D(b2), .SCE(scan_en));
endmodule

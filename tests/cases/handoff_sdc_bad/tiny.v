module tiny (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;

  wire captured;

  sg13g2_dfrbp_1 capture (.CLK(clk), .RESET_B(rst_n), .D(data_in), .Q(captured), .Q_N());
  sg13g2_buf_2 drive (.A(captured), .X(data_out));
endmodule

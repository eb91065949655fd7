// Top: its partition is clocked through ten delay cells, and one of its two
// registers feeds the partition through two hold buffers
module tiny_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire one, in_q, held, mid, part_q, c1, c2, c3, c4, c5, c6, c7, c8, c9, c10;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(in), .RESET_B(one), .Q(in_q));
  sg13g2_dlygate4sd3_1 hold1 (.A(in_q), .X(held));
  sg13g2_dlygate4sd3_1 hold2 (.A(held), .X(mid));
  sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clk), .X(c1));
  sg13g2_dlygate4sd3_1 clock_delay_2 (.A(c1), .X(c2));
  sg13g2_dlygate4sd3_1 clock_delay_3 (.A(c2), .X(c3));
  sg13g2_dlygate4sd3_1 clock_delay_4 (.A(c3), .X(c4));
  sg13g2_dlygate4sd3_1 clock_delay_5 (.A(c4), .X(c5));
  sg13g2_dlygate4sd3_1 clock_delay_6 (.A(c5), .X(c6));
  sg13g2_dlygate4sd3_1 clock_delay_7 (.A(c6), .X(c7));
  sg13g2_dlygate4sd3_1 clock_delay_8 (.A(c7), .X(c8));
  sg13g2_dlygate4sd3_1 clock_delay_9 (.A(c8), .X(c9));
  sg13g2_dlygate4sd3_1 clock_delay_10 (.A(c9), .X(c10));
  tiny_part u_part0 (.clk(c10), .d(mid), .q(part_q));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(part_q), .RESET_B(one), .Q(out));
endmodule

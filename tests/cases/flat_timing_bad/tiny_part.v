// Partition: an input and an output register
module tiny_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire one, captured, q_int;

  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(d), .RESET_B(one), .Q(captured));
  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(captured), .RESET_B(one), .Q(q_int));
  sg13g2_buf_1 output_1 (.A(q_int), .X(q));
endmodule

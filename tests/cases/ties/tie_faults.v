// Planted faults for the tie report: a buffer on a constant net, and one tie cell holding nine pins
module marengo_tjd (clk, d, y);
  input clk;
  input d;
  output y;
  wire hi_0, hi_1, hi_raw, q0, q1, q2, q3, q4, q5, q6, q7, q8, q9;
  sg13g2_tiehi tie_a (.L_HI(hi_0));
  sg13g2_tiehi tie_b (.L_HI(hi_raw));
  sg13g2_buf_1 repeater (.A(hi_raw), .X(hi_1));
  sg13g2_dfrbpq_1 r0 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q0));
  sg13g2_dfrbpq_1 r1 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q1));
  sg13g2_dfrbpq_1 r2 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q2));
  sg13g2_dfrbpq_1 r3 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q3));
  sg13g2_dfrbpq_1 r4 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q4));
  sg13g2_dfrbpq_1 r5 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q5));
  sg13g2_dfrbpq_1 r6 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q6));
  sg13g2_dfrbpq_1 r7 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q7));
  sg13g2_dfrbpq_1 r8 (.D(d), .CLK(clk), .RESET_B(hi_0), .Q(q8));
  sg13g2_dfrbpq_1 r9 (.D(d), .CLK(clk), .RESET_B(hi_1), .Q(q9));
  sg13g2_and2_1 out (.A(q0), .B(q9), .X(y));
endmodule

module small (scan_en);
  input scan_en;
  sg13g2_dfrbpq_1 \u_sequencer.state_reg  (.CLK(clk), .D(d), .RESET_B(r), .Q(q));
  sg13g2_nand2_1 \u_sequencer.next_gate  (.A(q), .B(q), .Y(y));
  sg13g2_buf_1 \u_sequencer.removed_buffer  (.A(y), .X(z));
endmodule

module marengo_tjd(clk, rst_n, load, data, result);
  input clk;
  input rst_n;
  input load;
  input [3:0] data;
  output [3:0] result;
  wire high;
  wire load_n;
  wire \u_detector.u_bmu.hold ;
  wire \u_detector.u_bmu.next ;
  wire \u_detector.u_bmu.u_reestimator.sum ;
  wire \u_decoder0.hold ;
  wire \u_decoder0.next ;
  sg13g2_tiehi _0_ (
    .L_HI(high)
  );
  sg13g2_inv_1 _1_ (
    .Y(load_n),
    .A(load)
  );
  sg13g2_a22oi_1 \u_detector.u_bmu._0_  (
    .Y(\u_detector.u_bmu.hold ),
    .A1(load_n),
    .A2(result[0]),
    .B1(load),
    .B2(data[0])
  );
  sg13g2_inv_1 \u_detector.u_bmu._1_  (
    .Y(\u_detector.u_bmu.next ),
    .A(\u_detector.u_bmu.hold )
  );
  sg13g2_dfrbpq_1 \u_detector.u_bmu.energy[0][0]$_DFFE_PP_  (
    .Q(result[0]),
    .CLK(clk),
    .D(\u_detector.u_bmu.next ),
    .RESET_B(high)
  );
  sg13g2_xor2_1 \u_detector.u_bmu.u_reestimator._0_  (
    .X(\u_detector.u_bmu.u_reestimator.sum ),
    .A(result[0]),
    .B(data[1])
  );
  sg13g2_dfrbpq_1 \u_detector.u_bmu.u_reestimator.cross_i[0][0]$_DFF_P_  (
    .Q(result[1]),
    .CLK(clk),
    .D(\u_detector.u_bmu.u_reestimator.sum ),
    .RESET_B(high)
  );
  sg13g2_a22oi_1 \u_decoder0._0_  (
    .Y(\u_decoder0.hold ),
    .A1(load_n),
    .A2(result[2]),
    .B1(load),
    .B2(data[2])
  );
  sg13g2_inv_1 \u_decoder0._1_  (
    .Y(\u_decoder0.next ),
    .A(\u_decoder0.hold )
  );
  sg13g2_dfrbpq_1 \u_decoder0.alpha[0][0]$_DFFE_PP0P_  (
    .Q(result[2]),
    .CLK(clk),
    .D(\u_decoder0.next ),
    .RESET_B(rst_n)
  );
  sg13g2_tielo _2_ (
    .L_LO(result[3])
  );
endmodule

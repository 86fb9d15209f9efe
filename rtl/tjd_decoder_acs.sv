// Radix-2 butterfly of the decoder trellis, with two add-compare-select units on 13-bit modular metrics.
module tjd_decoder_acs #(
  parameter bit SWAP = 1'b0             // branch metric is minus gamma
) (
  input  logic [12:0]      in0,
  input  logic [12:0]      in1,
  input  logic signed [8:0] gamma,
  output logic [12:0]      top,
  output logic [12:0]      bottom
);

  logic [12:0] branch;
  logic [12:0] in0_plus;
  logic [12:0] in0_minus;
  logic [12:0] in1_plus;
  logic [12:0] in1_minus;
  logic [12:0] top_first;
  logic [12:0] top_second;
  logic [12:0] bottom_first;
  logic [12:0] bottom_second;
  logic        top_keep;
  logic        bottom_keep;

  // CANDIDATES
  assign branch = 13'(gamma);
  assign in0_plus = in0 + branch;
  assign in0_minus = in0 - branch;
  assign in1_plus = in1 + branch;
  assign in1_minus = in1 - branch;

  assign top_first = SWAP ? in0_minus : in0_plus;
  assign top_second = SWAP ? in1_plus : in1_minus;
  assign bottom_first = SWAP ? in0_plus : in0_minus;
  assign bottom_second = SWAP ? in1_minus : in1_plus;

  // MODULAR COMPARE AND SELECT
  // The second candidate wins when the 13-bit difference is below 4096. At a difference of 0
  // both are equal, so the sign bit alone decides.
  assign top_keep = 1'((top_second - top_first) >> 12);
  assign bottom_keep = 1'((bottom_second - bottom_first) >> 12);
  assign top = top_keep ? top_first : top_second;
  assign bottom = bottom_keep ? bottom_first : bottom_second;

endmodule

// Add-compare-select of one detector state over its four branches, on modular 12-bit metrics.
module tjd_acs (
  input  logic [3:0][11:0] metric,   // candidate (x, y) at index 2x + y
  input  logic [3:0][9:0]  gamma,    // signed branch metric of each candidate
  output logic [11:0]      best
);

  logic [3:0][11:0] candidate;
  logic             low_keeps_first;
  logic             high_keeps_first;
  logic             keeps_low;
  logic [11:0]      low_best;
  logic [11:0]      high_best;

  // ADD
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = metric[c] + {{2{gamma[c][9]}}, gamma[c]};
    end
  end

  // FIRST COMPARE LEVEL
  // Only the sign of the modular difference is used. A zero difference means equal values, so
  // either choice gives the same metric.
  assign low_keeps_first = 12'(candidate[1] - candidate[0]) >= 12'd2048;
  assign high_keeps_first = 12'(candidate[3] - candidate[2]) >= 12'd2048;
  assign low_best = low_keeps_first ? candidate[0] : candidate[1];
  assign high_best = high_keeps_first ? candidate[2] : candidate[3];

  // SECOND COMPARE LEVEL
  assign keeps_low = 12'(high_best - low_best) >= 12'd2048;
  assign best = keeps_low ? low_best : high_best;

endmodule

// Counting stand-in for the kit's latch clock gate, for the clock-gating survey alone (not a bench model).
// At the end of the run each instance prints its path, the rising clock edges it saw and how many of them it passed.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;
  longint unsigned edges = 0;
  longint unsigned passed = 0;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

  always @(posedge CLK) begin
    edges <= edges + 1;
    if (enable_latched) passed <= passed + 1;
  end

  final $display("GATE_COUNT %m %0d %0d", edges, passed);

endmodule

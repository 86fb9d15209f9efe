// Two register stages for the front-end sample bus, on its own clock.
module tjd_passthrough (
  input  logic         fe_clk,
  input  logic [127:0] fe_bus_in,
  output logic [127:0] fe_bus_out
);

  logic [127:0] stage1;
  logic [127:0] stage2;

  // No reset, so a core reset never disturbs the bus
  always_ff @(posedge fe_clk) begin
    stage1 <= fe_bus_in;
    stage2 <= stage1;
  end

  assign fe_bus_out = stage2;

endmodule

// Four-state reset check of the top: every control output is known from reset on.
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_HALF_NS = 4.275;
  localparam real FE_CLK_HALF_NS = 4.8075;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;        // asynchronous reset and the pass-through register
  localparam int RUN_CYCLES = 400;
  localparam int REPORT_LIMIT = 10;

  logic         clk = 1'b0;
  logic         fe_clk = 1'b0;
  logic         rst_n;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic [127:0] fe_bus_in = '0;
  logic [127:0] fe_bus_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  marengo_tjd dut (.*);

  always #(CLK_HALF_NS) clk = ~clk;
  always #(FE_CLK_HALF_NS) fe_clk = ~fe_clk;

  int unknowns = 0;
  int unknown_cycles[string];
  int not_low = 0;
  int checked_cycles = 0;

  task automatic unknown(input string name, input logic [127:0] value, input int cycle);
    unknowns++;
    if (unknown_cycles.exists(name)) begin
      unknown_cycles[name]++;
    end else begin
      unknown_cycles[name] = 1;
      $error("XCHECK UNKNOWN %s = %h first at cycle %0d (%0.2f ns)", name, value, cycle, $realtime);
    end
  endtask

  task automatic check_known(input int cycle);
    if ($isunknown(s_axis_tready)) unknown("s_axis_tready", 128'(s_axis_tready), cycle);
    if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid", 128'(m_axis_tvalid), cycle);
    if ($isunknown(m_axis_tlast)) unknown("m_axis_tlast", 128'(m_axis_tlast), cycle);
    if ($isunknown(mbist_done)) unknown("mbist_done", 128'(mbist_done), cycle);
    if ($isunknown(mbist_fail)) unknown("mbist_fail", 128'(mbist_fail), cycle);
    if ($isunknown(scan_out)) unknown("scan_out", 128'(scan_out), cycle);
    if ($isunknown(fe_bus_out)) unknown("fe_bus_out", fe_bus_out, cycle);
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) unknown("m_axis_tdata", 128'(m_axis_tdata), cycle);
    checked_cycles++;
  endtask

  // Outputs that the interface holds low while the core is in reset
  task automatic check_reset_levels(input int cycle);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      not_low++;
      if (not_low <= REPORT_LIMIT)
        $error("XCHECK IN RESET tready %b tvalid %b done %b fail %b at cycle %0d", s_axis_tready, m_axis_tvalid,
               mbist_done, mbist_fail, cycle);
    end
  endtask

  initial begin
    // RESET
    // Assert the reset ahead of the first clock edge, as at power-up, so that the asynchronous reset acts first
    #1 rst_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) begin
        check_known(cycle);
        check_reset_levels(cycle);
      end
    end

    // Release a quarter period after a falling edge, clear of the clk edges
    #(CLK_HALF_NS / 2.0);
    rst_n = 1'b1;

    // IDLE
    for (int cycle = RESET_CYCLES; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      check_known(cycle);
    end

    foreach (unknown_cycles[name]) $display("XCHECK unknown %s in %0d cycles", name, unknown_cycles[name]);
    $display("XCHECK cycles %0d unknowns %0d low_in_reset_misses %0d", checked_cycles, unknowns, not_low);
    if (unknowns == 0 && not_low == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule

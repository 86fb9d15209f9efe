// Unit testbench of the memory BIST with twelve SRAM models and injected faults.
module tb_mbist;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        mbist_start = 1'b0;
  logic        idle = 1'b1;
  logic        request;
  logic        active;
  logic        bist_en;
  logic        bist_men_full;
  logic        bist_men_mid;
  logic        bist_men_small;
  logic        bist_wen;
  logic [8:0]  bist_addr;
  logic [11:0] bist_wdata;        // one copy per SRAM, in the top's instance order
  logic [63:0] rdata [12];
  logic        mbist_done;
  logic        mbist_fail;

  tjd_mbist dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .mbist_start     (mbist_start),
    .idle            (idle),
    .request         (request),
    .active          (active),
    .bist_en         (bist_en),
    .bist_men_full   (bist_men_full),
    .bist_men_mid    (bist_men_mid),
    .bist_men_small  (bist_men_small),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bb0_rdata       (rdata[0]),
    .bb1_rdata       (rdata[1]),
    .fwd_lo_rdata    (rdata[6]),
    .fwd_hi_rdata    (rdata[7]),
    .dec0_win0_rdata (rdata[8]),
    .dec0_win1_rdata (rdata[9]),
    .dec1_win0_rdata (rdata[10]),
    .dec1_win1_rdata (rdata[11]),
    .llr_apr0_rdata  (rdata[2][15:0]),
    .llr_apr1_rdata  (rdata[3][15:0]),
    .llr_det0_rdata  (rdata[4][15:0]),
    .llr_det1_rdata  (rdata[5][15:0]),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  always #5 clk = ~clk;

  // SRAM MODELS
  // 0, 1 burst buffers; 2 to 5 LLR stores; 6, 7 forward stores; 8 to 11 window stores
  localparam int DEPTH [12] = '{512, 512, 512, 512, 512, 512, 256, 256, 64, 64, 64, 64};
  localparam int WIDTH [12] = '{64, 64, 16, 16, 16, 16, 64, 64, 64, 64, 64, 64};
  localparam int WDATA_COPY [12] = '{0, 1, 2, 3, 4, 5, 10, 11, 6, 7, 8, 9};   // bist_wdata bit of each model

  logic [63:0] memory [12][512];
  logic [63:0] dout [12];
  int          errors = 0;
  bit          in_reset = 1'b0;
  int          op_index;

  // Injected fault: none, a stuck bit, a write to one address that also lands on another,
  // or a bit that flips only in the test's last read
  typedef enum {NONE, STUCK, ALIAS, LAST_READ} fault_t;
  fault_t fault_kind = NONE;
  int     fault_macro;
  int     fault_addr;
  int     fault_other;
  int     fault_bit;
  bit     fault_value;

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    errors++;
  endtask

  function automatic bit enabled(input int m);
    if (DEPTH[m] == 512) return bist_men_full;
    if (DEPTH[m] == 256) return bist_men_mid;
    return bist_men_small;
  endfunction

  always_ff @(posedge clk) begin
    logic [63:0] mask;
    logic [63:0] word;
    for (int m = 0; m < 12; m++) begin
      mask = (WIDTH[m] == 64) ? '1 : 64'hFFFF;
      if (bist_en && enabled(m)) begin
        if (int'(bist_addr) >= DEPTH[m]) fail($sformatf("macro %0d enabled at address %0d", m, bist_addr));
        if (bist_wen) begin
          memory[m][bist_addr] <= {64{bist_wdata[WDATA_COPY[m]]}} & mask;
          if (fault_kind == ALIAS && m == fault_macro && int'(bist_addr) == fault_addr) begin
            memory[m][fault_other] <= {64{bist_wdata[WDATA_COPY[m]]}} & mask;
          end
        end else begin
          word = memory[m][bist_addr];
          if (fault_kind == STUCK && m == fault_macro && int'(bist_addr) == fault_addr) begin
            word[fault_bit] = fault_value;
          end
          if (fault_kind == LAST_READ && m == fault_macro && op_index == 5119) begin
            word[fault_bit] = ~word[fault_bit];
          end
          dout[m] <= word;
        end
      end
      rdata[m] <= dout[m];
    end
  end

  // PORT RULES
  logic bist_en_previous = 1'b0;
  logic any_enable_previous = 1'b0;
  logic any_enable;
  assign any_enable = bist_men_full | bist_men_mid | bist_men_small;

  always_ff @(posedge clk) begin
    bist_en_previous <= bist_en;
    any_enable_previous <= any_enable;
    // A reset drops A_BIST_EN together with the enables, which the rule cannot cover
    if (bist_en !== bist_en_previous && (any_enable || any_enable_previous) && !in_reset) begin
      fail("A_BIST_EN changed next to an access");
    end
    if (any_enable && !bist_en) fail("enable without A_BIST_EN");
    if (bist_en && !active) fail("A_BIST_EN while not active");
    if (active && !request) fail("active without request");
    if (bist_men_mid && !bist_men_full) fail("mid enable without full enable");
    if (bist_men_small && !bist_men_mid) fail("small enable without mid enable");
    if (in_reset && (request || active || bist_en || mbist_done || mbist_fail)) fail("outputs high in reset");
  end

  // MARCH ORDER
  // Every access of the 512-word macros is checked against March C- in order
  logic [10:0] expected_ops [5120];   // {write, value, address}

  initial begin
    int n;
    n = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step = 0; step < 512; step++) begin
        int address;
        address = (element == 3 || element == 4) ? 511 - step : step;
        if (element != 0) begin
          expected_ops[n] = {1'b0, 1'(element == 2 || element == 4), 9'(address)};
          n++;
        end
        if (element != 5) begin
          expected_ops[n] = {1'b1, 1'(element == 1 || element == 3), 9'(address)};
          n++;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [10:0] op;
    if (request && !active) begin
      op_index <= 0;
    end else if (bist_en && bist_men_full) begin
      if (op_index >= 5120) begin
        fail("more than 5120 accesses");
      end else begin
        op = expected_ops[op_index];
        if (bist_wen !== op[10] || bist_addr !== op[8:0] || (op[10] && bist_wdata !== {12{op[9]}})) begin
          fail($sformatf("access %0d is wen %b address %0d data %h, expected %b %0d %b", op_index, bist_wen, bist_addr,
                         bist_wdata, op[10], op[8:0], op[9]));
        end
        if (bist_men_mid !== (bist_addr < 256) || bist_men_small !== (bist_addr < 64)) fail("depth enables wrong");
      end
      op_index <= op_index + 1;
    end
  end

  // TEST RUNS
  task automatic run_test(input bit expect_fail, input string name);
    int cycles;
    int start_cycle;
    @(negedge clk);
    mbist_start = 1'b1;
    cycles = 0;
    while (!request) begin
      @(negedge clk);
      cycles++;
      if (cycles > 5) begin
        fail({name, ": no request"});
        break;
      end
    end
    if (mbist_done || mbist_fail) fail({name, ": done or fail not cleared by the request"});
    cycles = 0;
    while (!mbist_done && cycles < 6000) begin
      @(negedge clk);
      cycles++;
      if (cycles == 10) mbist_start = 1'b0;
    end
    if (!mbist_done) fail({name, ": no done"});
    if (op_index != 5120) fail($sformatf("%s: %0d accesses", name, op_index));
    if (mbist_fail !== expect_fail) fail($sformatf("%s: fail is %b", name, mbist_fail));
    if (request || active || bist_en) fail({name, ": not released"});
    $display("%s: done after %0d cycles, fail %b", name, cycles, mbist_fail);
    repeat (20) @(negedge clk);
    if (!mbist_done || mbist_fail !== expect_fail) fail({name, ": done and fail not held"});
    mbist_start = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    #1 rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (3) @(negedge clk);

    // Start while busy: the test waits for idle held two cycles
    idle = 1'b0;
    mbist_start = 1'b1;
    repeat (40) begin
      @(negedge clk);
      if (active) fail("active while not idle");
      idle = 1'b0;
    end
    if (!request) fail("request not raised while busy");
    idle = 1'b1;
    @(negedge clk);
    idle = 1'b0;
    repeat (3) @(negedge clk);
    if (active) fail("active after idle for one cycle");
    idle = 1'b1;
    while (!mbist_done) @(negedge clk);
    if (mbist_fail) fail("clean memories failed");
    mbist_start = 1'b0;
    $display("busy start: done, fail %b", mbist_fail);
    repeat (5) @(negedge clk);

    // Clean run, then a stuck bit in every macro
    run_test(1'b0, "clean");
    for (int m = 0; m < 12; m++) begin
      fault_kind = STUCK;
      fault_macro = m;
      fault_addr = $urandom_range(0, DEPTH[m] - 1);
      fault_bit = $urandom_range(0, WIDTH[m] - 1);
      fault_value = 1'($urandom);
      run_test(1'b1, $sformatf("stuck bit %0d of macro %0d address %0d at %b", fault_bit, m, fault_addr, fault_value));
    end

    // Address faults at each depth
    for (int m = 0; m < 12; m += 4) begin
      fault_kind = ALIAS;
      fault_macro = m + 1;
      fault_addr = $urandom_range(0, DEPTH[m + 1] - 1);
      fault_other = (fault_addr + 1 + $urandom_range(0, DEPTH[m + 1] - 2)) % DEPTH[m + 1];
      run_test(1'b1, $sformatf("macro %0d writes of address %0d also hit %0d", m + 1, fault_addr, fault_other));
    end
    fault_kind = LAST_READ;
    fault_macro = 2;
    fault_bit = 15;
    run_test(1'b1, "bit flipped in the last read");
    fault_kind = NONE;
    run_test(1'b0, "clean again");

    // Reset in the middle of a test, then a whole test
    @(negedge clk);
    mbist_start = 1'b1;
    repeat (2000) @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    mbist_start = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (3) @(negedge clk);
    run_test(1'b0, "after reset");

    $display("mbist: %0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule

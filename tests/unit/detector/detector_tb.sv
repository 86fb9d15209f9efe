// Self-checking unit testbench of the detector against the reference recursions of the test package.
module detector_tb;
  import detector_test_pkg::*;

  parameter int UNITS = 16;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              start = 1'b0;
  logic              first_iteration = 1'b1;
  logic              refit = 1'b0;
  logic              done;
  logic [1:0]        refit_taps_held;
  logic              bb_en;
  logic              bb_write;
  logic [8:0]        bb_addr;
  logic [63:0]       bb_wdata;
  logic [63:0]       bb_wmask;
  logic              llr_apr0_en;
  logic [8:0]        llr_apr0_addr;
  logic              llr_apr1_en;
  logic [8:0]        llr_apr1_addr;
  logic              llr_det0_en;
  logic [8:0]        llr_det0_addr;
  logic [15:0]       llr_det0_wdata;
  logic [15:0]       llr_det0_wmask;
  logic              llr_det1_en;
  logic [8:0]        llr_det1_addr;
  logic [15:0]       llr_det1_wdata;
  logic [15:0]       llr_det1_wmask;
  logic              fwd_lo_en;
  logic              fwd_lo_write;
  logic [7:0]        fwd_lo_addr;
  logic [63:0]       fwd_lo_wdata;
  logic [63:0]       fwd_lo_wmask;
  logic [63:0]       fwd_lo_rdata;
  logic              fwd_hi_en;
  logic              fwd_hi_write;
  logic [7:0]        fwd_hi_addr;
  logic [63:0]       fwd_hi_wdata;
  logic [63:0]       fwd_hi_wmask;
  logic [63:0]       fwd_hi_rdata;

  always #5 clk = !clk;

  tjd_detector #(.UNITS(UNITS)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .first_iteration (first_iteration),
    .refit           (refit),
    .scpir_db        (5'sd0),
    .metric_shift    (4'd8),
    .training0       (26'd0),
    .training1       (26'd0),
    .done            (done),
    .refit_taps_held (refit_taps_held),
    .bb_en           (bb_en),
    .bb_write        (bb_write),
    .bb_addr         (bb_addr),
    .bb_wdata        (bb_wdata),
    .bb_wmask        (bb_wmask),
    .bb_rdata        (64'd0),
    .llr_apr0_en     (llr_apr0_en),
    .llr_apr0_addr   (llr_apr0_addr),
    .llr_apr0_rdata  (16'd0),
    .llr_apr1_en     (llr_apr1_en),
    .llr_apr1_addr   (llr_apr1_addr),
    .llr_apr1_rdata  (16'd0),
    .llr_det0_en     (llr_det0_en),
    .llr_det0_addr   (llr_det0_addr),
    .llr_det0_wdata  (llr_det0_wdata),
    .llr_det0_wmask  (llr_det0_wmask),
    .llr_det1_en     (llr_det1_en),
    .llr_det1_addr   (llr_det1_addr),
    .llr_det1_wdata  (llr_det1_wdata),
    .llr_det1_wmask  (llr_det1_wmask),
    .fwd_lo_en       (fwd_lo_en),
    .fwd_lo_write    (fwd_lo_write),
    .fwd_lo_addr     (fwd_lo_addr),
    .fwd_lo_wdata    (fwd_lo_wdata),
    .fwd_lo_wmask    (fwd_lo_wmask),
    .fwd_lo_rdata    (fwd_lo_rdata),
    .fwd_hi_en       (fwd_hi_en),
    .fwd_hi_write    (fwd_hi_write),
    .fwd_hi_addr     (fwd_hi_addr),
    .fwd_hi_wdata    (fwd_hi_wdata),
    .fwd_hi_wmask    (fwd_hi_wmask),
    .fwd_hi_rdata    (fwd_hi_rdata)
  );

  // FORWARD-METRIC STORES
  // Read data shows two cycles after the request and holds until the next read, as the wrappers do.
  logic [63:0] fwd_lo_memory [256];
  logic [63:0] fwd_hi_memory [256];
  logic [63:0] fwd_lo_out;
  logic [63:0] fwd_hi_out;

  always @(posedge clk) begin
    if (fwd_lo_en && fwd_lo_write) begin
      fwd_lo_memory[fwd_lo_addr] <= (fwd_lo_memory[fwd_lo_addr] & ~fwd_lo_wmask) | (fwd_lo_wdata & fwd_lo_wmask);
    end else if (fwd_lo_en) begin
      fwd_lo_out <= fwd_lo_memory[fwd_lo_addr];
    end
    if (fwd_hi_en && fwd_hi_write) begin
      fwd_hi_memory[fwd_hi_addr] <= (fwd_hi_memory[fwd_hi_addr] & ~fwd_hi_wmask) | (fwd_hi_wdata & fwd_hi_wmask);
    end else if (fwd_hi_en) begin
      fwd_hi_out <= fwd_hi_memory[fwd_hi_addr];
    end
    fwd_lo_rdata <= fwd_lo_out;
    fwd_hi_rdata <= fwd_hi_out;
  end

  // CHECKS
  int  errors = 0;
  int  forward_writes = 0;
  int  forward_reads = 0;
  int  aposteriori_count = 0;
  int  llr_writes = 0;
  bit  written0 [456];
  bit  written1 [456];
  bit  running = 0;
  int  cycle = 0;
  logic previous_refit_busy = 1'b0;
  int  burst_done_cycle [8];
  int  taps_held_cycles [2] = '{0, 0};

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    previous_refit_busy <= dut.refit_busy;

    // idle ports
    if (bb_en || llr_apr0_en || llr_apr1_en) begin
      fail("branch-metric stand-in ports moved");
    end
    if (fwd_lo_en !== fwd_hi_en || fwd_lo_write !== fwd_hi_write || fwd_lo_addr !== fwd_hi_addr) begin
      fail("forward stores requested apart");
    end
    if (!running && (fwd_lo_en || llr_det0_en || llr_det1_en)) begin
      fail("memory request outside a pass");
    end

    // forward metrics, written in order
    if (fwd_lo_en && fwd_lo_write) begin
      int burst;
      int position;
      burst = forward_writes / 148;
      position = forward_writes % 148;
      if (burst > 7 || fwd_lo_addr != 8'(position)) begin
        fail($sformatf("forward write %0d at address %0d", forward_writes, fwd_lo_addr));
      end else begin
        for (int s = 0; s < 16; s++) begin
          logic [7:0] value;
          value = (s < 8) ? fwd_lo_wdata[8 * s +: 8] : fwd_hi_wdata[8 * (s - 8) +: 8];
          if (value !== expected_arel[burst][position][s]) begin
            fail($sformatf("arel burst %0d n %0d state %0d: %0d, expected %0d",
                           burst, position, s, value, expected_arel[burst][position][s]));
          end
        end
      end
      forward_writes++;
    end
    if (fwd_lo_en && !fwd_lo_write) begin
      int position;
      position = 147 - forward_reads % 148;
      if (fwd_lo_addr != 8'(position)) begin
        fail($sformatf("forward read %0d at address %0d", forward_reads, fwd_lo_addr));
      end
      if (forward_reads / 148 != (forward_writes - 1) / 148 || forward_writes % 148 != 0) begin
        fail("forward read before the burst's forward metrics were all written");
      end
      forward_reads++;
    end

    // a-posteriori values, n = 147 down to 0 in each burst
    if (dut.apost_valid) begin
      int burst;
      int position;
      burst = aposteriori_count / 148;
      position = 147 - aposteriori_count % 148;
      if (burst > 7 || dut.apost_position != 8'(position)) begin
        fail($sformatf("a-posteriori value %0d at position %0d", aposteriori_count, dut.apost_position));
      end else if (dut.apost0 !== expected_la[burst][position] || dut.apost1 !== expected_lb[burst][position]) begin
        fail($sformatf("LA, LB burst %0d n %0d: %0d %0d, expected %0d %0d", burst, position,
                       dut.apost0, dut.apost1, expected_la[burst][position], expected_lb[burst][position]));
      end
      aposteriori_count++;
    end

    // extrinsic values
    if (llr_det0_en !== llr_det1_en || llr_det0_addr !== llr_det1_addr || llr_det0_wmask !== llr_det1_wmask) begin
      fail("detector LLR writes apart");
    end
    if (llr_det0_en) begin
      int k;
      k = 2 * int'(llr_det0_addr) + (llr_det0_wmask == 16'hFF00 ? 1 : 0);
      if (!(llr_det0_wmask inside {16'h00FF, 16'hFF00}) || k >= 456 || !expected_written[k]) begin
        fail($sformatf("LLR write at address %0d mask %h", llr_det0_addr, llr_det0_wmask));
      end else begin
        if (written0[k]) begin
          fail($sformatf("code bit %0d written twice", k));
        end
        written0[k] = 1;
        written1[k] = 1;
        if (llr_det0_wdata !== {2{expected_llr0[k]}} || llr_det1_wdata !== {2{expected_llr1[k]}}) begin
          fail($sformatf("LLR k %0d: %h %h, expected %h %h", k, llr_det0_wdata, llr_det1_wdata,
                         expected_llr0[k], expected_llr1[k]));
        end
      end
      llr_writes++;
    end

    // taps held bits of the refit, passed on unchanged
    if (refit_taps_held !== dut.u_bmu.refit_taps_held) begin
      fail($sformatf("refit_taps_held %b, branch-metric unit gives %b", refit_taps_held, dut.u_bmu.refit_taps_held));
    end
    taps_held_cycles[0] <= taps_held_cycles[0] + int'(refit_taps_held[0]);
    taps_held_cycles[1] <= taps_held_cycles[1] + int'(refit_taps_held[1]);

    // done
    if (done) begin
      if (!running) begin
        fail("done outside a pass");
      end
      if (dut.refit_busy || previous_refit_busy) begin
        fail("done while the refit was busy");
      end
    end
  end

  // Burst timing, from the forward-metric requests
  int last_forward_write = 0;
  always @(posedge clk) begin
    if (fwd_lo_en && fwd_lo_write && forward_writes % 148 == 147) begin
      last_forward_write <= cycle;
    end
  end

  task automatic run_pass(int unsigned pass_seed, int latency, int bubbles, int refit_wait, bit with_refit);
    int start_cycle;
    int timeout;
    int differences;
    seed = pass_seed;
    start_latency = latency;
    bubble_percent = bubbles;
    refit_cycles = refit_wait;
    refit = with_refit;
    first_iteration = !from_trace || iteration == 1;
    compute_expected();
    if (from_trace) begin
      differences = trace_differences();
      if (differences != 0) begin
        fail($sformatf("reference and model traces differ in %0d values of iteration %0d", differences, iteration));
      end
    end
    forward_writes = 0;
    forward_reads = 0;
    aposteriori_count = 0;
    llr_writes = 0;
    for (int k = 0; k < 456; k++) begin
      written0[k] = 0;
      written1[k] = 0;
    end
    @(negedge clk);
    start = 1'b1;
    running = 1;
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    timeout = 0;
    while (!done && timeout < 20000) begin
      @(negedge clk);
      timeout++;
    end
    if (!done) begin
      fail("no done");
    end
    if (from_trace) begin
      $display("pass of trace iteration %0d units %0d latency %0d bubbles %0d%% refit %0d: %0d cycles",
               iteration, UNITS, latency, bubbles, with_refit, cycle - start_cycle);
    end else begin
      $display("pass seed %0d units %0d latency %0d bubbles %0d%% refit %0d: %0d cycles",
               pass_seed, UNITS, latency, bubbles, with_refit, cycle - start_cycle);
    end
    @(negedge clk);
    running = 0;
    if (forward_writes != 8 * 148 || forward_reads != 8 * 148 || aposteriori_count != 8 * 148) begin
      fail($sformatf("%0d forward writes, %0d reads, %0d a-posteriori values", forward_writes,
                     forward_reads, aposteriori_count));
    end
    for (int k = 0; k < 456; k++) begin
      if (!written0[k]) begin
        fail($sformatf("code bit %0d not written", k));
      end
    end
    repeat (5) @(negedge clk);
  endtask

  // SEQUENCE
  // Random passes by seed 1 to 4: latency from burst_start, percentage of held steps, refit cycles
  localparam int PASS_LATENCY [4] = '{4, 1, 3, 2};
  localparam int PASS_BUBBLES [4] = '{0, 0, 20, 5};
  localparam int PASS_REFIT_WAIT [4] = '{0, 0, 40, 0};

  string trace_folder;
  int    passes = 4;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if ($value$plusargs("trace=%s", trace_folder)) begin
      from_trace = 1;
      load_trace(trace_folder);
      passes = trace_iterations;
    end
    for (int i = 1; i <= passes; i++) begin
      iteration = i;
      if (from_trace) begin
        run_pass(i, 1 + i % 4, (i % 2) * 10, 12, i < trace_iterations);
      end else begin
        run_pass(i, PASS_LATENCY[i - 1], PASS_BUBBLES[i - 1], PASS_REFIT_WAIT[i - 1], i > 2);
      end
    end
    if (taps_held_cycles[0] == 0 || taps_held_cycles[1] == 0) begin
      fail("refit_taps_held never high on both bits");
    end
    if (errors == 0) begin
      $display("DETECTOR UNIT TEST PASS");
    end else begin
      $error("DETECTOR UNIT TEST FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule

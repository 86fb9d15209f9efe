// Unit testbench of the branch-metric unit and the re-estimator against the reference model's traces of one job.
module tjd_bmu_tb #(
  parameter bit HALF_RATE = (tjd_pkg::ACS_UNITS < 16)
);
  import tjd_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ITERATIONS = 4;
  localparam int STEPS = 148;
  localparam int GAMMA_FIELDS = 4;
  localparam int APOST_FIELDS = 5;
  localparam int REFIT_FIELDS = 4;
  localparam int HELD_FIELDS = 6;
  localparam int EXTRINSIC_FIELDS = 8;

  // SETTINGS
  string trace;
  int    iterations;
  int    shift;
  int    ratio;
  int    lag;
  int    stall_percent;
  int    pace;
  int    seed;
  int    turn;
  int    reset_iteration;
  int    reset_cycle;
  int    aborted_steps = 0;
  int    burst_budget;
  bit    verbose;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic               burst_start = 1'b0;
  logic [2:0]         burst_index = 3'd0;
  logic               backward = 1'b0;
  logic               first_iteration = 1'b1;
  logic               refit = 1'b0;
  logic signed [4:0]  scpir_db = 5'sd0;
  logic [3:0]         metric_shift = 4'd0;
  logic [25:0]        training0 = 26'd0;
  logic [25:0]        training1 = 26'd0;
  logic               step_valid;
  logic               step_ready = 1'b0;
  logic [7:0]         step_position;
  logic [639:0]       step_gamma;
  logic signed [7:0]  step_apriori0;
  logic signed [7:0]  step_apriori1;
  logic               step_frame;
  logic [8:0]         step_code_index;
  logic               step_cipher0;
  logic               step_cipher1;
  logic               apost_valid = 1'b0;
  logic [7:0]         apost_position = 8'd0;
  logic signed [10:0] apost0 = 11'sd0;
  logic signed [10:0] apost1 = 11'sd0;
  logic               refit_busy;
  logic [1:0]         refit_taps_held;
  logic               bb_en;
  logic               bb_write;
  logic [8:0]         bb_addr;
  logic [63:0]        bb_wdata;
  logic [63:0]        bb_wmask;
  logic [63:0]        bb_rdata;
  logic               llr_apr0_en;
  logic [8:0]         llr_apr0_addr;
  logic [15:0]        llr_apr0_rdata;
  logic               llr_apr1_en;
  logic [8:0]         llr_apr1_addr;
  logic [15:0]        llr_apr1_rdata;

  tjd_bmu #(.HALF_RATE(HALF_RATE)) dut (.*);

  // MEMORIES
  // Read data comes from the macro's output register and then the wrapper's, so it shows two cycles after the request
  logic [63:0] burst_memory [512];
  logic [15:0] apriori_memory0 [512];
  logic [15:0] apriori_memory1 [512];
  logic [63:0] burst_out;
  logic [15:0] apriori_out0;
  logic [15:0] apriori_out1;

  always @(posedge clk) begin
    if (bb_en && bb_write) begin
      burst_memory[bb_addr] <= (burst_memory[bb_addr] & ~bb_wmask) | (bb_wdata & bb_wmask);
    end else if (bb_en) begin
      burst_out <= burst_memory[bb_addr];
    end
    if (llr_apr0_en) begin
      apriori_out0 <= apriori_memory0[llr_apr0_addr];
    end
    if (llr_apr1_en) begin
      apriori_out1 <= apriori_memory1[llr_apr1_addr];
    end
    bb_rdata <= burst_out;
    llr_apr0_rdata <= apriori_out0;
    llr_apr1_rdata <= apriori_out1;
  end

  // TRACES
  logic [63:0]  input_words [2 * 346];
  logic [639:0] gamma_words [MAX_ITERATIONS * 8 * STEPS * GAMMA_FIELDS];
  logic [10:0]  apost_words [MAX_ITERATIONS * 8 * STEPS * APOST_FIELDS];
  logic [47:0]  refit_words [MAX_ITERATIONS * 8 * REFIT_FIELDS];
  logic [7:0]   held_words [MAX_ITERATIONS * 8 * HELD_FIELDS];
  logic [9:0]   extrinsic_words [MAX_ITERATIONS * 2 * 189 * EXTRINSIC_FIELDS];

  int errors = 0;
  int checked_steps = 0;

  // Code bit of data position j in burst b, by the forward interleaving rule; -1 for the neighbouring frames' bits
  int code_of [8][114];

  function automatic bit key_bit(int user, int burst, int index);
    logic [63:0] word;
    word = burst_memory[64 * burst + 37 + 2 * user + (index >= 64 ? 1 : 0)];
    return word[index % 64];
  endfunction

  function automatic int data_index(int position);
    if (position >= 3 && position <= 59) begin
      return position - 3;
    end
    if (position >= 88 && position <= 144) begin
      return position - 31;
    end
    return -1;
  endfunction

  function automatic int known_value(int user, int position);
    logic [25:0] training;
    training = user == 0 ? training0 : training1;
    if (position >= 61 && position <= 86) begin
      return training[position - 61] ? -127 : 127;
    end
    return 127;
  endfunction

  function automatic int expected_apriori(int user, int burst, int position, bit first);
    int j;
    int k;
    logic [15:0] word;
    logic signed [7:0] value;
    j = data_index(position);
    if (j < 0) begin
      return known_value(user, position);
    end
    k = code_of[burst][j];
    if (first || k < 0 || k >= 378) begin
      return 0;
    end
    word = user == 0 ? apriori_memory0[k / 2] : apriori_memory1[k / 2];
    value = (k % 2 == 1) ? word[15:8] : word[7:0];
    return key_bit(user, burst, j) ? -int'(value) : int'(value);
  endfunction

  // DETECTOR SIDE
  // Inputs change at the falling edge; a step is taken at the rising edge after a falling edge that saw valid and ready
  int pass_iteration;
  bit pass_first;
  bit pass_running = 1'b0;
  int recursion;              // 0 to 15: burst recursion / 2, backward when odd
  int steps_taken;
  int expected_position;
  bit start_request = 1'b0;
  int quiet = 0;
  int apost_due [$];
  int apost_record [$];
  int cycle = 0;
  int last_step_cycle = 0;
  int longest_turn = 0;

  function automatic void check_step(int burst, bit reverse);
    int record;
    int j;
    int k;
    record = ((pass_iteration - 1) * 8 + burst) * STEPS + expected_position;
    if (int'(step_position) != expected_position) begin
      $error("iteration %0d burst %0d: position %0d, expected %0d", pass_iteration, burst, step_position,
             expected_position);
      errors++;
    end
    if (gamma_words[GAMMA_FIELDS * record + 3] != step_gamma) begin
      for (int h = 0; h < 64; h++) begin
        if (gamma_words[GAMMA_FIELDS * record + 3][10 * h +: 10] != step_gamma[10 * h +: 10]) begin
          $error("iteration %0d burst %0d n %0d %s: g(%0d) is %0d, expected %0d", pass_iteration, burst,
                 expected_position, reverse ? "backward" : "forward", h, $signed(step_gamma[10 * h +: 10]),
                 $signed(gamma_words[GAMMA_FIELDS * record + 3][10 * h +: 10]));
          break;
        end
      end
      errors++;
    end
    if (int'(step_apriori0) != expected_apriori(0, burst, expected_position, pass_first)
        || int'(step_apriori1) != expected_apriori(1, burst, expected_position, pass_first)) begin
      $error("iteration %0d burst %0d n %0d: a-priori values %0d %0d, expected %0d %0d", pass_iteration, burst,
             expected_position, step_apriori0, step_apriori1, expected_apriori(0, burst, expected_position, pass_first),
             expected_apriori(1, burst, expected_position, pass_first));
      errors++;
    end
    j = data_index(expected_position);
    k = j >= 0 ? code_of[burst][j] : -1;
    if (step_frame != (k >= 0) || (k >= 0 && (int'(step_code_index) != k || step_cipher0 != key_bit(0, burst, j)
        || step_cipher1 != key_bit(1, burst, j)))) begin
      $error("iteration %0d burst %0d n %0d: frame %0d code %0d ciphers %0d %0d, expected code %0d", pass_iteration,
             burst, expected_position, step_frame, step_code_index, step_cipher0, step_cipher1, k);
      errors++;
    end
    if (reverse) begin
      apost_due.push_back(cycle + lag);
      apost_record.push_back(record);
    end
  endfunction

  always @(negedge clk) begin
    int burst;
    bit reverse;
    cycle++;
    burst = recursion / 2;
    reverse = recursion % 2 == 1;

    // A-posteriori values of the backward pass, some cycles after each step
    apost_valid = 1'b0;
    if (apost_due.size() != 0 && apost_due[0] <= cycle) begin
      int record;
      int position;
      int source;
      record = apost_record.pop_front();
      void'(apost_due.pop_front());
      position = record % STEPS;
      source = APOST_FIELDS * (record - position + (STEPS - 1 - position));
      apost_valid = 1'b1;
      apost_position = 8'(position);
      apost0 = $signed(apost_words[source + 3]);
      apost1 = $signed(apost_words[source + 4]);
      if (int'(apost_words[source + 2]) != position) begin
        $error("apost trace out of order at record %0d", record);
        errors++;
      end
    end

    // Steps: ready is decided first, and the step is taken at the next rising edge
    burst_start = 1'b0;
    if (start_request) begin
      start_request = 1'b0;
      burst_start = 1'b1;
      burst_index = 3'(burst);
      backward = reverse;
      quiet = turn;
    end
    step_ready = pass_running && !burst_start && quiet == 0 && ($urandom % 100) >= stall_percent
                 && cycle - last_step_cycle >= pace;
    if (quiet > 0 && !burst_start) begin
      quiet--;
    end
    if (step_valid && step_ready) begin
      if (steps_taken == 0 && cycle - last_step_cycle > longest_turn && recursion != 0) begin
        longest_turn = cycle - last_step_cycle;
      end
      if (steps_taken == 0 && verbose) begin
        $display("iteration %0d burst %0d %s: %0d cycles since the last step", pass_iteration, burst,
                 reverse ? "backward" : "forward", cycle - last_step_cycle);
      end
      check_step(burst, reverse);
      checked_steps++;
      steps_taken++;
      last_step_cycle = cycle;
      expected_position = reverse ? expected_position - 1 : expected_position + 1;
      if (steps_taken == STEPS) begin
        steps_taken = 0;
        recursion++;
        expected_position = recursion % 2 == 1 ? STEPS - 1 : 0;
        if (recursion == 16) begin
          pass_running = 1'b0;
        end else begin
          start_request = 1'b1;
        end
      end
    end
  end

  // Tap words may only go to words 43 and 44 of a slot, in a refit pass
  always @(posedge clk) begin
    if (bb_en && bb_write && (bb_addr[5:0] != 6'd43 && bb_addr[5:0] != 6'd44 || !refit)) begin
      $error("write to burst buffer word %0d", bb_addr);
      errors++;
    end
    if (bb_en && !bb_write && bb_addr[5:0] > 6'd44) begin
      $error("read of burst buffer word %0d", bb_addr);
      errors++;
    end
  end

  // A burst's taps held bits are collected up to its second tap word and compared with the trace there
  logic [1:0] held_since_write = 2'b00;
  int         held_checks = 0;
  int         held_bursts [2] = '{0, 0};

  always @(posedge clk) begin
    logic [1:0] held;
    int         base;
    held = held_since_write | refit_taps_held;
    if (!rst_n) begin
      held_since_write <= 2'b00;
    end else if (bb_en && bb_write && bb_addr[5:0] == 6'd44) begin
      base = HELD_FIELDS * ((pass_iteration - 1) * 8 + int'(bb_addr[8:6]));
      if (int'(held_words[base]) != pass_iteration || int'(held_words[base + 1]) != int'(bb_addr[8:6])) begin
        $error("refit_held trace out of order at iteration %0d burst %0d", pass_iteration, bb_addr[8:6]);
        errors++;
      end
      if (held != {held_words[base + 5][0], held_words[base + 4][0]}) begin
        $error("iteration %0d burst %0d: taps held %b, expected %b%b", pass_iteration, bb_addr[8:6], held,
               held_words[base + 5][0], held_words[base + 4][0]);
        errors++;
      end
      held_checks++;
      held_bursts[0] += int'(held[0]);
      held_bursts[1] += int'(held[1]);
      held_since_write <= 2'b00;
    end else begin
      held_since_write <= held;
    end
  end

  initial begin
    int pass_cycles;
    int longest_pass = 0;

    if (!$value$plusargs("trace=%s", trace)) begin
      trace = "build/bmu/trace/default";
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 4;
    end
    if (!$value$plusargs("shift=%d", shift)) begin
      shift = 5;
    end
    if (!$value$plusargs("ratio=%d", ratio)) begin
      ratio = 0;
    end
    if (!$value$plusargs("lag=%d", lag)) begin
      lag = 6;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("pace=%d", pace)) begin
      pace = 1;
    end
    if (!$value$plusargs("reset_iteration=%d", reset_iteration)) begin
      reset_iteration = 0;
    end
    if (!$value$plusargs("reset_cycle=%d", reset_cycle)) begin
      reset_cycle = 0;
    end
    if (!$value$plusargs("burst_budget=%d", burst_budget)) begin
      burst_budget = 0;
    end
    if (!$value$plusargs("turn=%d", turn)) begin
      turn = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    $readmemh({trace, "/input.hex"}, input_words);
    $readmemh({trace, "/gamma.hex"}, gamma_words);
    $readmemh({trace, "/apost.hex"}, apost_words);
    $readmemh({trace, "/refit_taps.hex"}, refit_words);
    $readmemh({trace, "/refit_held.hex"}, held_words);
    $readmemh({trace, "/dec_ext.hex"}, extrinsic_words);

    // Job in the burst buffer, and garbage wherever the unit must not look
    for (int w = 0; w < 512; w++) begin
      burst_memory[w] = {$urandom, $urandom};
      apriori_memory0[w] = 16'($urandom);
      apriori_memory1[w] = 16'($urandom);
    end
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < BURST_BEATS; i++) begin
        burst_memory[64 * b + i] = input_words[2 * (2 + BURST_BEATS * b + i)];
      end
    end
    training0 = input_words[2][25:0];
    training1 = input_words[2][51:26];
    scpir_db = 5'(ratio);
    metric_shift = 4'(shift);

    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 114; j++) begin
        code_of[b][j] = -1;
      end
    end
    for (int k = 0; k < 456; k++) begin
      code_of[k % 8][2 * ((49 * k) % 57) + (k % 8) / 4] = k;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int iteration = 1; iteration <= iterations; iteration++) begin
      // Decoder extrinsic values of the previous iteration become the a-priori values
      if (iteration > 1) begin
        for (int r = 0; r < 2 * 189; r++) begin
          int base;
          base = EXTRINSIC_FIELDS * ((iteration - 2) * 2 * 189 + r);
          if (int'(extrinsic_words[base]) != iteration - 1) begin
            $fatal(1, "decoder trace out of order");
          end
          if (extrinsic_words[base + 1] == 10'd0) begin
            apriori_memory0[extrinsic_words[base + 2]] = {extrinsic_words[base + 6][7:0], extrinsic_words[base + 5][7:0]};
          end else begin
            apriori_memory1[extrinsic_words[base + 2]] = {extrinsic_words[base + 6][7:0], extrinsic_words[base + 5][7:0]};
          end
        end
      end
      @(negedge clk);
      pass_iteration = iteration;
      pass_first = iteration == 1;
      first_iteration = iteration == 1;
      refit = iteration < iterations;
      pass_cycles = cycle;
      recursion = 0;
      steps_taken = 0;
      expected_position = 0;
      start_request = 1'b1;
      pass_running = 1'b1;
      while (pass_running || refit_busy || apost_due.size() != 0) begin
        @(negedge clk);
        // A reset in mid-pass, after which the whole pass runs again from its first burst
        if (iteration == reset_iteration && cycle - pass_cycles == reset_cycle) begin
          rst_n = 1'b0;
          pass_running = 1'b0;
          start_request = 1'b0;
          apost_due.delete();
          apost_record.delete();
          aborted_steps = checked_steps - (iteration - 1) * 8 * 2 * STEPS;
          repeat (3) @(negedge clk);
          rst_n = 1'b1;
          repeat (2) @(negedge clk);
          $display("iteration %0d: reset after %0d steps, pass restarted", iteration, aborted_steps);
          recursion = 0;
          steps_taken = 0;
          expected_position = 0;
          start_request = 1'b1;
          pass_running = 1'b1;
        end
      end
      pass_cycles = cycle - pass_cycles;
      if (pass_cycles > longest_pass) begin
        longest_pass = pass_cycles;
      end
      $display("iteration %0d: %0d cycles", iteration, pass_cycles);
      if ((held_since_write | refit_taps_held) != 2'b00) begin
        $error("iteration %0d: taps held %b after the last tap word", iteration, held_since_write | refit_taps_held);
        errors++;
      end
      // A pass without set-up or refit must keep the burst budget of the unit plan
      if (burst_budget > 0 && iteration > 1 && iteration == iterations && pass_cycles > 8 * burst_budget) begin
        $error("iteration %0d took %0d cycles, over 8 bursts of %0d", iteration, pass_cycles, burst_budget);
        errors++;
      end

      if (iteration < iterations) begin
        for (int b = 0; b < 8; b++) begin
          int base;
          base = REFIT_FIELDS * ((iteration - 1) * 8 + b);
          if (burst_memory[64 * b + 43][47:0] != refit_words[base + 2]
              || burst_memory[64 * b + 44][47:0] != refit_words[base + 3]) begin
            $error("iteration %0d burst %0d: refitted taps %h %h, expected %h %h", iteration, b,
                   burst_memory[64 * b + 43][47:0], burst_memory[64 * b + 44][47:0], refit_words[base + 2],
                   refit_words[base + 3]);
            errors++;
          end
        end
      end
    end

    $display("steps checked %0d, longest turnaround %0d cycles, longest pass %0d cycles", checked_steps,
             longest_turn, longest_pass);
    $display("taps held checked for %0d bursts, user 0 held in %0d, user 1 in %0d", held_checks, held_bursts[0],
             held_bursts[1]);
    if (held_checks < 8 * (iterations - 1)) begin
      $error("taps held checked for %0d bursts, expected at least %0d", held_checks, 8 * (iterations - 1));
      errors++;
    end
    if (errors == 0 && checked_steps == iterations * 8 * 2 * STEPS + aborted_steps) begin
      $display("BMU PASS");
    end else begin
      $display("BMU FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BMU FAIL: watchdog");
    $finish;
  end

endmodule

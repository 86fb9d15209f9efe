// Unit testbench of the decoder against a direct model of the decoder arithmetic.

module tjd_decoder_tb;

  localparam int STEPS = 189;
  localparam int PASS_LIMIT = 470;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // DUT PORTS
  logic        start;
  logic        last_iteration;
  logic        done;
  logic        llr_det_en;
  logic [8:0]  llr_det_addr;
  logic [15:0] llr_det_rdata;
  logic        llr_apr_en;
  logic [8:0]  llr_apr_addr;
  logic [15:0] llr_apr_wdata;
  logic [15:0] llr_apr_wmask;
  logic        win0_en;
  logic        win0_write;
  logic [5:0]  win0_addr;
  logic [63:0] win0_wdata;
  logic [63:0] win0_wmask;
  logic [63:0] win0_rdata;
  logic        win1_en;
  logic        win1_write;
  logic [5:0]  win1_addr;
  logic [63:0] win1_wdata;
  logic [63:0] win1_wmask;
  logic [63:0] win1_rdata;
  logic        decision_valid;
  logic [1:0]  decision_index;
  logic [63:0] decision_word;
  logic        decision_ready;
  logic [8:0]  error_count;

  tjd_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .last_iteration (last_iteration),
    .done           (done),
    .llr_det_en     (llr_det_en),
    .llr_det_addr   (llr_det_addr),
    .llr_det_rdata  (llr_det_rdata),
    .llr_apr_en     (llr_apr_en),
    .llr_apr_addr   (llr_apr_addr),
    .llr_apr_wdata  (llr_apr_wdata),
    .llr_apr_wmask  (llr_apr_wmask),
    .win0_en        (win0_en),
    .win0_write     (win0_write),
    .win0_addr      (win0_addr),
    .win0_wdata     (win0_wdata),
    .win0_wmask     (win0_wmask),
    .win0_rdata     (win0_rdata),
    .win1_en        (win1_en),
    .win1_write     (win1_write),
    .win1_addr      (win1_addr),
    .win1_wdata     (win1_wdata),
    .win1_wmask     (win1_wmask),
    .win1_rdata     (win1_rdata),
    .decision_valid (decision_valid),
    .decision_index (decision_index),
    .decision_word  (decision_word),
    .decision_ready (decision_ready),
    .error_count    (error_count)
  );

  // MEMORIES
  // Each read shows its data two cycles after the request and holds it until the next read.
  logic [15:0] llr_det_mem [512];
  logic [63:0] win0_mem [64];
  logic [63:0] win1_mem [64];
  logic [15:0] llr_det_out;
  logic [63:0] win0_out;
  logic [63:0] win1_out;
  logic        llr_det_read;
  logic        win_read;

  always_ff @(posedge clk) begin
    llr_det_read <= llr_det_en;
    if (llr_det_en) begin
      llr_det_out <= llr_det_mem[llr_det_addr];
    end
    if (llr_det_read) begin
      llr_det_rdata <= llr_det_out;
    end
  end

  always @(posedge clk) begin
    win_read <= win0_en && !win0_write;
    if (win0_en && win0_write) begin
      win0_mem[win0_addr] <= (win0_mem[win0_addr] & ~win0_wmask) | (win0_wdata & win0_wmask);
    end else if (win0_en) begin
      win0_out <= win0_mem[win0_addr];
    end
    if (win1_en && win1_write) begin
      win1_mem[win1_addr] <= (win1_mem[win1_addr] & ~win1_wmask) | (win1_wdata & win1_wmask);
    end else if (win1_en) begin
      win1_out <= win1_mem[win1_addr];
    end
    if (win_read) begin
      win0_rdata <= win0_out;
      win1_rdata <= win1_out;
    end
  end

  // REFERENCE MODEL
  int failures;
  int llr0 [STEPS];
  int llr1 [STEPS];
  int arel [STEPS][16];                  // metric entering step k, stored at k mod 64
  int expected_extrinsic [STEPS];        // E1 << 8 | E0, as written
  int expected_decision [STEPS];
  int expected_errors;

  function automatic int wrap(input int value);
    return value & 8191;
  endfunction

  function automatic int modular_max(input int first, input int second);
    int difference;
    difference = (second - first) & 8191;
    return (difference >= 1 && difference <= 4095) ? second : first;
  endfunction

  function automatic int sat8(input int value);
    return (value > 127) ? 127 : ((value < -127) ? -127 : value);
  endfunction

  function automatic int branch(input int from_state, input int to_state, input int k);
    int c0;
    int c1;
    c0 = ((to_state >> 3) ^ to_state ^ from_state) & 1;
    c1 = ((to_state >> 3) ^ (to_state >> 2) ^ to_state ^ from_state) & 1;
    return (c0 ? -llr0[k] : llr0[k]) + (c1 ? -llr1[k] : llr1[k]);
  endfunction

  function automatic void model_pass();
    int alpha [16];
    int next [16];
    int beta [16];
    int brel [16];
    int best;
    int code_least [2][2];
    int input_least [2];
    int posterior0;
    int posterior1;
    int first_step;
    int last_step;
    int acquisition;

    // continuous forward recursion
    for (int t = 0; t < 16; t++) begin
      alpha[t] = (t == 0) ? 0 : wrap(-1024);
    end
    for (int k = 0; k < STEPS; k++) begin
      best = alpha[0];
      for (int t = 1; t < 16; t++) begin
        best = modular_max(best, alpha[t]);
      end
      for (int t = 0; t < 16; t++) begin
        arel[k][t] = (wrap(best - alpha[t]) > 255) ? 255 : wrap(best - alpha[t]);
        if (wrap(best - alpha[t]) > 4095) begin
          $error("forward metric spread of 4096 or more at step %0d", k);
          failures++;
        end
      end
      for (int t = 0; t < 16; t++) begin
        int q0;
        int q1;
        q0 = 2 * (t % 8);
        q1 = q0 + 1;
        next[t] = modular_max(wrap(alpha[q0] + branch(q0, t, k)), wrap(alpha[q1] + branch(q1, t, k)));
      end
      alpha = next;
    end

    // windows, each with its backward recursion and outputs
    expected_errors = 0;
    for (int w = 0; w < 3; w++) begin
      first_step = 64 * w;
      last_step = (w == 2) ? STEPS - 1 : 64 * w + 63;
      for (int t = 0; t < 16; t++) begin
        beta[t] = (w == 2 && t != 0) ? wrap(-1024) : 0;
      end
      acquisition = (w == 2) ? last_step : 64 * w + 95;
      for (int k = acquisition; k >= first_step; k--) begin
        if (k <= last_step) begin
          best = beta[0];
          for (int t = 1; t < 16; t++) begin
            best = modular_max(best, beta[t]);
          end
          for (int t = 0; t < 16; t++) begin
            brel[t] = (wrap(best - beta[t]) > 255) ? 255 : wrap(best - beta[t]);
            if (wrap(best - beta[t]) > 4095) begin
              $error("backward metric spread of 4096 or more at step %0d", k);
              failures++;
            end
          end
          code_least = '{'{100000, 100000}, '{100000, 100000}};
          input_least = '{100000, 100000};
          for (int q = 0; q < 16; q++) begin
            for (int u = 0; u < 2; u++) begin
              int t;
              int c0;
              int c1;
              int cost;
              t = 8 * u + q / 2;
              c0 = (u ^ t ^ q) & 1;
              c1 = (u ^ (t >> 2) ^ t ^ q) & 1;
              cost = arel[k][q] + brel[t] - branch(q, t, k);
              if (cost < code_least[c0][c1]) begin
                code_least[c0][c1] = cost;
              end
              if (cost < input_least[u]) begin
                input_least[u] = cost;
              end
            end
          end
          posterior0 = ((code_least[1][0] < code_least[1][1] ? code_least[1][0] : code_least[1][1])
                      - (code_least[0][0] < code_least[0][1] ? code_least[0][0] : code_least[0][1])) >>> 1;
          posterior1 = ((code_least[0][1] < code_least[1][1] ? code_least[0][1] : code_least[1][1])
                      - (code_least[0][0] < code_least[1][0] ? code_least[0][0] : code_least[1][0])) >>> 1;
          expected_decision[k] = (input_least[0] > input_least[1]) ? 1 : 0;
          expected_extrinsic[k] = ((sat8(posterior1 - llr1[k]) & 255) << 8) | (sat8(posterior0 - llr0[k]) & 255);
          expected_errors += ((posterior0 < 0) != (llr0[k] < 0)) ? 1 : 0;
          expected_errors += ((posterior1 < 0) != (llr1[k] < 0)) ? 1 : 0;
        end
        for (int q = 0; q < 16; q++) begin
          int t0;
          int t1;
          t0 = q / 2;
          t1 = 8 + q / 2;
          next[q] = modular_max(wrap(beta[t0] + branch(q, t0, k)), wrap(beta[t1] + branch(q, t1, k)));
        end
        beta = next;
      end
    end
  endfunction

  // STIMULUS
  int seed_value;
  int ready_percent;
  bit stalls;
  bit start_now;
  int pass_count;
  int apr_written [STEPS];
  int forward_writes;
  int decisions_taken;
  logic [63:0] decision_expected [3];

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Frame kinds: 0 random values, 1 noisy codeword, 2 clean codeword at full scale, 3 all zero,
  // 4 random signs at full scale, 5 full-scale codeword from and to random states, which tests the start metrics
  function automatic void make_frame(input int kind);
    int message [STEPS + 4];
    int amplitude;
    int noise;
    for (int i = 0; i < STEPS + 4; i++) begin
      message[i] = 0;
    end
    for (int k = 0; k < STEPS - 4; k++) begin
      message[k + 4] = $urandom % 2;
    end
    if (kind == 5) begin
      for (int i = 0; i < 4; i++) begin
        message[i] = $urandom % 2;
        message[STEPS + i] = $urandom % 2;
      end
    end
    amplitude = (kind == 2 || kind == 5) ? 127 : random_range(10, 60);
    noise = (kind == 2) ? 0 : ((kind == 5) ? 20 : random_range(5, 90));
    for (int k = 0; k < STEPS; k++) begin
      int u;
      int c0;
      int c1;
      u = message[k + 4];
      c0 = u ^ message[k + 1] ^ message[k];
      c1 = u ^ message[k + 3] ^ message[k + 1] ^ message[k];
      case (kind)
        0: begin
          llr0[k] = random_range(-127, 127);
          llr1[k] = random_range(-127, 127);
        end
        3: begin
          llr0[k] = 0;
          llr1[k] = 0;
        end
        4: begin
          llr0[k] = ($urandom % 2) ? 127 : -127;
          llr1[k] = ($urandom % 2) ? 127 : -127;
        end
        default: begin
          llr0[k] = sat8((c0 ? -amplitude : amplitude) + random_range(-noise, noise));
          llr1[k] = sat8((c1 ? -amplitude : amplitude) + random_range(-noise, noise));
        end
      endcase
    end
  endfunction

  task automatic random_pass(input int kind, input bit last);
    make_frame(kind);
    load_frame();
    model_pass();
    expect_model_decisions();
    run_pass(last);
  endtask

  function automatic void check_quiet(input string when);
    if (llr_det_en !== 1'b0 || llr_apr_en !== 1'b0 || win0_en !== 1'b0 || win1_en !== 1'b0 || done !== 1'b0
        || decision_valid !== 1'b0 || error_count !== 9'd0) begin
      $error("requests, done, decision or error count not clear %s", when);
      failures++;
    end
  endfunction

  // A reset inside a pass must leave every request low, and the next pass starts in the first
  // cycle after the reset ends.
  task automatic reset_in_pass(input bit last);
    make_frame(1);
    load_frame();
    model_pass();
    expect_model_decisions();
    clear_counts();
    @(negedge clk);
    last_iteration = last;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (random_range(1, 460)) @(negedge clk);
    rst_n = 1'b0;
    #1;
    check_quiet("in reset");
    repeat (2) @(negedge clk);
    check_quiet("in reset");
    rst_n = 1'b1;
    start_now = 1'b1;
    run_pass(last);
    repeat (20) @(negedge clk);
    if (llr_det_en !== 1'b0 || llr_apr_en !== 1'b0 || win0_en !== 1'b0 || done !== 1'b0 || decision_valid !== 1'b0) begin
      $error("requests while idle");
      failures++;
    end
  endtask

  // MODEL TRACES
  // Inputs come from the detector's LLR writes of each iteration, and the expected values
  // from the reference model's decoder records of the same job.
  int trace_llr [4][2][456];
  logic [127:0] trace_arel [4][2][STEPS];
  logic [15:0] trace_extrinsic [4][2][STEPS];
  logic [63:0] trace_decisions [2][3];
  int trace_errors [2];
  int trace_iterations;

  function automatic int open_trace(input string folder, input string name);
    int handle;
    string columns;
    handle = $fopen({folder, "/", name, ".hex"}, "r");
    if (handle == 0) begin
      $fatal(1, "no trace %s/%s.hex", folder, name);
    end
    void'($fgets(columns, handle));
    return handle;
  endfunction

  task automatic read_trace(input string folder);
    int handle;
    int iteration;
    int user;
    int index;
    int value;
    int records;
    logic [127:0] wide;
    logic [9:0] posterior0;
    logic [9:0] posterior1;
    logic [7:0] extrinsic0;
    logic [7:0] extrinsic1;
    int decision;

    trace_iterations = 0;
    records = 0;
    handle = open_trace(folder, "det_llr");
    while ($fscanf(handle, "%h %h %h %h", iteration, user, index, value) == 4) begin
      trace_llr[iteration - 1][user][index] = (value > 127) ? value - 256 : value;
      trace_iterations = (iteration > trace_iterations) ? iteration : trace_iterations;
      records++;
    end
    $fclose(handle);
    if (records != trace_iterations * 2 * 456) begin
      $fatal(1, "det_llr holds %0d records for %0d iterations", records, trace_iterations);
    end

    records = 0;
    handle = open_trace(folder, "dec_arel");
    while ($fscanf(handle, "%h %h %h %h", iteration, user, index, wide) == 4) begin
      trace_arel[iteration - 1][user][index] = wide;
      records++;
    end
    $fclose(handle);
    if (records != trace_iterations * 2 * STEPS) begin
      $fatal(1, "dec_arel holds %0d records", records);
    end

    records = 0;
    handle = open_trace(folder, "dec_ext");
    while ($fscanf(handle, "%h %h %h %h %h %h %h %h", iteration, user, index, posterior0, posterior1,
                   extrinsic0, extrinsic1, decision) == 8) begin
      trace_extrinsic[iteration - 1][user][index] = {extrinsic1, extrinsic0};
      records++;
    end
    $fclose(handle);
    if (records != trace_iterations * 2 * STEPS) begin
      $fatal(1, "dec_ext holds %0d records", records);
    end

    records = 0;
    handle = open_trace(folder, "decisions");
    while ($fscanf(handle, "%h %h %h", user, index, wide) == 3) begin
      trace_decisions[user][index] = wide[63:0];
      records++;
    end
    $fclose(handle);
    handle = open_trace(folder, "errors");
    while ($fscanf(handle, "%h %h", user, value) == 2) begin
      trace_errors[user] = value;
      records++;
    end
    $fclose(handle);
    if (records != 8) begin
      $fatal(1, "decisions and errors hold %0d records", records);
    end
  endtask

  // The direct model must agree with the trace before the trace's values stand as expected.
  task automatic trace_pass(input int iteration, input int user);
    bit last;
    last = (iteration == trace_iterations);
    for (int k = 0; k < STEPS; k++) begin
      llr0[k] = trace_llr[iteration - 1][user][2 * k];
      llr1[k] = trace_llr[iteration - 1][user][2 * k + 1];
    end
    load_frame();
    model_pass();
    expect_model_decisions();
    for (int k = 0; k < STEPS; k++) begin
      for (int t = 0; t < 16; t++) begin
        if (8'(arel[k][t]) !== trace_arel[iteration - 1][user][k][8 * t +: 8]) begin
          $error("model and trace differ: iteration %0d user %0d arel(%0d, %0d)", iteration, user, k - 1, t);
          failures++;
        end
        arel[k][t] = int'(trace_arel[iteration - 1][user][k][8 * t +: 8]);
      end
      if (16'(expected_extrinsic[k]) !== trace_extrinsic[iteration - 1][user][k]) begin
        $error("model and trace differ: iteration %0d user %0d extrinsic at step %0d", iteration, user, k);
        failures++;
      end
      expected_extrinsic[k] = int'(trace_extrinsic[iteration - 1][user][k]);
    end
    if (last) begin
      for (int w = 0; w < 3; w++) begin
        if (decision_expected[w] !== trace_decisions[user][w]) begin
          $error("model and trace differ: user %0d decisions of window %0d", user, w);
          failures++;
        end
        decision_expected[w] = trace_decisions[user][w];
      end
      if (expected_errors != trace_errors[user]) begin
        $error("model and trace differ: user %0d error count", user);
        failures++;
      end
      expected_errors = trace_errors[user];
    end
    run_pass(last);
  endtask

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      if (llr_det_en && llr_det_addr >= 9'(STEPS)) begin
        $error("detector store read at %0d", llr_det_addr);
        failures++;
      end
      if (win0_en !== win1_en || win0_write !== win1_write || win0_addr !== win1_addr) begin
        $error("window stores requested apart");
        failures++;
      end
      if (win0_en && win0_write) begin
        for (int t = 0; t < 16; t++) begin
          logic [7:0] stored;
          stored = (t < 8) ? win0_wdata[8 * t +: 8] : win1_wdata[8 * (t - 8) +: 8];
          if (forward_writes >= STEPS || win0_addr !== 6'(forward_writes % 64)
              || stored !== 8'(arel[forward_writes][t])) begin
            $error("forward write %0d: address %0d, state %0d holds %0d, expected %0d", forward_writes,
                   win0_addr, t, stored, (forward_writes < STEPS) ? arel[forward_writes][t] : -1);
            failures++;
            break;
          end
        end
        if (win0_wmask !== '1 || win1_wmask !== '1) begin
          $error("window write with a partial mask");
          failures++;
        end
        forward_writes++;
      end
      if (llr_apr_en) begin
        if (llr_apr_addr >= 9'(STEPS)) begin
          $error("a-priori write at %0d", llr_apr_addr);
          failures++;
        end else begin
          if (apr_written[llr_apr_addr] != 0) begin
            $error("a-priori word %0d written twice", llr_apr_addr);
            failures++;
          end
          apr_written[llr_apr_addr]++;
          if (llr_apr_wmask !== 16'hFFFF || llr_apr_wdata !== 16'(expected_extrinsic[llr_apr_addr])) begin
            $error("step %0d: extrinsic %04h, expected %04h", llr_apr_addr, llr_apr_wdata,
                   expected_extrinsic[llr_apr_addr]);
            failures++;
          end
        end
      end
      if (decision_valid && decision_ready) begin
        if (!last_iteration || decision_index != 2'(decisions_taken) || decisions_taken > 2) begin
          $error("decision word %0d out of order", decision_index);
          failures++;
        end else if (decision_word !== decision_expected[decisions_taken]) begin
          $error("window %0d: decisions %016h, expected %016h", decision_index, decision_word,
                 decision_expected[decisions_taken]);
          failures++;
        end
        decisions_taken++;
      end
    end
  end

  // Ready stays low for long stretches now and then, so a pass must wait for its decision word.
  always @(posedge clk) begin
    if (stalls && $urandom % 100 < 3) begin
      decision_ready <= 1'b0;
      repeat (random_range(20, 200)) @(posedge clk);
    end else begin
      decision_ready <= ($urandom % 100) < ready_percent;
    end
  end

  function automatic void load_frame();
    for (int a = 0; a < 512; a++) begin
      llr_det_mem[a] = 16'($urandom);
    end
    for (int k = 0; k < STEPS; k++) begin
      llr_det_mem[k] = {8'(llr1[k]), 8'(llr0[k])};
    end
  endfunction

  function automatic void expect_model_decisions();
    for (int w = 0; w < 3; w++) begin
      decision_expected[w] = '0;
      for (int i = 0; i < 64 && 64 * w + i < STEPS; i++) begin
        decision_expected[w][i] = expected_decision[64 * w + i][0];
      end
    end
  endfunction

  function automatic void clear_counts();
    for (int k = 0; k < STEPS; k++) begin
      apr_written[k] = 0;
    end
    forward_writes = 0;
    decisions_taken = 0;
  endfunction

  task automatic run_pass(input bit last);
    int cycles;
    clear_counts();
    for (int a = 0; a < 64; a++) begin
      win0_mem[a] = {$urandom, $urandom};
      win1_mem[a] = {$urandom, $urandom};
    end

    if (!start_now) begin
      @(negedge clk);
    end
    start_now = 1'b0;
    last_iteration = last;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 4 * PASS_LIMIT + 1000) begin
      if (decision_valid && !last) begin
        $error("decision word outside the last iteration");
        failures++;
      end
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $error("pass %0d: no done", pass_count);
      failures++;
    end
    @(negedge clk);
    if (done) begin
      $error("done is longer than one cycle");
      failures++;
    end

    for (int k = 0; k < STEPS; k++) begin
      if (apr_written[k] != 1) begin
        $error("a-priori word %0d written %0d times", k, apr_written[k]);
        failures++;
      end
    end
    if (forward_writes != STEPS) begin
      $error("%0d forward writes", forward_writes);
      failures++;
    end
    if (last && decisions_taken != 3) begin
      $error("%0d decision words taken", decisions_taken);
      failures++;
    end
    if (error_count !== 9'(expected_errors)) begin
      $error("error count %0d, expected %0d", error_count, expected_errors);
      failures++;
    end
    $display("pass %0d last %0d: %0d cycles, error count %0d", pass_count, last, cycles,
             error_count);
    if ((!last || !stalls) && cycles > PASS_LIMIT) begin
      $error("pass of %0d cycles, budget %0d", cycles, PASS_LIMIT);
      failures++;
    end
    pass_count++;
    repeat (random_range(0, 5)) @(negedge clk);
  endtask

  initial begin
    int passes;
    string trace_folder;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 12;
    end
    void'($urandom(seed_value));
    ready_percent = 100;
    stalls = 1'b0;
    start_now = 1'b0;
    failures = 0;
    pass_count = 0;
    start = 1'b0;
    last_iteration = 1'b0;
    decision_ready = 1'b1;
    // reset before the first clock edge
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if ($value$plusargs("trace=%s", trace_folder)) begin
      read_trace(trace_folder);
      for (int iteration = 1; iteration <= trace_iterations; iteration++) begin
        for (int user = 0; user < 2; user++) begin
          trace_pass(iteration, user);
        end
      end
    end else begin
      // fixed cases first, then random ones with a slower consumer
      random_pass(2, 1'b1);
      random_pass(3, 1'b1);
      random_pass(4, 1'b0);
      random_pass(1, 1'b1);
      random_pass(5, 1'b1);
      reset_in_pass(1'b1);
      ready_percent = 30;
      stalls = 1'b1;
      for (int i = 5; i < passes; i++) begin
        random_pass(random_range(0, 5), ($urandom % 2) == 1);
      end
    end

    if (failures == 0) begin
      $display("DECODER PASS (%0d passes)", pass_count);
    end else begin
      $display("DECODER FAIL (%0d failures)", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $error("watchdog");
    $finish;
  end

endmodule

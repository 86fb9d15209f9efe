// Unit testbench of the sequencer and the top's wiring, with stand-in units behind the real SRAM wrappers.
`timescale 1ns / 1ps

module tb_sequencer;
  import tjd_pkg::*;

  localparam int MAX_JOBS = 40;
  localparam int DATA_WORDS = JOB_BEATS - 1;
  localparam int RESULT_BEATS_STANDIN = 26;
  localparam int LLR_WORDS = 228;

  // TEST SELECTION
  string       test_name;
  int unsigned seed;
  int unsigned job_count;
  int unsigned valid_gap_pct;
  int unsigned ready_gap_pct;

  logic        clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [127:0] fe_bus_in;
  logic [127:0] fe_bus_out;
  logic [9:0]  scan_out;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  marengo_tjd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_clk        (fe_clk),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .fe_bus_in     (fe_bus_in),
    .fe_bus_out    (fe_bus_out),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always #5 clk = ~clk;
  always #4.8 fe_clk = ~fe_clk;

  // JOBS AND THEIR EXPECTED RESULTS
  logic [15:0]       job_tag [MAX_JOBS];
  logic [2:0]        job_iterations [MAX_JOBS];
  logic signed [4:0] job_scpir [MAX_JOBS];
  logic [3:0]        job_shift [MAX_JOBS];
  logic [7:0]        job_flags [MAX_JOBS];
  logic [25:0]       job_training [MAX_JOBS];
  logic [63:0]       job_data [MAX_JOBS][DATA_WORDS];
  logic [31:0]       job_result [MAX_JOBS][RESULT_BEATS_STANDIN];

  function automatic logic [63:0] header_beat(int job);
    return {job_tag[job], job_iterations[job], job_scpir[job], job_shift[job], job_flags[job], 2'd0, job_training[job]};
  endfunction

  // The stand-ins' arithmetic, followed through every iteration of one job
  function automatic void predict(int job);
    logic [63:0] tap_word;
    logic [63:0] seed_word;
    logic [15:0] key;
    logic [15:0] apriori0;
    logic [15:0] apriori1;
    logic [15:0] stored0;
    logic [15:0] stored1;
    logic [15:0] det0 [LLR_WORDS];
    logic [15:0] det1 [LLR_WORDS];
    logic [15:0] value0;
    logic [15:0] value1;
    logic [77:0] class2_0;
    logic [77:0] class2_1;
    logic [63:0] words [11];
    logic        first;
    logic        refit;
    logic [1:0]  taps_held;

    tap_word = job_data[job][43];
    taps_held = 2'b00;
    stored0 = '0;
    stored1 = '0;
    value0 = '0;
    value1 = '0;
    for (int iteration = 0; iteration < int'(job_iterations[job]); iteration++) begin
      first = iteration == 0;
      refit = iteration != int'(job_iterations[job]) - 1;
      seed_word = tap_word;
      for (int b = 0; b < 8; b++) begin
        if (b != 1) begin
          seed_word ^= job_data[job][43 * b];
        end
      end
      key = seed_word[15:0] ^ seed_word[31:16] ^ seed_word[47:32] ^ seed_word[63:48]
            ^ job_training[job][15:0] ^ ~job_training[job][15:0] ^ {job_scpir[job], job_shift[job], 7'd0};
      if (refit) begin
        taps_held |= key[1:0];
      end
      apriori0 = first ? 16'd0 : stored0;
      apriori1 = first ? 16'd0 : stored1;
      for (int w = 0; w < LLR_WORDS; w++) begin
        det0[w] = key + apriori0 + 16'(3 * w);
        det1[w] = (key ^ 16'h5A5A) + apriori1 + 16'(5 * w);
      end
      tap_word = {tap_word[63:48], key, apriori0, apriori1 ^ {14'd0, first, refit}};
      value0 = det0[0] ^ det0[94] ^ det0[188];
      value1 = det1[0] ^ det1[94] ^ det1[188];
      stored0 = value0 + 16'd1;
      stored1 = value1 + 16'd1;
    end
    for (int m = 0; m < CLASS2_BITS / 2; m++) begin
      class2_0[2 * m] = det0[CLASS1_CODE_BITS / 2 + m][7];
      class2_0[2 * m + 1] = det0[CLASS1_CODE_BITS / 2 + m][15];
      class2_1[2 * m] = det1[CLASS1_CODE_BITS / 2 + m][7];
      class2_1[2 * m + 1] = det1[CLASS1_CODE_BITS / 2 + m][15];
    end
    words[0] = tap_word;
    for (int w = 0; w < 3; w++) begin
      words[1 + w] = {value0, value0 ^ 16'(w), ~value0, 14'd0, 2'(w)};
      words[6 + w] = {value1, value1 ^ 16'(w), ~value1, 14'd0, 2'(w)};
    end
    words[4] = class2_0[63:0];
    words[5] = {50'd0, class2_0[77:64]};
    words[9] = class2_1[63:0];
    words[10] = {50'd0, class2_1[77:64]};
    job_result[job][0] = {RESULT_SYNC, job_tag[job]};
    job_result[job][1] = {8'd0, job_flags[job], 13'd0, job_iterations[job]};
    job_result[job][2] = {1'b0, taps_held[0], 21'd0, value0[8:0]};
    job_result[job][3] = {1'b0, taps_held[1], 21'd0, value1[8:0]};
    for (int w = 0; w < 11; w++) begin
      job_result[job][4 + 2 * w] = words[w][31:0];
      job_result[job][5 + 2 * w] = words[w][63:32];
    end
  endfunction

  // SOURCE
  int          send_job;
  int          send_beat;
  logic        source_enable;
  int          accepted [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      send_beat <= 0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (send_beat == 0) begin
          accepted.push_back(send_job);
        end
        if (send_beat == DATA_WORDS) begin
          send_job = send_job + 1;
          send_beat <= 0;
        end else begin
          send_beat <= send_beat + 1;
        end
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        s_axis_tvalid <= source_enable && send_job < int'(job_count) && $urandom_range(99, 0) >= valid_gap_pct;
      end
    end
  end

  always_comb begin
    s_axis_tdata = send_beat == 0 ? header_beat(send_job) : job_data[send_job < MAX_JOBS ? send_job : 0][send_beat - 1];
    s_axis_tlast = send_beat == DATA_WORDS;
  end

  // RESULT MONITOR
  int          received;
  int          receive_beat;
  logic [31:0] packet [RESULT_BEATS_STANDIN];
  int          errors;
  int          taps_held_seen [2][2];

  always @(posedge clk) begin
    m_axis_tready <= $urandom_range(99, 0) >= ready_gap_pct;
    if (!rst_n) begin
      receive_beat <= 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      packet[receive_beat] = m_axis_tdata;
      receive_beat <= receive_beat + 1;
      if (m_axis_tlast != (receive_beat == RESULT_BEATS_STANDIN - 1)) begin
        $error("result beat %0d: tlast %0b", receive_beat, m_axis_tlast);
        errors++;
      end
      if (m_axis_tlast) begin
        receive_beat <= 0;
        if (accepted.size() == 0) begin
          $error("a result arrived with no job outstanding");
          errors++;
        end else begin
          for (int b = 0; b < RESULT_BEATS_STANDIN; b++) begin
            if (packet[b] !== job_result[accepted[0]][b]) begin
              $error("job %0d result beat %0d: got %h, expected %h", accepted[0], b, packet[b], job_result[accepted[0]][b]);
              errors++;
            end
          end
          taps_held_seen[0][packet[2][30]]++;
          taps_held_seen[1][packet[3][30]]++;
          void'(accepted.pop_front());
          received++;
        end
      end
    end
  end

  // AXI STABILITY
  logic        previous_valid;
  logic        previous_ready;
  logic [31:0] previous_data;

  always @(posedge clk) begin
    if (rst_n && previous_valid && !previous_ready && (!m_axis_tvalid || m_axis_tdata !== previous_data)) begin
      $error("m_axis beat changed or dropped before it was taken");
      errors++;
    end
    previous_valid <= m_axis_tvalid && rst_n;
    previous_ready <= m_axis_tready;
    previous_data <= m_axis_tdata;
  end

  // RESET AND MEMORY TEST RULES
  logic mbist_active_previous;

  always @(posedge clk) begin
    mbist_active_previous <= dut.mbist_active;
    if (!dut.rst_sync_n && (s_axis_tready || m_axis_tvalid || mbist_done || mbist_fail)) begin
      $error("a port is active in reset");
      errors++;
    end
    if (dut.mbist_active && (dut.bb0_en || dut.bb1_en || dut.llr_apr0_en || dut.llr_apr1_en || dut.llr_det0_en
                             || dut.llr_det1_en || dut.dec0_win0_en || dut.dec0_win1_en || dut.dec1_win0_en
                             || dut.dec1_win1_en || dut.fwd_lo_en || dut.fwd_hi_en)) begin
      $error("a functional memory enable is high during the memory test");
      errors++;
    end
    if (dut.mbist_active && !mbist_active_previous && (accepted.size() != 0 || !dut.input_idle)) begin
      $error("the memory test started with a job held");
      errors++;
    end
    if (dut.mbist_request && dut.input_idle && s_axis_tready) begin
      $error("a header can be taken while the memory test is requested");
      errors++;
    end
  end

  // CYCLE FIGURES
  int unsigned cycle;
  int unsigned phase_cycles;
  int unsigned class2_max;
  int unsigned gap_max;
  int unsigned job_end_previous;
  int unsigned job_interval_max;
  int unsigned detector_wait;
  int unsigned decoder_wait;
  logic [1:0]  phase_previous;
  logic        finished0;
  logic        finished1;

  function automatic void note_gap(int unsigned gap);
    if (gap > gap_max) begin
      gap_max = gap;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    phase_previous <= dut.u_sequencer.phase;
    if (!dut.rst_sync_n) begin
      job_end_previous <= 0;
      detector_wait <= 0;
      decoder_wait <= 0;
      finished0 <= 1'b0;
      finished1 <= 1'b0;
    end else begin
      phase_cycles <= dut.u_sequencer.phase == 2'd3 ? phase_cycles + 1 : 0;
      if (phase_previous == 2'd3 && dut.u_sequencer.phase == 2'd0) begin
        if (phase_cycles > class2_max) begin
          class2_max <= phase_cycles;
        end
        if (job_end_previous != 0 && cycle - job_end_previous > job_interval_max) begin
          job_interval_max <= cycle - job_end_previous;
        end
        job_end_previous <= cycle;
      end

      // Detector done to decoder start
      if (dut.detector_done) begin
        detector_wait <= 1;
      end else if (dut.decoder_start && detector_wait != 0) begin
        note_gap(detector_wait);
        detector_wait <= 0;
      end else if (detector_wait != 0) begin
        detector_wait <= detector_wait + 1;
      end

      // Both decoders done to the next detector start or the class II pass
      if (decoder_wait == 0) begin
        finished0 <= finished0 || dut.decoder0_done;
        finished1 <= finished1 || dut.decoder1_done;
        if ((finished0 || dut.decoder0_done) && (finished1 || dut.decoder1_done)) begin
          decoder_wait <= 1;
        end
      end else if (dut.detector_start || dut.u_sequencer.phase == 2'd3) begin
        note_gap(decoder_wait);
        decoder_wait <= 0;
        finished0 <= 1'b0;
        finished1 <= 1'b0;
      end else begin
        decoder_wait <= decoder_wait + 1;
      end
    end
  end

  // STIMULUS
  task automatic make_jobs(input int first_iterations);
    for (int job = 0; job < MAX_JOBS; job++) begin
      job_tag[job] = 16'($urandom);
      job_iterations[job] = first_iterations != 0 ? 3'(first_iterations) : 3'($urandom_range(4, 1));
      job_scpir[job] = 5'(int'($urandom_range(20, 0)) - 10);
      job_shift[job] = 4'($urandom_range(12, 0));
      job_flags[job] = 8'($urandom);
      job_training[job] = 26'($urandom);
      for (int w = 0; w < DATA_WORDS; w++) begin
        job_data[job][w] = {$urandom, $urandom};
      end
      predict(job);
    end
  endtask

  task automatic reset_core(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    accepted.delete();
    #1 rst_n = 1'b1;
  endtask

  task automatic wait_results(input int count, input int limit);
    int waited;
    waited = 0;
    while (received < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (received < count) begin
      $error("only %0d of %0d results after %0d cycles", received, count, limit);
      errors++;
    end
  endtask

  task automatic run_mbist(input int limit);
    int waited;
    mbist_start = 1'b1;
    waited = 0;
    while (!mbist_done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    mbist_start = 1'b0;
    if (!mbist_done || mbist_fail) begin
      $error("memory test: done %0b fail %0b after %0d cycles", mbist_done, mbist_fail, waited);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    valid_gap_pct = 0;
    ready_gap_pct = 0;
    job_count = 0;
    source_enable = 1'b0;
    send_job = 0;
    received = 0;
    errors = 0;
    mbist_start = 1'b0;
    fe_bus_in = '0;
    cycle = 0;
    class2_max = 0;
    gap_max = 0;
    job_interval_max = 0;

    reset_core(4);
    repeat (3) @(posedge clk);
    source_enable = 1'b1;

    case (test_name)
      "basic": begin
        make_jobs(0);
        for (int job = 0; job < 4; job++) begin
          job_iterations[job] = 3'(job + 1);
          predict(job);
        end
        job_count = 4;
        wait_results(4, 40000);
      end

      "stress": begin
        make_jobs(0);
        valid_gap_pct = 20;
        ready_gap_pct = 40;
        job_count = 16;
        wait_results(16, 200000);
      end

      "reset": begin
        make_jobs(0);
        valid_gap_pct = 10;
        ready_gap_pct = 30;

        // Reset while jobs load, run or send, then check that the next jobs come through whole
        for (int round = 0; round < 5; round++) begin
          received = 0;
          job_count = send_job + 3;
          repeat ($urandom_range(4000, 50)) @(posedge clk);
          if (dut.u_sequencer.state[0] <= 3'd1 && dut.u_sequencer.state[1] <= 3'd1) begin
            $display("reset round %0d: no job held at reset", round);
          end
          reset_core($urandom_range(3, 1));
          @(posedge clk);
          if (dut.u_sequencer.state[0] > 3'd1 || dut.u_sequencer.state[1] > 3'd1 || dut.u_sequencer.phase != 2'd0) begin
            $error("a job is still held after reset");
            errors++;
          end
          send_job = send_job + 1;
          received = 0;
          job_count = send_job + 2;
          wait_results(2, 60000);
        end
      end

      "backpressure": begin
        make_jobs(1);
        ready_gap_pct = 95;
        job_count = 6;
        wait_results(6, 200000);
      end

      "mbist": begin
        make_jobs(0);

        // Writes from the job input during the test must not reach a burst buffer
        force dut.u_job_input.bb_write_en = dut.mbist_active;
        force dut.u_job_input.bb_write_buffer = dut.load_buffer;
        run_mbist(2000);
        release dut.u_job_input.bb_write_en;
        release dut.u_job_input.bb_write_buffer;
        job_count = 3;
        wait_results(1, 40000);

        // Requested while jobs are held: taken only once every result has gone
        repeat (200) @(posedge clk);
        run_mbist(60000);
        job_count = 6;
        wait_results(6, 60000);
      end

      "budget": begin
        make_jobs(4);
        job_count = 4;
        wait_results(4, 60000);
        $display("FIGURE sequencer_job_interval_cycles %0d", job_interval_max);
        if (job_interval_max > 12500) begin
          $error("job interval %0d cycles above 12,500", job_interval_max);
          errors++;
        end
      end

      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase

    repeat (50) @(posedge clk);
    if (accepted.size() != 0 && test_name != "reset") begin
      $error("%0d jobs without a result", accepted.size());
      errors++;
    end
    $display("FIGURE sequencer_class2_cycles %0d", class2_max);
    $display("FIGURE sequencer_control_gap_cycles %0d", gap_max);
    $display("taps held: user 0 in %0d and user 1 in %0d of %0d results", taps_held_seen[0][1], taps_held_seen[1][1],
             taps_held_seen[0][0] + taps_held_seen[0][1]);
    if ((test_name == "basic" || test_name == "stress")
        && (taps_held_seen[0][0] == 0 || taps_held_seen[0][1] == 0 || taps_held_seen[1][0] == 0 || taps_held_seen[1][1] == 0)) begin
      $error("taps held bits not received both ways for both users");
      errors++;
    end
    if (class2_max > 45 || class2_max == 0) begin
      $error("class II pass took %0d cycles", class2_max);
      errors++;
    end
    if (gap_max > 2) begin
      $error("control gap of %0d cycles", gap_max);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS %s seed %0d: %0d results", test_name, seed, received);
    end else begin
      $display("TEST FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $error("watchdog expired");
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule

`timescale 1ns/1ps
// Self-checking top-level testbench: replays a case from tests/cases and compares every output.

// REFIT TAP RECORD
// Filled by the burst buffer model in tb/models, read by the bench. Word 2 burst + user.
package refit_record_pkg;
  localparam int TAP_WORDS = 16;
  logic armed = 1'b0;
  logic [47:0] taps [TAP_WORDS];
  logic [47:0] masks [TAP_WORDS];
  int writes [TAP_WORDS];
  string writers [TAP_WORDS];
endpackage

module marengo_tjd_tb;

  // CASE FILES
  localparam int IN_WORDS = 8192;
  localparam int OUT_WORDS = 1024;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int BURST_BEATS = 43;
  localparam int MAX_CYCLES = 2000000;
  localparam int MAX_MESSAGES = 40;
  localparam int HELD_GRACE = 3;     // edges after a job is loaded before tready must be low
  localparam int MBIST_GRACE = 4;    // edges for mbist_start to pass its synchronizer
  localparam int TAP_FILE_WORDS = 112;
  localparam int REFIT_WORDS_BASE = 96;
  localparam real TRUE_TAP_SCALE = 65536.0;

  localparam logic [3:0] ACT_WAIT_RESULTS = 4'd1;
  localparam logic [3:0] ACT_WAIT_CYCLES = 4'd2;
  localparam logic [3:0] ACT_RESET = 4'd3;
  localparam logic [3:0] ACT_MBIST = 4'd4;
  localparam logic [3:0] ACT_WAIT_MBIST = 4'd5;
  localparam logic [3:0] ACT_SINK = 4'd6;
  localparam logic [3:0] ACT_END = 4'd15;

  localparam logic [1:0] SINK_READY = 2'd0;
  localparam logic [1:0] SINK_RANDOM = 2'd1;
  localparam logic [1:0] SINK_LOW = 2'd2;
  localparam logic [1:0] SINK_SPARSE = 2'd3;

  logic [79:0] in_mem [IN_WORDS];    // gap, action, flags, tlast, data
  logic [39:0] out_mem [OUT_WORDS];  // epoch, tlast, data
  logic [63:0] taps_mem [TAP_FILE_WORDS];
  string test_name;
  int out_count;

  // CLOCKS
  real clk_period_ns = 8.55;
  real fe_period_ns = 9.615;
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic rst_n = 1'b1;

  // DUT PORTS
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [127:0] fe_bus_in = '0;
  logic [127:0] fe_bus_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ERROR REPORTING
  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR at cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    end
  endfunction

  // CLOCK GENERATION
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %0.3f ns", clk_period_ns);
    end
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // The bus clock starts at an odd offset so that its edges drift against clk
  initial begin
    #(1.37);
    forever begin
      #(fe_period_ns / 2.0) fe_clk = ~fe_clk;
    end
  end

  // CYCLE COUNT AND RESET STATE
  int release_edges = 0;   // clk edges seen with rst_n high since the last assertion
  logic reset_seen = 1'b0;
  int epoch = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > MAX_CYCLES) begin
      fail("run exceeded its cycle limit");
      finish_run();
    end
  end

  always @(negedge rst_n) begin
    #1;
    if (reset_seen && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail("tready or tvalid high after the asynchronous reset assertion");
    end
  end

  // Updated with a nonblocking assignment so that every process sees the value before the edge
  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges <= 0;
    end else if (release_edges < 1000) begin
      release_edges <= release_edges + 1;
    end
  end

  // The core is in reset while rst_n is low and up to the second edge after it rises
  function automatic logic core_in_reset();
    return reset_seen && (!rst_n || release_edges <= 2);
  endfunction

  // FRONT-END BUS
  logic [127:0] bus_history1;
  logic [127:0] bus_history2;
  int bus_edges = 0;
  int bus_checks = 0;

  always @(negedge fe_clk) begin
    fe_bus_in <= {$urandom, $urandom, $urandom, $urandom};
  end

  always @(posedge fe_clk) begin
    if (bus_edges >= 2) begin
      bus_checks++;
      if (fe_bus_out !== bus_history2) begin
        fail($sformatf("fe_bus_out %h, expected %h", fe_bus_out, bus_history2));
      end
    end
    bus_history2 = bus_history1;
    bus_history1 = fe_bus_in;
    bus_edges++;
  end

  // RESULT SINK
  logic [1:0] sink_mode = SINK_READY;
  logic [1:0] sink_after = SINK_READY;
  int sink_until = 0;

  always @(negedge clk) begin
    if (sink_until != 0 && cycle >= sink_until) begin
      sink_mode = sink_after;
      sink_until = 0;
    end
    case (sink_mode)
      SINK_READY: m_axis_tready <= 1'b1;
      SINK_RANDOM: m_axis_tready <= $urandom_range(1, 0) == 1;
      SINK_LOW: m_axis_tready <= 1'b0;
      default: m_axis_tready <= $urandom_range(3, 0) == 0;
    endcase
  end

  // RESULT CHECKS
  int expected_index = 0;
  int results_done = 0;
  int held = 0;             // jobs loaded whose result has not ended
  int held_edges = 0;
  int last_first_beat = -1;
  int job_cycles = 0;
  int taps_held_count [2][2] = '{'{0, 0}, '{0, 0}};   // user, received flag
  logic in_packet = 1'b0;   // a result packet has started and not ended
  logic waiting = 1'b0;     // last edge showed tvalid high and tready low
  logic [32:0] waiting_beat;
  logic [79:0] current_word;
  logic current_offered = 1'b0;
  int progress_cycle = 0;
  int beats_taken = 0;

  // MEMORY TEST CHECKS
  logic mbist_requested = 1'b0;   // a request was made since the last reset
  logic mbist_pending = 1'b0;     // requested and mbist_done not yet risen
  logic mbist_done_seen = 1'b0;
  logic mbist_armed = 1'b0;       // mbist_done was low after the request, so its rise ends this test
  int mbist_request_cycle = 0;
  int mbist_results_before = 0;
  int mbist_runs = 0;

  function automatic logic mbist_blocking();
    return mbist_pending && cycle - mbist_request_cycle > MBIST_GRACE;
  endfunction

  // Called by the monitor before the input checks, so a header taken at the edge where mbist_done rises is allowed
  task automatic check_memory_test();
    begin
      if (mbist_fail !== 1'b0) fail("mbist_fail not low");
      if (mbist_pending && !mbist_armed) begin
        if (mbist_done === 1'b0) begin
          mbist_armed = 1'b1;
        end else if (cycle - mbist_request_cycle > 2 * MBIST_GRACE) begin
          fail("mbist_done did not fall after a new request");
          mbist_armed = 1'b1;
        end
      end else if (mbist_done === 1'b1) begin
        if (!mbist_requested) fail("mbist_done high without a request");
        if (mbist_pending) begin
          mbist_pending = 1'b0;
          mbist_done_seen = 1'b1;
          mbist_runs++;
          progress_cycle = cycle;
          $display("memory test %0d done at cycle %0d", mbist_runs, cycle);
          if (expected_index < mbist_results_before) fail("memory test ended before the earlier results were sent");
          if (held != 0) fail("memory test ended while a job was held");
        end
      end else if (mbist_done !== 1'b0) begin
        fail("mbist_done unknown");
      end else if (mbist_done_seen) begin
        fail("mbist_done fell before the next request");
      end
    end
  endtask

  always @(posedge clk) begin
    if (core_in_reset()) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high in reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in reset");
      if (mbist_done !== 1'b0) fail("mbist_done high in reset");
      if (mbist_fail !== 1'b0) fail("mbist_fail high in reset");
      waiting = 1'b0;
      in_packet = 1'b0;
    end else if (reset_seen) begin
      check_memory_test();

      // Input side
      if (s_axis_tready === 1'bx || m_axis_tvalid === 1'bx) begin
        fail("s_axis_tready or m_axis_tvalid unknown");
      end
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        beats_taken++;
        progress_cycle = cycle;
        if (!current_offered) fail("transfer of a beat the bench did not offer");
        if (current_word[66] && mbist_blocking()) begin
          fail("header taken while a memory test was requested");
        end
        if (held >= 2 && held_edges > HELD_GRACE) fail("beat taken while no burst buffer was free");
        if (current_word[67]) held++;
      end
      if (held >= 2) begin
        held_edges++;
        if (held_edges > HELD_GRACE && s_axis_tready !== 1'b0) begin
          fail("s_axis_tready high while both burst buffers hold jobs");
        end
      end else begin
        held_edges = 0;
      end

      // Output stability while the sink stalls
      if (waiting) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before its beat was taken");
        end else if ({m_axis_tlast, m_axis_tdata} !== waiting_beat) begin
          fail($sformatf("result beat changed while waiting: %h, was %h", {m_axis_tlast, m_axis_tdata}, waiting_beat));
        end
      end
      waiting = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      waiting_beat = {m_axis_tlast, m_axis_tdata};

      // Result beats against the model
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        progress_cycle = cycle;
        check_result_beat();
      end
    end
  end

  task automatic check_result_beat();
    logic [39:0] expected;
    if (!in_packet) begin
      if (last_first_beat >= 0 && cycle - last_first_beat > job_cycles) begin
        job_cycles = cycle - last_first_beat;
      end
      last_first_beat = cycle;
    end
    in_packet = !(m_axis_tlast === 1'b1);
    if (expected_index >= out_count || int'(out_mem[expected_index][39:36]) != epoch) begin
      fail($sformatf("unexpected result beat %h", m_axis_tdata));
      return;
    end
    expected = out_mem[expected_index];
    if (m_axis_tdata !== expected[31:0] || m_axis_tlast !== expected[32]) begin
      fail($sformatf("result word %0d (beat %0d of a packet): got %h last %b, expected %h last %b",
                     expected_index, expected_index % 22, m_axis_tdata, m_axis_tlast, expected[31:0], expected[32]));
    end
    if (expected_index % 22 == 2) taps_held_count[0][m_axis_tdata[30]]++;
    if (expected_index % 22 == 12) taps_held_count[1][m_axis_tdata[30]]++;
    expected_index++;
    if (expected[32]) begin
      results_done++;
      if (held > 0) held--;
      $display("result %0d taken at cycle %0d", results_done, cycle);
    end
  endtask

  // RESET BETWEEN EPOCHS
  task automatic apply_reset(input int low_cycles);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    epoch++;
    while (expected_index < out_count && int'(out_mem[expected_index][39:36]) < epoch) begin
      expected_index++;
    end
    held = 0;
    held_edges = 0;
    mbist_requested = 1'b0;
    mbist_pending = 1'b0;
    mbist_done_seen = 1'b0;
    last_first_beat = -1;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at cycle %0d, epoch %0d", cycle, epoch);
  endtask

  // INPUT DRIVER
  task automatic idle_input();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tlast = $urandom_range(1, 0) == 1;
    current_offered = 1'b0;
  endtask

  task automatic offer(input logic [79:0] word);
    current_word = word;
    current_offered = 1'b1;
    s_axis_tdata = word[63:0];
    s_axis_tlast = word[64];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic run_case();
    int index = 0;
    logic [79:0] word;
    logic [63:0] argument;
    forever begin
      word = in_mem[index];
      argument = word[63:0];
      if (word[65]) begin
        idle_input();
        case (word[71:68])
          ACT_WAIT_RESULTS: begin
            while (expected_index < int'(argument)) @(negedge clk);
          end
          ACT_WAIT_CYCLES: begin
            repeat (int'(argument)) @(negedge clk);
          end
          ACT_RESET: begin
            // The next beat is already offered in reset, and must not be taken there
            if (!in_mem[index + 1][65]) offer(in_mem[index + 1]);
            mbist_start = argument[32];
            apply_reset(int'(argument[31:0]));
            // mbist_start falls after the core's release edge and before the first edge the core sees
            if (argument[32]) begin
              repeat (2) @(posedge clk);
              @(negedge clk);
              mbist_start = 1'b0;
            end
          end
          ACT_MBIST: begin
            mbist_start = 1'b1;
            mbist_requested = 1'b1;
            mbist_pending = 1'b1;
            mbist_done_seen = 1'b0;
            mbist_armed = 1'b0;
            mbist_request_cycle = cycle;
            mbist_results_before = int'(argument[47:32]);
            repeat (int'(argument[15:0])) @(negedge clk);
            mbist_start = 1'b0;
          end
          ACT_WAIT_MBIST: begin
            while (mbist_pending) @(negedge clk);
          end
          ACT_SINK: begin
            sink_mode = argument[1:0];
            sink_after = argument[41:40];
            sink_until = argument[39:8] == 0 ? 0 : cycle + int'(argument[39:8]);
          end
          ACT_END: begin
            return;
          end
          default: begin
            fail($sformatf("unknown action word %h", word));
            return;
          end
        endcase
      end else begin
        repeat (int'(word[79:72])) begin
          idle_input();
          @(negedge clk);
        end
        offer(word);
        do @(posedge clk); while (s_axis_tready !== 1'b1 || core_in_reset());
        @(negedge clk);
        idle_input();
      end
      index++;
    end
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("no progress for %0d cycles: %0d beats taken, %0d result words, %0d results",
                     WATCHDOG_CYCLES, beats_taken, expected_index, results_done));
      finish_run();
    end
  end

  // REFIT TAP ERROR
  function automatic logic refit_run();
    return test_name == "refit_shift8";
  endfunction

  function automatic real tap_part(input logic [63:0] word, input int tap, input int part);
    return real'($signed(word[16 * tap + 8 * part +: 8]));
  endfunction

  // Squared error of the first refit against the true channel, over that of the taps supplied in the job
  task automatic report_refit_error();
    int header = -1;
    int burst;
    int user;
    real truth;
    real supplied_error = 0.0;
    real refit_error = 0.0;
    logic [63:0] supplied;
    for (int i = 0; i < IN_WORDS && header < 0; i++) begin
      if (!in_mem[i][65] && in_mem[i][66] && in_mem[i][47:44] == 4'd1) header = i;
    end
    if (header < 0) begin
      fail("no job header in the run");
      return;
    end
    for (int word = REFIT_WORDS_BASE; word < TAP_FILE_WORDS; word++) begin
      if (taps_mem[word][63:48] != 16'd0) begin
        fail("taps file not read to its end");
        return;
      end
    end

    // The kit's own macro model records nothing
    if (refit_record_pkg::writes.sum() == 0) begin
      fail("no burst buffer write recorded, so the macro model of tb/models was not built in");
      return;
    end

    for (int word = 0; word < refit_record_pkg::TAP_WORDS; word++) begin
      burst = word / 2;
      user = word % 2;
      if (refit_record_pkg::writes[word] != 1) begin
        fail($sformatf("refit taps of burst %0d user %0d written %0d times", burst, user, refit_record_pkg::writes[word]));
        return;
      end
      if (refit_record_pkg::masks[word] != '1) fail($sformatf("refit taps of burst %0d user %0d written with mask %h",
                                                             burst, user, refit_record_pkg::masks[word]));
      if (refit_record_pkg::writers[word] != refit_record_pkg::writers[0]) fail("refit taps written to both burst buffers");
      if (refit_record_pkg::taps[word] !== taps_mem[REFIT_WORDS_BASE + word][47:0]) begin
        fail($sformatf("refit taps of burst %0d user %0d: got %h, expected %h", burst, user,
                       refit_record_pkg::taps[word], taps_mem[REFIT_WORDS_BASE + word][47:0]));
      end

      supplied = in_mem[header + 2 + BURST_BEATS * burst + 41 + user][63:0];
      for (int tap = 0; tap < 3; tap++) begin
        for (int part = 0; part < 2; part++) begin
          truth = real'($signed(taps_mem[12 * burst + 6 * user + 2 * tap + part])) / TRUE_TAP_SCALE;
          supplied_error += (tap_part(supplied, tap, part) - truth) ** 2;
          refit_error += (tap_part({16'd0, refit_record_pkg::taps[word]}, tap, part) - truth) ** 2;
        end
      end
    end
    $display("refit taps written through %s", refit_record_pkg::writers[0]);
    $display("refit tap error %0.1f before, %0.1f after", supplied_error, refit_error);
    $display("FIGURE refit_error_ratio %0.3f", refit_error / supplied_error);
  endtask

  // END OF RUN
  function automatic void finish_run();
    $display("%0d result packets, %0d result words of %0d, %0d bus edges checked, %0d errors",
             results_done, expected_index, out_count, bus_checks, errors);
    for (int user = 0; user < 2; user++) begin
      $display("FIGURE taps_held_set_user%0d %0d", user, taps_held_count[user][1]);
      $display("FIGURE taps_held_clear_user%0d %0d", user, taps_held_count[user][0]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    string in_file;
    string out_file;
    string cases;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // Another level's copy of the checkout passes its own case folder
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    in_file = {cases, "/", test_name, ".in.hex"};
    out_file = {cases, "/", test_name, ".out.hex"};
    for (int i = 0; i < IN_WORDS; i++) in_mem[i] = (80'(ACT_END) << 68) | (80'h1 << 65);
    for (int i = 0; i < OUT_WORDS; i++) out_mem[i] = '1;
    $readmemh(in_file, in_mem);
    $readmemh(out_file, out_mem);
    if (refit_run()) begin
      for (int i = 0; i < TAP_FILE_WORDS; i++) taps_mem[i] = '1;
      $readmemh({cases, "/", test_name, ".taps.hex"}, taps_mem);
    end
    out_count = 0;
    while (out_count < OUT_WORDS && out_mem[out_count][39:36] != 4'hF) out_count++;
    $display("run %s: %0d expected result words", test_name, out_count);
    if (in_mem[0][65] && in_mem[0][71:68] == ACT_END) begin
      fail({"no input words read from ", in_file});
    end

    // Power-on reset, asserted before the first clock edge; outputs are judged from the second edge on
    idle_input();
    #1;
    rst_n = 1'b0;
    @(negedge clk);
    reset_seen = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Burst buffer writes count from here, as the macros may see random accesses before the reset acts
    if (refit_run()) begin
      for (int i = 0; i < refit_record_pkg::TAP_WORDS; i++) refit_record_pkg::writes[i] = 0;
      refit_record_pkg::armed = 1'b1;
    end

    run_case();

    // Wait for every expected result, then make sure nothing else arrives
    while (expected_index < out_count) @(negedge clk);
    progress_cycle = cycle;
    repeat (400) @(negedge clk);
    if (held != 0) fail($sformatf("%0d jobs still held at the end", held));
    if (mbist_pending) fail("memory test still pending at the end");
    if (test_name == "workload") begin
      $display("FIGURE job_cycles %0d", job_cycles);
      $display("FIGURE acs_units %0d", tjd_pkg::ACS_UNITS);
    end
    if (refit_run()) report_refit_error();
    finish_run();
  end

endmodule

// Unit testbench of the result output with a two-cycle buffer model and a stalling consumer.
module tb_result_output;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic        buffer = 1'b0;
  logic [15:0] tag = '0;
  logic [7:0]  flags = '0;
  logic [2:0]  iterations = '0;
  logic [8:0]  error_count0 = '0;
  logic [8:0]  error_count1 = '0;
  logic [1:0]  taps_held = '0;
  logic        done;
  logic        idle;
  logic        bb_read_en;
  logic [8:0]  bb_read_addr;
  logic [63:0] bb_rdata;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;

  tjd_result_output dut (.*);

  always #5 clk = ~clk;

  // BUFFER MODEL
  // Macro output latched by the read, then the wrapper's register: data from the second cycle, held after
  logic [63:0] words [512];
  logic [63:0] macro_dout;
  logic        in_reset = 1'b1;

  always_ff @(posedge clk) begin
    if (bb_read_en) begin
      macro_dout <= words[bb_read_addr];
    end
    bb_rdata <= macro_dout;
  end

  // REFERENCE
  logic [31:0] expected [22];
  int          errors = 0;
  int          results = 0;
  int          parity_seen [2][2];
  int          taps_held_seen [2][2];

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    errors++;
  endtask

  // Remainder of a polynomial, highest power first, by D^3 + D + 1, as long division
  function automatic logic [2:0] divide(input logic [52:0] coefficients);
    logic [52:0] rest;
    rest = coefficients;
    for (int power = 52; power >= 3; power--) begin
      if (rest[power]) begin
        rest[power] = 1'b0;
        rest[power - 2] = rest[power - 2] ^ 1'b1;
        rest[power - 3] = rest[power - 3] ^ 1'b1;
      end
    end
    return rest[2:0];
  endfunction

  function automatic logic [52:0] class_ia(input logic [287:0] u);
    logic [52:0] poly;
    for (int i = 0; i < 25; i++) begin
      poly[52 - 2 * i] = u[i];
      poly[51 - 2 * i] = u[184 - i];
    end
    poly[2] = u[91];
    poly[1] = u[92];
    poly[0] = u[93];
    return poly;
  endfunction

  // Fills one user's result words; with make_parity the parity bits are set so that the check holds
  task automatic fill_user(input int base, input bit make_parity);
    logic [319:0] raw;
    logic [287:0] u;
    logic [52:0]  poly;
    logic [2:0]   remainder;
    for (int w = 0; w < 5; w++) begin
      raw[64 * w +: 64] = {$urandom, $urandom};
    end
    if (make_parity) begin
      u = raw[287:0];
      u[93:91] = 3'b000;
      poly = class_ia(u);
      remainder = divide(poly) ^ 3'b111;
      raw[91] = remainder[2];
      raw[92] = remainder[1];
      raw[93] = remainder[0];
    end
    for (int w = 0; w < 5; w++) begin
      words[base + w] = raw[64 * w +: 64];
    end
  endtask

  task automatic build_expected();
    logic [287:0] field;
    logic [319:0] raw;
    logic         holds;
    expected[0] = {16'hC35A, tag};
    expected[1] = {8'h00, flags, 13'h0000, iterations};
    for (int user = 0; user < 2; user++) begin
      for (int w = 0; w < 5; w++) begin
        raw[64 * w +: 64] = words[496 + 8 * user + w];
      end
      field = '0;
      field[184:0] = raw[184:0];
      field[262:185] = {raw[269:256], raw[255:192]};
      holds = divide(class_ia(field)) == 3'b111;
      parity_seen[user][holds]++;
      expected[2 + 10 * user] = {holds, taps_held[user], 21'h0, user == 0 ? error_count0 : error_count1};
      for (int k = 0; k < 9; k++) begin
        expected[3 + 10 * user + k] = field[32 * k +: 32];
      end
    end
  endtask

  // CONSUMER
  int          beat = 0;
  int          stall_percent = 30;
  logic [31:0] held_data;
  logic        held_last;
  logic        waiting = 1'b0;
  int          done_count = 0;

  always @(negedge clk) begin
    m_axis_tready = $urandom_range(0, 99) >= stall_percent;
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      if (m_axis_tvalid) fail("tvalid high in reset");
      waiting <= 1'b0;
      beat <= 0;
    end else begin
      if (waiting && !m_axis_tvalid) fail("tvalid fell before the beat was taken");
      if (waiting && (m_axis_tdata !== held_data || m_axis_tlast !== held_last)) fail("beat changed while waiting");
      if (done) done_count <= done_count + 1;
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tdata !== expected[beat]) fail($sformatf("result %0d beat %0d is %h, expected %h", results, beat, m_axis_tdata, expected[beat]));
        if (m_axis_tlast !== (beat == 21)) fail($sformatf("beat %0d tlast %b", beat, m_axis_tlast));
        beat <= (beat == 21) ? 0 : beat + 1;
        waiting <= 1'b0;
      end else begin
        waiting <= m_axis_tvalid;
        held_data <= m_axis_tdata;
        held_last <= m_axis_tlast;
      end
    end
  end

  // SEQUENCER SIDE
  int fastest = 1 << 30;

  task automatic run_case();
    int cycles;
    @(negedge clk);
    if (!idle) fail("not idle before start");
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles < fastest) fastest = cycles;
    if (beat != 0) fail("done before the last beat");
    @(negedge clk);
    if (done) fail("done longer than one cycle");
    if (!idle) fail("not idle after done");
    taps_held_seen[0][taps_held[0]]++;
    taps_held_seen[1][taps_held[1]]++;
    results++;
  endtask

  task automatic send_result(input bit parity0, input bit parity1);
    for (int w = 0; w < 512; w++) begin
      words[w] = {$urandom, $urandom};
    end
    fill_user(496, parity0);
    fill_user(504, parity1);
    tag = 16'($urandom);
    flags = 8'($urandom_range(0, 63));
    iterations = 3'($urandom_range(1, 4));
    error_count0 = 9'($urandom_range(0, 378));
    error_count1 = 9'($urandom_range(0, 378));
    taps_held = 2'($urandom);
    buffer = 1'($urandom);
    build_expected();
    run_case();
  endtask

  // Cases with the beats that the reference model sends for them
  logic [703:0] model_cases [256];
  logic [31:0]  model_beats [256 * 22];
  logic [31:0]  model_count [1];
  string        vectors;

  task automatic send_model_cases();
    $readmemh({vectors, "/result_count.hex"}, model_count);
    $readmemh({vectors, "/result_cases.hex"}, model_cases, 0, int'(model_count[0]) - 1);
    $readmemh({vectors, "/result_beats.hex"}, model_beats, 0, 22 * int'(model_count[0]) - 1);
    for (int n = 0; n < int'(model_count[0]); n++) begin
      for (int w = 0; w < 512; w++) begin
        words[w] = {$urandom, $urandom};
      end
      for (int j = 0; j < 10; j++) begin
        words[(j < 5 ? 496 : 499) + j] = model_cases[n][64 * (9 - j) +: 64];
      end
      tag = model_cases[n][686:671];
      flags = model_cases[n][670:663];
      iterations = model_cases[n][662:660];
      error_count0 = model_cases[n][659:651];
      error_count1 = model_cases[n][650:642];
      taps_held = model_cases[n][641:640];
      for (int b = 0; b < 22; b++) begin
        expected[b] = model_beats[22 * n + b];
      end
      run_case();
    end
    $display("result output: %0d cases from the reference model", model_count[0]);
  endtask

  initial begin
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    for (int n = 0; n < 40; n++) begin
      stall_percent = (n % 4) * 30;
      send_result(n % 2 == 0, n % 3 == 0);
    end
    if ($value$plusargs("vectors=%s", vectors)) begin
      stall_percent = 40;
      send_model_cases();
    end else begin
      fail("no +vectors= folder with the model's result cases");
    end

    // Reset in the middle of a packet, then a whole packet
    stall_percent = 50;
    for (int words_index = 0; words_index < 512; words_index++) words[words_index] = {$urandom, $urandom};
    build_expected();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (25) @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    if (!idle) fail("not idle after reset");
    send_result(1'b1, 1'b1);

    repeat (5) @(negedge clk);
    if (done_count != results) fail($sformatf("%0d done pulses for %0d results", done_count, results));
    for (int user = 0; user < 2; user++) begin
      if (parity_seen[user][0] == 0 || parity_seen[user][1] == 0) fail("parity not seen both ways");
      if (taps_held_seen[user][0] == 0 || taps_held_seen[user][1] == 0) fail("taps held bit not sent both ways");
    end
    $display("result output: %0d cycles from start to done without stalls", fastest);
    $display("result output: %0d results, parity held %0d/%0d times, taps held user 0 %0d and user 1 %0d times, %0d errors", results,
             parity_seen[0][1] + parity_seen[1][1], parity_seen[0][0] + parity_seen[0][1] + parity_seen[1][0] + parity_seen[1][1],
             taps_held_seen[0][1], taps_held_seen[1][1], errors);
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

// Unit testbench of the job input against the reference model's loaded jobs.
module tb_job_input;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_JOBS = 512;
  localparam int DATA_BEATS = 344;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b0;
  logic [63:0]       s_axis_tdata = '0;
  logic              s_axis_tvalid = 1'b0;
  logic              s_axis_tlast = 1'b0;
  logic              s_axis_tready;
  logic              load_free = 1'b1;
  logic              load_buffer = 1'b0;
  logic              hold = 1'b0;
  logic              idle;
  logic              bb_write_en;
  logic              bb_write_buffer;
  logic [8:0]        bb_write_addr;
  logic [63:0]       bb_write_data;
  logic              job_loaded;
  logic              job_buffer;
  logic [15:0]       job_tag;
  logic [25:0]       job_training0;
  logic [25:0]       job_training1;
  logic [2:0]        job_iterations;
  logic signed [4:0] job_scpir_db;
  logic [3:0]        job_metric_shift;
  logic [7:0]        job_flags;

  tjd_job_input dut (.*);

  always #5 clk = ~clk;

  // VECTORS
  logic [67:0]  beats [MAX_BEATS];   // {ends a packet, checked as a header, reset before, tlast, data}
  logic [111:0] jobs [MAX_JOBS];
  logic [63:0]  job_data [MAX_JOBS * DATA_BEATS];
  logic [31:0]  counts [2];
  int           beat_count;
  int           job_count;
  string        vectors;

  // MEMORY AND CHECKS
  logic [63:0] buffer_words [2][512];
  int          jobs_seen = 0;
  int          errors = 0;
  int          taken = 0;
  int          header_buffer = 0;
  bit          in_reset = 1'b1;

  // Byte-wise CRC-8 (x^8 + x^2 + x + 1), written apart from the RTL's bit-serial one
  function automatic logic [7:0] crc8_bytes(input logic [55:0] data);
    logic [7:0] crc;
    crc = 8'h00;
    for (int n = 6; n >= 0; n--) begin
      crc = crc ^ data[8 * n +: 8];
      for (int k = 0; k < 8; k++) begin
        crc = crc[7] ? {crc[6:0], 1'b0} ^ 8'h07 : {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  task automatic fail(input string message);
    $display("FAIL %s at %0t", message, $time);
    errors++;
  endtask

  always_ff @(posedge clk) begin
    if (bb_write_en) begin
      buffer_words[bb_write_buffer][bb_write_addr] <= bb_write_data;
    end
  end

  // Handshake rules, sampled before each rising edge
  bit header_offered = 1'b0;   // the beat offered is checked as a header
  bit in_packet = 1'b0;        // a packet has begun and not ended
  bit just_taken = 1'b0;       // a beat was taken at the last rising edge
  bit ends_offered = 1'b0;     // the beat offered ends its packet

  always @(posedge clk) begin
    just_taken <= s_axis_tvalid && s_axis_tready;
    if (in_reset) begin
      in_packet <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      in_packet <= !ends_offered;
    end
  end

  always @(negedge clk) begin
    #1;
    if (in_reset && s_axis_tready) fail("tready high in reset");
    if (!load_free && s_axis_tready) fail("tready high with no free buffer");
    if (hold && s_axis_tvalid && header_offered && s_axis_tready) fail("header taken while hold is high");
    if (idle && (in_packet || just_taken || job_loaded)) fail("idle inside a packet or with a beat in flight");
  end

  always_ff @(posedge clk) begin
    logic [111:0] expected;
    if (job_loaded) begin
      if (jobs_seen >= job_count) begin
        fail($sformatf("job %0d loaded, model loads only %0d", jobs_seen, job_count));
      end else begin
        expected = jobs[jobs_seen];
        if (job_tag !== expected[111:96]) fail($sformatf("job %0d tag %h, model %h", jobs_seen, job_tag, expected[111:96]));
        if (job_flags !== expected[95:88]) fail($sformatf("job %0d tag %h flags %h, model %h", jobs_seen, job_tag, job_flags, expected[95:88]));
        if (job_iterations !== expected[82:80]) fail($sformatf("job %0d iterations %0d, model %0d", jobs_seen, job_iterations, expected[82:80]));
        if (job_scpir_db !== expected[76:72]) fail($sformatf("job %0d ratio %0d, model %0d", jobs_seen, job_scpir_db, $signed(expected[76:72])));
        if (job_metric_shift !== expected[67:64]) fail($sformatf("job %0d shift %0d, model %0d", jobs_seen, job_metric_shift, expected[67:64]));
        if (job_training0 !== expected[57:32]) fail($sformatf("job %0d training0 %h, model %h", jobs_seen, job_training0, expected[57:32]));
        if (job_training1 !== expected[25:0]) fail($sformatf("job %0d training1 %h, model %h", jobs_seen, job_training1, expected[25:0]));
        if (job_buffer !== 1'(header_buffer)) fail($sformatf("job %0d in buffer %0d, offered %0d", jobs_seen, job_buffer, header_buffer));
        for (int b = 0; b < 8; b++) begin
          for (int i = 0; i < 43; i++) begin
            if (buffer_words[job_buffer][64 * b + i] !== job_data[jobs_seen * DATA_BEATS + 43 * b + i]) begin
              fail($sformatf("job %0d word %0d is %h, beat was %h", jobs_seen, 64 * b + i,
                             buffer_words[job_buffer][64 * b + i], job_data[jobs_seen * DATA_BEATS + 43 * b + i]));
            end
          end
        end
      end
      jobs_seen <= jobs_seen + 1;
    end
  end

  // SEQUENCER SIDE
  // Ping-pong buffers: after each loaded job the offer moves to the other buffer after a random wait.
  // These inputs change just after a rising edge, so tready seen at the falling edge holds until the next one.
  task automatic step();
    @(posedge clk);
    #2;
  endtask

  initial begin
    forever begin
      step();
      if (job_loaded) begin
        load_free = 1'b0;
        repeat ($urandom_range(0, 3)) step();
        load_buffer = ~load_buffer;
        load_free = 1'b1;
      end else if ($urandom_range(0, 199) == 0) begin
        hold = 1'b1;
        repeat ($urandom_range(1, 20)) step();
        hold = 1'b0;
      end else if ($urandom_range(0, 99) == 0) begin
        load_free = 1'b0;
        step();
        load_free = 1'b1;
      end
    end
  end

  // SOURCE
  initial begin
    if (crc8_bytes({"1234567"}) != 8'h78) fail("testbench CRC-8 check value");
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/io/vectors";
    $readmemh({vectors, "/input_count.hex"}, counts);
    beat_count = int'(counts[0]);
    job_count = int'(counts[1]);
    $readmemh({vectors, "/input_beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({vectors, "/input_jobs.hex"}, jobs, 0, job_count - 1);
    $readmemh({vectors, "/input_data.hex"}, job_data, 0, job_count * DATA_BEATS - 1);

    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    for (int n = 0; n < beat_count; n++) begin
      if (beats[n][65]) begin
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        // Wait out a job_loaded that the last beat may have started, since the model has no notion of time
        repeat ($urandom_range(3, 6)) @(negedge clk);
        rst_n = 1'b0;
        in_reset = 1'b1;
        repeat ($urandom_range(1, 4)) @(negedge clk);
        rst_n = 1'b1;
        in_reset = 1'b0;
      end
      // The source offers the next beat at once after a reset, to test the first cycle after it
      if (!beats[n][65]) begin
        while ($urandom_range(0, 3) == 0) begin
          @(negedge clk);
          s_axis_tvalid = 1'b0;
          s_axis_tdata = {$urandom, $urandom};
        end
      end
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[n][63:0];
      s_axis_tlast = beats[n][64];
      header_offered = beats[n][66];
      ends_offered = beats[n][67];
      while (!s_axis_tready) @(negedge clk);
      if (s_axis_tdata[63:44] == {16'h5AC3, 4'h1} && crc8_bytes(s_axis_tdata[63:8]) == s_axis_tdata[7:0]) begin
        header_buffer = load_buffer;
      end
      @(posedge clk);
      taken++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (20) @(negedge clk);

    if (jobs_seen != job_count) fail($sformatf("%0d jobs loaded, model loads %0d", jobs_seen, job_count));
    $display("job input: %0d beats taken, %0d jobs loaded and checked, %0d errors", taken, jobs_seen, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("UNIT FAIL: watchdog");
    $finish;
  end

endmodule

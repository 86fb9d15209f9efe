// Job input stream with packet checks, settings and burst-buffer writes.
module tjd_job_input
  import tjd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,

  input  logic              load_free,
  input  logic              load_buffer,
  input  logic              hold,
  output logic              idle,

  output logic              bb_write_en,
  output logic              bb_write_buffer,
  output logic [8:0]        bb_write_addr,
  output logic [63:0]       bb_write_data,

  output logic              job_loaded,
  output logic              job_buffer,
  output logic [15:0]       job_tag,
  output logic [25:0]       job_training0,
  output logic [25:0]       job_training1,
  output logic [2:0]        job_iterations,
  output logic signed [4:0] job_scpir_db,
  output logic [3:0]        job_metric_shift,
  output logic [7:0]        job_flags
);

  typedef enum logic [2:0] {
    S_RESET,
    S_HEADER,
    S_DROP,        // after a failed header, through tlast
    S_SKIP,        // through the count or tlast
    S_CONFIG,
    S_DESCRIPTOR,
    S_DATA
  } state_t;

  state_t            state;
  state_t            state_next;
  logic              beat_valid;       // a taken beat waits to be checked
  logic              beat_last;
  logic [63:0]       beat_data;
  logic [11:0]       beats_left;       // beats of the packet after the one being checked
  logic [2:0]        burst;
  logic [5:0]        burst_word;
  logic              closing;
  logic [5:0]        flags_pending;

  logic [2:0]        iterations;
  logic signed [4:0] scpir_db;
  logic [3:0]        metric_shift;

  logic              accept;
  logic              accept_closes;
  logic              last_by_count;
  logic              last_data_beat;
  logic              header_ok;
  logic [3:0]        header_type;
  logic [11:0]       header_count;
  logic              header_ends;
  logic              descriptor_ok;
  logic [2:0]        config_iterations;
  logic signed [4:0] config_scpir_db;
  logic [3:0]        config_metric_shift;
  logic              config_ok;

  logic              take_job;
  logic              take_descriptor;
  logic              take_data;
  logic              apply_config;
  logic              job_complete;
  logic              job_dropped;
  logic [5:0]        raised;

  // HANDSHAKE
  // A taken beat is checked in the next cycle. While hold is high the input waits for that check before
  // it takes another beat, so that no header is taken after hold rose.
  assign s_axis_tready = (state != S_RESET) & load_free & ~closing & ~job_loaded
                         & ~(hold & (beat_valid | (state == S_HEADER)));
  assign accept = s_axis_tvalid & s_axis_tready;
  assign idle = (state == S_HEADER) & ~beat_valid & ~job_loaded;

  // The last beat of a job closes the input until the sequencer has seen job_loaded and moved its offer
  assign accept_closes = accept && (state == S_DATA) && (burst == 3'd7)
                         && (beat_valid ? !beat_last && burst_word == 6'(BURST_BEATS - 2)
                                        : burst_word == 6'(BURST_BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_last <= s_axis_tlast;
        beat_data <= s_axis_tdata;
      end
    end
  end

  // BEAT FIELDS
  assign header_ok = (beat_data[63:48] == HEADER_SYNC) && (crc8_56(beat_data[63:8]) == beat_data[7:0]);
  assign header_type = beat_data[47:44];
  assign header_count = beat_data[43:32];
  assign header_ends = beat_last | (header_count <= 12'd1);
  assign descriptor_ok = crc8_56(beat_data[55:0]) == beat_data[63:56];

  assign config_iterations = beat_data[2:0];
  assign config_scpir_db = beat_data[12:8];
  assign config_metric_shift = beat_data[19:16];
  assign config_ok = (config_iterations >= 3'd1) && (config_iterations <= 3'd4)
                     && (config_scpir_db >= -5'sd10) && (config_scpir_db <= 5'sd10)
                     && (config_metric_shift <= 4'd12);

  assign last_by_count = beats_left == 12'd1;
  assign last_data_beat = (burst == 3'd7) && (burst_word == 6'(BURST_BEATS - 1));

  // PACKET STATE
  always_comb begin
    state_next = state;
    take_job = 1'b0;
    take_descriptor = 1'b0;
    take_data = 1'b0;
    apply_config = 1'b0;
    job_complete = 1'b0;
    job_dropped = 1'b0;
    raised = '0;

    if (state == S_RESET) begin
      state_next = S_HEADER;
    end else if (beat_valid) begin
      case (state)
        S_HEADER: begin
          if (!header_ok) begin
            raised[FLAG_HEADER_CHECK] = 1'b1;
            state_next = beat_last ? S_HEADER : S_DROP;
          end else begin
            take_job = header_type == TYPE_JOB;
            if (header_type == TYPE_JOB && header_count == 12'(JOB_BEATS) && !beat_last) begin
              state_next = S_DESCRIPTOR;
            end else if (header_type == TYPE_CONFIG && header_count == 12'(CONFIG_BEATS) && !beat_last) begin
              state_next = S_CONFIG;
            end else begin
              if (header_type == TYPE_JOB || header_type == TYPE_CONFIG) begin
                raised[FLAG_LENGTH] = 1'b1;
              end else begin
                raised[FLAG_UNKNOWN_TYPE] = 1'b1;
                raised[FLAG_LENGTH] = !beat_last && header_count <= 12'd1;
              end
              raised[FLAG_JOB_DISCARDED] = header_type == TYPE_JOB;
              state_next = header_ends ? S_HEADER : S_SKIP;
            end
          end
        end

        S_DROP: begin
          if (beat_last) begin
            state_next = S_HEADER;
          end
        end

        // The packet is already dropped, so only a count reached without tlast adds a flag
        S_SKIP: begin
          if (beat_last || last_by_count) begin
            raised[FLAG_LENGTH] = !beat_last;
            state_next = S_HEADER;
          end
        end

        S_CONFIG: begin
          apply_config = config_ok;
          raised[FLAG_CONFIG_REJECTED] = !config_ok;
          raised[FLAG_LENGTH] = !beat_last;
          state_next = S_HEADER;
        end

        S_DESCRIPTOR: begin
          if (!descriptor_ok) begin
            raised[FLAG_DESCRIPTOR_CHECK] = 1'b1;
            job_dropped = 1'b1;
            state_next = beat_last ? S_HEADER : S_SKIP;
          end else if (beat_last) begin
            raised[FLAG_LENGTH] = 1'b1;
            job_dropped = 1'b1;
            state_next = S_HEADER;
          end else begin
            take_descriptor = 1'b1;
            state_next = S_DATA;
          end
        end

        default: begin  // S_DATA
          take_data = 1'b1;
          if (last_data_beat) begin
            job_complete = 1'b1;
            raised[FLAG_LENGTH] = !beat_last;
            state_next = S_HEADER;
          end else if (beat_last) begin
            raised[FLAG_LENGTH] = 1'b1;
            job_dropped = 1'b1;
            state_next = S_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Packet count
  logic beats_left_clk;

  tjd_clock_gate u_beats_left_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beats_left_clk)
  );

  always_ff @(posedge beats_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= '0;
    end else if (state == S_HEADER) begin
      beats_left <= header_count - 12'd1;
    end else begin
      beats_left <= beats_left - 12'd1;
    end
  end

  // FLAGS
  // Every valid job header takes the gathered flags, also one that is dropped later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_pending <= '0;
    end else if (take_job) begin
      flags_pending <= raised;
    end else begin
      flags_pending <= flags_pending | raised | (job_dropped ? 6'(1 << FLAG_JOB_DISCARDED) : 6'd0);
    end
  end

  // SETTINGS
  logic settings_clk;

  tjd_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (apply_config),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations <= DEFAULT_ITERATIONS;
      scpir_db <= DEFAULT_SCPIR_DB;
      metric_shift <= DEFAULT_METRIC_SHIFT;
    end else begin
      iterations <= config_iterations;
      scpir_db <= config_scpir_db;
      metric_shift <= config_metric_shift;
    end
  end

  // JOB COPY
  // The gates open on the beat's state alone and the check sums stay a load select inside, because each
  // is a CRC over 56 bits of the beat, too deep for a gate enable.
  logic job_copy_load;
  logic job_copy_clk;
  logic job_training_load;
  logic job_training_clk;

  assign job_copy_load = beat_valid && state == S_HEADER && header_type == TYPE_JOB;
  assign job_training_load = beat_valid && state == S_DESCRIPTOR && !beat_last;

  tjd_clock_gate u_job_copy_gate (
    .clk         (clk),
    .enable      (job_copy_load),
    .test_enable (scan_en),
    .gated_clk   (job_copy_clk)
  );

  always_ff @(posedge job_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_buffer <= 1'b0;
      job_tag <= '0;
      job_iterations <= DEFAULT_ITERATIONS;
      job_scpir_db <= DEFAULT_SCPIR_DB;
      job_metric_shift <= DEFAULT_METRIC_SHIFT;
      job_flags <= '0;
    end else if (header_ok) begin
      job_buffer <= load_buffer;
      job_tag <= beat_data[31:16];
      job_iterations <= iterations;
      job_scpir_db <= scpir_db;
      job_metric_shift <= metric_shift;
      job_flags <= {2'b00, flags_pending};
    end
  end

  tjd_clock_gate u_job_training_gate (
    .clk         (clk),
    .enable      (job_training_load),
    .test_enable (scan_en),
    .gated_clk   (job_training_clk)
  );

  always_ff @(posedge job_training_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_training0 <= '0;
      job_training1 <= '0;
    end else if (descriptor_ok) begin
      job_training0 <= beat_data[25:0];
      job_training1 <= beat_data[51:26];
    end
  end

  // BURST BUFFER WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst <= '0;
      burst_word <= '0;
      closing <= 1'b0;
      job_loaded <= 1'b0;
    end else begin
      closing <= accept_closes;
      job_loaded <= job_complete;
      if (take_descriptor) begin
        burst <= '0;
        burst_word <= '0;
      end else if (take_data) begin
        if (burst_word == 6'(BURST_BEATS - 1)) begin
          burst <= burst + 3'd1;
          burst_word <= '0;
        end else begin
          burst_word <= burst_word + 6'd1;
        end
      end
    end
  end

  assign bb_write_en = take_data;
  assign bb_write_buffer = job_buffer;
  assign bb_write_addr = {burst, burst_word};
  assign bb_write_data = beat_data;

endmodule

// Burst-buffer states, job and iteration control, class II bits and the routing of every memory port.
module tjd_sequencer
  import tjd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // JOB INPUT
  output logic               load_free,
  output logic               load_buffer,
  input  logic               input_idle,
  input  logic               input_bb_write_en,
  input  logic               input_bb_write_buffer,
  input  logic [8:0]         input_bb_write_addr,
  input  logic [63:0]        input_bb_write_data,
  input  logic               job_loaded,
  input  logic               job_buffer,
  input  logic [15:0]        job_tag,
  input  logic [25:0]        job_training0,
  input  logic [25:0]        job_training1,
  input  logic [2:0]         job_iterations,
  input  logic signed [4:0]  job_scpir_db,
  input  logic [3:0]         job_metric_shift,
  input  logic [7:0]         job_flags,

  // DETECTOR
  output logic               detector_start,
  output logic               detector_first_iteration,
  output logic               detector_refit,
  output logic signed [4:0]  detector_scpir_db,
  output logic [3:0]         detector_metric_shift,
  output logic [25:0]        detector_training0,
  output logic [25:0]        detector_training1,
  input  logic               detector_done,
  input  logic [1:0]         detector_refit_taps_held,
  input  logic               detector_bb_en,
  input  logic               detector_bb_write,
  input  logic [8:0]         detector_bb_addr,
  input  logic [63:0]        detector_bb_wdata,
  input  logic [63:0]        detector_bb_wmask,
  output logic [63:0]        detector_bb_rdata,
  input  logic               detector_llr_apr0_en,
  input  logic [8:0]         detector_llr_apr0_addr,
  input  logic               detector_llr_apr1_en,
  input  logic [8:0]         detector_llr_apr1_addr,
  input  logic               detector_llr_det0_en,
  input  logic [8:0]         detector_llr_det0_addr,
  input  logic [15:0]        detector_llr_det0_wdata,
  input  logic [15:0]        detector_llr_det0_wmask,
  input  logic               detector_llr_det1_en,
  input  logic [8:0]         detector_llr_det1_addr,
  input  logic [15:0]        detector_llr_det1_wdata,
  input  logic [15:0]        detector_llr_det1_wmask,
  input  logic               detector_fwd_lo_en,
  input  logic               detector_fwd_lo_write,
  input  logic [7:0]         detector_fwd_lo_addr,
  input  logic [63:0]        detector_fwd_lo_wdata,
  input  logic [63:0]        detector_fwd_lo_wmask,
  input  logic               detector_fwd_hi_en,
  input  logic               detector_fwd_hi_write,
  input  logic [7:0]         detector_fwd_hi_addr,
  input  logic [63:0]        detector_fwd_hi_wdata,
  input  logic [63:0]        detector_fwd_hi_wmask,

  // DECODERS
  output logic               decoder_start,
  output logic               decoder_last_iteration,
  input  logic               decoder0_done,
  input  logic               decoder0_llr_det_en,
  input  logic [8:0]         decoder0_llr_det_addr,
  input  logic               decoder0_llr_apr_en,
  input  logic [8:0]         decoder0_llr_apr_addr,
  input  logic [15:0]        decoder0_llr_apr_wdata,
  input  logic [15:0]        decoder0_llr_apr_wmask,
  input  logic               decoder0_win0_en,
  input  logic               decoder0_win0_write,
  input  logic [5:0]         decoder0_win0_addr,
  input  logic [63:0]        decoder0_win0_wdata,
  input  logic [63:0]        decoder0_win0_wmask,
  input  logic               decoder0_win1_en,
  input  logic               decoder0_win1_write,
  input  logic [5:0]         decoder0_win1_addr,
  input  logic [63:0]        decoder0_win1_wdata,
  input  logic [63:0]        decoder0_win1_wmask,
  input  logic               decoder0_decision_valid,
  input  logic [1:0]         decoder0_decision_index,
  input  logic [63:0]        decoder0_decision_word,
  output logic               decoder0_decision_ready,
  input  logic [8:0]         decoder0_error_count,
  input  logic               decoder1_done,
  input  logic               decoder1_llr_det_en,
  input  logic [8:0]         decoder1_llr_det_addr,
  input  logic               decoder1_llr_apr_en,
  input  logic [8:0]         decoder1_llr_apr_addr,
  input  logic [15:0]        decoder1_llr_apr_wdata,
  input  logic [15:0]        decoder1_llr_apr_wmask,
  input  logic               decoder1_win0_en,
  input  logic               decoder1_win0_write,
  input  logic [5:0]         decoder1_win0_addr,
  input  logic [63:0]        decoder1_win0_wdata,
  input  logic [63:0]        decoder1_win0_wmask,
  input  logic               decoder1_win1_en,
  input  logic               decoder1_win1_write,
  input  logic [5:0]         decoder1_win1_addr,
  input  logic [63:0]        decoder1_win1_wdata,
  input  logic [63:0]        decoder1_win1_wmask,
  input  logic               decoder1_decision_valid,
  input  logic [1:0]         decoder1_decision_index,
  input  logic [63:0]        decoder1_decision_word,
  output logic               decoder1_decision_ready,
  input  logic [8:0]         decoder1_error_count,

  // RESULT OUTPUT
  output logic               result_start,
  output logic               result_buffer,
  output logic [15:0]        result_tag,
  output logic [7:0]         result_flags,
  output logic [2:0]         result_iterations,
  output logic [8:0]         result_error_count0,
  output logic [8:0]         result_error_count1,
  output logic [1:0]         result_taps_held,
  input  logic               result_done,
  input  logic               result_idle,
  input  logic               result_bb_read_en,
  input  logic [8:0]         result_bb_read_addr,
  output logic [63:0]        result_bb_rdata,

  // MEMORY TEST
  output logic               mbist_idle,
  input  logic               mbist_active,

  // BURST BUFFERS
  output logic               bb0_en,
  output logic               bb0_write,
  output logic [8:0]         bb0_addr,
  output logic [63:0]        bb0_wdata,
  output logic [63:0]        bb0_wmask,
  input  logic [63:0]        bb0_rdata,
  output logic               bb1_en,
  output logic               bb1_write,
  output logic [8:0]         bb1_addr,
  output logic [63:0]        bb1_wdata,
  output logic [63:0]        bb1_wmask,
  input  logic [63:0]        bb1_rdata,

  // LLR STORES
  output logic               llr_apr0_en,
  output logic               llr_apr0_write,
  output logic [8:0]         llr_apr0_addr,
  output logic [15:0]        llr_apr0_wdata,
  output logic [15:0]        llr_apr0_wmask,
  output logic               llr_apr1_en,
  output logic               llr_apr1_write,
  output logic [8:0]         llr_apr1_addr,
  output logic [15:0]        llr_apr1_wdata,
  output logic [15:0]        llr_apr1_wmask,
  output logic               llr_det0_en,
  output logic               llr_det0_write,
  output logic [8:0]         llr_det0_addr,
  output logic [15:0]        llr_det0_wdata,
  output logic [15:0]        llr_det0_wmask,
  input  logic [15:0]        llr_det0_rdata,
  output logic               llr_det1_en,
  output logic               llr_det1_write,
  output logic [8:0]         llr_det1_addr,
  output logic [15:0]        llr_det1_wdata,
  output logic [15:0]        llr_det1_wmask,
  input  logic [15:0]        llr_det1_rdata,

  // DECODER WINDOW STORES
  output logic               dec0_win0_en,
  output logic               dec0_win0_write,
  output logic [5:0]         dec0_win0_addr,
  output logic [63:0]        dec0_win0_wdata,
  output logic [63:0]        dec0_win0_wmask,
  output logic               dec0_win1_en,
  output logic               dec0_win1_write,
  output logic [5:0]         dec0_win1_addr,
  output logic [63:0]        dec0_win1_wdata,
  output logic [63:0]        dec0_win1_wmask,
  output logic               dec1_win0_en,
  output logic               dec1_win0_write,
  output logic [5:0]         dec1_win0_addr,
  output logic [63:0]        dec1_win0_wdata,
  output logic [63:0]        dec1_win0_wmask,
  output logic               dec1_win1_en,
  output logic               dec1_win1_write,
  output logic [5:0]         dec1_win1_addr,
  output logic [63:0]        dec1_win1_wdata,
  output logic [63:0]        dec1_win1_wmask,

  // FORWARD-METRIC STORES
  output logic               fwd_lo_en,
  output logic               fwd_lo_write,
  output logic [7:0]         fwd_lo_addr,
  output logic [63:0]        fwd_lo_wdata,
  output logic [63:0]        fwd_lo_wmask,
  output logic               fwd_hi_en,
  output logic               fwd_hi_write,
  output logic [7:0]         fwd_hi_addr,
  output logic [63:0]        fwd_hi_wdata,
  output logic [63:0]        fwd_hi_wmask
);

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_LOADING,
    BUFFER_LOADED,
    BUFFER_PROCESSING,
    BUFFER_DONE,
    BUFFER_SENDING
  } buffer_state_e;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_DETECT,
    PHASE_DECODE,
    PHASE_CLASS2
  } phase_e;

  // Class II pass: word m of 0..38 is read in cycle m + 1 and arrives in cycle m + 3
  localparam int CLASS2_FIRST_WORD = CLASS1_CODE_BITS / 2;
  localparam int CLASS2_WORDS = CLASS2_BITS / 2;
  localparam int CLASS2_LOW_WORDS = 32;
  localparam logic [5:0] CLASS2_LAST_READ = 6'(CLASS2_WORDS - 1);
  localparam logic [5:0] CLASS2_FIRST_DATA = 6'd3;
  localparam logic [5:0] CLASS2_LOW_DONE = 6'(CLASS2_LOW_WORDS + 2);
  localparam logic [5:0] CLASS2_HIGH_DONE = 6'(CLASS2_WORDS + 2);
  localparam logic [5:0] CLASS2_END = 6'(CLASS2_WORDS + 4);

  buffer_state_e        state [2];
  buffer_state_e        state_next [2];
  phase_e               phase;
  logic                 active;                  // buffer of the job in the engine
  logic                 sending;                 // buffer of the result being sent
  logic [1:0]           iteration;
  logic                 iteration_last;
  logic                 decoder0_finished;
  logic                 decoder1_finished;
  logic                 decoders_done;
  logic                 engine_start;
  logic                 engine_buffer;
  logic                 class2_end;
  logic                 send_start;
  logic                 send_buffer;
  logic [5:0]           class2_count;

  // JOB SETTINGS PER BUFFER
  logic [15:0]          tag [2];
  logic [25:0]          training0 [2];
  logic [25:0]          training1 [2];
  logic [2:0]           iterations [2];
  logic signed [4:0]    scpir_db [2];
  logic [3:0]           metric_shift [2];
  logic [7:0]           flags [2];
  logic [8:0]           error_count0 [2];
  logic [8:0]           error_count1 [2];

  // OWN MEMORY REQUESTS
  logic                 write_valid;
  logic [8:0]           write_addr;
  logic [63:0]          write_data;
  logic                 class2_read_en;
  logic [8:0]           class2_read_addr;
  logic [63:2]          class2_bits0;
  logic [63:0]          class2_bits1;
  logic [63:0]          class2_bits0_next;
  logic [63:0]          class2_bits1_next;
  logic                 class2_shift;

  // BUFFER STATES
  assign load_buffer = state[1] == BUFFER_LOADING;
  assign load_free = state[0] == BUFFER_LOADING || state[1] == BUFFER_LOADING;

  assign engine_start = phase == PHASE_IDLE && (state[0] == BUFFER_LOADED || state[1] == BUFFER_LOADED);
  assign engine_buffer = state[0] != BUFFER_LOADED;
  assign send_start = state[0] != BUFFER_SENDING && state[1] != BUFFER_SENDING
                      && (state[0] == BUFFER_DONE || state[1] == BUFFER_DONE);
  assign send_buffer = state[0] != BUFFER_DONE;
  assign class2_end = phase == PHASE_CLASS2 && class2_count == CLASS2_END;

  always_comb begin
    state_next = state;

    if (job_loaded) begin
      state_next[job_buffer] = BUFFER_LOADED;
    end
    if (engine_start) begin
      state_next[engine_buffer] = BUFFER_PROCESSING;
    end
    if (class2_end) begin
      state_next[active] = BUFFER_DONE;
    end
    if (send_start) begin
      state_next[send_buffer] = BUFFER_SENDING;
    end
    if (result_done) begin
      state_next[sending] = BUFFER_FREE;
    end

    // Offer the lower free buffer when none is offered
    if (state_next[0] != BUFFER_LOADING && state_next[1] != BUFFER_LOADING) begin
      if (state_next[0] == BUFFER_FREE) begin
        state_next[0] = BUFFER_LOADING;
      end else if (state_next[1] == BUFFER_FREE) begin
        state_next[1] = BUFFER_LOADING;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= BUFFER_FREE;
      state[1] <= BUFFER_FREE;
      sending <= 1'b0;
      result_start <= 1'b0;
    end else begin
      state <= state_next;
      result_start <= send_start;
      if (send_start) begin
        sending <= send_buffer;
      end
    end
  end

  assign mbist_idle = (state[0] == BUFFER_FREE || state[0] == BUFFER_LOADING)
                      && (state[1] == BUFFER_FREE || state[1] == BUFFER_LOADING)
                      && input_idle && result_idle;

  // JOB SETTINGS
  // Wide fields need no reset, because a job writes them before the engine or the result output reads them
  logic tag_clk;
  logic training0_clk;
  logic training1_clk;
  logic scpir_db_clk;
  logic metric_shift_clk;
  logic flags_clk;

  tjd_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (job_loaded),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag[job_buffer] <= job_tag;
  end

  tjd_clock_gate u_training0_gate (
    .clk         (clk),
    .enable      (job_loaded),
    .test_enable (scan_en),
    .gated_clk   (training0_clk)
  );

  always_ff @(posedge training0_clk) begin
    training0[job_buffer] <= job_training0;
  end

  tjd_clock_gate u_training1_gate (
    .clk         (clk),
    .enable      (job_loaded),
    .test_enable (scan_en),
    .gated_clk   (training1_clk)
  );

  always_ff @(posedge training1_clk) begin
    training1[job_buffer] <= job_training1;
  end

  tjd_clock_gate u_scpir_db_gate (
    .clk         (clk),
    .enable      (job_loaded),
    .test_enable (scan_en),
    .gated_clk   (scpir_db_clk)
  );

  always_ff @(posedge scpir_db_clk) begin
    scpir_db[job_buffer] <= job_scpir_db;
  end

  tjd_clock_gate u_metric_shift_gate (
    .clk         (clk),
    .enable      (job_loaded),
    .test_enable (scan_en),
    .gated_clk   (metric_shift_clk)
  );

  always_ff @(posedge metric_shift_clk) begin
    metric_shift[job_buffer] <= job_metric_shift;
  end

  tjd_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (job_loaded),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    flags[job_buffer] <= job_flags;
  end

  // Error counts of the last iteration
  logic error_count_load;
  logic error_count0_clk;
  logic error_count1_clk;

  assign error_count_load = phase == PHASE_DECODE && decoders_done && iteration_last;

  tjd_clock_gate u_error_count0_gate (
    .clk         (clk),
    .enable      (error_count_load),
    .test_enable (scan_en),
    .gated_clk   (error_count0_clk)
  );

  always_ff @(posedge error_count0_clk) begin
    error_count0[active] <= decoder0_error_count;
  end

  tjd_clock_gate u_error_count1_gate (
    .clk         (clk),
    .enable      (error_count_load),
    .test_enable (scan_en),
    .gated_clk   (error_count1_clk)
  );

  always_ff @(posedge error_count1_clk) begin
    error_count1[active] <= decoder1_error_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations[0] <= DEFAULT_ITERATIONS;
      iterations[1] <= DEFAULT_ITERATIONS;
    end else if (job_loaded) begin
      iterations[job_buffer] <= job_iterations;
    end
  end

  // ENGINE
  assign iteration_last = 3'(iteration) + 3'd1 == iterations[active];
  assign decoders_done = (decoder0_finished || decoder0_done) && (decoder1_finished || decoder1_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      active <= 1'b0;
      iteration <= 2'd0;
      detector_start <= 1'b0;
      decoder_start <= 1'b0;
      decoder0_finished <= 1'b0;
      decoder1_finished <= 1'b0;
      class2_count <= 6'd0;
    end else begin
      detector_start <= 1'b0;
      decoder_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (engine_start) begin
            phase <= PHASE_DETECT;
            active <= engine_buffer;
            iteration <= 2'd0;
            detector_start <= 1'b1;
          end
        end
        PHASE_DETECT: begin
          if (detector_done) begin
            phase <= PHASE_DECODE;
            decoder_start <= 1'b1;
            decoder0_finished <= 1'b0;
            decoder1_finished <= 1'b0;
          end
        end
        PHASE_DECODE: begin
          decoder0_finished <= decoder0_finished || decoder0_done;
          decoder1_finished <= decoder1_finished || decoder1_done;
          if (decoders_done) begin
            if (iteration_last) begin
              phase <= PHASE_CLASS2;
              class2_count <= 6'd0;
            end else begin
              phase <= PHASE_DETECT;
              iteration <= iteration + 2'd1;
              detector_start <= 1'b1;
            end
          end
        end
        default: begin
          class2_count <= class2_count + 6'd1;
          if (class2_end) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign detector_first_iteration = iteration == 2'd0;
  assign detector_refit = !iteration_last;
  assign detector_scpir_db = scpir_db[active];
  assign detector_metric_shift = metric_shift[active];
  assign detector_training0 = training0[active];
  assign detector_training1 = training1[active];
  assign decoder_last_iteration = iteration_last;

  // TAPS HELD BITS
  // One pair of engine bits serves both buffers, because a job's result starts before the next job's first refit
  logic [1:0] engine_taps_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_taps_held <= '0;
      result_taps_held <= '0;
    end else if (send_start) begin
      engine_taps_held <= '0;
      result_taps_held <= engine_taps_held;
    end else begin
      engine_taps_held <= engine_taps_held | detector_refit_taps_held;
    end
  end

  // RESULT OUTPUT
  assign result_buffer = sending;
  assign result_tag = tag[sending];
  assign result_flags = flags[sending];
  assign result_iterations = iterations[sending];
  assign result_error_count0 = error_count0[sending];
  assign result_error_count1 = error_count1[sending];

  // DECISION WORDS AND CLASS II WORDS
  // Decoder 1 waits a cycle when both offer a word, so one register feeds the buffer's single port
  assign decoder0_decision_ready = phase == PHASE_DECODE;
  assign decoder1_decision_ready = phase == PHASE_DECODE && !decoder0_decision_valid;

  assign class2_shift = phase == PHASE_CLASS2 && class2_count >= CLASS2_FIRST_DATA && class2_count <= CLASS2_HIGH_DONE;
  assign class2_bits0_next = {llr_det0_rdata[15], llr_det0_rdata[7], class2_bits0[63:2]};
  assign class2_bits1_next = {llr_det1_rdata[15], llr_det1_rdata[7], class2_bits1[63:2]};

  logic class2_bits_clk;

  tjd_clock_gate u_class2_bits_gate (
    .clk         (clk),
    .enable      (class2_shift),
    .test_enable (scan_en),
    .gated_clk   (class2_bits_clk)
  );

  always_ff @(posedge class2_bits_clk) begin
    class2_bits0 <= class2_bits0_next[63:2];
    class2_bits1 <= class2_bits1_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      class2_read_en <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      class2_read_en <= phase == PHASE_CLASS2 && class2_count <= CLASS2_LAST_READ;
      if (phase == PHASE_DECODE) begin
        write_valid <= decoder0_decision_valid || decoder1_decision_valid;
      end
      if (phase == PHASE_CLASS2) begin
        write_valid <= class2_count == CLASS2_LOW_DONE || class2_count == CLASS2_LOW_DONE + 6'd1
                       || class2_count == CLASS2_HIGH_DONE || class2_count == CLASS2_HIGH_DONE + 6'd1;
      end
    end
  end

  // The high words take bits 64 to 77, which the last seven shifts leave in bits 63:50
  always_ff @(posedge clk) begin
    class2_read_addr <= 9'(CLASS2_FIRST_WORD) + 9'(class2_count);
    if (phase == PHASE_DECODE) begin
      if (decoder0_decision_valid) begin
        write_addr <= 9'(RESULT_BASE_USER0) + 9'(decoder0_decision_index);
        write_data <= decoder0_decision_word;
      end else begin
        write_addr <= 9'(RESULT_BASE_USER1) + 9'(decoder1_decision_index);
        write_data <= decoder1_decision_word;
      end
    end else begin
      case (class2_count)
        CLASS2_LOW_DONE: begin
          write_addr <= 9'(RESULT_BASE_USER0 + 3);
          write_data <= class2_bits0_next;
        end
        CLASS2_LOW_DONE + 6'd1: begin
          write_addr <= 9'(RESULT_BASE_USER1 + 3);
          write_data <= class2_bits1;
        end
        CLASS2_HIGH_DONE: begin
          write_addr <= 9'(RESULT_BASE_USER0 + 4);
          write_data <= {50'd0, class2_bits0_next[63:50]};
        end
        default: begin
          write_addr <= 9'(RESULT_BASE_USER1 + 4);
          write_data <= {50'd0, class2_bits1[63:50]};
        end
      endcase
    end
  end

  // BURST BUFFER ROUTING
  // The memory test starts only with no job held, so the engine and the result output are idle through it.
  // Only the job input's writes, which that unit selects itself, are blocked here.
  logic [1:0] select_input;
  logic [1:0] select_detector;
  logic [1:0] select_sequencer;
  logic [1:0] select_result;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      select_input[buffer] = input_bb_write_en && input_bb_write_buffer == 1'(buffer) && !mbist_active;
      select_detector[buffer] = phase == PHASE_DETECT && active == 1'(buffer);
      select_sequencer[buffer] = write_valid && active == 1'(buffer);
      select_result[buffer] = state[buffer] == BUFFER_SENDING;
    end
  end

  assign bb0_en = select_input[0] || (select_detector[0] && detector_bb_en) || select_sequencer[0]
                  || (select_result[0] && result_bb_read_en);
  assign bb0_write = select_input[0] || (select_detector[0] && detector_bb_write) || select_sequencer[0];
  assign bb0_addr = ({9{select_input[0]}} & input_bb_write_addr) | ({9{select_detector[0]}} & detector_bb_addr)
                    | ({9{select_sequencer[0]}} & write_addr) | ({9{select_result[0]}} & result_bb_read_addr);
  assign bb0_wdata = ({64{select_input[0]}} & input_bb_write_data) | ({64{select_detector[0]}} & detector_bb_wdata)
                     | ({64{select_sequencer[0]}} & write_data);
  assign bb0_wmask = {64{select_input[0] || select_sequencer[0]}} | ({64{select_detector[0]}} & detector_bb_wmask);

  assign bb1_en = select_input[1] || (select_detector[1] && detector_bb_en) || select_sequencer[1]
                  || (select_result[1] && result_bb_read_en);
  assign bb1_write = select_input[1] || (select_detector[1] && detector_bb_write) || select_sequencer[1];
  assign bb1_addr = ({9{select_input[1]}} & input_bb_write_addr) | ({9{select_detector[1]}} & detector_bb_addr)
                    | ({9{select_sequencer[1]}} & write_addr) | ({9{select_result[1]}} & result_bb_read_addr);
  assign bb1_wdata = ({64{select_input[1]}} & input_bb_write_data) | ({64{select_detector[1]}} & detector_bb_wdata)
                     | ({64{select_sequencer[1]}} & write_data);
  assign bb1_wmask = {64{select_input[1] || select_sequencer[1]}} | ({64{select_detector[1]}} & detector_bb_wmask);

  assign detector_bb_rdata = active ? bb1_rdata : bb0_rdata;
  assign result_bb_rdata = sending ? bb1_rdata : bb0_rdata;

  // LLR STORE ROUTING
  logic detect;
  logic decode;
  logic class2;

  assign detect = phase == PHASE_DETECT;
  assign decode = phase == PHASE_DECODE;
  assign class2 = phase == PHASE_CLASS2;

  assign llr_apr0_en = (detect && detector_llr_apr0_en) || (decode && decoder0_llr_apr_en);
  assign llr_apr0_write = decode;
  assign llr_apr0_addr = ({9{detect}} & detector_llr_apr0_addr) | ({9{decode}} & decoder0_llr_apr_addr);
  assign llr_apr0_wdata = {16{decode}} & decoder0_llr_apr_wdata;
  assign llr_apr0_wmask = {16{decode}} & decoder0_llr_apr_wmask;

  assign llr_apr1_en = (detect && detector_llr_apr1_en) || (decode && decoder1_llr_apr_en);
  assign llr_apr1_write = decode;
  assign llr_apr1_addr = ({9{detect}} & detector_llr_apr1_addr) | ({9{decode}} & decoder1_llr_apr_addr);
  assign llr_apr1_wdata = {16{decode}} & decoder1_llr_apr_wdata;
  assign llr_apr1_wmask = {16{decode}} & decoder1_llr_apr_wmask;

  assign llr_det0_en = (detect && detector_llr_det0_en) || (decode && decoder0_llr_det_en) || (class2 && class2_read_en);
  assign llr_det0_write = detect;
  assign llr_det0_addr = ({9{detect}} & detector_llr_det0_addr) | ({9{decode}} & decoder0_llr_det_addr)
                         | ({9{class2}} & class2_read_addr);
  assign llr_det0_wdata = {16{detect}} & detector_llr_det0_wdata;
  assign llr_det0_wmask = {16{detect}} & detector_llr_det0_wmask;

  assign llr_det1_en = (detect && detector_llr_det1_en) || (decode && decoder1_llr_det_en) || (class2 && class2_read_en);
  assign llr_det1_write = detect;
  assign llr_det1_addr = ({9{detect}} & detector_llr_det1_addr) | ({9{decode}} & decoder1_llr_det_addr)
                         | ({9{class2}} & class2_read_addr);
  assign llr_det1_wdata = {16{detect}} & detector_llr_det1_wdata;
  assign llr_det1_wmask = {16{detect}} & detector_llr_det1_wmask;

  // WINDOW AND FORWARD-METRIC ROUTING
  assign dec0_win0_en = decode && decoder0_win0_en;
  assign dec0_win0_write = decoder0_win0_write;
  assign dec0_win0_addr = decoder0_win0_addr;
  assign dec0_win0_wdata = decoder0_win0_wdata;
  assign dec0_win0_wmask = decoder0_win0_wmask;

  assign dec0_win1_en = decode && decoder0_win1_en;
  assign dec0_win1_write = decoder0_win1_write;
  assign dec0_win1_addr = decoder0_win1_addr;
  assign dec0_win1_wdata = decoder0_win1_wdata;
  assign dec0_win1_wmask = decoder0_win1_wmask;

  assign dec1_win0_en = decode && decoder1_win0_en;
  assign dec1_win0_write = decoder1_win0_write;
  assign dec1_win0_addr = decoder1_win0_addr;
  assign dec1_win0_wdata = decoder1_win0_wdata;
  assign dec1_win0_wmask = decoder1_win0_wmask;

  assign dec1_win1_en = decode && decoder1_win1_en;
  assign dec1_win1_write = decoder1_win1_write;
  assign dec1_win1_addr = decoder1_win1_addr;
  assign dec1_win1_wdata = decoder1_win1_wdata;
  assign dec1_win1_wmask = decoder1_win1_wmask;

  assign fwd_lo_en = detect && detector_fwd_lo_en;
  assign fwd_lo_write = detector_fwd_lo_write;
  assign fwd_lo_addr = detector_fwd_lo_addr;
  assign fwd_lo_wdata = detector_fwd_lo_wdata;
  assign fwd_lo_wmask = detector_fwd_lo_wmask;

  assign fwd_hi_en = detect && detector_fwd_hi_en;
  assign fwd_hi_write = detector_fwd_hi_write;
  assign fwd_hi_addr = detector_fwd_hi_addr;
  assign fwd_hi_wdata = detector_fwd_hi_wdata;
  assign fwd_hi_wmask = detector_fwd_hi_wmask;

  // UNIT CONTRACTS
  // Checked only once reset has acted, because the state is unknown before the first reset
  default disable iff (rst_n !== 1'b1);

  no_two_loaded: assert property (@(posedge clk) !(state[0] == BUFFER_LOADED && state[1] == BUFFER_LOADED));
  input_writes_offered_buffer: assert property (@(posedge clk) input_bb_write_en |-> state[input_bb_write_buffer] == BUFFER_LOADING);
  job_loaded_into_offered_buffer: assert property (@(posedge clk) job_loaded |-> state[job_buffer] == BUFFER_LOADING);
  job_iterations_in_range: assert property (@(posedge clk) job_loaded |-> job_iterations >= 3'd1 && job_iterations <= 3'd4);
  detector_bb_in_detect: assert property (@(posedge clk) detector_bb_en |-> detect);
  decisions_in_decode: assert property (@(posedge clk) (decoder0_decision_valid || decoder1_decision_valid) |-> decode && iteration_last);
  memory_test_when_idle: assert property (@(posedge clk) mbist_active |-> phase == PHASE_IDLE && mbist_idle);
  result_reads_while_sending: assert property (@(posedge clk) result_bb_read_en |-> state[sending] == BUFFER_SENDING);
  taps_held_owner: assert property (@(posedge clk) (detector_bb_write || detector_refit_taps_held != 2'b00)
                                    |-> state[0] != BUFFER_DONE && state[1] != BUFFER_DONE);

endmodule

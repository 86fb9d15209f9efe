// Max-log-MAP decoder of one user's TCH/FS frame, in three windows of 64 steps.
module tjd_decoder
  import tjd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        last_iteration,
  output logic        done,

  output logic        llr_det_en,
  output logic [8:0]  llr_det_addr,
  input  logic [15:0] llr_det_rdata,

  output logic        llr_apr_en,
  output logic [8:0]  llr_apr_addr,
  output logic [15:0] llr_apr_wdata,
  output logic [15:0] llr_apr_wmask,

  output logic        win0_en,
  output logic        win0_write,
  output logic [5:0]  win0_addr,
  output logic [63:0] win0_wdata,
  output logic [63:0] win0_wmask,
  input  logic [63:0] win0_rdata,

  output logic        win1_en,
  output logic        win1_write,
  output logic [5:0]  win1_addr,
  output logic [63:0] win1_wdata,
  output logic [63:0] win1_wmask,
  input  logic [63:0] win1_rdata,

  output logic        decision_valid,
  output logic [1:0]  decision_index,
  output logic [63:0] decision_word,
  input  logic        decision_ready,
  output logic [8:0]  error_count
);

  localparam logic [7:0] LAST_STEP = 8'(DECODER_STEPS - 1);
  localparam logic [12:0] START_OTHER = 13'h1C00;  // -1024, start metric of every state but 0

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    TURN,
    BACKWARD,
    DRAIN
  } phase_t;

  // The second value wins when the 13-bit difference is below 4096, which includes equal values.
  function automatic logic [12:0] metric_max(input logic [12:0] first, input logic [12:0] second);
    return 1'((second - first) >> 12) ? first : second;
  endfunction

  // The spread of one step's metrics stays below 4096, so the distance below the best fits 12 bits.
  function automatic logic [7:0] metric_relative(input logic [12:0] best, input logic [12:0] metric);
    logic [11:0] difference;
    difference = 12'(best - metric);
    return (difference[11:8] != 4'd0) ? 8'd255 : difference[7:0];
  endfunction

  function automatic logic [8:0] least_sum(input logic [8:0] first, input logic [8:0] second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic signed [10:0] least_cost(input logic signed [10:0] first,
                                                    input logic signed [10:0] second);
    return (second < first) ? second : first;
  endfunction

  function automatic logic signed [7:0] saturate(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'sd127;
    end
    if (value < -11'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  // Beta is kept in butterfly order, with state s at position 2 (s mod 8) + s div 8, so forward
  // and backward steps share one input multiplexer.
  function automatic int position(input int state);
    return 2 * (state % 8) + state / 8;
  endfunction

  // Group g = 4 v + 2 c0 + c1 holds the four transitions of input v and code bits (c0, c1), one
  // from each butterfly j with j[2] = c0 ^ c1, from state 2 j + (v ^ j[0] ^ c0) to state j + 8 v.
  function automatic int group_butterfly(input int group, input int member);
    return 4 * (((group / 2) % 2) ^ (group % 2)) + member;
  endfunction

  function automatic int group_source(input int group, input int member);
    return 2 * group_butterfly(group, member) + ((group / 4) ^ (member % 2) ^ ((group / 2) % 2));
  endfunction

  function automatic int group_target(input int group, input int member);
    return group_butterfly(group, member) + 8 * (group / 4);
  endfunction

  phase_t      phase;
  logic [1:0]  window;
  logic [7:0]  step;
  logic        turn_wait;
  logic        first_pending;
  logic        forward_end;
  logic        backward_end;
  logic        busy;

  logic        issue_forward;
  logic        issue_first;
  logic        issue_acquire;
  logic        issue_emit;
  logic [7:0]  issue_step;

  logic        s1_valid;
  logic        s1_forward;
  logic        s1_first;
  logic        s1_acquire;
  logic        s1_emit;
  logic [7:0]  s1_step;
  logic        s2_valid;
  logic        s2_forward;
  logic        s2_first;
  logic        s2_acquire;
  logic        s2_emit;
  logic [7:0]  s2_step;
  logic        s3_valid;
  logic        s3_forward;
  logic        s3_first;
  logic        s3_acquire;
  logic        s3_emit;
  logic [7:0]  s3_step;
  logic        s4_valid;
  logic        s4_forward;
  logic        s4_emit;
  logic [7:0]  s4_step;
  logic        s5_emit;                  // valid backward step with outputs
  logic [7:0]  s5_step;
  logic        s6_emit;
  logic [7:0]  s6_step;
  logic        s7_emit;
  logic [7:0]  s7_step;

  logic signed [8:0] gamma_sum;
  logic signed [8:0] gamma_difference;
  logic signed [8:0] s3_sum;             // gd(0,0) = L0 + L1
  logic signed [8:0] s3_difference;      // gd(0,1) = L0 - L1
  logic signed [8:0] s4_sum;
  logic signed [8:0] s4_difference;
  logic signed [8:0] s5_sum;
  logic signed [8:0] s5_difference;
  logic signed [8:0] s6_sum;
  logic signed [8:0] s6_difference;
  logic [15:0] s3_llr;
  logic [15:0] s4_llr;
  logic [15:0] s5_llr;
  logic [15:0] s6_llr;
  logic [15:0] s7_llr;

  logic [12:0] alpha [16];
  logic [12:0] beta [16];                // butterfly order
  logic [12:0] source [16];
  logic [12:0] top [8];
  logic [12:0] bottom [8];

  logic [12:0] level1 [8];
  logic [12:0] level2 [4];
  logic [12:0] s4_partial [4];
  logic [12:0] s4_metric [16];
  logic [12:0] best;
  logic [7:0]  relative [16];            // forward in state order, backward in butterfly order

  logic [7:0]  arel [16];
  logic [7:0]  brel [16];
  logic [8:0]  path_sum [8][4];          // arel + brel of each transition
  logic [8:0]  group_least [8];
  logic [8:0]  s6_least [8];
  logic signed [10:0] cost [8];
  logic signed [10:0] s7_code [4];       // M[c0][c1] at 2 c0 + c1
  logic signed [10:0] s7_input [2];      // U[v]

  logic signed [10:0] code0_spread;
  logic signed [10:0] code1_spread;
  logic signed [9:0]  posterior0;
  logic signed [9:0]  posterior1;
  logic signed [7:0]  extrinsic0;
  logic signed [7:0]  extrinsic1;
  logic        decision;
  logic [1:0]  disagree;

  // STEP ISSUE
  assign forward_end = (window == 2'd2) ? (step == LAST_STEP) : (step[5:0] == 6'd63);
  assign backward_end = (step == {window, 6'd0});
  assign busy = llr_det_en | s1_valid | s2_valid | s3_valid | s4_valid | s5_emit | s6_emit | s7_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      window <= 2'd0;
      turn_wait <= 1'b0;
      first_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= FORWARD;
            window <= 2'd0;
            first_pending <= 1'b1;
          end
        end
        FORWARD: begin
          first_pending <= forward_end;
          if (forward_end) begin
            // Window 2 reads its first metric two cycles after the forward pass writes it,
            // and a decision word still waiting to be taken must not be overwritten.
            phase <= (window == 2'd2 || decision_valid) ? TURN : BACKWARD;
            turn_wait <= 1'b0;
          end
        end
        TURN: begin
          turn_wait <= 1'b1;
          if (turn_wait && !decision_valid) begin
            phase <= BACKWARD;
          end
        end
        BACKWARD: begin
          first_pending <= 1'b0;
          if (backward_end) begin
            phase <= (window == 2'd2) ? DRAIN : FORWARD;
            window <= window + 2'd1;
          end
        end
        default: begin
          if (!busy && !decision_valid) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Step counter
  // The last forward step of window 2 keeps its count for the backward pass, so its gate stays shut.
  logic step_load;
  logic step_clk;

  assign step_load = (phase == IDLE && start) || (phase == BACKWARD)
                     || (phase == FORWARD && !(window == 2'd2 && step == LAST_STEP));

  tjd_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd0;
    end else begin
      case (phase)
        FORWARD: step <= forward_end ? {window + 2'd1, 6'd31} : step + 8'd1;
        BACKWARD: step <= backward_end ? {window + 2'd1, 6'd0} : step - 8'd1;
        default: step <= 8'd0;
      endcase
    end
  end

  // STEP PIPELINE
  // Pipeline data moves only while the decoder is out of idle. Idle follows the drain, which waits
  // for every stage flag to clear and for the last decision word to be taken, so no held value is read.
  logic pipeline_load;
  logic pipeline_clk;

  assign pipeline_load = (phase != IDLE);

  tjd_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_load),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_det_en <= 1'b0;
      issue_forward <= 1'b0;
      issue_first <= 1'b0;
      issue_acquire <= 1'b0;
      issue_emit <= 1'b0;
      s1_valid <= 1'b0;
      s1_forward <= 1'b0;
      s1_first <= 1'b0;
      s1_acquire <= 1'b0;
      s1_emit <= 1'b0;
      s2_valid <= 1'b0;
      s2_forward <= 1'b0;
      s2_first <= 1'b0;
      s2_acquire <= 1'b0;
      s2_emit <= 1'b0;
      s3_valid <= 1'b0;
      s3_forward <= 1'b0;
      s3_first <= 1'b0;
      s3_acquire <= 1'b0;
      s3_emit <= 1'b0;
      s4_valid <= 1'b0;
      s4_forward <= 1'b0;
      s4_emit <= 1'b0;
      s5_emit <= 1'b0;
      s6_emit <= 1'b0;
      s7_emit <= 1'b0;
    end else begin
      llr_det_en <= (phase == FORWARD) || (phase == BACKWARD);
      issue_forward <= (phase == FORWARD);
      issue_first <= first_pending;
      issue_acquire <= (phase == BACKWARD) && (window != 2'd2);
      issue_emit <= (phase == BACKWARD) && (step[7:6] == window);
      s1_valid <= llr_det_en;
      s1_forward <= issue_forward;
      s1_first <= issue_first;
      s1_acquire <= issue_acquire;
      s1_emit <= issue_emit;
      s2_valid <= s1_valid;
      s2_forward <= s1_forward;
      s2_first <= s1_first;
      s2_acquire <= s1_acquire;
      s2_emit <= s1_emit;
      s3_valid <= s2_valid;
      s3_forward <= s2_forward;
      s3_first <= s2_first;
      s3_acquire <= s2_acquire;
      s3_emit <= s2_emit;
      s4_valid <= s3_valid;
      s4_forward <= s3_forward;
      s4_emit <= s3_emit;
      s5_emit <= s4_valid && s4_emit;
      s6_emit <= s5_emit;
      s7_emit <= s6_emit;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= 8'd0;
      s1_step <= 8'd0;
      s2_step <= 8'd0;
      s3_step <= 8'd0;
      s4_step <= 8'd0;
      s5_step <= 8'd0;
      s6_step <= 8'd0;
      s7_step <= 8'd0;
    end else begin
      issue_step <= step;
      s1_step <= issue_step;
      s2_step <= s1_step;
      s3_step <= s2_step;
      s4_step <= s3_step;
      s5_step <= s4_step;
      s6_step <= s5_step;
      s7_step <= s6_step;
    end
  end

  assign llr_det_addr = {1'b0, issue_step};

  // BRANCH METRICS
  assign gamma_sum = $signed(llr_det_rdata[7:0]) + $signed(llr_det_rdata[15:8]);
  assign gamma_difference = $signed(llr_det_rdata[7:0]) - $signed(llr_det_rdata[15:8]);

  always_ff @(posedge pipeline_clk) begin
    s3_sum <= gamma_sum;
    s3_difference <= gamma_difference;
    s3_llr <= llr_det_rdata;
    s4_sum <= s3_sum;
    s4_difference <= s3_difference;
    s4_llr <= s3_llr;
    s5_sum <= s4_sum;
    s5_difference <= s4_difference;
    s5_llr <= s4_llr;
    s6_sum <= s5_sum;
    s6_difference <= s5_difference;
    s6_llr <= s5_llr;
    s7_llr <= s6_llr;
  end

  // RECURSION
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      if (s3_first) begin
        source[p] = (s3_acquire || p == 0) ? 13'd0 : START_OTHER;
      end else if (s3_forward) begin
        source[p] = alpha[p];
      end else begin
        source[p] = beta[p];
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_butterfly
    tjd_decoder_acs #(
      .SWAP (1'(j % 2))
    ) u_acs (
      .in0    (source[2 * j]),
      .in1    (source[2 * j + 1]),
      .gamma  ((j >= 4) ? s3_difference : s3_sum),
      .top    (top[j]),
      .bottom (bottom[j])
    );
  end

  logic alpha_load;
  logic alpha_clk;

  assign alpha_load = s3_valid && s3_forward;

  tjd_clock_gate u_alpha_gate (
    .clk         (clk),
    .enable      (alpha_load),
    .test_enable (scan_en),
    .gated_clk   (alpha_clk)
  );

  always_ff @(posedge alpha_clk) begin
    for (int j = 0; j < 8; j++) begin
      alpha[j] <= top[j];
      alpha[j + 8] <= bottom[j];
    end
  end

  // Beta loads in every working cycle, because a backward window issues without gaps and its first
  // step takes the start metrics.
  always_ff @(posedge pipeline_clk) begin
    for (int j = 0; j < 8; j++) begin
      beta[position(2 * j)] <= top[j];
      beta[position(2 * j + 1)] <= bottom[j];
    end
  end

  // RELATIVE METRICS
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level1[i] = metric_max(source[2 * i], source[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = metric_max(level1[2 * i], level1[2 * i + 1]);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s4_partial <= level2;
    s4_metric <= source;
  end

  assign best = metric_max(metric_max(s4_partial[0], s4_partial[1]),
                           metric_max(s4_partial[2], s4_partial[3]));

  always_ff @(posedge pipeline_clk) begin
    for (int p = 0; p < 16; p++) begin
      relative[p] <= metric_relative(best, s4_metric[p]);
    end
  end

  // WINDOW STORES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win0_en <= 1'b0;
      win0_write <= 1'b0;
      win0_addr <= 6'd0;
    end else begin
      win0_en <= (s2_valid && s2_emit) || (s4_valid && s4_forward);
      win0_write <= s4_valid && s4_forward;
      win0_addr <= (s4_valid && s4_forward) ? s4_step[5:0] : s2_step[5:0];
    end
  end

  assign win1_en = win0_en;
  assign win1_write = win0_write;
  assign win1_addr = win0_addr;
  assign win0_wmask = '1;
  assign win1_wmask = '1;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      win0_wdata[8 * s +: 8] = relative[s];
      win1_wdata[8 * s +: 8] = relative[s + 8];
    end
  end

  // OUTPUT MINIMA
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      arel[s] = win0_rdata[8 * s +: 8];
      arel[s + 8] = win1_rdata[8 * s +: 8];
    end
    for (int s = 0; s < 16; s++) begin
      brel[s] = relative[position(s)];
    end
    for (int g = 0; g < 8; g++) begin
      for (int member = 0; member < 4; member++) begin
        path_sum[g][member] = {1'b0, arel[group_source(g, member)]} + {1'b0, brel[group_target(g, member)]};
      end
      group_least[g] = least_sum(least_sum(path_sum[g][0], path_sum[g][1]),
                                 least_sum(path_sum[g][2], path_sum[g][3]));
    end
  end

  always_ff @(posedge pipeline_clk) begin
    s6_least <= group_least;
  end

  // CLASS MINIMA
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      cost[4 * v + 0] = $signed({2'b00, s6_least[4 * v + 0]}) - 11'(s6_sum);
      cost[4 * v + 1] = $signed({2'b00, s6_least[4 * v + 1]}) - 11'(s6_difference);
      cost[4 * v + 2] = $signed({2'b00, s6_least[4 * v + 2]}) + 11'(s6_difference);
      cost[4 * v + 3] = $signed({2'b00, s6_least[4 * v + 3]}) + 11'(s6_sum);
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int c = 0; c < 4; c++) begin
      s7_code[c] <= least_cost(cost[c], cost[4 + c]);
    end
    for (int v = 0; v < 2; v++) begin
      s7_input[v] <= least_cost(least_cost(cost[4 * v], cost[4 * v + 1]),
                                least_cost(cost[4 * v + 2], cost[4 * v + 3]));
    end
  end

  // A-POSTERIORI AND EXTRINSIC VALUES
  assign code0_spread = least_cost(s7_code[2], s7_code[3]) - least_cost(s7_code[0], s7_code[1]);
  assign code1_spread = least_cost(s7_code[1], s7_code[3]) - least_cost(s7_code[0], s7_code[2]);
  assign posterior0 = 10'(code0_spread >>> 1);
  assign posterior1 = 10'(code1_spread >>> 1);
  assign extrinsic0 = saturate(11'(posterior0) - 11'($signed(s7_llr[7:0])));
  assign extrinsic1 = saturate(11'(posterior1) - 11'($signed(s7_llr[15:8])));
  assign decision = (s7_input[0] > s7_input[1]);
  assign disagree[0] = posterior0[9] ^ s7_llr[7];
  assign disagree[1] = posterior1[9] ^ s7_llr[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_apr_en <= 1'b0;
    end else begin
      llr_apr_en <= s7_emit;
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_apr_addr <= 9'd0;
      llr_apr_wdata <= 16'd0;
    end else begin
      llr_apr_addr <= {1'b0, s7_step};
      llr_apr_wdata <= {extrinsic1, extrinsic0};
    end
  end

  assign llr_apr_wmask = '1;

  // QUALITY FIGURE
  logic error_count_load;
  logic error_count_clk;

  assign error_count_load = (start && phase == IDLE) || s7_emit;

  tjd_clock_gate u_error_count_gate (
    .clk         (clk),
    .enable      (error_count_load),
    .test_enable (scan_en),
    .gated_clk   (error_count_clk)
  );

  always_ff @(posedge error_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= 9'd0;
    end else if (phase == IDLE) begin
      error_count <= 9'd0;
    end else begin
      error_count <= error_count + 9'(disagree[0]) + 9'(disagree[1]);
    end
  end

  // DECISION WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_index <= 2'd0;
    end else begin
      if (decision_valid && decision_ready) begin
        decision_valid <= 1'b0;
      end
      if (s7_emit && last_iteration && s7_step[5:0] == 6'd0) begin
        decision_valid <= 1'b1;
        decision_index <= s7_step[7:6];
      end
    end
  end

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_word <= 64'd0;
    end else begin
      if (decision_valid && decision_ready) begin
        decision_word <= 64'd0;
      end
      if (s7_emit && last_iteration) begin
        decision_word[s7_step[5:0]] <= decision;
      end
    end
  end

  // ASSERTIONS
  window_port_shared: assert property (@(posedge clk) !(s2_valid && s2_emit && s4_valid && s4_forward));
  start_when_idle: assert property (@(posedge clk) start |-> phase == IDLE);

endmodule

// Forward-backward detector over the 16 joint states of both users, with its branch-metric unit.
module tjd_detector
  import tjd_pkg::*;
#(
  parameter int UNITS = ACS_UNITS   // 8 or 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              first_iteration,
  input  logic              refit,
  input  logic signed [4:0] scpir_db,
  input  logic [3:0]        metric_shift,
  input  logic [25:0]       training0,
  input  logic [25:0]       training1,
  output logic              done,
  output logic [1:0]        refit_taps_held,

  output logic              bb_en,
  output logic              bb_write,
  output logic [8:0]        bb_addr,
  output logic [63:0]       bb_wdata,
  output logic [63:0]       bb_wmask,
  input  logic [63:0]       bb_rdata,

  output logic              llr_apr0_en,
  output logic [8:0]        llr_apr0_addr,
  input  logic [15:0]       llr_apr0_rdata,
  output logic              llr_apr1_en,
  output logic [8:0]        llr_apr1_addr,
  input  logic [15:0]       llr_apr1_rdata,

  output logic              llr_det0_en,
  output logic [8:0]        llr_det0_addr,
  output logic [15:0]       llr_det0_wdata,
  output logic [15:0]       llr_det0_wmask,
  output logic              llr_det1_en,
  output logic [8:0]        llr_det1_addr,
  output logic [15:0]       llr_det1_wdata,
  output logic [15:0]       llr_det1_wmask,

  output logic              fwd_lo_en,
  output logic              fwd_lo_write,
  output logic [7:0]        fwd_lo_addr,
  output logic [63:0]       fwd_lo_wdata,
  output logic [63:0]       fwd_lo_wmask,
  input  logic [63:0]       fwd_lo_rdata,
  output logic              fwd_hi_en,
  output logic              fwd_hi_write,
  output logic [7:0]        fwd_hi_addr,
  output logic [63:0]       fwd_hi_wdata,
  output logic [63:0]       fwd_hi_wmask,
  input  logic [63:0]       fwd_hi_rdata
);

  localparam int STATES = 16;
  localparam int HALVES = STATES / UNITS;
  localparam logic [7:0] LAST_POSITION = 8'(BURST_SYMBOLS - 1);
  localparam logic [2:0] LAST_BURST = 3'(BURSTS - 1);
  localparam logic [11:0] START_METRIC_OTHER = 12'hC00;   // -1024

  typedef struct packed {
    logic [7:0]        position;
    logic signed [7:0] apriori0;
    logic signed [7:0] apriori1;
    logic              frame;
    logic [8:0]        code_index;
    logic              cipher0;
    logic              cipher1;
  } step_info_t;

  // The unused code counts as PASS_FINISH, which returns to idle
  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_RUN,
    PASS_FINISH
  } pass_state_t;

  // Modular maximum of two 12-bit metrics, the first on a tie
  function automatic logic [11:0] modular_max(input logic [11:0] first, input logic [11:0] second);
    return (12'(second - first) >= 12'd2048) ? first : second;
  endfunction

  function automatic logic [8:0] lambda_min(input logic [8:0] first, input logic [8:0] second);
    return (second < first) ? second : first;
  endfunction

  // Metric slot j holds state j in the forward pass and state {j[2], j[3], j[0], j[1]} in the
  // backward pass. In that order both recursions read slots {j[2], x, j[0], y}, so the loop has no
  // direction multiplexer, and a slot's sources do not depend on its half.
  function automatic logic [5:0] forward_hypothesis(input logic [3:0] slot, input logic [1:0] branch);
    return {slot[3], slot[2], branch[1], slot[1], slot[0], branch[0]};
  endfunction

  function automatic logic [5:0] backward_hypothesis(input logic [3:0] slot, input logic [1:0] branch);
    return {branch[1], slot[2], slot[3], branch[0], slot[0], slot[1]};
  endfunction

  function automatic logic [3:0] source_slot(input logic high, input logic low, input logic [1:0] branch);
    return {high, branch[1], low, branch[0]};
  endfunction

  // BRANCH-METRIC UNIT
  logic              burst_start;
  logic [2:0]        burst;
  logic              backward;
  logic              step_valid;
  logic              step_ready;
  logic [7:0]        step_position;
  logic [639:0]      step_gamma;
  logic signed [7:0] step_apriori0;
  logic signed [7:0] step_apriori1;
  logic              step_frame;
  logic [8:0]        step_code_index;
  logic              step_cipher0;
  logic              step_cipher1;
  logic              apost_valid;
  logic [7:0]        apost_position;
  logic signed [10:0] apost0;
  logic signed [10:0] apost1;
  logic              refit_busy;

  tjd_bmu u_bmu (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .burst_start     (burst_start),
    .burst_index     (burst),
    .backward        (backward),
    .first_iteration (first_iteration),
    .refit           (refit),
    .scpir_db        (scpir_db),
    .metric_shift    (metric_shift),
    .training0       (training0),
    .training1       (training1),
    .step_valid      (step_valid),
    .step_ready      (step_ready),
    .step_position   (step_position),
    .step_gamma      (step_gamma),
    .step_apriori0   (step_apriori0),
    .step_apriori1   (step_apriori1),
    .step_frame      (step_frame),
    .step_code_index (step_code_index),
    .step_cipher0    (step_cipher0),
    .step_cipher1    (step_cipher1),
    .apost_valid     (apost_valid),
    .apost_position  (apost_position),
    .apost0          (apost0),
    .apost1          (apost1),
    .refit_busy      (refit_busy),
    .refit_taps_held (refit_taps_held),
    .bb_en           (bb_en),
    .bb_write        (bb_write),
    .bb_addr         (bb_addr),
    .bb_wdata        (bb_wdata),
    .bb_wmask        (bb_wmask),
    .bb_rdata        (bb_rdata),
    .llr_apr0_en     (llr_apr0_en),
    .llr_apr0_addr   (llr_apr0_addr),
    .llr_apr0_rdata  (llr_apr0_rdata),
    .llr_apr1_en     (llr_apr1_en),
    .llr_apr1_addr   (llr_apr1_addr),
    .llr_apr1_rdata  (llr_apr1_rdata)
  );

  // PIPELINE STATUS
  logic       capture_valid;
  logic       capture_backward;
  logic       half;
  logic       compute_first;
  logic       compute_last;
  logic       alpha_valid;
  logic       peak_valid;
  logic       peak_backward;
  logic       relative_valid;
  logic       relative_backward;
  logic       quadrant_valid;
  logic       step_taken;
  logic       last_step;
  logic       turn_clear;
  logic       pace_clear;
  logic       pipeline_empty;

  // PASS CONTROL
  pass_state_t pass_state;
  logic        direction_first;   // the next step opens a recursion

  assign step_taken = step_valid && step_ready;
  assign last_step = backward ? (step_position == 8'd0) : (step_position == LAST_POSITION);

  // A recursion opens only once the previous one has left the metric register, and a backward
  // pass only once the last forward metrics are written, so its first read returns them.
  assign turn_clear = !capture_valid && !alpha_valid && !(peak_valid && !peak_backward);
  assign pace_clear = (HALVES == 1) || !capture_valid || half;
  assign step_ready = (pass_state == PASS_RUN) && !burst_start && pace_clear && (!direction_first || turn_clear);

  assign pipeline_empty = !capture_valid && !alpha_valid && !peak_valid && !relative_valid && !quadrant_valid
                          && !apost_valid && !llr_det0_en && !llr_det1_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      burst <= '0;
      backward <= 1'b0;
      burst_start <= 1'b0;
      direction_first <= 1'b0;
      done <= 1'b0;
    end else begin
      burst_start <= 1'b0;
      done <= 1'b0;
      case (pass_state)
        PASS_IDLE: begin
          if (start) begin
            pass_state <= PASS_RUN;
            burst <= '0;
            backward <= 1'b0;
            burst_start <= 1'b1;
            direction_first <= 1'b1;
          end
        end
        PASS_RUN: begin
          if (step_taken) begin
            direction_first <= 1'b0;
            if (last_step) begin
              backward <= !backward;
              if (backward) begin
                burst <= burst + 3'd1;
              end
              if (backward && burst == LAST_BURST) begin
                pass_state <= PASS_FINISH;
              end else begin
                burst_start <= 1'b1;
                direction_first <= 1'b1;
              end
            end
          end
        end
        default: begin
          if (pipeline_empty && !refit_busy) begin
            pass_state <= PASS_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // STEP CAPTURE
  // At 8 units the second half's branch metrics move down once the first half is computed, so every
  // unit reads the same registers in both halves.
  step_info_t                     capture_info;
  logic [STATES-1:0][3:0][9:0]    capture_gamma;   // by metric slot and branch

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      if (step_taken) begin
        capture_valid <= 1'b1;
      end else if (compute_last) begin
        capture_valid <= 1'b0;
      end
    end
  end

  // Step tags
  logic capture_info_clk;

  tjd_clock_gate u_capture_info_gate (
    .clk         (clk),
    .enable      (step_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_info_clk)
  );

  always_ff @(posedge capture_info_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_backward <= 1'b0;
    end else begin
      capture_backward <= backward;
    end
  end

  always_ff @(posedge capture_info_clk) begin
    capture_info.position <= step_position;
    capture_info.apriori0 <= step_apriori0;
    capture_info.apriori1 <= step_apriori1;
    capture_info.frame <= step_frame;
    capture_info.code_index <= step_code_index;
    capture_info.cipher0 <= step_cipher0;
    capture_info.cipher1 <= step_cipher1;
  end

  // Branch metrics
  logic capture_gamma_load;
  logic capture_gamma_clk;

  assign capture_gamma_load = step_taken || (HALVES == 2 && compute_first);

  tjd_clock_gate u_capture_gamma_gate (
    .clk         (clk),
    .enable      (capture_gamma_load),
    .test_enable (scan_en),
    .gated_clk   (capture_gamma_clk)
  );

  always_ff @(posedge capture_gamma_clk) begin
    if (HALVES == 2 && !step_taken) begin
      for (int slot = 0; slot < UNITS; slot++) begin
        capture_gamma[slot] <= capture_gamma[(slot + UNITS) % STATES];
      end
    end else begin
      for (int slot = 0; slot < STATES; slot++) begin
        for (int branch = 0; branch < 4; branch++) begin
          if (backward) begin
            capture_gamma[slot][branch] <= step_gamma[10 * backward_hypothesis(4'(slot), 2'(branch)) +: 10];
          end else begin
            capture_gamma[slot][branch] <= step_gamma[10 * forward_hypothesis(4'(slot), 2'(branch)) +: 10];
          end
        end
      end
    end
  end

  // HALF SELECT
  if (HALVES == 2) begin : g_half
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half <= 1'b0;
      end else if (capture_valid) begin
        half <= !half;
      end
    end
  end else begin : g_whole
    assign half = 1'b0;
  end

  assign compute_first = capture_valid && !half;
  assign compute_last = capture_valid && (HALVES == 1 || half);

  // ADD-COMPARE-SELECT ARRAY
  logic [STATES-1:0][11:0] metric;
  logic [STATES-1:0][11:0] next_metric;
  logic [UNITS-1:0][11:0]  acs_best;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_acs
    logic [3:0][11:0] unit_metric;
    logic [3:0][9:0]  unit_gamma;

    always_comb begin
      for (int branch = 0; branch < 4; branch++) begin
        unit_metric[branch] = metric[source_slot(unit[2], unit[0], 2'(branch))];
      end
    end

    assign unit_gamma = capture_gamma[unit];

    tjd_acs u_acs (
      .metric (unit_metric),
      .gamma  (unit_gamma),
      .best   (acs_best[unit])
    );
  end

  // Results of the first half wait here, since the second half still reads the old metrics
  if (HALVES == 2) begin : g_pending
    logic [UNITS-1:0][11:0] pending;
    logic                   pending_clk;

    tjd_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (compute_first),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending <= acs_best;
    end

    assign next_metric = {acs_best, pending};
  end else begin : g_direct
    assign next_metric = acs_best;
  end

  // METRIC REGISTER
  // An opening step never meets compute_last, because a recursion opens only with the capture
  // register empty, so the shallow compute_last selects the data.
  logic metric_load;
  logic metric_clk;

  assign metric_load = (step_taken && direction_first) || compute_last;

  tjd_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_load),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (compute_last) begin
      metric <= next_metric;
    end else begin
      for (int slot = 0; slot < STATES; slot++) begin
        metric[slot] <= (backward || slot == 0) ? 12'd0 : START_METRIC_OTHER;
      end
    end
  end

  // RELATIVE METRICS
  // A forward result is taken from the register after its update, and a backward one, beta(n),
  // while step n is computed from it. Three of the four compare levels of the step's best metric
  // come before the register, so only one level stands before the subtractors.
  step_info_t              peak_info;
  step_info_t              relative_info;
  logic [7:0]              alpha_position;
  logic [STATES-1:0][11:0] peak_metric;
  logic [1:0][11:0]        peak_half;
  logic [11:0]             peak;
  logic [STATES-1:0][11:0] distance;
  logic [STATES-1:0][7:0]  relative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_valid <= 1'b0;
      peak_valid <= 1'b0;
      peak_backward <= 1'b0;
      relative_valid <= 1'b0;
      relative_backward <= 1'b0;
    end else begin
      alpha_valid <= compute_last && !capture_backward;
      peak_valid <= alpha_valid || (compute_first && capture_backward);
      peak_backward <= !alpha_valid;
      relative_valid <= peak_valid;
      relative_backward <= peak_backward;
    end
  end

  always_ff @(posedge clk) begin
    alpha_position <= capture_info.position;
    peak_info <= capture_info;
    if (alpha_valid) begin
      peak_info.position <= alpha_position;
    end
    peak_metric <= metric;
    for (int part = 0; part < 2; part++) begin
      peak_half[part] <= modular_max(modular_max(modular_max(metric[8 * part], metric[8 * part + 1]),
                                                 modular_max(metric[8 * part + 2], metric[8 * part + 3])),
                                     modular_max(modular_max(metric[8 * part + 4], metric[8 * part + 5]),
                                                 modular_max(metric[8 * part + 6], metric[8 * part + 7])));
    end
    relative_info <= peak_info;
  end

  assign peak = modular_max(peak_half[0], peak_half[1]);

  always_comb begin
    for (int slot = 0; slot < STATES; slot++) begin
      distance[slot] = peak - peak_metric[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < STATES; slot++) begin
      relative[slot] <= (distance[slot][11:8] != 4'd0) ? 8'd255 : distance[slot][7:0];
    end
  end

  // FORWARD-METRIC STORES
  // Each store gets its own request registers, since the two macros stand on either side of the spine.
  logic [1:0]      store_en;      // u_fwd_lo, u_fwd_hi
  logic [1:0]      store_write;
  logic [1:0][7:0] store_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_en <= '0;
      store_write <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        store_en[side] <= (peak_valid && !peak_backward) || (step_taken && backward);
        store_write[side] <= peak_valid && !peak_backward;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      store_addr[side] <= (peak_valid && !peak_backward) ? peak_info.position : step_position;
    end
  end

  assign fwd_lo_en = store_en[0];
  assign fwd_lo_write = store_write[0];
  assign fwd_lo_addr = store_addr[0];
  assign fwd_lo_wdata = relative[7:0];
  assign fwd_lo_wmask = '1;
  assign fwd_hi_en = store_en[1];
  assign fwd_hi_write = store_write[1];
  assign fwd_hi_addr = store_addr[1];
  assign fwd_hi_wdata = relative[15:8];
  assign fwd_hi_wmask = '1;

  // A-POSTERIORI VALUES
  // Lambda of backward slot j pairs brel of state {j[2], j[3], j[0], j[1]} with its stored arel.
  // Quadrant (a, b) holds the states with S[3] = a and S[1] = b, which are the slots {j[3], a, j[1], b}.
  step_info_t             quadrant_info;
  step_info_t             apost_info;
  logic [1:0][1:0][8:0]   quadrant;
  logic [STATES-1:0][7:0] stored;
  logic [STATES-1:0][8:0] lambda;

  always_comb begin
    for (int slot = 0; slot < STATES; slot++) begin
      stored[slot] = slot[2] ? fwd_hi_rdata[8 * {slot[3], slot[0], slot[1]} +: 8]
                             : fwd_lo_rdata[8 * {slot[3], slot[0], slot[1]} +: 8];
      lambda[slot] = {1'b0, relative[slot]} + {1'b0, stored[slot]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_valid <= 1'b0;
      apost_valid <= 1'b0;
    end else begin
      quadrant_valid <= relative_valid && relative_backward;
      apost_valid <= quadrant_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        quadrant[a][b] <= lambda_min(lambda_min(lambda[4 * a + b], lambda[4 * a + 2 + b]),
                                     lambda_min(lambda[8 + 4 * a + b], lambda[8 + 4 * a + 2 + b]));
      end
    end
    quadrant_info <= relative_info;
  end

  always_ff @(posedge clk) begin
    apost0 <= 11'(lambda_min(quadrant[1][0], quadrant[1][1])) - 11'(lambda_min(quadrant[0][0], quadrant[0][1]));
    apost1 <= 11'(lambda_min(quadrant[0][1], quadrant[1][1])) - 11'(lambda_min(quadrant[0][0], quadrant[1][0]));
    apost_info <= quadrant_info;
  end

  // EXTRINSIC VALUES
  function automatic logic [7:0] extrinsic(input logic signed [10:0] aposteriori,
                                           input logic signed [7:0] apriori,
                                           input logic cipher);
    logic signed [11:0] difference;
    logic signed [7:0]  limited;
    difference = 12'(aposteriori) - 12'(apriori);
    if (difference > 12'sd127) begin
      limited = 8'sd127;
    end else if (difference < -12'sd127) begin
      limited = -8'sd127;
    end else begin
      limited = difference[7:0];
    end
    return cipher ? -limited : limited;
  endfunction

  // DETECTOR LLR STORES
  logic [7:0] extrinsic0;
  logic [7:0] extrinsic1;

  assign extrinsic0 = extrinsic(apost0, apost_info.apriori0, apost_info.cipher0);
  assign extrinsic1 = extrinsic(apost1, apost_info.apriori1, apost_info.cipher1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_det0_en <= 1'b0;
      llr_det1_en <= 1'b0;
    end else begin
      llr_det0_en <= apost_valid && apost_info.frame;
      llr_det1_en <= apost_valid && apost_info.frame;
    end
  end

  assign apost_position = apost_info.position;

  always_ff @(posedge clk) begin
    llr_det0_addr <= {1'b0, apost_info.code_index[8:1]};
    llr_det0_wdata <= {extrinsic0, extrinsic0};
    llr_det0_wmask <= apost_info.code_index[0] ? 16'hFF00 : 16'h00FF;
    llr_det1_addr <= {1'b0, apost_info.code_index[8:1]};
    llr_det1_wdata <= {extrinsic1, extrinsic1};
    llr_det1_wmask <= apost_info.code_index[0] ? 16'hFF00 : 16'h00FF;
  end

endmodule

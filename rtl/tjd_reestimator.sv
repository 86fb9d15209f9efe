// Channel re-estimator: least-squares refit of both users' taps from the soft symbols of a backward pass.
module tjd_reestimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,           // pulse: collect the backward pass of burst
  input  logic [2:0]         burst,
  input  logic [47:0]        start_taps0,     // taps used in this pass, laid out as a tap word
  input  logic [47:0]        start_taps1,
  input  logic               sample_valid,    // a step of the collected pass was taken
  input  logic [15:0]        sample,
  input  logic               sample_known,    // tail, stealing or training position
  input  logic               sample_bit0,
  input  logic               sample_bit1,
  input  logic               apost_valid,
  input  logic [7:0]         apost_position,
  input  logic signed [10:0] apost0,
  input  logic signed [10:0] apost1,
  output logic               ready,
  output logic               write_request,
  output logic [8:0]         write_address,
  output logic [63:0]        write_data,
  input  logic               write_grant,
  output logic [1:0]         taps_held        // a held user's taps are being written
);

  localparam int QUEUE_DEPTH = 8;
  localparam int TAPS = 6;
  localparam int UPDATE_TERMS = 5;
  localparam int SWEEPS = 4;

  typedef enum logic [2:0] {
    REFIT_IDLE,
    REFIT_COLLECT,
    REFIT_FINISH,
    REFIT_SOLVE,
    REFIT_WRITE0,
    REFIT_WRITE1
  } refit_state_t;

  refit_state_t state;
  logic [2:0]   refit_burst;
  logic         collect;
  logic         collect_last;
  logic         solve_done;

  assign collect = (state == REFIT_COLLECT) && apost_valid;
  assign collect_last = collect && (apost_position == 8'd0);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REFIT_IDLE;
      refit_burst <= 3'd0;
    end else begin
      case (state)
        REFIT_IDLE: begin
          if (start) begin
            state <= REFIT_COLLECT;
            refit_burst <= burst;
          end
        end
        REFIT_COLLECT: begin
          if (collect_last) begin
            state <= REFIT_FINISH;
          end
        end
        REFIT_FINISH: begin
          state <= REFIT_SOLVE;
        end
        REFIT_SOLVE: begin
          if (solve_done) begin
            state <= REFIT_WRITE0;
          end
        end
        REFIT_WRITE0: begin
          if (write_grant) begin
            state <= REFIT_WRITE1;
          end
        end
        REFIT_WRITE1: begin
          if (write_grant) begin
            state <= REFIT_IDLE;
          end
        end
        default: begin
          state <= REFIT_IDLE;
        end
      endcase
    end
  end

  assign ready = (state == REFIT_IDLE);

  // SAMPLE QUEUE
  // Samples wait here from the step that used them until the detector's a-posteriori value of the same position arrives
  logic [15:0] queue [QUEUE_DEPTH];
  logic        queue_known [QUEUE_DEPTH];
  logic        queue_bit0 [QUEUE_DEPTH];
  logic        queue_bit1 [QUEUE_DEPTH];
  logic [3:0]  queue_write;           // one bit more than the index, so a full queue differs from an empty one
  logic [3:0]  queue_read;
  logic        queue_push;

  assign queue_push = sample_valid && (state == REFIT_COLLECT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
    end else if (start && ready) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (collect) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  // The detector's a-posteriori values must follow their steps by fewer than eight steps
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && 4'(queue_write - queue_read) == 4'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(collect && queue_write == queue_read));

  logic queue_clk;
  logic queue_known_clk;
  logic queue_bit0_clk;
  logic queue_bit1_clk;

  tjd_clock_gate u_queue_gate (.clk (clk), .enable (queue_push), .test_enable (scan_en), .gated_clk (queue_clk));

  tjd_clock_gate u_queue_known_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_known_clk)
  );

  tjd_clock_gate u_queue_bit0_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_bit0_clk)
  );

  tjd_clock_gate u_queue_bit1_gate (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gated_clk   (queue_bit1_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[queue_write[2:0]] <= sample;
  end

  always_ff @(posedge queue_known_clk) begin
    queue_known[queue_write[2:0]] <= sample_known;
  end

  always_ff @(posedge queue_bit0_clk) begin
    queue_bit0[queue_write[2:0]] <= sample_bit0;
  end

  always_ff @(posedge queue_bit1_clk) begin
    queue_bit1[queue_write[2:0]] <= sample_bit1;
  end

  // SOFT SYMBOLS
  function automatic logic signed [3:0] soft_symbol(input logic signed [6:0] coarse, input logic known,
                                                    input logic known_bit);
    if (known) begin
      return known_bit ? -4'sd7 : 4'sd7;
    end
    if (coarse > 7'sd7) begin
      return 4'sd7;
    end
    if (coarse < -7'sd7) begin
      return -4'sd7;
    end
    return coarse[3:0];
  endfunction

  // SYMBOL AND SAMPLE WINDOW
  // Positions arrive from 147 down to 0, so the window holds r(m), r(m+1), r(m+2) and the symbols of m+1 and m+2
  logic               window_valid;
  logic signed [3:0]  symbol0;
  logic signed [3:0]  symbol1;
  logic signed [3:0]  symbol0_next1;
  logic signed [3:0]  symbol0_next2;
  logic signed [3:0]  symbol1_next1;
  logic signed [3:0]  symbol1_next2;
  logic [15:0]        window_sample [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= collect;
    end
  end

  always_ff @(posedge clk) begin
    if (start && ready) begin
      symbol0 <= 4'sd0;
      symbol1 <= 4'sd0;
      symbol0_next1 <= 4'sd0;
      symbol0_next2 <= 4'sd0;
      symbol1_next1 <= 4'sd0;
      symbol1_next2 <= 4'sd0;
    end else if (collect) begin
      symbol0 <= soft_symbol(apost0[10:4], queue_known[queue_read[2:0]], queue_bit0[queue_read[2:0]]);
      symbol1 <= soft_symbol(apost1[10:4], queue_known[queue_read[2:0]], queue_bit1[queue_read[2:0]]);
      symbol0_next1 <= symbol0;
      symbol0_next2 <= symbol0_next1;
      symbol1_next1 <= symbol1;
      symbol1_next2 <= symbol1_next1;
    end
  end

  logic window_sample_load;
  logic window_sample_clk;

  assign window_sample_load = (start && ready) || collect;

  tjd_clock_gate u_window_sample_gate (
    .clk         (clk),
    .enable      (window_sample_load),
    .test_enable (scan_en),
    .gated_clk   (window_sample_clk)
  );

  always_ff @(posedge window_sample_clk) begin
    if (start && ready) begin
      window_sample[0] <= 16'd0;
      window_sample[1] <= 16'd0;
      window_sample[2] <= 16'd0;
    end else begin
      window_sample[0] <= queue[queue_read[2:0]];
      window_sample[1] <= window_sample[0];
      window_sample[2] <= window_sample[1];
    end
  end

  // CONFIDENT POSITIONS
  // A user with fewer than 64 confident data positions in the pass is held at its start taps.
  // The test is on the raw value, since the soft symbol saturates at -97 but only at +112.
  logic [6:0] strong_count0;
  logic [6:0] strong_count1;
  logic       confident0;
  logic       confident1;
  logic       held0;
  logic       held1;

  assign confident0 = (apost0 >= 11'sd112) || (apost0 <= -11'sd112);
  assign confident1 = (apost1 >= 11'sd112) || (apost1 <= -11'sd112);

  always_ff @(posedge clk) begin
    if (start && ready) begin
      strong_count0 <= 7'd0;
      strong_count1 <= 7'd0;
    end else if (collect && !queue_known[queue_read[2:0]]) begin
      strong_count0 <= strong_count0 + 7'(confident0);
      strong_count1 <= strong_count1 + 7'(confident1);
    end
  end

  // At most 114 data positions count, so bit 6 alone tells 64 or more
  assign held0 = !strong_count0[6];
  assign held1 = !strong_count1[6];

  // CORRELATION SUMS
  logic signed [18:0] cross_i [TAPS];        // cI[u][l] at 3u + l
  logic signed [18:0] cross_q [TAPS];
  logic signed [13:0] auto_sum [2][2];       // R[u][d] at [u][d - 1]
  logic signed [13:0] user_sum [5];          // X[d] at d + 2
  logic signed [11:0] product_i [TAPS];
  logic signed [11:0] product_q [TAPS];
  logic signed [7:0]  auto_product [2][2];
  logic signed [7:0]  user_product [5];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      product_i[l] = $signed(window_sample[l][7:0]) * symbol0;
      product_q[l] = $signed(window_sample[l][15:8]) * symbol0;
      product_i[3 + l] = $signed(window_sample[l][7:0]) * symbol1;
      product_q[3 + l] = $signed(window_sample[l][15:8]) * symbol1;
    end
    auto_product[0][0] = symbol0 * symbol0_next1;
    auto_product[0][1] = symbol0 * symbol0_next2;
    auto_product[1][0] = symbol1 * symbol1_next1;
    auto_product[1][1] = symbol1 * symbol1_next2;
    user_product[0] = symbol0 * symbol1_next2;
    user_product[1] = symbol0 * symbol1_next1;
    user_product[2] = symbol0 * symbol1;
    user_product[3] = symbol0_next1 * symbol1;
    user_product[4] = symbol0_next2 * symbol1;
  end

  logic sums_load;
  logic cross_i_clk;
  logic cross_q_clk;
  logic auto_sum_clk;
  logic user_sum_clk;

  assign sums_load = (start && ready) || window_valid;

  tjd_clock_gate u_cross_i_gate (.clk (clk), .enable (sums_load), .test_enable (scan_en), .gated_clk (cross_i_clk));

  tjd_clock_gate u_cross_q_gate (.clk (clk), .enable (sums_load), .test_enable (scan_en), .gated_clk (cross_q_clk));

  tjd_clock_gate u_auto_sum_gate (.clk (clk), .enable (sums_load), .test_enable (scan_en), .gated_clk (auto_sum_clk));

  tjd_clock_gate u_user_sum_gate (.clk (clk), .enable (sums_load), .test_enable (scan_en), .gated_clk (user_sum_clk));

  always_ff @(posedge cross_i_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      cross_i[i] <= (start && ready) ? 19'sd0 : cross_i[i] + 19'(product_i[i]);
    end
  end

  always_ff @(posedge cross_q_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      cross_q[i] <= (start && ready) ? 19'sd0 : cross_q[i] + 19'(product_q[i]);
    end
  end

  always_ff @(posedge auto_sum_clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int d = 0; d < 2; d++) begin
        auto_sum[u][d] <= (start && ready) ? 14'sd0 : auto_sum[u][d] + 14'(auto_product[u][d]);
      end
    end
  end

  always_ff @(posedge user_sum_clk) begin
    for (int d = 0; d < 5; d++) begin
      user_sum[d] <= (start && ready) ? 14'sd0 : user_sum[d] + 14'(user_product[d]);
    end
  end

  // GAUSS-SEIDEL SOLVE
  // Each update takes five cycles, one product per component and cycle; the newest tap enters last, so updates overlap
  logic signed [7:0]  tap_i [TAPS];
  logic signed [7:0]  tap_q [TAPS];
  logic               issuing;
  logic [2:0]         issue_row;
  logic [2:0]         issue_term;
  logic [1:0]         issue_sweep;
  logic [3:0]         column_sum;
  logic [2:0]         issue_column;
  logic signed [13:0] issue_gram;
  logic               issue;
  logic               issue_final;

  assign issue = (state == REFIT_SOLVE) && issuing;
  assign issue_final = (issue_sweep == 2'(SWEEPS - 1)) && (issue_row == 3'(TAPS - 1))
                       && (issue_term == 3'(UPDATE_TERMS - 1));
  assign column_sum = 4'(issue_row) + 4'(issue_term) + 4'd1;
  assign issue_column = (column_sum >= 4'd6) ? 3'(column_sum - 4'd6) : column_sum[2:0];

  // GRAM MATRIX
  // Off-diagonal terms of G at rows and columns 3u + l; the diagonal is folded into the update's scale
  always_comb begin
    case ({issue_row, issue_column})
      {3'd0, 3'd1}, {3'd1, 3'd0}, {3'd1, 3'd2}, {3'd2, 3'd1}: issue_gram = auto_sum[0][0];
      {3'd0, 3'd2}, {3'd2, 3'd0}: issue_gram = auto_sum[0][1];
      {3'd3, 3'd4}, {3'd4, 3'd3}, {3'd4, 3'd5}, {3'd5, 3'd4}: issue_gram = auto_sum[1][0];
      {3'd3, 3'd5}, {3'd5, 3'd3}: issue_gram = auto_sum[1][1];
      {3'd0, 3'd3}, {3'd3, 3'd0}, {3'd1, 3'd4}, {3'd4, 3'd1}, {3'd2, 3'd5}, {3'd5, 3'd2}: issue_gram = user_sum[2];
      {3'd0, 3'd4}, {3'd4, 3'd0}, {3'd1, 3'd5}, {3'd5, 3'd1}: issue_gram = user_sum[3];
      {3'd0, 3'd5}, {3'd5, 3'd0}: issue_gram = user_sum[4];
      {3'd1, 3'd3}, {3'd3, 3'd1}, {3'd2, 3'd4}, {3'd4, 3'd2}: issue_gram = user_sum[1];
      default: issue_gram = user_sum[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_row <= 3'd0;
      issue_term <= 3'd0;
      issue_sweep <= 2'd0;
    end else if (state == REFIT_FINISH) begin
      issuing <= 1'b1;
      issue_row <= 3'd0;
      issue_term <= 3'd0;
      issue_sweep <= 2'd0;
    end else if (issue) begin
      if (issue_final) begin
        issuing <= 1'b0;
      end
      if (issue_term == 3'(UPDATE_TERMS - 1)) begin
        issue_term <= 3'd0;
        if (issue_row == 3'(TAPS - 1)) begin
          issue_row <= 3'd0;
          issue_sweep <= issue_sweep + 2'd1;
        end else begin
          issue_row <= issue_row + 3'd1;
        end
      end else begin
        issue_term <= issue_term + 3'd1;
      end
    end
  end

  logic signed [7:0]  column_tap_i;
  logic signed [7:0]  column_tap_q;
  logic signed [18:0] row_cross_i;
  logic signed [18:0] row_cross_q;

  always_comb begin
    column_tap_i = 8'sd0;
    column_tap_q = 8'sd0;
    row_cross_i = 19'sd0;
    row_cross_q = 19'sd0;
    for (int k = 0; k < TAPS; k++) begin
      if (issue_column == 3'(k)) begin
        column_tap_i = tap_i[k];
        column_tap_q = tap_q[k];
      end
      if (issue_row == 3'(k)) begin
        row_cross_i = cross_i[k];
        row_cross_q = cross_q[k];
      end
    end
  end

  // OPERAND STAGE
  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_final;
  logic [2:0]         operand_row;
  logic signed [13:0] operand_gram;
  logic signed [7:0]  operand_tap_i;
  logic signed [7:0]  operand_tap_q;
  logic signed [21:0] seven_i;
  logic signed [21:0] seven_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_final <= 1'b0;
      operand_row <= 3'd0;
    end else begin
      operand_valid <= issue;
      operand_first <= issue_term == 3'd0;
      operand_last <= issue_term == 3'(UPDATE_TERMS - 1);
      operand_final <= issue_final;
      operand_row <= issue_row;
    end
  end

  logic operand_clk;

  tjd_clock_gate u_operand_gate (.clk (clk), .enable (issue), .test_enable (scan_en), .gated_clk (operand_clk));

  always_ff @(posedge operand_clk) begin
    operand_gram <= issue_gram;
    operand_tap_i <= column_tap_i;
    operand_tap_q <= column_tap_q;
    seven_i <= (22'(row_cross_i) <<< 3) - 22'(row_cross_i);
    seven_q <= (22'(row_cross_q) <<< 3) - 22'(row_cross_q);
  end

  // ACCUMULATE STAGE
  logic               update_valid;
  logic               update_final;
  logic [2:0]         update_row;
  logic signed [24:0] residual_i;
  logic signed [24:0] residual_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_final <= 1'b0;
      update_row <= 3'd0;
    end else begin
      update_valid <= operand_valid && operand_last;
      update_final <= operand_valid && operand_final;
      update_row <= operand_row;
    end
  end

  logic residual_clk;

  tjd_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_i <= (operand_first ? 25'(seven_i) : residual_i) - 25'(operand_gram * operand_tap_i);
    residual_q <= (operand_first ? 25'(seven_q) : residual_q) - 25'(operand_gram * operand_tap_q);
  end

  // TAP UPDATE
  // 2313 is round(2^24 / 7252), the inverse of the Gram diagonal
  function automatic logic signed [7:0] scale_tap(input logic signed [24:0] residual);
    logic signed [13:0] rounded;
    rounded = 14'((38'(residual) * 38'sd2313 + 38'sd8388608) >>> 24);
    if (rounded > 14'sd127) begin
      return 8'sd127;
    end
    if (rounded < -14'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  assign solve_done = update_valid && update_final;

  logic tap_load;
  logic tap_i_clk;
  logic tap_q_clk;

  assign tap_load = (start && ready) || (update_valid && !((update_row >= 3'd3) ? held1 : held0));

  tjd_clock_gate u_tap_i_gate (.clk (clk), .enable (tap_load), .test_enable (scan_en), .gated_clk (tap_i_clk));

  tjd_clock_gate u_tap_q_gate (.clk (clk), .enable (tap_load), .test_enable (scan_en), .gated_clk (tap_q_clk));

  always_ff @(posedge tap_i_clk) begin
    if (start && ready) begin
      for (int l = 0; l < 3; l++) begin
        tap_i[l] <= $signed(start_taps0[16 * l +: 8]);
        tap_i[3 + l] <= $signed(start_taps1[16 * l +: 8]);
      end
    end else begin
      tap_i[update_row] <= scale_tap(residual_i);
    end
  end

  always_ff @(posedge tap_q_clk) begin
    if (start && ready) begin
      for (int l = 0; l < 3; l++) begin
        tap_q[l] <= $signed(start_taps0[16 * l + 8 +: 8]);
        tap_q[3 + l] <= $signed(start_taps1[16 * l + 8 +: 8]);
      end
    end else begin
      tap_q[update_row] <= scale_tap(residual_q);
    end
  end

  // TAP WORDS
  assign write_request = (state == REFIT_WRITE0) || (state == REFIT_WRITE1);
  assign write_address = {refit_burst, (state == REFIT_WRITE1) ? 6'd44 : 6'd43};
  assign taps_held = {write_request && held1, write_request && held0};

  always_comb begin
    write_data = 64'd0;
    for (int l = 0; l < 3; l++) begin
      if (state == REFIT_WRITE1) begin
        write_data[16 * l +: 16] = {tap_q[3 + l], tap_i[3 + l]};
      end else begin
        write_data[16 * l +: 16] = {tap_q[l], tap_i[l]};
      end
    end
  end

endmodule

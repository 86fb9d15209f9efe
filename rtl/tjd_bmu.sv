// Branch-metric unit: tap set-up of each burst, a-priori values and the 64 joint metrics of every trellis step.
module tjd_bmu
  import tjd_pkg::*;
#(
  parameter bit HALF_RATE = (ACS_UNITS < 16)   // the detector takes a step every second cycle
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               burst_start,
  input  logic [2:0]         burst_index,
  input  logic               backward,
  input  logic               first_iteration,
  input  logic               refit,
  input  logic signed [4:0]  scpir_db,
  input  logic [3:0]         metric_shift,
  input  logic [25:0]        training0,
  input  logic [25:0]        training1,
  output logic               step_valid,
  input  logic               step_ready,
  output logic [7:0]         step_position,
  output logic [639:0]       step_gamma,
  output logic signed [7:0]  step_apriori0,
  output logic signed [7:0]  step_apriori1,
  output logic               step_frame,
  output logic [8:0]         step_code_index,
  output logic               step_cipher0,
  output logic               step_cipher1,
  input  logic               apost_valid,
  input  logic [7:0]         apost_position,
  input  logic signed [10:0] apost0,
  input  logic signed [10:0] apost1,
  output logic               refit_busy,
  output logic [1:0]         refit_taps_held,
  output logic               bb_en,
  output logic               bb_write,
  output logic [8:0]         bb_addr,
  output logic [63:0]        bb_wdata,
  output logic [63:0]        bb_wmask,
  input  logic [63:0]        bb_rdata,
  output logic               llr_apr0_en,
  output logic [8:0]         llr_apr0_addr,
  input  logic [15:0]        llr_apr0_rdata,
  output logic               llr_apr1_en,
  output logic [8:0]         llr_apr1_addr,
  input  logic [15:0]        llr_apr1_rdata
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PAIRS = 32;
  localparam int TAP_PARTS = 12;
  localparam int LANE_PAIRS = HALF_RATE ? PAIRS / 2 : PAIRS;
  localparam int UPPER_PAIR = PAIRS - LANE_PAIRS;

  typedef enum logic [2:0] {
    READ_NONE,
    READ_SAMPLE,
    READ_KEY0_LOW,
    READ_KEY1_LOW,
    READ_KEY0_HIGH,
    READ_KEY1_HIGH,
    READ_TAPS0,
    READ_TAPS1
  } read_kind_t;

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_SETUP,
    SEQUENCE_ISSUE
  } sequence_state_t;

  typedef enum logic [2:0] {
    BUILD_IDLE,
    BUILD_READ,
    BUILD_LAND,
    BUILD_SCALE,
    BUILD_TABLE
  } build_state_t;

  // Code bit k of data index j = 2m or 2m + 1 in burst B: k = 8q + B with q = (8m + 7B) mod 57
  function automatic logic [8:0] code_index(input logic [5:0] pair_index, input logic [2:0] burst);
    logic [8:0] folded;
    logic [6:0] reduced;
    folded = {pair_index, 3'b000} + 9'(burst) * 9'd7;
    reduced = 7'(folded[8:6]) * 7'd7 + 7'(folded[5:0]);
    if (reduced >= 7'd57) begin
      reduced = reduced - 7'd57;
    end
    return {reduced[5:0], burst};
  endfunction

  function automatic logic signed [7:0] apply_sign(input logic negate, input logic signed [7:0] value);
    return negate ? -value : value;
  endfunction

  // Arithmetic shift by 4 coarse + 3, then clamp to the 9-bit metric range
  function automatic logic signed [8:0] shift_clamp(input logic signed [24:0] value, input logic [1:0] coarse);
    logic [8:0] field;
    logic       fits;
    case (coarse)
      2'd0: begin
        field = value[11:3];
        fits = (value[24:11] == '0) || (value[24:11] == '1);
      end
      2'd1: begin
        field = value[15:7];
        fits = (value[24:15] == '0) || (value[24:15] == '1);
      end
      2'd2: begin
        field = value[19:11];
        fits = (value[24:19] == '0) || (value[24:19] == '1);
      end
      default: begin
        field = value[23:15];
        fits = (value[24:23] == '0) || (value[24:23] == '1);
      end
    endcase
    if (fits) begin
      return field;
    end
    return value[24] ? -9'sd256 : 9'sd255;
  endfunction

  // RECURSION SEQUENCE
  // A pass runs forward and backward over bursts 0 to 7 in a fixed order, so the next recursion is issued as soon as
  // the previous one is; burst_start then only releases its first step
  sequence_state_t sequence_state;
  build_state_t    build_state;
  logic [2:0]      sequence_burst;
  logic            sequence_backward;
  logic            sequence_collect;
  logic [7:0]      issue_position;
  logic [7:0]      issue_left;
  logic            issue_opens;         // first position of a recursion
  logic            issue;
  logic            enter;
  logic [2:0]      enter_burst;
  logic            enter_backward;
  logic            tap_set;             // set of taps of the burst being issued
  logic [47:0]     tap_sets [2][2];     // by set and user
  logic [47:0]     next_taps [2];
  logic            next_ready;
  logic [2:0]      next_burst;
  logic            next_first;
  logic            next_match;
  logic            setup_done;
  logic            setup_build;
  logic            prefetch_build;
  logic            collect_pending;     // the re-estimator waits to be started for the burst being collected
  logic            collect_set;
  logic [1:0]      starts_pending;
  logic            reestimator_ready;
  logic            reestimator_start;

  always_comb begin
    enter = 1'b0;
    enter_burst = sequence_burst;
    enter_backward = 1'b0;
    if (sequence_state == SEQUENCE_IDLE && burst_start) begin
      enter = 1'b1;
      enter_burst = burst_index;
      enter_backward = backward;
    end else if (issue && issue_left == 8'd1) begin
      if (!sequence_backward) begin
        enter = 1'b1;
        enter_backward = 1'b1;
      end else if (sequence_burst != 3'd7) begin
        enter = 1'b1;
        enter_burst = sequence_burst + 3'd1;
      end
    end
  end

  assign next_match = next_ready && (next_burst == sequence_burst) && (next_first == first_iteration);
  assign setup_done = (sequence_state == SEQUENCE_SETUP) && (build_state == BUILD_IDLE) && next_match;
  assign setup_build = (sequence_state == SEQUENCE_SETUP) && (build_state == BUILD_IDLE) && !next_match;
  assign prefetch_build = enter && enter_backward && (build_state == BUILD_IDLE) && ((enter_burst != 3'd7) || refit);
  assign reestimator_start = collect_pending && reestimator_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_state <= SEQUENCE_IDLE;
      sequence_burst <= 3'd0;
      sequence_backward <= 1'b0;
      sequence_collect <= 1'b0;
      tap_set <= 1'b0;
      collect_pending <= 1'b0;
      collect_set <= 1'b0;
    end else begin
      if (enter) begin
        sequence_state <= enter_backward ? SEQUENCE_ISSUE : SEQUENCE_SETUP;
        sequence_burst <= enter_burst;
        sequence_backward <= enter_backward;
        sequence_collect <= enter_backward && refit;
      end else if (issue) begin
        if (issue_left == 8'd1) begin
          sequence_state <= SEQUENCE_IDLE;
        end
      end else if (setup_done) begin
        sequence_state <= SEQUENCE_ISSUE;
      end
      if (setup_done) begin
        tap_set <= !tap_set;
      end
      if (enter && enter_backward && refit) begin
        collect_pending <= 1'b1;
        collect_set <= tap_set;
      end else if (reestimator_ready) begin
        collect_pending <= 1'b0;
      end
    end
  end

  // Issue position
  logic issue_load;
  logic issue_clk;

  assign issue_load = enter || issue;

  tjd_clock_gate u_issue_gate (.clk (clk), .enable (issue_load), .test_enable (scan_en), .gated_clk (issue_clk));

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_position <= 8'd0;
      issue_left <= 8'd0;
      issue_opens <= 1'b0;
    end else if (enter) begin
      issue_position <= enter_backward ? 8'(BURST_SYMBOLS - 1) : 8'd0;
      issue_left <= 8'(BURST_SYMBOLS);
      issue_opens <= 1'b1;
    end else begin
      issue_position <= sequence_backward ? issue_position - 8'd1 : issue_position + 8'd1;
      issue_left <= issue_left - 8'd1;
      issue_opens <= 1'b0;
    end
  end

  // Tap sets
  logic tap_sets_clk;

  tjd_clock_gate u_tap_sets_gate (.clk (clk), .enable (setup_done), .test_enable (scan_en), .gated_clk (tap_sets_clk));

  always_ff @(posedge tap_sets_clk) begin
    tap_sets[!tap_set][0] <= next_taps[0];
    tap_sets[!tap_set][1] <= next_taps[1];
  end

  // SETTINGS
  // The metric shift is held for the whole job, and a copy here spares its wide fan-out the path from the sequencer
  logic [1:0] fine_shift;
  logic [1:0] coarse_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_shift <= 2'd0;
      coarse_shift <= 2'd0;
    end else begin
      fine_shift <= 2'd3 - metric_shift[1:0];
      coarse_shift <= metric_shift[3:2];
    end
  end

  // POSITION DECODE
  logic       issue_data;
  logic [6:0] issue_index;
  logic       issue_known;
  logic       issue_bit0;
  logic       issue_bit1;
  logic       issue_frame;
  logic [8:0] issue_code;
  logic       issue_apriori;
  logic       group_first;

  tjd_burst_position u_position (
    .position   (issue_position),
    .training0  (training0),
    .training1  (training1),
    .data       (issue_data),
    .data_index (issue_index),
    .known      (issue_known),
    .known_bit0 (issue_bit0),
    .known_bit1 (issue_bit1)
  );

  assign issue_frame = issue_data && (issue_index[0] == sequence_burst[2]);
  assign issue_code = issue_frame ? code_index(issue_index[6:1], sequence_burst) : 9'd0;
  assign issue_apriori = issue_frame && !first_iteration && (issue_code < 9'(CLASS1_CODE_BITS));
  assign group_first = sequence_backward ? (issue_position[1:0] == 2'd3) : (issue_position[1:0] == 2'd0);

  // BURST BUFFER REQUESTS
  // Samples and keystream words go first; the tap reads of the set-up and the refitted tap writes take the free cycles
  read_kind_t  front_kind;
  logic [5:0]  front_word;
  logic        build_request;
  read_kind_t  build_kind;
  logic [5:0]  build_word;
  logic [2:0]  build_burst;
  logic        build_grant;
  logic        refit_request;
  logic [8:0]  refit_address;
  logic [63:0] refit_data;
  logic        refit_grant;
  read_kind_t  read_kind1;
  read_kind_t  read_kind2;
  read_kind_t  read_kind3;

  always_comb begin
    front_kind = READ_NONE;
    front_word = 6'd0;
    if (issue) begin
      if (group_first) begin
        front_kind = READ_SAMPLE;
        front_word = issue_position[7:2];
      end else if (!sequence_backward) begin
        case (issue_position)
          8'd1: begin
            front_kind = READ_KEY0_LOW;
            front_word = 6'(WORD_KEYSTREAM0);
          end
          8'd2: begin
            front_kind = READ_KEY1_LOW;
            front_word = 6'(WORD_KEYSTREAM1);
          end
          8'd5: begin
            front_kind = READ_KEY0_HIGH;
            front_word = 6'(WORD_KEYSTREAM0 + 1);
          end
          8'd6: begin
            front_kind = READ_KEY1_HIGH;
            front_word = 6'(WORD_KEYSTREAM1 + 1);
          end
          default: begin
            front_kind = READ_NONE;
          end
        endcase
      end
    end
  end

  assign build_grant = build_request && (front_kind == READ_NONE);
  assign refit_grant = refit_request && (front_kind == READ_NONE) && !build_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_en <= 1'b0;
      bb_write <= 1'b0;
      bb_wdata <= 64'd0;
      bb_wmask <= 64'd0;
      read_kind1 <= READ_NONE;
      read_kind2 <= READ_NONE;
      read_kind3 <= READ_NONE;
    end else begin
      bb_en <= (front_kind != READ_NONE) || build_grant || refit_grant;
      bb_write <= refit_grant;
      bb_wdata <= refit_grant ? refit_data : 64'd0;
      bb_wmask <= refit_grant ? {64{1'b1}} : 64'd0;
      if (front_kind != READ_NONE) begin
        read_kind1 <= front_kind;
      end else if (build_grant) begin
        read_kind1 <= build_kind;
      end else begin
        read_kind1 <= READ_NONE;
      end
      read_kind2 <= read_kind1;
      read_kind3 <= read_kind2;
    end
  end

  // Burst buffer address
  logic bb_addr_load;
  logic bb_addr_clk;

  assign bb_addr_load = (front_kind != READ_NONE) || build_grant || refit_grant;

  tjd_clock_gate u_bb_addr_gate (.clk (clk), .enable (bb_addr_load), .test_enable (scan_en), .gated_clk (bb_addr_clk));

  always_ff @(posedge bb_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_addr <= 9'd0;
    end else if (front_kind != READ_NONE) begin
      bb_addr <= {sequence_burst, front_word};
    end else if (build_grant) begin
      bb_addr <= {build_burst, build_word};
    end else begin
      bb_addr <= refit_address;
    end
  end

  // A-PRIORI REQUESTS
  logic apriori_addr_load;
  logic apriori_addr_clk;

  // The address gate opens on every frame position after the first iteration and the class test stays a select,
  // since the code index settles too late for a gate enable
  assign apriori_addr_load = issue && issue_frame && !first_iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_apr0_en <= 1'b0;
      llr_apr1_en <= 1'b0;
    end else begin
      llr_apr0_en <= issue && issue_apriori;
      llr_apr1_en <= issue && issue_apriori;
    end
  end

  tjd_clock_gate u_apriori_addr_gate (
    .clk         (clk),
    .enable      (apriori_addr_load),
    .test_enable (scan_en),
    .gated_clk   (apriori_addr_clk)
  );

  always_ff @(posedge apriori_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_apr0_addr <= 9'd0;
      llr_apr1_addr <= 9'd0;
    end else if (issue_apriori) begin
      llr_apr0_addr <= {1'b0, issue_code[8:1]};
      llr_apr1_addr <= {1'b0, issue_code[8:1]};
    end
  end

  // POSITIONS IN FLIGHT
  // Three stages from the decision to the cycle in which the memories' read data is visible
  typedef struct packed {
    logic [7:0] position;
    logic [6:0] index;
    logic       frame;
    logic [8:0] code;
    logic       known;
    logic       bit0;
    logic       bit1;
    logic       apriori;
    logic       opens;
    logic       renew;       // first step of a burst: its energies take over
    logic       collect;
    logic       tap_set;
  } flight_t;

  typedef struct packed {
    logic [15:0]       sample;
    logic signed [7:0] apriori0;
    logic signed [7:0] apriori1;
    logic [7:0]        position;
    logic              frame;
    logic [8:0]        code;
    logic              cipher0;
    logic              cipher1;
    logic              known;
    logic              bit0;
    logic              bit1;
    logic              opens;
    logic              renew;
    logic              collect;
    logic              tap_set;
  } step_t;

  logic    flight_valid [3];
  flight_t flight [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        flight_valid[s] <= 1'b0;
      end
    end else begin
      flight_valid[0] <= issue;
      flight_valid[1] <= flight_valid[0];
      flight_valid[2] <= flight_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    flight[0] <= '{
      position: issue_position,
      index: issue_index,
      frame: issue_frame,
      code: issue_code,
      known: issue_known,
      bit0: issue_bit0,
      bit1: issue_bit1,
      apriori: issue_apriori,
      opens: issue_opens,
      renew: issue_opens && !sequence_backward,
      collect: sequence_collect,
      tap_set: tap_set
    };
    flight[1] <= flight[0];
    flight[2] <= flight[1];
  end

  // READ DATA
  logic [63:0]  sample_word;
  logic [113:0] keystream0;
  logic [113:0] keystream1;

  logic        keystream0_load;
  logic        keystream1_load;
  logic        keystream0_clk;
  logic        keystream1_clk;

  always_ff @(posedge clk) begin
    if (read_kind3 == READ_SAMPLE) begin
      sample_word <= bb_rdata;
    end
  end

  // Keystreams
  assign keystream0_load = (read_kind3 == READ_KEY0_LOW) || (read_kind3 == READ_KEY0_HIGH);
  assign keystream1_load = (read_kind3 == READ_KEY1_LOW) || (read_kind3 == READ_KEY1_HIGH);

  tjd_clock_gate u_keystream0_gate (
    .clk         (clk),
    .enable      (keystream0_load),
    .test_enable (scan_en),
    .gated_clk   (keystream0_clk)
  );

  tjd_clock_gate u_keystream1_gate (
    .clk         (clk),
    .enable      (keystream1_load),
    .test_enable (scan_en),
    .gated_clk   (keystream1_clk)
  );

  always_ff @(posedge keystream0_clk) begin
    if (read_kind3 == READ_KEY0_LOW) begin
      keystream0[63:0] <= bb_rdata;
    end else begin
      keystream0[113:64] <= bb_rdata[49:0];
    end
  end

  always_ff @(posedge keystream1_clk) begin
    if (read_kind3 == READ_KEY1_LOW) begin
      keystream1[63:0] <= bb_rdata;
    end else begin
      keystream1[113:64] <= bb_rdata[49:0];
    end
  end

  // LANDING
  logic [127:0]      key_padded0;
  logic [127:0]      key_padded1;
  logic [63:0]       land_word;
  logic              land_cipher0;
  logic              land_cipher1;
  logic signed [7:0] land_stored0;
  logic signed [7:0] land_stored1;
  step_t             land;

  assign key_padded0 = {14'd0, keystream0};
  assign key_padded1 = {14'd0, keystream1};
  assign land_word = (read_kind3 == READ_SAMPLE) ? bb_rdata : sample_word;
  assign land_cipher0 = flight[2].frame && key_padded0[flight[2].index];
  assign land_cipher1 = flight[2].frame && key_padded1[flight[2].index];
  assign land_stored0 = flight[2].code[0] ? llr_apr0_rdata[15:8] : llr_apr0_rdata[7:0];
  assign land_stored1 = flight[2].code[0] ? llr_apr1_rdata[15:8] : llr_apr1_rdata[7:0];

  always_comb begin
    land.sample = land_word[16 * flight[2].position[1:0] +: 16];
    land.position = flight[2].position;
    land.frame = flight[2].frame;
    land.code = flight[2].code;
    land.cipher0 = land_cipher0;
    land.cipher1 = land_cipher1;
    land.known = flight[2].known;
    land.bit0 = flight[2].bit0;
    land.bit1 = flight[2].bit1;
    land.opens = flight[2].opens;
    land.renew = flight[2].renew;
    land.collect = flight[2].collect;
    land.tap_set = flight[2].tap_set;
    if (flight[2].known) begin
      land.apriori0 = flight[2].bit0 ? -8'sd127 : 8'sd127;
      land.apriori1 = flight[2].bit1 ? -8'sd127 : 8'sd127;
    end else if (flight[2].apriori) begin
      land.apriori0 = apply_sign(land_cipher0, land_stored0);
      land.apriori1 = apply_sign(land_cipher1, land_stored1);
    end else begin
      land.apriori0 = 8'sd0;
      land.apriori1 = 8'sd0;
    end
  end

  // STEP QUEUE
  // Positions are issued only while the queue has room for all in flight, so a stall never loses read data
  step_t      queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] credits_used;
  logic       advance;
  logic       pop;
  logic       product_valid;
  logic       sum_valid;
  logic       release_step;
  step_t      head;

  assign head = queue[queue_read];
  assign advance = !sum_valid || (step_valid && step_ready);
  assign credits_used = queue_count + 3'(flight_valid[0]) + 3'(flight_valid[1]) + 3'(flight_valid[2]);
  assign issue = (sequence_state == SEQUENCE_ISSUE) && ((credits_used - 3'(pop)) < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (flight_valid[2]) begin
        queue_write <= queue_write + 2'd1;
      end
      queue_count <= queue_count + 3'(flight_valid[2]) - 3'(pop);
    end
  end

  logic queue_clk;

  tjd_clock_gate u_queue_gate (.clk (clk), .enable (flight_valid[2]), .test_enable (scan_en), .gated_clk (queue_clk));

  always_ff @(posedge queue_clk) begin
    queue[queue_write] <= land;
  end

  // METRIC PIPELINE
  // The sums move on when the last stage is free or its step is taken. The metrics leave the lanes without a
  // register of their own, since the detector captures every step that it takes.
  step_t              product_step;
  logic signed [19:0] product [6];         // p[u][l] at 3u + l, shifted left by 3 - (shift mod 4)
  step_t              sum_step;
  logic signed [21:0] hypothesis_sum [PAIRS];
  logic signed [8:0]  bias [4];            // a-priori halves by (A_n, B_n)
  logic signed [24:0] energy [PAIRS];      // (E << (3 - shift mod 4)) - 1
  logic signed [24:0] next_energy [PAIRS];

  // A burst's energies take over as its first step moves on from the correlations, behind the previous burst's last
  logic energy_load;
  logic energy_clk;

  assign energy_load = advance && product_valid && product_step.renew;

  tjd_clock_gate u_energy_gate (.clk (clk), .enable (energy_load), .test_enable (scan_en), .gated_clk (energy_clk));

  always_ff @(posedge energy_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      energy[i] <= next_energy[i];
    end
  end

  // CORRELATIONS
  logic signed [7:0] head_i;
  logic signed [7:0] head_q;
  logic [47:0]       head_taps [2];

  assign head_i = head.sample[7:0];
  assign head_q = head.sample[15:8];
  assign head_taps[0] = tap_sets[head.tap_set][0];
  assign head_taps[1] = tap_sets[head.tap_set][1];

  logic product_load;
  logic product_clk;
  logic product_step_load;
  logic product_step_clk;

  tjd_clock_gate u_product_gate (.clk (clk), .enable (product_load), .test_enable (scan_en), .gated_clk (product_clk));

  tjd_clock_gate u_product_step_gate (
    .clk         (clk),
    .enable      (product_step_load),
    .test_enable (scan_en),
    .gated_clk   (product_step_clk)
  );

  if (HALF_RATE) begin : g_half_products
    // Six multipliers serve one user a cycle, which a step every second cycle allows
    logic [1:0]         filled;             // users whose products are in
    logic               fill_first;
    logic               fill_second;
    logic               user;
    logic signed [19:0] user_product [3];

    assign fill_first = (queue_count != 3'd0) && ((filled == 2'd0) || (filled == 2'd2 && advance));
    assign fill_second = (queue_count != 3'd0) && (filled == 2'd1);
    assign user = fill_second;
    assign pop = fill_second;
    assign product_valid = (filled == 2'd2);
    assign product_load = fill_first || fill_second;
    assign product_step_load = fill_second;

    always_comb begin
      for (int l = 0; l < 3; l++) begin
        user_product[l] = 20'(17'(head_i * $signed(head_taps[user][16 * l +: 8]))
                              + 17'(head_q * $signed(head_taps[user][16 * l + 8 +: 8]))) <<< fine_shift;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled <= 2'd0;
      end else if (fill_first) begin
        filled <= 2'd1;
      end else if (fill_second) begin
        filled <= 2'd2;
      end else if (filled == 2'd2 && advance) begin
        filled <= 2'd0;
      end
    end

    always_ff @(posedge product_clk) begin
      for (int l = 0; l < 3; l++) begin
        if (fill_first) begin
          product[l] <= user_product[l];
        end else begin
          product[3 + l] <= user_product[l];
        end
      end
    end

    always_ff @(posedge product_step_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_read <= 2'd0;
      end else begin
        queue_read <= queue_read + 2'd1;
      end
    end

    always_ff @(posedge product_step_clk) begin
      product_step <= head;
    end
  end else begin : g_full_products
    assign pop = advance && (queue_count != 3'd0);
    assign product_load = advance;
    assign product_step_load = advance;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_valid <= 1'b0;
      end else if (advance) begin
        product_valid <= pop;
      end
    end

    always_ff @(posedge product_clk) begin
      for (int u = 0; u < 2; u++) begin
        for (int l = 0; l < 3; l++) begin
          product[3 * u + l] <= 20'(17'(head_i * $signed(head_taps[u][16 * l +: 8]))
                                    + 17'(head_q * $signed(head_taps[u][16 * l + 8 +: 8]))) <<< fine_shift;
        end
      end
    end

    always_ff @(posedge product_step_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_read <= 2'd0;
      end else if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end

    always_ff @(posedge product_step_clk) begin
      product_step <= head;
    end
  end

  // HYPOTHESIS SUMS
  // The left shift by 3 - (shift mod 4) on the products is exact and leaves the lanes a coarse shift of 3, 7, 11
  // or 15
  logic signed [20:0] user0_sum [4];
  logic signed [20:0] user1_sum [4];
  logic signed [6:0]  half0;
  logic signed [6:0]  half1;

  assign half0 = 7'(product_step.apriori0 >>> 1);
  assign half1 = 7'(product_step.apriori1 >>> 1);

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      user0_sum[a] = 21'(product[0]) + (a[1] ? -21'(product[1]) : 21'(product[1]))
                     + (a[0] ? -21'(product[2]) : 21'(product[2]));
      user1_sum[a] = 21'(product[3]) + (a[1] ? -21'(product[4]) : 21'(product[4]))
                     + (a[0] ? -21'(product[5]) : 21'(product[5]));
    end
  end

  // Sum stage
  logic hypothesis_sum_clk;
  logic bias_clk;
  logic sum_step_clk;

  tjd_clock_gate u_hypothesis_sum_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (hypothesis_sum_clk)
  );

  tjd_clock_gate u_bias_gate (.clk (clk), .enable (advance), .test_enable (scan_en), .gated_clk (bias_clk));

  tjd_clock_gate u_sum_step_gate (.clk (clk), .enable (advance), .test_enable (scan_en), .gated_clk (sum_step_clk));

  always_ff @(posedge hypothesis_sum_clk) begin
    for (int i = 0; i < PAIRS; i++) begin
      if (i[2]) begin
        hypothesis_sum[i] <= 22'(user0_sum[i[4:3]]) - 22'(user1_sum[~i[1:0]]);
      end else begin
        hypothesis_sum[i] <= 22'(user0_sum[i[4:3]]) + 22'(user1_sum[i[1:0]]);
      end
    end
  end

  always_ff @(posedge bias_clk) begin
    bias[0] <= 9'(half0) + 9'(half1);
    bias[1] <= 9'(half0) - 9'(half1);
    bias[2] <= -9'(half0) + 9'(half1);
    bias[3] <= -9'(half0) - 9'(half1);
  end

  always_ff @(posedge sum_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge sum_step_clk) begin
    sum_step <= product_step;
  end

  // METRIC LANES
  // Lane i serves hypothesis i (A_n = 0) and its negation 63 - i, which share the sum and the energy
  logic signed [21:0] lane_sum [LANE_PAIRS];
  logic signed [24:0] lane_energy [LANE_PAIRS];
  logic [9:0]         lane_positive [LANE_PAIRS];
  logic [9:0]         lane_negative [LANE_PAIRS];
  logic               lane_half;           // in half rate, the upper 16 pairs are in the lanes

  // Each lane takes its own copy of lane_half, since one register selecting for every lane put a
  // 0.8 ns fanout tree ahead of the metric logic at 7.69 ns
  (* keep *) logic [LANE_PAIRS-1:0] lane_select;

  always_comb begin
    for (int i = 0; i < LANE_PAIRS; i++) begin
      logic signed [24:0] twice;
      logic signed [8:0]  scaled_positive;
      logic signed [8:0]  scaled_negative;
      lane_sum[i] = lane_select[i] ? hypothesis_sum[i + UPPER_PAIR] : hypothesis_sum[i];
      lane_energy[i] = lane_select[i] ? energy[i + UPPER_PAIR] : energy[i];
      twice = 25'(lane_sum[i]) <<< 1;
      scaled_positive = shift_clamp(twice + ~lane_energy[i], coarse_shift);
      scaled_negative = ~shift_clamp(twice + lane_energy[i], coarse_shift);
      lane_positive[i] = 10'(scaled_positive) + 10'(bias[{1'b0, i[2]}]);
      lane_negative[i] = 10'(scaled_negative) + 10'(bias[{1'b1, ~i[2]}]);
    end
  end

  if (HALF_RATE) begin : g_half_lanes
    // The lower pairs' metrics wait in a register while the lanes take the upper pairs
    logic [9:0] held_positive [LANE_PAIRS];
    logic [9:0] held_negative [LANE_PAIRS];
    logic       held_load;
    logic       held_positive_clk;
    logic       held_negative_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_half <= 1'b0;
        lane_select <= '0;
      end else if (sum_valid && !lane_half) begin
        lane_half <= 1'b1;
        lane_select <= '1;
      end else if (advance) begin
        lane_half <= 1'b0;
        lane_select <= '0;
      end
    end

    assign held_load = sum_valid && !lane_half;

    tjd_clock_gate u_held_positive_gate (
      .clk         (clk),
      .enable      (held_load),
      .test_enable (scan_en),
      .gated_clk   (held_positive_clk)
    );

    tjd_clock_gate u_held_negative_gate (
      .clk         (clk),
      .enable      (held_load),
      .test_enable (scan_en),
      .gated_clk   (held_negative_clk)
    );

    always_ff @(posedge held_positive_clk) begin
      for (int i = 0; i < LANE_PAIRS; i++) begin
        held_positive[i] <= lane_positive[i];
      end
    end

    always_ff @(posedge held_negative_clk) begin
      for (int i = 0; i < LANE_PAIRS; i++) begin
        held_negative[i] <= lane_negative[i];
      end
    end

    always_comb begin
      for (int i = 0; i < LANE_PAIRS; i++) begin
        step_gamma[10 * i +: 10] = held_positive[i];
        step_gamma[10 * (63 - i) +: 10] = held_negative[i];
        step_gamma[10 * (LANE_PAIRS + i) +: 10] = lane_positive[i];
        step_gamma[10 * (63 - LANE_PAIRS - i) +: 10] = lane_negative[i];
      end
    end
  end else begin : g_full_lanes
    assign lane_half = 1'b1;
    assign lane_select = '1;

    always_comb begin
      for (int i = 0; i < LANE_PAIRS; i++) begin
        step_gamma[10 * i +: 10] = lane_positive[i];
        step_gamma[10 * (63 - i) +: 10] = lane_negative[i];
      end
    end
  end

  // STEP RECORD
  // The first step of a recursion waits for its burst_start, and in a refit pass for the re-estimator to start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starts_pending <= 2'd0;
    end else begin
      starts_pending <= starts_pending + 2'(burst_start) - 2'(step_valid && step_ready && sum_step.opens);
    end
  end

  assign release_step = !sum_step.opens || ((starts_pending != 2'd0) && !(sum_step.collect && collect_pending));
  assign step_valid = sum_valid && lane_half && release_step;
  assign step_position = sum_step.position;
  assign step_apriori0 = sum_step.apriori0;
  assign step_apriori1 = sum_step.apriori1;
  assign step_frame = sum_step.frame;
  assign step_code_index = sum_step.code;
  assign step_cipher0 = sum_step.cipher0;
  assign step_cipher1 = sum_step.cipher1;

  // TAP SET-UP
  // Reads a burst's tap words, scales supplied taps by the power ratio gain and builds the 32 energies, one a cycle.
  // The multiplier serves the twelve scaled parts and then the I squares, a squarer the Q squares.
  logic               build_first;
  logic               build_second;
  logic [6:0]         build_count;
  logic [7:0]         gain [2];
  logic signed [7:0]  part [16];           // tap parts, I and Q of taps 0 to 2 of user 0, then user 1
  logic signed [10:0] multiplier;
  logic signed [10:0] multiplicand;
  logic signed [21:0] product_now;
  logic signed [21:0] build_product;
  logic               scale_issue;
  logic               scale_valid;
  logic [3:0]         scale_part;
  logic               square_issue;
  logic               square_valid;
  logic [4:0]         square_index;
  logic               energy_valid;
  logic [4:0]         energy_index;
  logic signed [10:0] energy_sum_i;
  logic signed [10:0] energy_sum_q;
  logic [20:0]        square_q;
  logic signed [10:0] hypothesis_i;
  logic signed [10:0] hypothesis_q;
  logic signed [24:0] energy_value;
  logic               build_start;
  logic [2:0]         start_burst;
  logic               start_first;

  function automatic logic signed [7:0] round_gain(input logic signed [21:0] value);
    logic signed [21:0] rounded;
    rounded = (value + 22'sd64) >>> 7;
    if (rounded > 22'sd127) begin
      return 8'sd127;
    end
    if (rounded < -22'sd128) begin
      return -8'sd128;
    end
    return rounded[7:0];
  endfunction

  assign gain[0] = ratio_gain(scpir_db);
  assign gain[1] = ratio_gain(-scpir_db);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      part[p] = (p < TAP_PARTS) ? next_taps[p / 6][8 * (p % 6) +: 8] : 8'sd0;
    end
  end

  // After the last burst of a refit pass, burst 0 of the next iteration is prepared from its refitted taps
  assign build_start = setup_build || prefetch_build;
  assign start_burst = setup_build ? sequence_burst : enter_burst + 3'd1;
  assign start_first = setup_build ? first_iteration : (first_iteration && (enter_burst != 3'd7));

  assign build_request = (build_state == BUILD_READ);
  assign build_kind = build_second ? READ_TAPS1 : READ_TAPS0;
  assign build_word = build_first ? (build_second ? 6'(WORD_TAPS1) : 6'(WORD_TAPS0))
                                  : (build_second ? 6'(WORD_REFIT_TAPS1) : 6'(WORD_REFIT_TAPS0));
  assign scale_issue = (build_state == BUILD_SCALE) && (build_count < 7'(TAP_PARTS));
  assign square_issue = (build_state == BUILD_TABLE) && (build_count < 7'(PAIRS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_state <= BUILD_IDLE;
      build_burst <= 3'd0;
      build_first <= 1'b0;
      build_second <= 1'b0;
      build_count <= 7'd0;
      next_ready <= 1'b0;
      next_burst <= 3'd0;
      next_first <= 1'b0;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (build_start) begin
            build_state <= BUILD_READ;
            build_burst <= start_burst;
            build_first <= start_first;
            build_second <= 1'b0;
            next_ready <= 1'b0;
            next_burst <= start_burst;
            next_first <= start_first;
          end
        end
        BUILD_READ: begin
          if (build_grant) begin
            build_second <= 1'b1;
            if (build_second) begin
              build_state <= BUILD_LAND;
            end
          end
        end
        BUILD_LAND: begin
          if (read_kind3 == READ_TAPS1) begin
            build_state <= build_first ? BUILD_SCALE : BUILD_TABLE;
            build_count <= 7'd0;
          end
        end
        BUILD_SCALE: begin
          if (scale_issue) begin
            build_count <= build_count + 7'd1;
          end
          if (scale_valid && scale_part == 4'(TAP_PARTS - 1)) begin
            build_state <= BUILD_TABLE;
            build_count <= 7'd0;
          end
        end
        default: begin
          if (square_issue) begin
            build_count <= build_count + 7'd1;
          end
          if (square_valid && square_index == 5'(PAIRS - 1)) begin
            build_state <= BUILD_IDLE;
            next_ready <= 1'b1;
          end
        end
      endcase
    end
  end

  // Each energy is the squared norm of one hypothesis' noiseless sample
  always_comb begin
    hypothesis_i = 11'(part[0]) + (build_count[4] ? -11'(part[2]) : 11'(part[2]))
                   + (build_count[3] ? -11'(part[4]) : 11'(part[4]))
                   + (build_count[2] ? -11'(part[6]) : 11'(part[6]))
                   + (build_count[1] ? -11'(part[8]) : 11'(part[8]))
                   + (build_count[0] ? -11'(part[10]) : 11'(part[10]));
    hypothesis_q = 11'(part[1]) + (build_count[4] ? -11'(part[3]) : 11'(part[3]))
                   + (build_count[3] ? -11'(part[5]) : 11'(part[5]))
                   + (build_count[2] ? -11'(part[7]) : 11'(part[7]))
                   + (build_count[1] ? -11'(part[9]) : 11'(part[9]))
                   + (build_count[0] ? -11'(part[11]) : 11'(part[11]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_part <= 4'd0;
      square_valid <= 1'b0;
      square_index <= 5'd0;
      energy_valid <= 1'b0;
      energy_index <= 5'd0;
    end else begin
      scale_valid <= scale_issue;
      scale_part <= build_count[3:0];
      square_valid <= square_issue;
      square_index <= build_count[4:0];
      energy_valid <= square_valid;
      energy_index <= square_index;
    end
  end

  logic energy_sum_clk;

  tjd_clock_gate u_energy_sum_gate (
    .clk         (clk),
    .enable      (square_issue),
    .test_enable (scan_en),
    .gated_clk   (energy_sum_clk)
  );

  always_ff @(posedge energy_sum_clk) begin
    energy_sum_i <= hypothesis_i;
    energy_sum_q <= hypothesis_q;
  end

  always_comb begin
    if (build_state == BUILD_SCALE) begin
      multiplier = 11'(part[build_count[3:0]]);
      multiplicand = $signed({3'b000, gain[build_count >= 7'd6]});
    end else begin
      multiplier = energy_sum_i;
      multiplicand = energy_sum_i;
    end
  end

  assign product_now = multiplier * multiplicand;

  logic build_product_load;
  logic build_product_clk;
  logic square_q_clk;

  assign build_product_load = scale_issue || square_valid;

  tjd_clock_gate u_build_product_gate (
    .clk         (clk),
    .enable      (build_product_load),
    .test_enable (scan_en),
    .gated_clk   (build_product_clk)
  );

  tjd_clock_gate u_square_q_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (square_q_clk)
  );

  always_ff @(posedge build_product_clk) begin
    build_product <= product_now;
  end

  always_ff @(posedge square_q_clk) begin
    square_q <= 21'(energy_sum_q * energy_sum_q);
  end

  assign energy_value = ((25'(build_product) + 25'(square_q)) <<< fine_shift) - 25'sd1;

  // The scaled part is written through constant selects. A variable select on this side becomes a shift by a
  // negative amount in synthesis, whose Verilog the simulator reads as no shift at all.
  logic next_taps_load;
  logic next_taps_clk;

  assign next_taps_load = (read_kind3 == READ_TAPS0) || (read_kind3 == READ_TAPS1) || scale_valid;

  tjd_clock_gate u_next_taps_gate (
    .clk         (clk),
    .enable      (next_taps_load),
    .test_enable (scan_en),
    .gated_clk   (next_taps_clk)
  );

  always_ff @(posedge next_taps_clk) begin
    if (read_kind3 == READ_TAPS0) begin
      next_taps[0] <= bb_rdata[47:0];
    end else if (read_kind3 == READ_TAPS1) begin
      next_taps[1] <= bb_rdata[47:0];
    end else begin
      for (int p = 0; p < TAP_PARTS; p++) begin
        if (scale_part == 4'(p)) begin
          next_taps[p / 6][8 * (p % 6) +: 8] <= round_gain(build_product);
        end
      end
    end
  end

  logic next_energy_clk;

  tjd_clock_gate u_next_energy_gate (
    .clk         (clk),
    .enable      (energy_valid),
    .test_enable (scan_en),
    .gated_clk   (next_energy_clk)
  );

  always_ff @(posedge next_energy_clk) begin
    next_energy[energy_index] <= energy_value;
  end

  // REFIT
  tjd_reestimator u_reestimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (reestimator_start),
    .burst          (sequence_burst),
    .start_taps0    (tap_sets[collect_set][0]),
    .start_taps1    (tap_sets[collect_set][1]),
    .sample_valid   (step_valid && step_ready && sum_step.collect),
    .sample         (sum_step.sample),
    .sample_known   (sum_step.known),
    .sample_bit0    (sum_step.bit0),
    .sample_bit1    (sum_step.bit1),
    .apost_valid    (apost_valid),
    .apost_position (apost_position),
    .apost0         (apost0),
    .apost1         (apost1),
    .ready          (reestimator_ready),
    .write_request  (refit_request),
    .write_address  (refit_address),
    .write_data     (refit_data),
    .write_grant    (refit_grant),
    .taps_held      (refit_taps_held)
  );

  assign refit_busy = !reestimator_ready || collect_pending || bb_write;

endmodule

// Behavioural branch-metric unit for the detector's unit test, serving the step data of the test package.
module tjd_bmu (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              burst_start,
  input  logic [2:0]        burst_index,
  input  logic              backward,
  input  logic              first_iteration,
  input  logic              refit,
  input  logic signed [4:0] scpir_db,
  input  logic [3:0]        metric_shift,
  input  logic [25:0]       training0,
  input  logic [25:0]       training1,
  output logic              step_valid,
  input  logic              step_ready,
  output logic [7:0]        step_position,
  output logic [639:0]      step_gamma,
  output logic signed [7:0] step_apriori0,
  output logic signed [7:0] step_apriori1,
  output logic              step_frame,
  output logic [8:0]        step_code_index,
  output logic              step_cipher0,
  output logic              step_cipher1,
  input  logic              apost_valid,
  input  logic [7:0]        apost_position,
  input  logic signed [10:0] apost0,
  input  logic signed [10:0] apost1,
  output logic              refit_busy,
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
  input  logic [15:0]       llr_apr1_rdata
);
  import detector_test_pkg::*;

  int   burst;
  bit   reverse;
  bit   active;
  int   wait_cycles;
  int   position;
  bit   bubble;
  int   refit_wait;
  bit   refit_pending;

  assign bb_en = 1'b0;
  assign bb_write = 1'b0;
  assign bb_addr = '0;
  assign bb_wdata = '0;
  assign bb_wmask = '0;
  assign llr_apr0_en = 1'b0;
  assign llr_apr0_addr = '0;
  assign llr_apr1_en = 1'b0;
  assign llr_apr1_addr = '0;

  // STEP DATA
  always_comb begin
    step_valid = active && wait_cycles == 0 && !bubble;
    step_position = 8'(position);
    for (int h = 0; h < 64; h++) begin
      step_gamma[10 * h +: 10] = 10'(gamma(burst, position, h));
    end
    step_apriori0 = 8'(apriori(burst, position, 0));
    step_apriori1 = 8'(apriori(burst, position, 1));
    step_frame = frame_position(burst, position);
    step_code_index = step_frame ? 9'(code_index(burst, position)) : 9'(draw(burst, position, 0, 4) % 512);
    step_cipher0 = cipher(burst, position, 0);
    step_cipher1 = cipher(burst, position, 1);
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 0;
      wait_cycles <= 0;
      bubble <= 0;
      burst <= 0;
      reverse <= 0;
      position <= 0;
    end else begin
      if (burst_start) begin
        if (active) begin
          $error("burst_start while steps of burst %0d are pending", burst);
        end
        active <= 1;
        burst <= int'(burst_index);
        reverse <= backward;
        position <= backward ? 147 : 0;
        wait_cycles <= start_latency - 1;
        bubble <= 0;
      end else if (active && wait_cycles > 0) begin
        wait_cycles <= wait_cycles - 1;
      end else if (active) begin
        bubble <= ($urandom % 100) < 32'(bubble_percent);
        if (step_valid && step_ready) begin
          if (position == (reverse ? 0 : 147)) begin
            active <= 0;
          end
          position <= reverse ? position - 1 : position + 1;
        end
      end
    end
  end

  // REFIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refit_busy <= 0;
      refit_wait <= 0;
      refit_pending <= 0;
    end else begin
      if (burst_start && backward && refit) begin
        refit_busy <= 1;
        refit_pending <= 1;
      end else if (refit_pending && apost_valid && apost_position == 0) begin
        refit_pending <= 0;
        refit_wait <= refit_cycles;
        if (refit_cycles == 0) begin
          refit_busy <= 0;
        end
      end else if (!refit_pending && refit_wait > 0) begin
        refit_wait <= refit_wait - 1;
        if (refit_wait == 1) begin
          refit_busy <= 0;
        end
      end
    end
  end

  // Taps held bits while the refit waits, a pattern of the burst for the detector to pass on
  assign refit_taps_held = (refit_busy && !refit_pending) ? 2'(burst + 1) : 2'b00;

endmodule

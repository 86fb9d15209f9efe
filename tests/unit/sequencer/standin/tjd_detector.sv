// Stand-in detector: reads the job, writes both detector LLR stores, one tap word and the forward stores.
module tjd_detector
  import tjd_pkg::*;
(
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

  // The pass length comes from +detector_cycles, so the timing test can run at the budget
  int unsigned cycles;
  initial begin
    if (!$value$plusargs("detector_cycles=%d", cycles)) begin
      cycles = 300;
    end
  end

  logic        busy;
  int unsigned count;
  logic [63:0] seed;
  logic [15:0] apriori0;
  logic [15:0] apriori1;
  logic [15:0] key;
  logic [8:0]  word;

  assign word = 9'(count - 12);

  always_comb begin
    key = seed[15:0] ^ seed[31:16] ^ seed[47:32] ^ seed[63:48] ^ training0[15:0] ^ training1[15:0]
          ^ {scpir_db, metric_shift, 7'd0};
    bb_en = busy && (count < 8 || count == 240);
    bb_write = count == 240;
    bb_addr = count == 240 ? 9'd43 : 9'(43 * count);
    bb_wdata = {16'hFFFF, key, apriori0, apriori1 ^ {14'd0, first_iteration, refit}};
    bb_wmask = 64'h0000_FFFF_FFFF_FFFF;
    refit_taps_held = (busy && count == 240 && refit) ? key[1:0] : 2'b00;
    llr_apr0_en = busy && count == 8;
    llr_apr0_addr = 9'd0;
    llr_apr1_en = busy && count == 8;
    llr_apr1_addr = 9'd0;
    llr_det0_en = busy && count >= 12 && count < 240;
    llr_det0_addr = word;
    llr_det0_wdata = key + apriori0 + 16'(3 * word);
    llr_det0_wmask = 16'hFFFF;
    llr_det1_en = llr_det0_en;
    llr_det1_addr = word;
    llr_det1_wdata = (key ^ 16'h5A5A) + apriori1 + 16'(5 * word);
    llr_det1_wmask = 16'hFFFF;
    fwd_lo_en = busy && count >= 241 && count < 249;
    fwd_lo_write = count < 245;
    fwd_lo_addr = 8'(count & 3);
    fwd_lo_wdata = {key, 48'(count & 3)};
    fwd_lo_wmask = '1;
    fwd_hi_en = fwd_lo_en;
    fwd_hi_write = fwd_lo_write;
    fwd_hi_addr = fwd_lo_addr;
    fwd_hi_wdata = ~fwd_lo_wdata;
    fwd_hi_wmask = '1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 0;
        seed <= '0;
      end else if (busy) begin
        count <= count + 1;
        if (count >= 2 && count < 10) begin
          seed <= seed ^ bb_rdata;
        end
        if (count == 10) begin
          apriori0 <= first_iteration ? 16'd0 : llr_apr0_rdata;
          apriori1 <= first_iteration ? 16'd0 : llr_apr1_rdata;
        end
        if (count >= 247 && count < 251) begin
          if (fwd_lo_rdata != {key, 48'((count - 2) & 3)} || fwd_hi_rdata != ~{key, 48'((count - 2) & 3)}) begin
            $error("stand-in detector: forward store read back wrong data");
          end
        end
        if (count + 1 >= cycles && count >= 252) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

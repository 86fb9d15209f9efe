// Stand-in decoder: reads its detector LLR store, writes one a-priori word, offers three decision words.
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

  // Each pass takes +decoder_cycles plus up to +decoder_jitter more, drawn per pass
  int unsigned cycles;
  int unsigned jitter;
  int unsigned length;
  initial begin
    if (!$value$plusargs("decoder_cycles=%d", cycles)) begin
      cycles = 60;
    end
    if (!$value$plusargs("decoder_jitter=%d", jitter)) begin
      jitter = 8;
    end
  end

  logic        busy;
  int unsigned count;
  logic [15:0] value;
  logic [1:0]  words;

  assign error_count = value[8:0];
  assign decision_index = words;
  assign decision_word = {value, value ^ 16'(words), ~value, 14'd0, words};

  always_comb begin
    llr_det_en = busy && count < 3;
    llr_det_addr = count == 0 ? 9'd0 : (count == 1 ? 9'd94 : 9'd188);
    llr_apr_en = busy && count == 6;
    llr_apr_addr = 9'd0;
    llr_apr_wdata = value + 16'd1;
    llr_apr_wmask = 16'hFFFF;
    win0_en = busy && count >= 7 && count < 11;
    win0_write = count < 9;
    win0_addr = 6'(count & 1);
    win0_wdata = {value, 48'(count & 1)};
    win0_wmask = '1;
    win1_en = win0_en;
    win1_write = win0_write;
    win1_addr = win0_addr;
    win1_wdata = ~win0_wdata;
    win1_wmask = '1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 0;
      decision_valid <= 1'b0;
      words <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 0;
        value <= '0;
        words <= '0;
        length <= cycles + $urandom_range(jitter, 0);
      end else if (busy) begin
        count <= count + 1;
        if (count >= 2 && count < 5) begin
          value <= value ^ llr_det_rdata;
        end
        if (count >= 11 && count < 13) begin
          if (win0_rdata != {value, 48'((count - 2) & 1)} || win1_rdata != ~{value, 48'((count - 2) & 1)}) begin
            $error("stand-in decoder: window store read back wrong data");
          end
        end

        // Decision words at counts 20, 40 and 60, held until taken
        if (last_iteration && !decision_valid && words != 2'd3 && count == 20 * (words + 1)) begin
          decision_valid <= 1'b1;
        end
        if (decision_valid && decision_ready) begin
          decision_valid <= 1'b0;
          words <= words + 2'd1;
        end

        if (count + 1 >= length && count >= 64 && (!last_iteration || (words == 2'd3))) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule

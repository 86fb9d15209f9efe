// Stand-in result output: reads the tap word and the ten result words of its buffer, then sends 26 beats.
module tjd_result_output
  import tjd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        buffer,
  input  logic [15:0] tag,
  input  logic [7:0]  flags,
  input  logic [2:0]  iterations,
  input  logic [8:0]  error_count0,
  input  logic [8:0]  error_count1,
  input  logic [1:0]  taps_held,
  output logic        done,
  output logic        idle,
  output logic        bb_read_en,
  output logic [8:0]  bb_read_addr,
  input  logic [63:0] bb_rdata,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int WORDS = 11;
  localparam int BEATS = 4 + 2 * WORDS;

  logic        reading;
  logic        sending;
  logic [4:0]  count;
  logic [4:0]  beat;
  logic [63:0] words [WORDS];
  logic [8:0]  addresses [WORDS];

  // Word 43, then 496 to 500 and 504 to 508
  always_comb begin
    addresses[0] = 9'd43;
    for (int i = 0; i < 5; i++) begin
      addresses[1 + i] = 9'(RESULT_BASE_USER0 + i);
      addresses[6 + i] = 9'(RESULT_BASE_USER1 + i);
    end
  end

  assign idle = !reading && !sending;
  assign bb_read_en = reading && count < 5'(WORDS);
  assign bb_read_addr = addresses[count < 5'(WORDS) ? count : 5'd0];
  assign m_axis_tvalid = sending;
  assign m_axis_tlast = sending && beat == 5'(BEATS - 1);

  always_comb begin
    case (beat)
      5'd0: m_axis_tdata = {RESULT_SYNC, tag};
      5'd1: m_axis_tdata = {8'd0, flags, 13'd0, iterations};
      5'd2: m_axis_tdata = {1'b0, taps_held[0], 21'd0, error_count0};
      5'd3: m_axis_tdata = {1'b0, taps_held[1], 21'd0, error_count1};
      default: m_axis_tdata = (beat[0] ? words[(beat - 5'd4) >> 1][63:32] : words[(beat - 5'd4) >> 1][31:0]);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      sending <= 1'b0;
      done <= 1'b0;
      count <= '0;
      beat <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        count <= '0;
      end else if (reading) begin
        count <= count + 5'd1;
        if (count >= 5'd2) begin
          words[count - 5'd2] <= bb_rdata;
        end
        if (count == 5'(WORDS + 1)) begin
          reading <= 1'b0;
          sending <= 1'b1;
          beat <= '0;
        end
      end else if (sending && m_axis_tready) begin
        beat <= beat + 5'd1;
        if (m_axis_tlast) begin
          sending <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  inputs_held: assert property (@(posedge clk) disable iff (!rst_n) (!idle && !start) |-> $stable(buffer) && $stable(tag)
                                && $stable(flags) && $stable(iterations) && $stable(error_count0) && $stable(error_count1)
                                && $stable(taps_held));

endmodule

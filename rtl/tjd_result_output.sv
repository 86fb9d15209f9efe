// Result packet sender with the class Ia parity check of both users.
module tjd_result_output
  import tjd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  // The sequencer routes this buffer's read port to bb_read_* and bb_rdata, so the number itself is not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        buffer,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // PARITY CONTRIBUTIONS
  // D^k mod (D^3 + D + 1) for k mod 7 = 0 .. 6, bit 2 the coefficient of D^2
  localparam logic [2:0] POWER_REMAINDER [7] = '{3'b001, 3'b010, 3'b100, 3'b011, 3'b110, 3'b111, 3'b101};
  localparam logic [2:0] PARITY_TARGET = 3'b111;

  // Bits of result word `word` (0 to 2) that flip remainder bit `coefficient`
  function automatic logic [63:0] parity_mask(input int word, input logic [1:0] coefficient);
    logic [63:0] mask;
    int position;
    int power;
    mask = '0;
    for (int i = 0; i < 64; i++) begin
      position = 64 * word + i;
      power = -1;
      if (position <= 24) begin
        power = 52 - 2 * position;
      end else if (position >= 91 && position <= 93) begin
        power = 93 - position;
      end else if (position >= 160 && position <= 184) begin
        power = 2 * position - 317;
      end
      if (power >= 0) begin
        mask[i] = POWER_REMAINDER[power % 7][coefficient];
      end
    end
    return mask;
  endfunction

  localparam logic [63:0] PARITY_MASK [3][3] = '{
    '{parity_mask(0, 2'd0), parity_mask(0, 2'd1), parity_mask(0, 2'd2)},
    '{parity_mask(1, 2'd0), parity_mask(1, 2'd1), parity_mask(1, 2'd2)},
    '{parity_mask(2, 2'd0), parity_mask(2, 2'd1), parity_mask(2, 2'd2)}
  };

  typedef enum logic [1:0] {
    P_IDLE,
    P_PARITY,
    P_SEND
  } phase_t;

  phase_t      phase;
  logic [4:0]  beat;              // next beat to load into the output register
  logic        read_issued;
  logic        word_ready;
  logic        read_delay1;
  logic        read_delay2;
  logic        parity_user;       // word being requested in the parity pass
  logic [1:0]  parity_word;
  logic        arrival_user;      // word arriving in the parity pass
  logic [1:0]  arrival_word;
  logic [2:0]  remainder0;
  logic [2:0]  remainder1;
  logic [24:0] carry;

  logic        slot_free;
  logic        beat_user;
  logic [3:0]  beat_part;         // 0 quality, 1 to 9 the user's bit beats
  logic        needs_word;
  logic [2:0]  beat_word;
  logic [31:0] beat_data;
  logic [2:0]  contribution;

  // BEAT DECODE
  always_comb begin
    beat_user = beat >= 5'd12;
    beat_part = beat_user ? 4'(beat - 5'd12) : 4'(beat - 5'd2);
    needs_word = 1'b0;
    beat_word = '0;
    beat_data = '0;
    if (beat == 5'd0) begin
      beat_data = {RESULT_SYNC, tag};
    end else if (beat == 5'd1) begin
      beat_data = {8'h00, flags, 13'h0000, iterations};
    end else begin
      case (beat_part)
        4'd0: begin
          if (beat_user) begin
            beat_data = {remainder1 == PARITY_TARGET, taps_held[1], 21'h0, error_count1};
          end else begin
            beat_data = {remainder0 == PARITY_TARGET, taps_held[0], 21'h0, error_count0};
          end
        end
        4'd1: begin
          needs_word = 1'b1;
          beat_word = 3'd0;
          beat_data = bb_rdata[31:0];
        end
        4'd2: begin
          beat_data = bb_rdata[63:32];
        end
        4'd3: begin
          needs_word = 1'b1;
          beat_word = 3'd1;
          beat_data = bb_rdata[31:0];
        end
        4'd4: begin
          beat_data = bb_rdata[63:32];
        end
        4'd5: begin
          needs_word = 1'b1;
          beat_word = 3'd2;
          beat_data = bb_rdata[31:0];
        end
        4'd6: begin
          needs_word = 1'b1;
          beat_word = 3'd3;
          beat_data = {bb_rdata[6:0], carry};
        end
        4'd7: begin
          beat_data = bb_rdata[38:7];
        end
        4'd8: begin
          needs_word = 1'b1;
          beat_word = 3'd4;
          beat_data = {bb_rdata[6:0], carry};
        end
        default: begin
          beat_data = {25'h0, bb_rdata[13:7]};
        end
      endcase
    end
  end

  assign slot_free = ~m_axis_tvalid | m_axis_tready;

  // PARITY ACCUMULATION
  always_comb begin
    contribution = '0;
    for (int c = 0; c < 3; c++) begin
      case (arrival_word)
        2'd0: contribution[c] = ^(bb_rdata & PARITY_MASK[0][c]);
        2'd1: contribution[c] = ^(bb_rdata & PARITY_MASK[1][c]);
        default: contribution[c] = ^(bb_rdata & PARITY_MASK[2][c]);
      endcase
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      beat <= '0;
      read_issued <= 1'b0;
      word_ready <= 1'b0;
      read_delay1 <= 1'b0;
      read_delay2 <= 1'b0;
      parity_user <= 1'b0;
      parity_word <= '0;
      arrival_user <= 1'b0;
      arrival_word <= '0;
      remainder0 <= '0;
      remainder1 <= '0;
      bb_read_en <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      done <= 1'b0;
    end else begin
      bb_read_en <= 1'b0;
      read_delay1 <= bb_read_en;
      read_delay2 <= read_delay1;
      done <= 1'b0;

      if (m_axis_tvalid && m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
        if (m_axis_tlast) begin
          m_axis_tlast <= 1'b0;
          done <= 1'b1;
          phase <= P_IDLE;
        end
      end

      case (phase)
        // Reads words 0 to 2 of both users back to back, two cycles ahead of their data
        P_PARITY: begin
          if (!(parity_user && parity_word == 2'd3)) begin
            bb_read_en <= 1'b1;
            if (parity_word == 2'd2) begin
              parity_word <= parity_user ? 2'd3 : 2'd0;
              parity_user <= 1'b1;
            end else begin
              parity_word <= parity_word + 2'd1;
            end
          end
          if (read_delay2) begin
            if (arrival_user) begin
              remainder1 <= remainder1 ^ contribution;
            end else begin
              remainder0 <= remainder0 ^ contribution;
            end
            if (arrival_word == 2'd2) begin
              arrival_word <= '0;
              arrival_user <= 1'b1;
              if (arrival_user) begin
                phase <= P_SEND;
                read_issued <= 1'b0;
                word_ready <= 1'b0;
              end
            end else begin
              arrival_word <= arrival_word + 2'd1;
            end
          end
        end

        P_SEND: begin
          if (beat != 5'(RESULT_BEATS)) begin
            if (needs_word && !word_ready) begin
              if (!read_issued) begin
                bb_read_en <= 1'b1;
                read_issued <= 1'b1;
              end else if (read_delay2) begin
                word_ready <= 1'b1;
              end
            end else if (slot_free) begin
              m_axis_tdata <= beat_data;
              m_axis_tvalid <= 1'b1;
              m_axis_tlast <= beat == 5'(RESULT_BEATS - 1);
              beat <= beat + 5'd1;
              read_issued <= 1'b0;
              word_ready <= 1'b0;
            end
          end
        end

        default: begin  // P_IDLE
          if (start) begin
            phase <= P_PARITY;
            beat <= '0;
            parity_user <= 1'b0;
            parity_word <= '0;
            arrival_user <= 1'b0;
            arrival_word <= '0;
            remainder0 <= '0;
            remainder1 <= '0;
          end
        end
      endcase
    end
  end

  // READ ADDRESS
  logic bb_read_addr_load;
  logic bb_read_addr_clk;

  assign bb_read_addr_load = (phase == P_PARITY && !(parity_user && parity_word == 2'd3))
                             || (phase == P_SEND && beat != 5'(RESULT_BEATS) && needs_word && !word_ready
                                 && !read_issued);

  tjd_clock_gate u_bb_read_addr_gate (
    .clk         (clk),
    .enable      (bb_read_addr_load),
    .test_enable (scan_en),
    .gated_clk   (bb_read_addr_clk)
  );

  always_ff @(posedge bb_read_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_read_addr <= '0;
    end else if (phase == P_PARITY) begin
      bb_read_addr <= parity_user ? 9'(RESULT_BASE_USER1) + 9'(parity_word)
                                  : 9'(RESULT_BASE_USER0) + 9'(parity_word);
    end else begin
      bb_read_addr <= beat_user ? 9'(RESULT_BASE_USER1) + 9'(beat_word)
                                : 9'(RESULT_BASE_USER0) + 9'(beat_word);
    end
  end

  // CARRY
  // The gate opens on the beat alone and the output slot stays a load select inside, because m_axis_tready
  // arrives from its port late in the cycle.
  logic carry_load;
  logic carry_clk;

  assign carry_load = phase == P_SEND && ((beat_part == 4'd5 && word_ready) || beat_part == 4'd7);

  tjd_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_load),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (slot_free) begin
      carry <= beat_part == 4'd5 ? bb_rdata[56:32] : bb_rdata[63:39];
    end
  end

  assign idle = phase == P_IDLE;

endmodule

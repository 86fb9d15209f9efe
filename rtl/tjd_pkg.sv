// Shared sizes, packet codes and field layouts of the joint detector.
package tjd_pkg;

  // SIZING
  parameter int ACS_UNITS = 8;           // detector add-compare-select units, 8 or 16

  // BURST AND FRAME
  parameter int BURST_SYMBOLS = 148;
  parameter int DATA_BITS = 114;
  parameter int BURSTS = 8;
  parameter int CODE_BITS = 456;
  parameter int CLASS1_CODE_BITS = 378;
  parameter int DECODER_STEPS = 189;
  parameter int SPEECH_CLASS1_BITS = 185;  // u(0..184), tails excluded
  parameter int CLASS2_BITS = 78;

  // PACKETS
  parameter logic [15:0] HEADER_SYNC = 16'h5AC3;
  parameter logic [15:0] RESULT_SYNC = 16'hC35A;
  parameter logic [3:0] TYPE_JOB = 4'h1;
  parameter logic [3:0] TYPE_CONFIG = 4'h2;
  parameter int JOB_BEATS = 346;
  parameter int CONFIG_BEATS = 2;
  parameter int RESULT_BEATS = 22;

  // RESULT FLAGS
  parameter int FLAG_HEADER_CHECK = 0;
  parameter int FLAG_LENGTH = 1;
  parameter int FLAG_UNKNOWN_TYPE = 2;
  parameter int FLAG_CONFIG_REJECTED = 3;
  parameter int FLAG_DESCRIPTOR_CHECK = 4;
  parameter int FLAG_JOB_DISCARDED = 5;

  // CONFIGURATION DEFAULTS
  parameter logic [2:0] DEFAULT_ITERATIONS = 3'd4;
  parameter logic signed [4:0] DEFAULT_SCPIR_DB = 5'sd0;
  parameter logic [3:0] DEFAULT_METRIC_SHIFT = 4'd8;

  // BURST BUFFER WORD MAP
  parameter int SLOT_WORDS = 64;
  parameter int WORD_KEYSTREAM0 = 37;
  parameter int WORD_KEYSTREAM1 = 39;
  parameter int WORD_TAPS0 = 41;
  parameter int WORD_TAPS1 = 42;
  parameter int WORD_REFIT_TAPS0 = 43;
  parameter int WORD_REFIT_TAPS1 = 44;
  parameter int BURST_BEATS = 43;
  parameter int RESULT_BASE_USER0 = 496;   // decisions of windows 0 to 2, then class II bits
  parameter int RESULT_BASE_USER1 = 504;

  // POWER RATIO GAINS
  // Gain of user 0's taps for a ratio of d dB, round(128 sqrt(2x/(1+x))) with x = 10^(d/10); user 1 takes -d
  function automatic logic [7:0] ratio_gain(input logic signed [4:0] ratio_db);
    case (ratio_db)
      -5'sd10: return 8'd55;
      -5'sd9: return 8'd61;
      -5'sd8: return 8'd67;
      -5'sd7: return 8'd74;
      -5'sd6: return 8'd81;
      -5'sd5: return 8'd89;
      -5'sd4: return 8'd97;
      -5'sd3: return 8'd105;
      -5'sd2: return 8'd113;
      -5'sd1: return 8'd120;
      5'sd0: return 8'd128;
      5'sd1: return 8'd135;
      5'sd2: return 8'd142;
      5'sd3: return 8'd148;
      5'sd4: return 8'd153;
      5'sd5: return 8'd158;
      5'sd6: return 8'd162;
      5'sd7: return 8'd165;
      5'sd8: return 8'd168;
      5'sd9: return 8'd171;
      5'sd10: return 8'd173;
      default: return 8'd128;
    endcase
  endfunction

  // CRC-8, polynomial x^8 + x^2 + x + 1, initial value 0, bytes most significant first
  function automatic logic [7:0] crc8_56(input logic [55:0] data);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 55; i >= 0; i--) begin
      if (crc[7] ^ data[i]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

endpackage

// Shared sizes, packet codes and field layouts of the joint detector.
package tjd_pkg;

  // SIZING
  parameter int ACS_UNITS = 16;          // detector add-compare-select units, 8 or 16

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
  parameter int JOB_BEATS = 330;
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
  parameter int WORD_KEYSTREAM = 37;
  parameter int WORD_TAPS = 40;
  parameter int WORD_REFIT_TAPS = 42;
  parameter int RESULT_BASE_USER0 = 496;
  parameter int RESULT_BASE_USER1 = 504;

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

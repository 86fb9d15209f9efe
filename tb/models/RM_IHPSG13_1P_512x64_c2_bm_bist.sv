`timescale 1ns/1ps
// Burst buffer macro model for simulation, which also records the refit's tap writes for the testbench.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam logic [5:0] REFIT_WORD0 = 6'd43;
  localparam logic [5:0] REFIT_WORD1 = 6'd44;

  logic [63:0] memory [512];
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] merged;
  int          word;

  // PORT SELECT
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign merged = (memory[address] & ~mask) | (data & mask);

  // ACCESS
  // A read together with a write returns the word as written
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) begin
        A_DOUT <= merged;
      end
    end else if (enable && read) begin
      A_DOUT <= memory[address];
    end
  end

  // REFIT TAP RECORD
  always @(posedge clock) begin
    if (refit_record_pkg::armed && !A_BIST_EN && enable && write
        && (address[5:0] == REFIT_WORD0 || address[5:0] == REFIT_WORD1)) begin
      word = 2 * int'(address[8:6]) + int'(address[5:0] - REFIT_WORD0);
      if (refit_record_pkg::writes[word] == 0) begin
        refit_record_pkg::taps[word] = data[47:0];
        refit_record_pkg::masks[word] = mask[47:0];
        refit_record_pkg::writers[word] = $sformatf("%m");
      end
      refit_record_pkg::writes[word]++;
    end
  end

endmodule

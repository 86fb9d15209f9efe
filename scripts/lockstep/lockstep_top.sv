`timescale 1ns/1ps

// DIFFERENCE RECORD
package lockstep_pkg;
  localparam int MAX_MESSAGES = 100;

  longint comparisons = 0;
  longint differences = 0;
  longint idle_left_out = 0;
  int pins = 0;
  int macros = 0;
  bit clk_compared = 1'b1;
  bit fe_compared = 1'b1;

  // Values are widened to 128 bits, the widest pin, and printed without leading zeros
  function automatic void compare(input string pin, input logic [127:0] design_value,
                                  input logic [127:0] reference_value);
    comparisons++;
    if (design_value !== reference_value) begin
      differences++;
      if (differences <= MAX_MESSAGES) begin
        $error("LOCKSTEP DIFF %s at %0.3f ns: design %0h, reference %0h", pin, $realtime, design_value,
               reference_value);
      end
    end
  endfunction
endpackage

// ONE SRAM MACRO
// Every pin is compared in every cycle, the clocks as rising edges counted up to the falling edge of clk, away
// from their own edges, so that a gate opened once counts once. From a random start the address and data pins of
// a port are compared only while either copy enables it. An idle pin selects among registers without reset, which
// hold each copy's own random value until they load, and a pin that once agreed may later select one that has not
// loaded yet.
module lockstep_sram #(
  parameter string NAME = "",
  parameter int ADDR_BITS = 9,
  parameter int WIDTH = 64
) (
  input logic                 clk,

  input logic                 design_clk,
  input logic                 design_men,
  input logic                 design_wen,
  input logic                 design_ren,
  input logic [ADDR_BITS-1:0] design_addr,
  input logic [WIDTH-1:0]     design_din,
  input logic [WIDTH-1:0]     design_bm,
  input logic                 design_dly,
  input logic                 design_bist_clk,
  input logic                 design_bist_en,
  input logic                 design_bist_men,
  input logic                 design_bist_wen,
  input logic                 design_bist_ren,
  input logic [ADDR_BITS-1:0] design_bist_addr,
  input logic [WIDTH-1:0]     design_bist_din,
  input logic [WIDTH-1:0]     design_bist_bm,

  input logic                 reference_clk,
  input logic                 reference_men,
  input logic                 reference_wen,
  input logic                 reference_ren,
  input logic [ADDR_BITS-1:0] reference_addr,
  input logic [WIDTH-1:0]     reference_din,
  input logic [WIDTH-1:0]     reference_bm,
  input logic                 reference_dly,
  input logic                 reference_bist_clk,
  input logic                 reference_bist_en,
  input logic                 reference_bist_men,
  input logic                 reference_bist_wen,
  input logic                 reference_bist_ren,
  input logic [ADDR_BITS-1:0] reference_bist_addr,
  input logic [WIDTH-1:0]     reference_bist_din,
  input logic [WIDTH-1:0]     reference_bist_bm
);

  int design_clk_edges = 0;
  int design_bist_clk_edges = 0;
  int reference_clk_edges = 0;
  int reference_bist_clk_edges = 0;

  initial begin
    lockstep_pkg::macros++;
    lockstep_pkg::pins += 16;
  end

  // ENABLES AND DATA
  always @(posedge clk) if (lockstep_pkg::clk_compared) begin
    lockstep_pkg::compare({NAME, ".A_MEN"}, 128'(design_men), 128'(reference_men));
    lockstep_pkg::compare({NAME, ".A_WEN"}, 128'(design_wen), 128'(reference_wen));
    lockstep_pkg::compare({NAME, ".A_REN"}, 128'(design_ren), 128'(reference_ren));
    lockstep_pkg::compare({NAME, ".A_DLY"}, 128'(design_dly), 128'(reference_dly));
    lockstep_pkg::compare({NAME, ".A_BIST_EN"}, 128'(design_bist_en), 128'(reference_bist_en));
    lockstep_pkg::compare({NAME, ".A_BIST_MEN"}, 128'(design_bist_men), 128'(reference_bist_men));
    lockstep_pkg::compare({NAME, ".A_BIST_WEN"}, 128'(design_bist_wen), 128'(reference_bist_wen));
    lockstep_pkg::compare({NAME, ".A_BIST_REN"}, 128'(design_bist_ren), 128'(reference_bist_ren));
    data_pin({NAME, ".A_ADDR"}, design_men || reference_men, 128'(design_addr), 128'(reference_addr));
    data_pin({NAME, ".A_DIN"}, design_men || reference_men, 128'(design_din), 128'(reference_din));
    data_pin({NAME, ".A_BM"}, design_men || reference_men, 128'(design_bm), 128'(reference_bm));
    data_pin({NAME, ".A_BIST_ADDR"}, design_bist_men || reference_bist_men, 128'(design_bist_addr),
             128'(reference_bist_addr));
    data_pin({NAME, ".A_BIST_DIN"}, design_bist_men || reference_bist_men, 128'(design_bist_din),
             128'(reference_bist_din));
    data_pin({NAME, ".A_BIST_BM"}, design_bist_men || reference_bist_men, 128'(design_bist_bm),
             128'(reference_bist_bm));
  end

  // IDLE DATA PINS
  bit idle_compared = 1'b1;

  initial idle_compared = !$test$plusargs("lockstep_after_reset");

  function automatic void data_pin(input string pin, input bit enabled, input logic [127:0] design_value,
                                   input logic [127:0] reference_value);
    if (enabled || idle_compared) begin
      lockstep_pkg::compare(pin, design_value, reference_value);
    end else begin
      lockstep_pkg::idle_left_out++;
    end
  endfunction

  // CLOCKS
  always @(posedge design_clk) design_clk_edges++;
  always @(posedge design_bist_clk) design_bist_clk_edges++;
  always @(posedge reference_clk) reference_clk_edges++;
  always @(posedge reference_bist_clk) reference_bist_clk_edges++;

  always @(negedge clk) begin
    if (lockstep_pkg::clk_compared) begin
      lockstep_pkg::compare({NAME, ".A_CLK edges"}, 128'(design_clk_edges), 128'(reference_clk_edges));
      lockstep_pkg::compare({NAME, ".A_BIST_CLK edges"}, 128'(design_bist_clk_edges), 128'(reference_bist_clk_edges));
    end
    design_clk_edges = 0;
    design_bist_clk_edges = 0;
    reference_clk_edges = 0;
    reference_bist_clk_edges = 0;
  end

endmodule

// TOP
// Takes the top's name, so that the testbench drives both copies unchanged; the ports carry the design's outputs
module marengo_tjd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fe_clk,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic [127:0] fe_bus_in,
  output logic [127:0] fe_bus_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic         reference_s_axis_tready;
  logic [31:0]  reference_m_axis_tdata;
  logic         reference_m_axis_tvalid;
  logic         reference_m_axis_tlast;
  logic [127:0] reference_fe_bus_out;
  logic [9:0]   reference_scan_out;
  logic         reference_mbist_done;
  logic         reference_mbist_fail;

  dut_marengo_tjd u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_clk        (fe_clk),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .fe_bus_in     (fe_bus_in),
    .fe_bus_out    (fe_bus_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  r13_marengo_tjd u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_clk        (fe_clk),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (reference_s_axis_tready),
    .m_axis_tdata  (reference_m_axis_tdata),
    .m_axis_tvalid (reference_m_axis_tvalid),
    .m_axis_tlast  (reference_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .fe_bus_in     (fe_bus_in),
    .fe_bus_out    (reference_fe_bus_out),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (reference_mbist_done),
    .mbist_fail    (reference_mbist_fail)
  );

  // PORTS
  // Both copies are sampled in one evaluation at each rising edge, before that edge's register updates land, which
  // is what the macros and the bench take
  longint clk_cycles = 0;
  longint fe_cycles = 0;

  initial lockstep_pkg::pins += 8;

  // RESULT BEATS
  // Beats are counted by the design's handshakes from reset or the last tlast, to name the beat of a difference on
  // m_axis_tdata. The data of a beat stays on the port after it is taken, until the next beat loads.
  int next_beat = 0;
  int shown_beat = -1;             // -1 after reset, before the first beat
  string tdata_pin;

  always @(negedge rst_n) begin
    next_beat = 0;
    shown_beat = -1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      next_beat = 0;
      shown_beat = -1;
    end
    if (m_axis_tvalid) shown_beat = next_beat;
    if (lockstep_pkg::clk_compared) begin
      tdata_pin = "m_axis_tdata";
      if (m_axis_tdata != reference_m_axis_tdata) begin
        tdata_pin = $sformatf("m_axis_tdata beat %0d bits %08h", shown_beat, m_axis_tdata ^ reference_m_axis_tdata);
      end
      lockstep_pkg::compare(tdata_pin, 128'(m_axis_tdata), 128'(reference_m_axis_tdata));
    end
    if (m_axis_tvalid && m_axis_tready) next_beat = m_axis_tlast ? 0 : next_beat + 1;
  end

  always @(posedge clk) if (lockstep_pkg::clk_compared) begin
    clk_cycles++;
    lockstep_pkg::compare("s_axis_tready", 128'(s_axis_tready), 128'(reference_s_axis_tready));
    lockstep_pkg::compare("m_axis_tvalid", 128'(m_axis_tvalid), 128'(reference_m_axis_tvalid));
    lockstep_pkg::compare("m_axis_tlast", 128'(m_axis_tlast), 128'(reference_m_axis_tlast));
    lockstep_pkg::compare("scan_out", 128'(scan_out), 128'(reference_scan_out));
    lockstep_pkg::compare("mbist_done", 128'(mbist_done), 128'(reference_mbist_done));
    lockstep_pkg::compare("mbist_fail", 128'(mbist_fail), 128'(reference_mbist_fail));
  end

  always @(posedge fe_clk) if (lockstep_pkg::fe_compared) begin
    fe_cycles++;
    lockstep_pkg::compare("fe_bus_out", fe_bus_out, reference_fe_bus_out);
  end

  // RANDOM START
  // With +lockstep_after_reset, the copies start from different random values, which registers without a reset keep
  // until they load. Pins of clk are then compared from the third falling edge after rst_n first falls, and the bus
  // from the third falling edge of fe_clk, since its two stages have no reset. The RTL's own assertions are held off
  // over the same cycles, as a random state before the reset may break them.
  initial begin
    if ($test$plusargs("lockstep_after_reset")) begin
      // A two-state start has no unknown value, so a synchronizer that starts low would give the units no reset
      // edge, and a register behind a closed clock gate would miss its asynchronous reset, which in a four-state
      // simulation and in the silicon acts on the level. Both synchronizers start high, so the reset falls.
      u_design.u_reset_sync.stage1_n = 1'b1;
      u_design.u_reset_sync.stage2_n = 1'b1;
      u_reference.u_reset_sync.stage1_n = 1'b1;
      u_reference.u_reset_sync.stage2_n = 1'b1;
      lockstep_pkg::clk_compared = 1'b0;
      lockstep_pkg::fe_compared = 1'b0;
      $assertoff(0, u_design);
      $assertoff(0, u_reference);
      wait (rst_n === 1'b0);
      fork
        begin
          repeat (3) @(negedge clk);
          lockstep_pkg::clk_compared = 1'b1;
          $asserton(0, u_design);
          $asserton(0, u_reference);
        end
        begin
          repeat (3) @(negedge fe_clk);
          lockstep_pkg::fe_compared = 1'b1;
        end
      join
    end
  end

  // SRAM MACRO PINS
  `define LOCKSTEP_SRAM(INSTANCE, ADDRESS_BITS, DATA_BITS) \
  lockstep_sram #(.NAME(`"INSTANCE`"), .ADDR_BITS(ADDRESS_BITS), .WIDTH(DATA_BITS)) INSTANCE``_lockstep ( \
    .clk                 (clk), \
    .design_clk          (u_design.INSTANCE.g_macro.u_macro.A_CLK), \
    .design_men          (u_design.INSTANCE.g_macro.u_macro.A_MEN), \
    .design_wen          (u_design.INSTANCE.g_macro.u_macro.A_WEN), \
    .design_ren          (u_design.INSTANCE.g_macro.u_macro.A_REN), \
    .design_addr         (u_design.INSTANCE.g_macro.u_macro.A_ADDR), \
    .design_din          (u_design.INSTANCE.g_macro.u_macro.A_DIN), \
    .design_bm           (u_design.INSTANCE.g_macro.u_macro.A_BM), \
    .design_dly          (u_design.INSTANCE.g_macro.u_macro.A_DLY), \
    .design_bist_clk     (u_design.INSTANCE.g_macro.u_macro.A_BIST_CLK), \
    .design_bist_en      (u_design.INSTANCE.g_macro.u_macro.A_BIST_EN), \
    .design_bist_men     (u_design.INSTANCE.g_macro.u_macro.A_BIST_MEN), \
    .design_bist_wen     (u_design.INSTANCE.g_macro.u_macro.A_BIST_WEN), \
    .design_bist_ren     (u_design.INSTANCE.g_macro.u_macro.A_BIST_REN), \
    .design_bist_addr    (u_design.INSTANCE.g_macro.u_macro.A_BIST_ADDR), \
    .design_bist_din     (u_design.INSTANCE.g_macro.u_macro.A_BIST_DIN), \
    .design_bist_bm      (u_design.INSTANCE.g_macro.u_macro.A_BIST_BM), \
    .reference_clk       (u_reference.INSTANCE.g_macro.u_macro.A_CLK), \
    .reference_men       (u_reference.INSTANCE.g_macro.u_macro.A_MEN), \
    .reference_wen       (u_reference.INSTANCE.g_macro.u_macro.A_WEN), \
    .reference_ren       (u_reference.INSTANCE.g_macro.u_macro.A_REN), \
    .reference_addr      (u_reference.INSTANCE.g_macro.u_macro.A_ADDR), \
    .reference_din       (u_reference.INSTANCE.g_macro.u_macro.A_DIN), \
    .reference_bm        (u_reference.INSTANCE.g_macro.u_macro.A_BM), \
    .reference_dly       (u_reference.INSTANCE.g_macro.u_macro.A_DLY), \
    .reference_bist_clk  (u_reference.INSTANCE.g_macro.u_macro.A_BIST_CLK), \
    .reference_bist_en   (u_reference.INSTANCE.g_macro.u_macro.A_BIST_EN), \
    .reference_bist_men  (u_reference.INSTANCE.g_macro.u_macro.A_BIST_MEN), \
    .reference_bist_wen  (u_reference.INSTANCE.g_macro.u_macro.A_BIST_WEN), \
    .reference_bist_ren  (u_reference.INSTANCE.g_macro.u_macro.A_BIST_REN), \
    .reference_bist_addr (u_reference.INSTANCE.g_macro.u_macro.A_BIST_ADDR), \
    .reference_bist_din  (u_reference.INSTANCE.g_macro.u_macro.A_BIST_DIN), \
    .reference_bist_bm   (u_reference.INSTANCE.g_macro.u_macro.A_BIST_BM) \
  );

  // One line for each tjd_sram instance of the top, written by the preparation script
  `include "lockstep_macros.svh"

  `undef LOCKSTEP_SRAM

  // SUMMARY
  final begin
    $display("LOCKSTEP %0d clk cycles, %0d fe_clk cycles, %0d pins of the ports and %0d SRAM macros, %0d comparisons, %0d idle data pin samples left out, %0d differences",
             clk_cycles, fe_cycles, lockstep_pkg::pins, lockstep_pkg::macros, lockstep_pkg::comparisons,
             lockstep_pkg::idle_left_out, lockstep_pkg::differences);
  end

endmodule

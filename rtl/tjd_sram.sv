// Single-port SRAM macro with its clock gate, test-mode disable, BIST port and read register.
module tjd_sram #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 scan_en,

  // FUNCTIONAL PORT
  input  logic                 req_en,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [WIDTH-1:0]     req_wdata,
  input  logic [WIDTH-1:0]     req_wmask,
  output logic [WIDTH-1:0]     rdata,       // two cycles after a read request

  // BIST PORT
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic [8:0]           bist_addr,
  input  logic [63:0]          bist_wdata
);

  logic                 macro_clk;
  logic                 access;
  logic                 men;
  logic                 wen;
  logic                 ren;
  logic                 bist_men_gated;
  logic                 bist_wen_gated;
  logic                 bist_ren_gated;
  logic [WIDTH-1:0]     dout;

  // ENABLES
  assign men = req_en & ~test_mode;
  assign wen = req_en & req_write & ~test_mode;
  assign ren = req_en & ~req_write & ~test_mode;
  assign bist_men_gated = bist_men & ~test_mode;
  assign bist_wen_gated = bist_men & bist_wen & ~test_mode;
  assign bist_ren_gated = bist_men & ~bist_wen & ~test_mode;
  assign access = bist_en ? bist_men_gated : men;

  tjd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  if (WORDS == 512 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK (macro_clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren),
      .A_ADDR (req_addr), .A_DIN (req_wdata), .A_DLY (1'b1), .A_DOUT (dout), .A_BM (req_wmask),
      .A_BIST_CLK (macro_clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men_gated),
      .A_BIST_WEN (bist_wen_gated), .A_BIST_REN (bist_ren_gated),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]), .A_BIST_DIN (bist_wdata[WIDTH-1:0]),
      .A_BIST_BM ({WIDTH{1'b1}})
    );
  end else if (WORDS == 512 && WIDTH == 16) begin : g_macro
    RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
      .A_CLK (macro_clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren),
      .A_ADDR (req_addr), .A_DIN (req_wdata), .A_DLY (1'b1), .A_DOUT (dout), .A_BM (req_wmask),
      .A_BIST_CLK (macro_clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men_gated),
      .A_BIST_WEN (bist_wen_gated), .A_BIST_REN (bist_ren_gated),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]), .A_BIST_DIN (bist_wdata[WIDTH-1:0]),
      .A_BIST_BM ({WIDTH{1'b1}})
    );
  end else if (WORDS == 256 && WIDTH == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK (macro_clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren),
      .A_ADDR (req_addr), .A_DIN (req_wdata), .A_DLY (1'b1), .A_DOUT (dout), .A_BM (req_wmask),
      .A_BIST_CLK (macro_clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men_gated),
      .A_BIST_WEN (bist_wen_gated), .A_BIST_REN (bist_ren_gated),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]), .A_BIST_DIN (bist_wdata[WIDTH-1:0]),
      .A_BIST_BM ({WIDTH{1'b1}})
    );
  end else begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK (macro_clk), .A_MEN (men), .A_WEN (wen), .A_REN (ren),
      .A_ADDR (req_addr), .A_DIN (req_wdata), .A_DLY (1'b1), .A_DOUT (dout), .A_BM (req_wmask),
      .A_BIST_CLK (macro_clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist_men_gated),
      .A_BIST_WEN (bist_wen_gated), .A_BIST_REN (bist_ren_gated),
      .A_BIST_ADDR (bist_addr[ADDR_BITS-1:0]), .A_BIST_DIN (bist_wdata[WIDTH-1:0]),
      .A_BIST_BM ({WIDTH{1'b1}})
    );
  end

  // READ REGISTER
  // Read data goes straight into this register, since the macro's clock-to-output takes most of the cycle
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule

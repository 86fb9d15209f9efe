// Turbo joint detector for VAMOS paired users, with the front-end bus passing through.
module marengo_tjd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fe_clk,

  // JOB INPUT
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // RESULTS
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // FRONT-END BUS
  input  logic [127:0] fe_bus_in,
  output logic [127:0] fe_bus_out,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic rst_sync_n;

  tjd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  tjd_passthrough u_passthrough (
    .fe_clk     (fe_clk),
    .fe_bus_in  (fe_bus_in),
    .fe_bus_out (fe_bus_out)
  );


  // MEMORIES
  logic          bist_en;
  logic          bist_men_full;
  logic          bist_men_mid;
  logic          bist_men_small;
  logic          bist_wen;
  logic [8:0]    bist_addr;
  logic [63:0]   bist_wdata;

  logic          bb0_en;
  logic          bb0_write;
  logic [8:0]    bb0_addr;
  logic [63:0]   bb0_wdata;
  logic [63:0]   bb0_wmask;
  logic [63:0]   bb0_rdata;
  logic          bb1_en;
  logic          bb1_write;
  logic [8:0]    bb1_addr;
  logic [63:0]   bb1_wdata;
  logic [63:0]   bb1_wmask;
  logic [63:0]   bb1_rdata;
  logic          llr_apr0_en;
  logic          llr_apr0_write;
  logic [8:0]    llr_apr0_addr;
  logic [15:0]   llr_apr0_wdata;
  logic [15:0]   llr_apr0_wmask;
  logic [15:0]   llr_apr0_rdata;
  logic          llr_apr1_en;
  logic          llr_apr1_write;
  logic [8:0]    llr_apr1_addr;
  logic [15:0]   llr_apr1_wdata;
  logic [15:0]   llr_apr1_wmask;
  logic [15:0]   llr_apr1_rdata;
  logic          llr_det0_en;
  logic          llr_det0_write;
  logic [8:0]    llr_det0_addr;
  logic [15:0]   llr_det0_wdata;
  logic [15:0]   llr_det0_wmask;
  logic [15:0]   llr_det0_rdata;
  logic          llr_det1_en;
  logic          llr_det1_write;
  logic [8:0]    llr_det1_addr;
  logic [15:0]   llr_det1_wdata;
  logic [15:0]   llr_det1_wmask;
  logic [15:0]   llr_det1_rdata;
  logic          dec0_win0_en;
  logic          dec0_win0_write;
  logic [5:0]    dec0_win0_addr;
  logic [63:0]   dec0_win0_wdata;
  logic [63:0]   dec0_win0_wmask;
  logic [63:0]   dec0_win0_rdata;
  logic          dec0_win1_en;
  logic          dec0_win1_write;
  logic [5:0]    dec0_win1_addr;
  logic [63:0]   dec0_win1_wdata;
  logic [63:0]   dec0_win1_wmask;
  logic [63:0]   dec0_win1_rdata;
  logic          dec1_win0_en;
  logic          dec1_win0_write;
  logic [5:0]    dec1_win0_addr;
  logic [63:0]   dec1_win0_wdata;
  logic [63:0]   dec1_win0_wmask;
  logic [63:0]   dec1_win0_rdata;
  logic          dec1_win1_en;
  logic          dec1_win1_write;
  logic [5:0]    dec1_win1_addr;
  logic [63:0]   dec1_win1_wdata;
  logic [63:0]   dec1_win1_wmask;
  logic [63:0]   dec1_win1_rdata;
  logic          fwd_lo_en;
  logic          fwd_lo_write;
  logic [7:0]    fwd_lo_addr;
  logic [63:0]   fwd_lo_wdata;
  logic [63:0]   fwd_lo_wmask;
  logic [63:0]   fwd_lo_rdata;
  logic          fwd_hi_en;
  logic          fwd_hi_write;
  logic [7:0]    fwd_hi_addr;
  logic [63:0]   fwd_hi_wdata;
  logic [63:0]   fwd_hi_wmask;
  logic [63:0]   fwd_hi_rdata;

  tjd_sram #(.WORDS(512), .WIDTH(64)) u_bb0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (bb0_en), .req_write (bb0_write), .req_addr (bb0_addr),
    .req_wdata (bb0_wdata), .req_wmask (bb0_wmask), .rdata (bb0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(512), .WIDTH(64)) u_bb1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (bb1_en), .req_write (bb1_write), .req_addr (bb1_addr),
    .req_wdata (bb1_wdata), .req_wmask (bb1_wmask), .rdata (bb1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_apr0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_apr0_en), .req_write (llr_apr0_write), .req_addr (llr_apr0_addr),
    .req_wdata (llr_apr0_wdata), .req_wmask (llr_apr0_wmask), .rdata (llr_apr0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_apr1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_apr1_en), .req_write (llr_apr1_write), .req_addr (llr_apr1_addr),
    .req_wdata (llr_apr1_wdata), .req_wmask (llr_apr1_wmask), .rdata (llr_apr1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_det0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_det0_en), .req_write (llr_det0_write), .req_addr (llr_det0_addr),
    .req_wdata (llr_det0_wdata), .req_wmask (llr_det0_wmask), .rdata (llr_det0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_det1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_det1_en), .req_write (llr_det1_write), .req_addr (llr_det1_addr),
    .req_wdata (llr_det1_wdata), .req_wmask (llr_det1_wmask), .rdata (llr_det1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec0_win0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec0_win0_en), .req_write (dec0_win0_write), .req_addr (dec0_win0_addr),
    .req_wdata (dec0_win0_wdata), .req_wmask (dec0_win0_wmask), .rdata (dec0_win0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec0_win1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec0_win1_en), .req_write (dec0_win1_write), .req_addr (dec0_win1_addr),
    .req_wdata (dec0_win1_wdata), .req_wmask (dec0_win1_wmask), .rdata (dec0_win1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec1_win0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec1_win0_en), .req_write (dec1_win0_write), .req_addr (dec1_win0_addr),
    .req_wdata (dec1_win0_wdata), .req_wmask (dec1_win0_wmask), .rdata (dec1_win0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec1_win1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec1_win1_en), .req_write (dec1_win1_write), .req_addr (dec1_win1_addr),
    .req_wdata (dec1_win1_wdata), .req_wmask (dec1_win1_wmask), .rdata (dec1_win1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(256), .WIDTH(64)) u_fwd_lo (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (fwd_lo_en), .req_write (fwd_lo_write), .req_addr (fwd_lo_addr),
    .req_wdata (fwd_lo_wdata), .req_wmask (fwd_lo_wmask), .rdata (fwd_lo_rdata),
    .bist_en (bist_en), .bist_men (bist_men_mid), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  tjd_sram #(.WORDS(256), .WIDTH(64)) u_fwd_hi (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (fwd_hi_en), .req_write (fwd_hi_write), .req_addr (fwd_hi_addr),
    .req_wdata (fwd_hi_wdata), .req_wmask (fwd_hi_wmask), .rdata (fwd_hi_rdata),
    .bist_en (bist_en), .bist_men (bist_men_mid), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata)
  );

  assign bist_en = 1'b0;
  assign bist_men_full = 1'b0;
  assign bist_men_mid = 1'b0;
  assign bist_men_small = 1'b0;
  assign bist_wen = 1'b0;
  assign bist_addr = '0;
  assign bist_wdata = '0;
  assign bb0_en = '0;
  assign bb0_write = '0;
  assign bb0_addr = '0;
  assign bb0_wdata = '0;
  assign bb0_wmask = '0;
  assign bb1_en = '0;
  assign bb1_write = '0;
  assign bb1_addr = '0;
  assign bb1_wdata = '0;
  assign bb1_wmask = '0;
  assign llr_apr0_en = '0;
  assign llr_apr0_write = '0;
  assign llr_apr0_addr = '0;
  assign llr_apr0_wdata = '0;
  assign llr_apr0_wmask = '0;
  assign llr_apr1_en = '0;
  assign llr_apr1_write = '0;
  assign llr_apr1_addr = '0;
  assign llr_apr1_wdata = '0;
  assign llr_apr1_wmask = '0;
  assign llr_det0_en = '0;
  assign llr_det0_write = '0;
  assign llr_det0_addr = '0;
  assign llr_det0_wdata = '0;
  assign llr_det0_wmask = '0;
  assign llr_det1_en = '0;
  assign llr_det1_write = '0;
  assign llr_det1_addr = '0;
  assign llr_det1_wdata = '0;
  assign llr_det1_wmask = '0;
  assign dec0_win0_en = '0;
  assign dec0_win0_write = '0;
  assign dec0_win0_addr = '0;
  assign dec0_win0_wdata = '0;
  assign dec0_win0_wmask = '0;
  assign dec0_win1_en = '0;
  assign dec0_win1_write = '0;
  assign dec0_win1_addr = '0;
  assign dec0_win1_wdata = '0;
  assign dec0_win1_wmask = '0;
  assign dec1_win0_en = '0;
  assign dec1_win0_write = '0;
  assign dec1_win0_addr = '0;
  assign dec1_win0_wdata = '0;
  assign dec1_win0_wmask = '0;
  assign dec1_win1_en = '0;
  assign dec1_win1_write = '0;
  assign dec1_win1_addr = '0;
  assign dec1_win1_wdata = '0;
  assign dec1_win1_wmask = '0;
  assign fwd_lo_en = '0;
  assign fwd_lo_write = '0;
  assign fwd_lo_addr = '0;
  assign fwd_lo_wdata = '0;
  assign fwd_lo_wmask = '0;
  assign fwd_hi_en = '0;
  assign fwd_hi_write = '0;
  assign fwd_hi_addr = '0;
  assign fwd_hi_wdata = '0;
  assign fwd_hi_wmask = '0;
  assign s_axis_tready = 1'b0;
  assign m_axis_tdata = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign mbist_done = 1'b0;
  assign mbist_fail = 1'b0;

  // Scan outputs are tied low until the chains are stitched
  assign scan_out = '0;

endmodule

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
  logic [11:0]   bist_wdata;        // one copy of the write data bit per SRAM, in instance order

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
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[0]}})
  );

  tjd_sram #(.WORDS(512), .WIDTH(64)) u_bb1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (bb1_en), .req_write (bb1_write), .req_addr (bb1_addr),
    .req_wdata (bb1_wdata), .req_wmask (bb1_wmask), .rdata (bb1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[1]}})
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_apr0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_apr0_en), .req_write (llr_apr0_write), .req_addr (llr_apr0_addr),
    .req_wdata (llr_apr0_wdata), .req_wmask (llr_apr0_wmask), .rdata (llr_apr0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[2]}})
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_apr1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_apr1_en), .req_write (llr_apr1_write), .req_addr (llr_apr1_addr),
    .req_wdata (llr_apr1_wdata), .req_wmask (llr_apr1_wmask), .rdata (llr_apr1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[3]}})
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_det0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_det0_en), .req_write (llr_det0_write), .req_addr (llr_det0_addr),
    .req_wdata (llr_det0_wdata), .req_wmask (llr_det0_wmask), .rdata (llr_det0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[4]}})
  );

  tjd_sram #(.WORDS(512), .WIDTH(16)) u_llr_det1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (llr_det1_en), .req_write (llr_det1_write), .req_addr (llr_det1_addr),
    .req_wdata (llr_det1_wdata), .req_wmask (llr_det1_wmask), .rdata (llr_det1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_full), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[5]}})
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec0_win0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec0_win0_en), .req_write (dec0_win0_write), .req_addr (dec0_win0_addr),
    .req_wdata (dec0_win0_wdata), .req_wmask (dec0_win0_wmask), .rdata (dec0_win0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[6]}})
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec0_win1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec0_win1_en), .req_write (dec0_win1_write), .req_addr (dec0_win1_addr),
    .req_wdata (dec0_win1_wdata), .req_wmask (dec0_win1_wmask), .rdata (dec0_win1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[7]}})
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec1_win0 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec1_win0_en), .req_write (dec1_win0_write), .req_addr (dec1_win0_addr),
    .req_wdata (dec1_win0_wdata), .req_wmask (dec1_win0_wmask), .rdata (dec1_win0_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[8]}})
  );

  tjd_sram #(.WORDS(64), .WIDTH(64)) u_dec1_win1 (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (dec1_win1_en), .req_write (dec1_win1_write), .req_addr (dec1_win1_addr),
    .req_wdata (dec1_win1_wdata), .req_wmask (dec1_win1_wmask), .rdata (dec1_win1_rdata),
    .bist_en (bist_en), .bist_men (bist_men_small), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[9]}})
  );

  tjd_sram #(.WORDS(256), .WIDTH(64)) u_fwd_lo (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (fwd_lo_en), .req_write (fwd_lo_write), .req_addr (fwd_lo_addr),
    .req_wdata (fwd_lo_wdata), .req_wmask (fwd_lo_wmask), .rdata (fwd_lo_rdata),
    .bist_en (bist_en), .bist_men (bist_men_mid), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[10]}})
  );

  tjd_sram #(.WORDS(256), .WIDTH(64)) u_fwd_hi (
    .clk (clk), .test_mode (test_mode), .scan_en (scan_en),
    .req_en (fwd_hi_en), .req_write (fwd_hi_write), .req_addr (fwd_hi_addr),
    .req_wdata (fwd_hi_wdata), .req_wmask (fwd_hi_wmask), .rdata (fwd_hi_rdata),
    .bist_en (bist_en), .bist_men (bist_men_mid), .bist_wen (bist_wen),
    .bist_addr (bist_addr), .bist_wdata ({64{bist_wdata[11]}})
  );

  // UNIT SIGNALS
  logic          load_free;
  logic          load_buffer;
  logic          input_idle;
  logic          input_bb_write_en;
  logic          input_bb_write_buffer;
  logic [8:0]    input_bb_write_addr;
  logic [63:0]   input_bb_write_data;
  logic          job_loaded;
  logic          job_buffer;
  logic [15:0]   job_tag;
  logic [25:0]   job_training0;
  logic [25:0]   job_training1;
  logic [2:0]    job_iterations;
  logic signed [4:0] job_scpir_db;
  logic [3:0]    job_metric_shift;
  logic [7:0]    job_flags;

  logic          detector_start;
  logic          detector_first_iteration;
  logic          detector_refit;
  logic signed [4:0] detector_scpir_db;
  logic [3:0]    detector_metric_shift;
  logic [25:0]   detector_training0;
  logic [25:0]   detector_training1;
  logic          detector_done;
  logic          detector_bb_en;
  logic          detector_bb_write;
  logic [8:0]    detector_bb_addr;
  logic [63:0]   detector_bb_wdata;
  logic [63:0]   detector_bb_wmask;
  logic [63:0]   detector_bb_rdata;
  logic          detector_llr_apr0_en;
  logic [8:0]    detector_llr_apr0_addr;
  logic          detector_llr_apr1_en;
  logic [8:0]    detector_llr_apr1_addr;
  logic          detector_llr_det0_en;
  logic [8:0]    detector_llr_det0_addr;
  logic [15:0]   detector_llr_det0_wdata;
  logic [15:0]   detector_llr_det0_wmask;
  logic          detector_llr_det1_en;
  logic [8:0]    detector_llr_det1_addr;
  logic [15:0]   detector_llr_det1_wdata;
  logic [15:0]   detector_llr_det1_wmask;
  logic          detector_fwd_lo_en;
  logic          detector_fwd_lo_write;
  logic [7:0]    detector_fwd_lo_addr;
  logic [63:0]   detector_fwd_lo_wdata;
  logic [63:0]   detector_fwd_lo_wmask;
  logic          detector_fwd_hi_en;
  logic          detector_fwd_hi_write;
  logic [7:0]    detector_fwd_hi_addr;
  logic [63:0]   detector_fwd_hi_wdata;
  logic [63:0]   detector_fwd_hi_wmask;

  logic          decoder_start;
  logic          decoder_last_iteration;
  logic          decoder0_done;
  logic          decoder0_llr_det_en;
  logic [8:0]    decoder0_llr_det_addr;
  logic          decoder0_llr_apr_en;
  logic [8:0]    decoder0_llr_apr_addr;
  logic [15:0]   decoder0_llr_apr_wdata;
  logic [15:0]   decoder0_llr_apr_wmask;
  logic          decoder0_win0_en;
  logic          decoder0_win0_write;
  logic [5:0]    decoder0_win0_addr;
  logic [63:0]   decoder0_win0_wdata;
  logic [63:0]   decoder0_win0_wmask;
  logic          decoder0_win1_en;
  logic          decoder0_win1_write;
  logic [5:0]    decoder0_win1_addr;
  logic [63:0]   decoder0_win1_wdata;
  logic [63:0]   decoder0_win1_wmask;
  logic          decoder0_decision_valid;
  logic [1:0]    decoder0_decision_index;
  logic [63:0]   decoder0_decision_word;
  logic          decoder0_decision_ready;
  logic [8:0]    decoder0_error_count;
  logic          decoder1_done;
  logic          decoder1_llr_det_en;
  logic [8:0]    decoder1_llr_det_addr;
  logic          decoder1_llr_apr_en;
  logic [8:0]    decoder1_llr_apr_addr;
  logic [15:0]   decoder1_llr_apr_wdata;
  logic [15:0]   decoder1_llr_apr_wmask;
  logic          decoder1_win0_en;
  logic          decoder1_win0_write;
  logic [5:0]    decoder1_win0_addr;
  logic [63:0]   decoder1_win0_wdata;
  logic [63:0]   decoder1_win0_wmask;
  logic          decoder1_win1_en;
  logic          decoder1_win1_write;
  logic [5:0]    decoder1_win1_addr;
  logic [63:0]   decoder1_win1_wdata;
  logic [63:0]   decoder1_win1_wmask;
  logic          decoder1_decision_valid;
  logic [1:0]    decoder1_decision_index;
  logic [63:0]   decoder1_decision_word;
  logic          decoder1_decision_ready;
  logic [8:0]    decoder1_error_count;

  logic          result_start;
  logic          result_buffer;
  logic [15:0]   result_tag;
  logic [7:0]    result_flags;
  logic [2:0]    result_iterations;
  logic [8:0]    result_error_count0;
  logic [8:0]    result_error_count1;
  logic [1:0]    result_taps_held;
  logic [1:0]    detector_refit_taps_held;
  logic          result_done;
  logic          result_idle;
  logic          result_bb_read_en;
  logic [8:0]    result_bb_read_addr;
  logic [63:0]   result_bb_rdata;

  logic          mbist_idle;
  logic          mbist_request;
  logic          mbist_active;

  // JOB INPUT
  tjd_job_input u_job_input (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .load_free        (load_free),
    .load_buffer      (load_buffer),
    .hold             (mbist_request),
    .idle             (input_idle),
    .bb_write_en      (input_bb_write_en),
    .bb_write_buffer  (input_bb_write_buffer),
    .bb_write_addr    (input_bb_write_addr),
    .bb_write_data    (input_bb_write_data),
    .job_loaded       (job_loaded),
    .job_buffer       (job_buffer),
    .job_tag          (job_tag),
    .job_training0    (job_training0),
    .job_training1    (job_training1),
    .job_iterations   (job_iterations),
    .job_scpir_db     (job_scpir_db),
    .job_metric_shift (job_metric_shift),
    .job_flags        (job_flags)
  );

  // SEQUENCER
  tjd_sequencer u_sequencer (
    .clk                      (clk),
    .rst_n                    (rst_sync_n),
    .scan_en                  (scan_en),
    .load_free                (load_free),
    .load_buffer              (load_buffer),
    .input_idle               (input_idle),
    .input_bb_write_en        (input_bb_write_en),
    .input_bb_write_buffer    (input_bb_write_buffer),
    .input_bb_write_addr      (input_bb_write_addr),
    .input_bb_write_data      (input_bb_write_data),
    .job_loaded               (job_loaded),
    .job_buffer               (job_buffer),
    .job_tag                  (job_tag),
    .job_training0            (job_training0),
    .job_training1            (job_training1),
    .job_iterations           (job_iterations),
    .job_scpir_db             (job_scpir_db),
    .job_metric_shift         (job_metric_shift),
    .job_flags                (job_flags),
    .detector_start           (detector_start),
    .detector_first_iteration (detector_first_iteration),
    .detector_refit           (detector_refit),
    .detector_scpir_db        (detector_scpir_db),
    .detector_metric_shift    (detector_metric_shift),
    .detector_training0       (detector_training0),
    .detector_training1       (detector_training1),
    .detector_done            (detector_done),
    .detector_refit_taps_held (detector_refit_taps_held),
    .detector_bb_en           (detector_bb_en),
    .detector_bb_write        (detector_bb_write),
    .detector_bb_addr         (detector_bb_addr),
    .detector_bb_wdata        (detector_bb_wdata),
    .detector_bb_wmask        (detector_bb_wmask),
    .detector_bb_rdata        (detector_bb_rdata),
    .detector_llr_apr0_en     (detector_llr_apr0_en),
    .detector_llr_apr0_addr   (detector_llr_apr0_addr),
    .detector_llr_apr1_en     (detector_llr_apr1_en),
    .detector_llr_apr1_addr   (detector_llr_apr1_addr),
    .detector_llr_det0_en     (detector_llr_det0_en),
    .detector_llr_det0_addr   (detector_llr_det0_addr),
    .detector_llr_det0_wdata  (detector_llr_det0_wdata),
    .detector_llr_det0_wmask  (detector_llr_det0_wmask),
    .detector_llr_det1_en     (detector_llr_det1_en),
    .detector_llr_det1_addr   (detector_llr_det1_addr),
    .detector_llr_det1_wdata  (detector_llr_det1_wdata),
    .detector_llr_det1_wmask  (detector_llr_det1_wmask),
    .detector_fwd_lo_en       (detector_fwd_lo_en),
    .detector_fwd_lo_write    (detector_fwd_lo_write),
    .detector_fwd_lo_addr     (detector_fwd_lo_addr),
    .detector_fwd_lo_wdata    (detector_fwd_lo_wdata),
    .detector_fwd_lo_wmask    (detector_fwd_lo_wmask),
    .detector_fwd_hi_en       (detector_fwd_hi_en),
    .detector_fwd_hi_write    (detector_fwd_hi_write),
    .detector_fwd_hi_addr     (detector_fwd_hi_addr),
    .detector_fwd_hi_wdata    (detector_fwd_hi_wdata),
    .detector_fwd_hi_wmask    (detector_fwd_hi_wmask),
    .decoder_start            (decoder_start),
    .decoder_last_iteration   (decoder_last_iteration),
    .decoder0_done            (decoder0_done),
    .decoder0_llr_det_en      (decoder0_llr_det_en),
    .decoder0_llr_det_addr    (decoder0_llr_det_addr),
    .decoder0_llr_apr_en      (decoder0_llr_apr_en),
    .decoder0_llr_apr_addr    (decoder0_llr_apr_addr),
    .decoder0_llr_apr_wdata   (decoder0_llr_apr_wdata),
    .decoder0_llr_apr_wmask   (decoder0_llr_apr_wmask),
    .decoder0_win0_en         (decoder0_win0_en),
    .decoder0_win0_write      (decoder0_win0_write),
    .decoder0_win0_addr       (decoder0_win0_addr),
    .decoder0_win0_wdata      (decoder0_win0_wdata),
    .decoder0_win0_wmask      (decoder0_win0_wmask),
    .decoder0_win1_en         (decoder0_win1_en),
    .decoder0_win1_write      (decoder0_win1_write),
    .decoder0_win1_addr       (decoder0_win1_addr),
    .decoder0_win1_wdata      (decoder0_win1_wdata),
    .decoder0_win1_wmask      (decoder0_win1_wmask),
    .decoder0_decision_valid  (decoder0_decision_valid),
    .decoder0_decision_index  (decoder0_decision_index),
    .decoder0_decision_word   (decoder0_decision_word),
    .decoder0_decision_ready  (decoder0_decision_ready),
    .decoder0_error_count     (decoder0_error_count),
    .decoder1_done            (decoder1_done),
    .decoder1_llr_det_en      (decoder1_llr_det_en),
    .decoder1_llr_det_addr    (decoder1_llr_det_addr),
    .decoder1_llr_apr_en      (decoder1_llr_apr_en),
    .decoder1_llr_apr_addr    (decoder1_llr_apr_addr),
    .decoder1_llr_apr_wdata   (decoder1_llr_apr_wdata),
    .decoder1_llr_apr_wmask   (decoder1_llr_apr_wmask),
    .decoder1_win0_en         (decoder1_win0_en),
    .decoder1_win0_write      (decoder1_win0_write),
    .decoder1_win0_addr       (decoder1_win0_addr),
    .decoder1_win0_wdata      (decoder1_win0_wdata),
    .decoder1_win0_wmask      (decoder1_win0_wmask),
    .decoder1_win1_en         (decoder1_win1_en),
    .decoder1_win1_write      (decoder1_win1_write),
    .decoder1_win1_addr       (decoder1_win1_addr),
    .decoder1_win1_wdata      (decoder1_win1_wdata),
    .decoder1_win1_wmask      (decoder1_win1_wmask),
    .decoder1_decision_valid  (decoder1_decision_valid),
    .decoder1_decision_index  (decoder1_decision_index),
    .decoder1_decision_word   (decoder1_decision_word),
    .decoder1_decision_ready  (decoder1_decision_ready),
    .decoder1_error_count     (decoder1_error_count),
    .result_start             (result_start),
    .result_buffer            (result_buffer),
    .result_tag               (result_tag),
    .result_flags             (result_flags),
    .result_iterations        (result_iterations),
    .result_error_count0      (result_error_count0),
    .result_error_count1      (result_error_count1),
    .result_taps_held         (result_taps_held),
    .result_done              (result_done),
    .result_idle              (result_idle),
    .result_bb_read_en        (result_bb_read_en),
    .result_bb_read_addr      (result_bb_read_addr),
    .result_bb_rdata          (result_bb_rdata),
    .mbist_idle               (mbist_idle),
    .mbist_active             (mbist_active),
    .bb0_en                   (bb0_en),
    .bb0_write                (bb0_write),
    .bb0_addr                 (bb0_addr),
    .bb0_wdata                (bb0_wdata),
    .bb0_wmask                (bb0_wmask),
    .bb0_rdata                (bb0_rdata),
    .bb1_en                   (bb1_en),
    .bb1_write                (bb1_write),
    .bb1_addr                 (bb1_addr),
    .bb1_wdata                (bb1_wdata),
    .bb1_wmask                (bb1_wmask),
    .bb1_rdata                (bb1_rdata),
    .llr_apr0_en              (llr_apr0_en),
    .llr_apr0_write           (llr_apr0_write),
    .llr_apr0_addr            (llr_apr0_addr),
    .llr_apr0_wdata           (llr_apr0_wdata),
    .llr_apr0_wmask           (llr_apr0_wmask),
    .llr_apr1_en              (llr_apr1_en),
    .llr_apr1_write           (llr_apr1_write),
    .llr_apr1_addr            (llr_apr1_addr),
    .llr_apr1_wdata           (llr_apr1_wdata),
    .llr_apr1_wmask           (llr_apr1_wmask),
    .llr_det0_en              (llr_det0_en),
    .llr_det0_write           (llr_det0_write),
    .llr_det0_addr            (llr_det0_addr),
    .llr_det0_wdata           (llr_det0_wdata),
    .llr_det0_wmask           (llr_det0_wmask),
    .llr_det0_rdata           (llr_det0_rdata),
    .llr_det1_en              (llr_det1_en),
    .llr_det1_write           (llr_det1_write),
    .llr_det1_addr            (llr_det1_addr),
    .llr_det1_wdata           (llr_det1_wdata),
    .llr_det1_wmask           (llr_det1_wmask),
    .llr_det1_rdata           (llr_det1_rdata),
    .dec0_win0_en             (dec0_win0_en),
    .dec0_win0_write          (dec0_win0_write),
    .dec0_win0_addr           (dec0_win0_addr),
    .dec0_win0_wdata          (dec0_win0_wdata),
    .dec0_win0_wmask          (dec0_win0_wmask),
    .dec0_win1_en             (dec0_win1_en),
    .dec0_win1_write          (dec0_win1_write),
    .dec0_win1_addr           (dec0_win1_addr),
    .dec0_win1_wdata          (dec0_win1_wdata),
    .dec0_win1_wmask          (dec0_win1_wmask),
    .dec1_win0_en             (dec1_win0_en),
    .dec1_win0_write          (dec1_win0_write),
    .dec1_win0_addr           (dec1_win0_addr),
    .dec1_win0_wdata          (dec1_win0_wdata),
    .dec1_win0_wmask          (dec1_win0_wmask),
    .dec1_win1_en             (dec1_win1_en),
    .dec1_win1_write          (dec1_win1_write),
    .dec1_win1_addr           (dec1_win1_addr),
    .dec1_win1_wdata          (dec1_win1_wdata),
    .dec1_win1_wmask          (dec1_win1_wmask),
    .fwd_lo_en                (fwd_lo_en),
    .fwd_lo_write             (fwd_lo_write),
    .fwd_lo_addr              (fwd_lo_addr),
    .fwd_lo_wdata             (fwd_lo_wdata),
    .fwd_lo_wmask             (fwd_lo_wmask),
    .fwd_hi_en                (fwd_hi_en),
    .fwd_hi_write             (fwd_hi_write),
    .fwd_hi_addr              (fwd_hi_addr),
    .fwd_hi_wdata             (fwd_hi_wdata),
    .fwd_hi_wmask             (fwd_hi_wmask)
  );

  // DETECTOR
  tjd_detector u_detector (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .start            (detector_start),
    .first_iteration  (detector_first_iteration),
    .refit            (detector_refit),
    .scpir_db         (detector_scpir_db),
    .metric_shift     (detector_metric_shift),
    .training0        (detector_training0),
    .training1        (detector_training1),
    .done             (detector_done),
    .refit_taps_held  (detector_refit_taps_held),
    .bb_en            (detector_bb_en),
    .bb_write         (detector_bb_write),
    .bb_addr          (detector_bb_addr),
    .bb_wdata         (detector_bb_wdata),
    .bb_wmask         (detector_bb_wmask),
    .bb_rdata         (detector_bb_rdata),
    .llr_apr0_en      (detector_llr_apr0_en),
    .llr_apr0_addr    (detector_llr_apr0_addr),
    .llr_apr0_rdata   (llr_apr0_rdata),
    .llr_apr1_en      (detector_llr_apr1_en),
    .llr_apr1_addr    (detector_llr_apr1_addr),
    .llr_apr1_rdata   (llr_apr1_rdata),
    .llr_det0_en      (detector_llr_det0_en),
    .llr_det0_addr    (detector_llr_det0_addr),
    .llr_det0_wdata   (detector_llr_det0_wdata),
    .llr_det0_wmask   (detector_llr_det0_wmask),
    .llr_det1_en      (detector_llr_det1_en),
    .llr_det1_addr    (detector_llr_det1_addr),
    .llr_det1_wdata   (detector_llr_det1_wdata),
    .llr_det1_wmask   (detector_llr_det1_wmask),
    .fwd_lo_en        (detector_fwd_lo_en),
    .fwd_lo_write     (detector_fwd_lo_write),
    .fwd_lo_addr      (detector_fwd_lo_addr),
    .fwd_lo_wdata     (detector_fwd_lo_wdata),
    .fwd_lo_wmask     (detector_fwd_lo_wmask),
    .fwd_lo_rdata     (fwd_lo_rdata),
    .fwd_hi_en        (detector_fwd_hi_en),
    .fwd_hi_write     (detector_fwd_hi_write),
    .fwd_hi_addr      (detector_fwd_hi_addr),
    .fwd_hi_wdata     (detector_fwd_hi_wdata),
    .fwd_hi_wmask     (detector_fwd_hi_wmask),
    .fwd_hi_rdata     (fwd_hi_rdata)
  );

  // DECODERS
  tjd_decoder u_decoder0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .start          (decoder_start),
    .last_iteration (decoder_last_iteration),
    .done           (decoder0_done),
    .llr_det_en     (decoder0_llr_det_en),
    .llr_det_addr   (decoder0_llr_det_addr),
    .llr_det_rdata  (llr_det0_rdata),
    .llr_apr_en     (decoder0_llr_apr_en),
    .llr_apr_addr   (decoder0_llr_apr_addr),
    .llr_apr_wdata  (decoder0_llr_apr_wdata),
    .llr_apr_wmask  (decoder0_llr_apr_wmask),
    .win0_en        (decoder0_win0_en),
    .win0_write     (decoder0_win0_write),
    .win0_addr      (decoder0_win0_addr),
    .win0_wdata     (decoder0_win0_wdata),
    .win0_wmask     (decoder0_win0_wmask),
    .win0_rdata     (dec0_win0_rdata),
    .win1_en        (decoder0_win1_en),
    .win1_write     (decoder0_win1_write),
    .win1_addr      (decoder0_win1_addr),
    .win1_wdata     (decoder0_win1_wdata),
    .win1_wmask     (decoder0_win1_wmask),
    .win1_rdata     (dec0_win1_rdata),
    .decision_valid (decoder0_decision_valid),
    .decision_index (decoder0_decision_index),
    .decision_word  (decoder0_decision_word),
    .decision_ready (decoder0_decision_ready),
    .error_count    (decoder0_error_count)
  );

  tjd_decoder u_decoder1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .start          (decoder_start),
    .last_iteration (decoder_last_iteration),
    .done           (decoder1_done),
    .llr_det_en     (decoder1_llr_det_en),
    .llr_det_addr   (decoder1_llr_det_addr),
    .llr_det_rdata  (llr_det1_rdata),
    .llr_apr_en     (decoder1_llr_apr_en),
    .llr_apr_addr   (decoder1_llr_apr_addr),
    .llr_apr_wdata  (decoder1_llr_apr_wdata),
    .llr_apr_wmask  (decoder1_llr_apr_wmask),
    .win0_en        (decoder1_win0_en),
    .win0_write     (decoder1_win0_write),
    .win0_addr      (decoder1_win0_addr),
    .win0_wdata     (decoder1_win0_wdata),
    .win0_wmask     (decoder1_win0_wmask),
    .win0_rdata     (dec1_win0_rdata),
    .win1_en        (decoder1_win1_en),
    .win1_write     (decoder1_win1_write),
    .win1_addr      (decoder1_win1_addr),
    .win1_wdata     (decoder1_win1_wdata),
    .win1_wmask     (decoder1_win1_wmask),
    .win1_rdata     (dec1_win1_rdata),
    .decision_valid (decoder1_decision_valid),
    .decision_index (decoder1_decision_index),
    .decision_word  (decoder1_decision_word),
    .decision_ready (decoder1_decision_ready),
    .error_count    (decoder1_error_count)
  );

  // RESULT OUTPUT
  tjd_result_output u_result_output (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .start         (result_start),
    .buffer        (result_buffer),
    .tag           (result_tag),
    .flags         (result_flags),
    .iterations    (result_iterations),
    .error_count0  (result_error_count0),
    .error_count1  (result_error_count1),
    .taps_held     (result_taps_held),
    .done          (result_done),
    .idle          (result_idle),
    .bb_read_en    (result_bb_read_en),
    .bb_read_addr  (result_bb_read_addr),
    .bb_rdata      (result_bb_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // MEMORY TEST
  tjd_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .mbist_start     (mbist_start),
    .idle            (mbist_idle),
    .request         (mbist_request),
    .active          (mbist_active),
    .bist_en         (bist_en),
    .bist_men_full   (bist_men_full),
    .bist_men_mid    (bist_men_mid),
    .bist_men_small  (bist_men_small),
    .bist_wen        (bist_wen),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bb0_rdata       (bb0_rdata),
    .bb1_rdata       (bb1_rdata),
    .fwd_lo_rdata    (fwd_lo_rdata),
    .fwd_hi_rdata    (fwd_hi_rdata),
    .dec0_win0_rdata (dec0_win0_rdata),
    .dec0_win1_rdata (dec0_win1_rdata),
    .dec1_win0_rdata (dec1_win0_rdata),
    .dec1_win1_rdata (dec1_win1_rdata),
    .llr_apr0_rdata  (llr_apr0_rdata),
    .llr_apr1_rdata  (llr_apr1_rdata),
    .llr_det0_rdata  (llr_det0_rdata),
    .llr_det1_rdata  (llr_det1_rdata),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // Scan outputs are tied low until the chains are stitched
  assign scan_out = '0;

endmodule

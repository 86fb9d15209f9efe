// Stand-in job input: a header beat, then data beats written to consecutive burst-buffer words.
module tjd_job_input
  import tjd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  output logic              s_axis_tready,
  input  logic              load_free,
  input  logic              load_buffer,
  input  logic              hold,
  output logic              idle,
  output logic              bb_write_en,
  output logic              bb_write_buffer,
  output logic [8:0]        bb_write_addr,
  output logic [63:0]       bb_write_data,
  output logic              job_loaded,
  output logic              job_buffer,
  output logic [15:0]       job_tag,
  output logic [25:0]       job_training0,
  output logic [25:0]       job_training1,
  output logic [2:0]        job_iterations,
  output logic signed [4:0] job_scpir_db,
  output logic [3:0]        job_metric_shift,
  output logic [7:0]        job_flags
);

  // Header: tag 63:48, iterations 47:45, power ratio 44:40, shift 39:36, flags 35:28, training 25:0
  logic       started;
  logic       busy;
  logic       closing;
  logic       accept;
  logic [8:0] word;

  assign s_axis_tready = started && load_free && !closing && !job_loaded && !(hold && !busy);
  assign accept = s_axis_tvalid && s_axis_tready;
  assign idle = !busy && !closing && !job_loaded;
  assign bb_write_buffer = job_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      busy <= 1'b0;
      closing <= 1'b0;
      job_loaded <= 1'b0;
      bb_write_en <= 1'b0;
      word <= '0;
      job_buffer <= 1'b0;
    end else begin
      started <= 1'b1;
      bb_write_en <= 1'b0;
      job_loaded <= closing;
      closing <= 1'b0;
      if (accept && !busy) begin
        busy <= !s_axis_tlast;
        word <= '0;
        job_buffer <= load_buffer;
        job_tag <= s_axis_tdata[63:48];
        job_iterations <= s_axis_tdata[47:45];
        job_scpir_db <= s_axis_tdata[44:40];
        job_metric_shift <= s_axis_tdata[39:36];
        job_flags <= s_axis_tdata[35:28];
        job_training0 <= s_axis_tdata[25:0];
        job_training1 <= ~s_axis_tdata[25:0];
      end else if (accept) begin
        bb_write_en <= 1'b1;
        bb_write_addr <= word;
        bb_write_data <= s_axis_tdata;
        word <= word + 9'd1;
        if (s_axis_tlast) begin
          busy <= 1'b0;
          closing <= 1'b1;
        end
      end
    end
  end

  // OFFER CONTRACT
  offer_stable: assert property (@(posedge clk) disable iff (!rst_n) busy |-> load_buffer == job_buffer);
  header_needs_free: assert property (@(posedge clk) disable iff (!rst_n) (accept && !busy) |-> load_free);

endmodule

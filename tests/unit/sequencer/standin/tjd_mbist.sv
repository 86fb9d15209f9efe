// Stand-in memory test: writes and reads back the first 64 words of every SRAM through the BIST ports.
module tjd_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_start,
  input  logic        idle,
  output logic        request,
  output logic        active,
  output logic        bist_en,
  output logic        bist_men_full,
  output logic        bist_men_mid,
  output logic        bist_men_small,
  output logic        bist_wen,
  output logic [8:0]  bist_addr,
  output logic [11:0] bist_wdata,
  input  logic [63:0] bb0_rdata,
  input  logic [63:0] bb1_rdata,
  input  logic [63:0] fwd_lo_rdata,
  input  logic [63:0] fwd_hi_rdata,
  input  logic [63:0] dec0_win0_rdata,
  input  logic [63:0] dec0_win1_rdata,
  input  logic [63:0] dec1_win0_rdata,
  input  logic [63:0] dec1_win1_rdata,
  input  logic [15:0] llr_apr0_rdata,
  input  logic [15:0] llr_apr1_rdata,
  input  logic [15:0] llr_det0_rdata,
  input  logic [15:0] llr_det1_rdata,
  output logic        mbist_done,
  output logic        mbist_fail
);

  logic        start_sync;
  logic        start_seen;
  logic [8:0]  count;
  logic [11:0] expected;          // data bit of each SRAM, in instance order

  tjd_sync u_start_sync (.clk(clk), .rst_n(rst_n), .async_in(mbist_start), .sync_out(start_sync));

  // Count 0 and 1 keep the enables low around the rise of bist_en, 2 to 65 write, 66 to 129 read
  // Each SRAM holds its address parity, inverted in the odd SRAMs, so a wrong address bit or two
  // neighbouring SRAMs' copies swapped read back wrong
  function automatic logic [11:0] pattern(input logic [8:0] address);
    return {12{^(address[7:0] ^ 8'hA5)}} ^ {6{2'b10}};
  endfunction

  assign bist_men_full = active && bist_en && count >= 9'd2 && count < 9'd130;
  assign bist_men_mid = bist_men_full;
  assign bist_men_small = bist_men_full;
  assign bist_wen = count < 9'd66;
  assign bist_addr = count < 9'd66 ? count - 9'd2 : count - 9'd66;
  assign bist_wdata = pattern(bist_addr);
  assign expected = pattern(9'(count - 9'd68));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      request <= 1'b0;
      active <= 1'b0;
      bist_en <= 1'b0;
      count <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      start_seen <= start_sync;
      if (start_sync && !start_seen) begin
        request <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end
      if (request && !active && idle) begin
        active <= 1'b1;
        count <= '0;
      end
      if (active) begin
        count <= count + 9'd1;
        bist_en <= count < 9'd131;
        if (count >= 9'd68 && count < 9'd132) begin
          if (bb0_rdata != {64{expected[0]}} || bb1_rdata != {64{expected[1]}}
              || llr_apr0_rdata != {16{expected[2]}} || llr_apr1_rdata != {16{expected[3]}}
              || llr_det0_rdata != {16{expected[4]}} || llr_det1_rdata != {16{expected[5]}}
              || dec0_win0_rdata != {64{expected[6]}} || dec0_win1_rdata != {64{expected[7]}}
              || dec1_win0_rdata != {64{expected[8]}} || dec1_win1_rdata != {64{expected[9]}}
              || fwd_lo_rdata != {64{expected[10]}} || fwd_hi_rdata != {64{expected[11]}}) begin
            mbist_fail <= 1'b1;
          end
        end
        if (count == 9'd134) begin
          active <= 1'b0;
          request <= 1'b0;
          mbist_done <= 1'b1;
        end
      end
    end
  end

endmodule

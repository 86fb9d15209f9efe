// March C- test of all twelve SRAMs through their BIST ports.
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

  localparam int MID_WORDS = 256;
  localparam int SMALL_WORDS = 64;

  typedef enum logic [2:0] {
    T_IDLE,
    T_WAIT,       // requested, block not idle yet
    T_ENTER,      // SRAMs taken, A_BIST_EN still low
    T_MARCH,
    T_LEAVE,      // last access done, A_BIST_EN still high
    T_RELEASE,    // A_BIST_EN low again
    T_DRAIN       // last compare on its way into the fail flag
  } test_state_t;

  test_state_t state;
  logic        start_sync;
  logic        start_previous;
  logic [2:0]  element;           // March C- element 0 to 5
  logic        second_op;         // the write that follows a read in elements 1 to 4
  // Each SRAM takes its own copy of the write data bit, since one register drove all 576 data pins across the
  // die and its buffer tree missed 7.69 ns in trial layouts
  (* keep *) logic [11:0] wdata_bit;
  logic        check_delay1;
  logic        check_delay2;
  logic        expect_delay1;
  logic        expect_delay2;
  logic        mid_delay1;
  logic        mid_delay2;
  logic        small_delay1;
  logic        small_delay2;
  logic [11:0] mismatch;
  logic        idle_previous;

  logic        start_edge;
  logic        element_descending;
  logic        element_has_read;
  logic        element_has_write;
  logic        read_value;
  logic        write_value;
  logic        op_is_read;
  logic        last_address;
  logic [2:0]  next_element;
  logic        next_descending;
  logic        next_has_read;
  logic [8:0]  op_addr;
  logic        op_read;
  logic        op_write_value;
  logic        march_end;
  logic [11:0] compare;

  // START REQUEST
  tjd_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (mbist_start),
    .sync_out (start_sync)
  );

  assign start_edge = start_sync & ~start_previous;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  always_comb begin
    element_descending = (element == 3'd3) || (element == 3'd4);
    element_has_read = element != 3'd0;
    element_has_write = element != 3'd5;
    read_value = (element == 3'd2) || (element == 3'd4);
    write_value = (element == 3'd1) || (element == 3'd3);
    op_is_read = element_has_read && !second_op;
    last_address = element_descending ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
    next_element = element + 3'd1;
    next_descending = (next_element == 3'd3) || (next_element == 3'd4);
    next_has_read = next_element != 3'd0;
    march_end = (element == 3'd5) && last_address;
  end

  // Next access of the march, given the one on the BIST port now
  always_comb begin
    op_addr = bist_addr;
    op_read = op_is_read;
    op_write_value = write_value;
    if (op_is_read && element_has_write) begin
      op_read = 1'b0;
    end else if (last_address) begin
      op_addr = next_descending ? 9'd511 : 9'd0;
      op_read = next_has_read;
      op_write_value = (next_element == 3'd1) || (next_element == 3'd3);
    end else begin
      op_addr = element_descending ? bist_addr - 9'd1 : bist_addr + 9'd1;
      op_read = element_has_read;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= T_IDLE;
      start_previous <= 1'b0;
      idle_previous <= 1'b0;
      request <= 1'b0;
      active <= 1'b0;
      bist_en <= 1'b0;
      bist_men_full <= 1'b0;
      bist_men_mid <= 1'b0;
      bist_men_small <= 1'b0;
      bist_wen <= 1'b0;
      wdata_bit <= '0;
      element <= '0;
      second_op <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      start_previous <= start_sync;
      idle_previous <= idle && state == T_WAIT;

      case (state)
        T_IDLE: begin
          if (start_edge) begin
            request <= 1'b1;
            mbist_done <= 1'b0;
            state <= T_WAIT;
          end
        end

        // Idle must hold for two cycles, so that a header taken as the request rose is seen
        T_WAIT: begin
          if (idle && idle_previous) begin
            active <= 1'b1;
            state <= T_ENTER;
          end
        end

        // First access is element 0's write of address 0, one cycle after A_BIST_EN rises
        T_ENTER: begin
          bist_en <= 1'b1;
          element <= '0;
          second_op <= 1'b0;
          state <= T_MARCH;
        end

        T_MARCH: begin
          if (march_end && bist_men_full) begin
            bist_men_full <= 1'b0;
            bist_men_mid <= 1'b0;
            bist_men_small <= 1'b0;
            bist_wen <= 1'b0;
            state <= T_LEAVE;
          end else begin
            if (bist_men_full) begin
              if (op_is_read && element_has_write) begin
                second_op <= 1'b1;
              end else begin
                second_op <= 1'b0;
                if (last_address) begin
                  element <= next_element;
                end
              end
            end
            bist_men_full <= 1'b1;
            bist_men_mid <= (bist_men_full ? op_addr : bist_addr) < 9'(MID_WORDS);
            bist_men_small <= (bist_men_full ? op_addr : bist_addr) < 9'(SMALL_WORDS);
            bist_wen <= bist_men_full ? !op_read : 1'b1;
            wdata_bit <= {12{bist_men_full && op_write_value}};
          end
        end

        T_LEAVE: begin
          bist_en <= 1'b0;
          state <= T_RELEASE;
        end

        T_RELEASE: begin
          state <= T_DRAIN;
        end

        // The last read's compare reaches mbist_fail together with mbist_done
        default: begin  // T_DRAIN
          active <= 1'b0;
          request <= 1'b0;
          mbist_done <= 1'b1;
          state <= T_IDLE;
        end
      endcase
    end
  end

  // BIST ADDRESS
  logic bist_addr_load;
  logic bist_addr_clk;

  assign bist_addr_load = state == T_ENTER || (state == T_MARCH && bist_men_full && !march_end);

  tjd_clock_gate u_bist_addr_gate (
    .clk         (clk),
    .enable      (bist_addr_load),
    .test_enable (scan_en),
    .gated_clk   (bist_addr_clk)
  );

  always_ff @(posedge bist_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr <= '0;
    end else if (state == T_ENTER) begin
      bist_addr <= '0;
    end else begin
      bist_addr <= op_addr;
    end
  end

  assign bist_wdata = wdata_bit;

  // READ COMPARE
  // Each read's data reaches the wrapper's register two cycles after the request
  always_comb begin
    compare[0] = |(bb0_rdata ^ {64{expect_delay2}});
    compare[1] = |(bb1_rdata ^ {64{expect_delay2}});
    compare[2] = |(llr_apr0_rdata ^ {16{expect_delay2}});
    compare[3] = |(llr_apr1_rdata ^ {16{expect_delay2}});
    compare[4] = |(llr_det0_rdata ^ {16{expect_delay2}});
    compare[5] = |(llr_det1_rdata ^ {16{expect_delay2}});
    compare[6] = mid_delay2 & |(fwd_lo_rdata ^ {64{expect_delay2}});
    compare[7] = mid_delay2 & |(fwd_hi_rdata ^ {64{expect_delay2}});
    compare[8] = small_delay2 & |(dec0_win0_rdata ^ {64{expect_delay2}});
    compare[9] = small_delay2 & |(dec0_win1_rdata ^ {64{expect_delay2}});
    compare[10] = small_delay2 & |(dec1_win0_rdata ^ {64{expect_delay2}});
    compare[11] = small_delay2 & |(dec1_win1_rdata ^ {64{expect_delay2}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay1 <= 1'b0;
      check_delay2 <= 1'b0;
      expect_delay1 <= 1'b0;
      expect_delay2 <= 1'b0;
      mid_delay1 <= 1'b0;
      mid_delay2 <= 1'b0;
      small_delay1 <= 1'b0;
      small_delay2 <= 1'b0;
      mismatch <= '0;
      mbist_fail <= 1'b0;
    end else begin
      check_delay1 <= bist_en & bist_men_full & ~bist_wen;
      check_delay2 <= check_delay1;
      expect_delay1 <= read_value;
      expect_delay2 <= expect_delay1;
      mid_delay1 <= bist_men_mid;
      mid_delay2 <= mid_delay1;
      small_delay1 <= bist_men_small;
      small_delay2 <= small_delay1;
      mismatch <= check_delay2 ? compare : '0;
      if (state == T_IDLE && start_edge) begin
        mbist_fail <= 1'b0;
      end else if (|mismatch) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule

// ============================================================================
// csc_bist.sv : top March C- engine, BIST crossings and lane fan-out
// ============================================================================

module csc_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tck,

  // TAP side, TCK domain
  input  logic [18:0]  ctrl_mask,
  input  logic         ctrl_start,
  output logic         done_tck,
  output logic [18:0]  result_done,
  output logic [18:0]  result_fail,
  output logic [151:0] result_addr,

  // idle checks and hold
  input  logic         steer_idle,
  input  logic         arbiter_idle,
  input  logic [3:0]   lane_busy,
  input  logic         cache_busy,
  input  logic         cache_ready,
  output logic         bist_hold,
  output logic         bist_active,

  // lane engines
  output logic [3:0]   lane_bist_run,
  output logic [15:0]  lane_bist_mask,
  input  logic [3:0]   lane_bist_done,
  input  logic [15:0]  lane_bist_fail,
  input  logic [95:0]  lane_bist_fail_addr,

  // cache SRAM collars
  output logic         bist_select,
  output logic [2:0]   bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [127:0] bist_rdata0,
  input  logic [127:0] bist_rdata1,
  input  logic [63:0]  bist_rdata2,
  output logic         init_start
);

  // ==========================================================================
  // Start crossing and edge detect
  // ==========================================================================

  logic start_sync;
  logic start_prev_reg;
  logic start_rise;
  logic start_request_reg;

  sync_2ff #(.WIDTH(1)) u_start_sync (
    .clk      (clk),
    .data_in  (ctrl_start),
    .data_out (start_sync)
  );

  // Reset to 1 so that a start bit still set across a reset starts nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_prev_reg <= 1'b1;
    end else begin
      start_prev_reg <= start_sync;
    end
  end

  assign start_rise = start_sync && !start_prev_reg;

  // ==========================================================================
  // Run sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_RUN,
    BIST_FINISH,
    BIST_INIT,
    BIST_INIT_WAIT
  } bist_state_t;

  bist_state_t state_reg;
  logic [18:0] mask_reg;
  logic [2:0]  idle_count_reg;
  logic [1:0]  init_delay_reg;
  logic        run_done_reg;
  logic        block_idle;
  logic        top_selected;
  logic [3:0]  lane_selected;
  logic        march_done;
  logic        run_complete;

  assign top_selected = |mask_reg[18:16];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_selected
    assign lane_selected[lane] = |mask_reg[4*lane +: 4];
  end

  // Lane results are registered before use. They hold while the lane's done
  // is high, so the registered copies agree with the registered done.
  logic [3:0]  lane_done_reg;
  logic [15:0] lane_fail_reg;
  logic [95:0] lane_fail_addr_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done_reg <= '0;
    end else begin
      lane_done_reg <= lane_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    lane_fail_reg      <= lane_bist_fail;
    lane_fail_addr_reg <= lane_bist_fail_addr;
  end

  // Idle is registered, since lane busy arrives late from every lane. The
  // idle wait below covers the extra cycle.
  logic block_idle_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_idle_reg <= 1'b0;
    end else begin
      block_idle_reg <= steer_idle && arbiter_idle && !(|lane_busy) && !cache_busy;
    end
  end

  assign block_idle   = block_idle_reg;
  assign run_complete = (&(lane_done_reg | ~lane_selected)) && (march_done || !top_selected);

  // A start that arrives while the previous run is closing is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request_reg <= 1'b0;
    end else if (start_rise) begin
      start_request_reg <= 1'b1;
    end else if (state_reg == BIST_IDLE) begin
      start_request_reg <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_reg      <= BIST_IDLE;
      idle_count_reg <= 3'd0;
      init_delay_reg <= 2'd0;
      run_done_reg   <= 1'b0;
      mask_reg       <= '0;
      lane_bist_run  <= '0;
      init_start     <= 1'b0;
    end else begin
      init_start <= 1'b0;
      case (state_reg)
        BIST_IDLE : begin
          if (start_request_reg) begin
            // ctrl_mask is held by the TAP while start is 1
            mask_reg       <= ctrl_mask;
            run_done_reg   <= 1'b0;
            idle_count_reg <= 3'd0;
            state_reg      <= BIST_WAIT;
          end
        end
        BIST_WAIT : begin
          // Lane busy lags the last beat, so idle must hold for 8 cycles
          if (!block_idle) begin
            idle_count_reg <= 3'd0;
          end else if (idle_count_reg == 3'd7) begin
            lane_bist_run <= lane_selected;
            state_reg     <= BIST_RUN;
          end else begin
            idle_count_reg <= idle_count_reg + 3'd1;
          end
        end
        BIST_RUN : begin
          if (run_complete) begin
            lane_bist_run <= '0;
            state_reg     <= BIST_FINISH;
          end
        end
        BIST_FINISH : begin
          run_done_reg <= 1'b1;
          if (top_selected) begin
            init_start     <= 1'b1;
            init_delay_reg <= 2'd3;
            state_reg      <= BIST_INIT;
          end else begin
            state_reg <= BIST_IDLE;
          end
        end
        BIST_INIT : begin
          // Give the cache's ready time to fall after init_start
          if (init_delay_reg == 2'd0) begin
            state_reg <= BIST_INIT_WAIT;
          end else begin
            init_delay_reg <= init_delay_reg - 2'd1;
          end
        end
        BIST_INIT_WAIT : begin
          if (cache_ready) begin
            state_reg <= BIST_IDLE;
          end
        end
        default : begin
          state_reg <= BIST_IDLE;
        end
      endcase
    end
  end

  assign bist_hold   = (state_reg != BIST_IDLE) || start_request_reg;
  assign bist_active = bist_hold;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_mask
    assign lane_bist_mask[4*lane +: 4] = mask_reg[4*lane +: 4];
  end

  // ==========================================================================
  // March C- engine for the cache SRAMs
  // ==========================================================================

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  logic       march_active_reg;
  logic       march_issue_done_reg;
  logic [2:0] element_reg;
  logic [7:0] word_reg;
  logic       phase_write_reg;
  logic       element_down;
  logic       element_read_value;
  logic       element_write_value;
  logic       element_has_read;
  logic       element_has_write;
  logic       op_write;
  logic       word_last;

  assign element_down        = (element_reg == 3'd3) || (element_reg == 3'd4);
  assign element_read_value  = (element_reg == 3'd2) || (element_reg == 3'd4);
  assign element_write_value = (element_reg == 3'd1) || (element_reg == 3'd3);
  assign element_has_read    = (element_reg != 3'd0);
  assign element_has_write   = (element_reg != 3'd5);
  assign op_write            = !element_has_read || phase_write_reg;
  assign word_last           = element_down ? (word_reg == 8'd0) : (word_reg == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      march_active_reg     <= 1'b0;
      march_issue_done_reg <= 1'b0;
      element_reg          <= 3'd0;
      word_reg             <= 8'd0;
      phase_write_reg      <= 1'b0;
    end else if (state_reg == BIST_WAIT) begin
      march_active_reg     <= block_idle && (idle_count_reg == 3'd7) && top_selected;
      march_issue_done_reg <= 1'b0;
      element_reg          <= 3'd0;
      word_reg             <= 8'd0;
      phase_write_reg      <= 1'b0;
    end else if (march_active_reg) begin
      if (element_has_read && element_has_write && !phase_write_reg) begin
        phase_write_reg <= 1'b1;
      end else begin
        phase_write_reg <= 1'b0;
        if (word_last) begin
          if (element_reg == 3'd5) begin
            march_active_reg     <= 1'b0;
            march_issue_done_reg <= 1'b1;
          end else begin
            element_reg <= element_reg + 3'd1;
            word_reg    <= (element_reg == 3'd2 || element_reg == 3'd3) ? 8'd255 : 8'd0;
          end
        end else begin
          word_reg <= element_down ? word_reg - 8'd1 : word_reg + 8'd1;
        end
      end
    end
  end

  // Collar drive, one flop per pin group
  logic       collar_ce_reg;
  logic       collar_we_reg;
  logic [7:0] collar_addr_reg;
  logic       collar_data_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_ce_reg <= 1'b0;
      collar_we_reg <= 1'b0;
    end else begin
      collar_ce_reg <= march_active_reg;
      collar_we_reg <= march_active_reg && op_write;
    end
  end

  always_ff @(posedge clk) begin
    collar_addr_reg <= word_reg;
    collar_data_reg <= element_write_value;
  end

  // Collar select from a flop, equal to BIST_RUN with a cache macro selected
  logic select_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_reg <= 1'b0;
    end else if (state_reg == BIST_WAIT) begin
      select_reg <= block_idle && (idle_count_reg == 3'd7) && top_selected;
    end else if (state_reg == BIST_RUN && run_complete) begin
      select_reg <= 1'b0;
    end
  end

  assign bist_select = select_reg;
  assign bist_ce     = {3{collar_ce_reg}} & mask_reg[18:16];
  assign bist_we     = collar_we_reg;
  assign bist_addr   = collar_addr_reg;
  assign bist_wdata  = {128{collar_data_reg}};

  // Read check pipeline: read data is registered in the wrapper, two cycles
  // behind the collar flops
  logic [2:0] read_valid_reg;
  logic [2:0] read_expect_reg;
  logic [7:0] read_word_reg [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_reg <= '0;
    end else begin
      read_valid_reg <= {read_valid_reg[1:0], march_active_reg && !op_write};
    end
  end

  always_ff @(posedge clk) begin
    read_expect_reg  <= {read_expect_reg[1:0], element_read_value};
    read_word_reg[0] <= word_reg;
    read_word_reg[1] <= read_word_reg[0];
    read_word_reg[2] <= read_word_reg[1];
  end

  assign march_done = march_issue_done_reg && (read_valid_reg == 3'd0) && !collar_ce_reg;

  logic [2:0] mismatch;
  logic [2:0] top_fail_reg;
  logic [7:0] top_fail_word_reg [3];

  // Each word is reduced to any-one and all-ones before the expected value
  // selects, which keeps the expected value off a wide fan-out
  logic [2:0] any_one;
  logic [2:0] all_one;

  assign any_one = {|bist_rdata2, |bist_rdata1, |bist_rdata0};
  assign all_one = {&bist_rdata2, &bist_rdata1, &bist_rdata0};
  assign mismatch = read_expect_reg[2] ? ~all_one : any_one;

  for (genvar macro = 0; macro < 3; macro++) begin : g_top_check
    always_ff @(posedge clk) begin
      if (!rst_n || state_reg == BIST_WAIT) begin
        top_fail_reg[macro]      <= 1'b0;
        top_fail_word_reg[macro] <= 8'd0;
      end else if (read_valid_reg[2] && mask_reg[16+macro] && mismatch[macro]
                   && !top_fail_reg[macro]) begin
        top_fail_reg[macro]      <= 1'b1;
        top_fail_word_reg[macro] <= read_word_reg[2];
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || (state_reg == BIST_IDLE && start_request_reg)) begin
      result_done <= '0;
      result_fail <= '0;
      result_addr <= '0;
    end else if (state_reg == BIST_FINISH) begin
      result_done <= mask_reg;
      result_fail <= {top_fail_reg, lane_fail_reg} & mask_reg;
      for (int macro = 0; macro < 16; macro++) begin
        result_addr[8*macro +: 8] <= (lane_fail_reg[macro] && mask_reg[macro])
                                   ? {2'b00, lane_fail_addr_reg[6*macro +: 6]}
                                   : 8'd0;
      end
      for (int macro = 0; macro < 3; macro++) begin
        result_addr[8*(16+macro) +: 8] <= top_fail_word_reg[macro];
      end
    end
  end

  // Results are held while the done bit crosses, so they need no synchronizer
  sync_2ff #(.WIDTH(1)) u_done_sync (
    .clk      (tck),
    .data_in  (run_done_reg),
    .data_out (done_tck)
  );

endmodule

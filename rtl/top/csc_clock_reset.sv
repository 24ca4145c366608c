// ============================================================================
// csc_clock_reset.sv : reset synchronizer, lane clock enables, cache gate
// ============================================================================

module csc_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic       core_rst_n,
  output logic       port_rst_n,

  input  logic [3:0] lane_feed,
  input  logic [3:0] lane_busy,
  input  logic [3:0] lane_bist_run,
  output logic [3:0] lane_clk_en,

  input  logic       code_pending,
  input  logic       cache_busy,
  input  logic       flush_pending,
  input  logic       bist_active,
  output logic       cache_clk
);

  // ==========================================================================
  // Reset synchronizer and distribution
  // ==========================================================================

  logic reset_sync;
  logic reset_source;
  logic reset_dist_reg;

  sync_2ff #(.WIDTH(1)) u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_sync)
  );

  // Scan drives the reset directly in test mode
  assign reset_source = test_mode ? rst_n : reset_sync;

  always_ff @(posedge clk) begin
    reset_dist_reg <= reset_source;
  end

  assign core_rst_n = reset_dist_reg;

  // The port handshake flops enter the reset one edge ahead of the core and
  // leave it together with the core. No port can then take a transfer at the
  // edge on which the core resets.
  assign port_rst_n = reset_source && reset_dist_reg;

  // ==========================================================================
  // Reset term: asserted and 4 cycles after
  // ==========================================================================

  logic [2:0] reset_tail_reg;
  logic       reset_term;

  always_ff @(posedge clk) begin
    if (!reset_source || !reset_dist_reg) begin
      reset_tail_reg <= 3'd4;
    end else if (reset_tail_reg != 3'd0) begin
      reset_tail_reg <= reset_tail_reg - 3'd1;
    end
  end

  assign reset_term = !reset_source || !reset_dist_reg || (reset_tail_reg != 3'd0);

  // ==========================================================================
  // Lane clock enables
  // ==========================================================================

  // lane_feed rises in the cycle before the first beat reaches the lane, so
  // the registered enable is already high when the beat arrives. The hold
  // count keeps the clock running for 8 cycles after the last beat or BIST
  // request, until the lane's busy is seen.
  logic [3:0] lane_hold_reg [4];
  logic [3:0] lane_enable_reg;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_enable
    always_ff @(posedge clk) begin
      if (!reset_dist_reg) begin
        lane_hold_reg[lane] <= 4'd0;
      end else if (lane_feed[lane] || lane_bist_run[lane]) begin
        lane_hold_reg[lane] <= 4'd8;
      end else if (lane_hold_reg[lane] != 4'd0) begin
        lane_hold_reg[lane] <= lane_hold_reg[lane] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      lane_enable_reg[lane] <= reset_term
                            || lane_feed[lane]
                            || (lane_hold_reg[lane] != 4'd0)
                            || lane_busy[lane]
                            || lane_bist_run[lane];
    end
  end

  // test_mode is static in every mode, so it may follow the flops
  assign lane_clk_en = lane_enable_reg | {4{test_mode}};

  // ==========================================================================
  // Cache clock gate
  // ==========================================================================

  logic       cache_term;
  logic [2:0] cache_hold_reg;
  logic       cache_enable_reg;

  assign cache_term = code_pending || cache_busy || flush_pending || bist_active;

  always_ff @(posedge clk) begin
    if (!reset_dist_reg) begin
      cache_hold_reg <= 3'd0;
    end else if (cache_term) begin
      cache_hold_reg <= 3'd4;
    end else if (cache_hold_reg != 3'd0) begin
      cache_hold_reg <= cache_hold_reg - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    cache_enable_reg <= reset_term || cache_term || (cache_hold_reg != 3'd0);
  end

  clock_gate u_cache_gate (
    .clk         (clk),
    .enable      (cache_enable_reg || test_mode),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

endmodule

// ============================================================================
// reset_xcheck_tb.sv : control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD       = 0.8888;
  localparam real TCK_PERIOD   = 20.0;
  localparam int  RESET_CYCLES = 8;
  localparam int  QUIET_EDGE   = 4;
  localparam int  IDLE_CYCLES  = 1200;
  localparam int  CONTROLS     = 9;
  localparam int  ACCEPTS      = 8;
  localparam int  TDO          = 8;
  localparam int  REPORT_LIMIT = 20;

  logic        clk     = 1'b0;
  logic        tck     = 1'b0;
  logic        rst_n;
  logic        trst_n;
  logic        tile0_ready;
  logic        tile1_ready;
  logic        tile2_ready;
  logic        tile3_ready;
  logic        wr0_valid;
  logic        wr1_valid;
  logic        md_req_valid;
  logic        md_rsp_ready;
  logic        tdo;

  wire  [CONTROLS-1:0] control = {tdo, md_rsp_ready, md_req_valid, wr1_valid, wr0_valid,
                                  tile3_ready, tile2_ready, tile1_ready, tile0_ready};
  string               names [CONTROLS];
  int                  reports;
  int                  ready_edge;
  int                  fault_edge [CONTROLS];

  always #(PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // Data inputs unknown, so no control output may depend on them when idle
  csc dut (
    .tile0_valid  (1'b0),
    .tile0_ready  (tile0_ready),
    .tile0_data   ({256{1'bx}}),
    .tile0_cfg    (1'bx),
    .tile0_index  ({24{1'bx}}),
    .tile1_valid  (1'b0),
    .tile1_ready  (tile1_ready),
    .tile1_data   ({256{1'bx}}),
    .tile1_cfg    (1'bx),
    .tile1_index  ({24{1'bx}}),
    .tile2_valid  (1'b0),
    .tile2_ready  (tile2_ready),
    .tile2_data   ({256{1'bx}}),
    .tile2_cfg    (1'bx),
    .tile2_index  ({24{1'bx}}),
    .tile3_valid  (1'b0),
    .tile3_ready  (tile3_ready),
    .tile3_data   ({256{1'bx}}),
    .tile3_cfg    (1'bx),
    .tile3_index  ({24{1'bx}}),
    .wr0_valid    (wr0_valid),
    .wr0_ready    (1'b1),
    .wr0_data     (),
    .wr0_addr     (),
    .wr1_valid    (wr1_valid),
    .wr1_ready    (1'b1),
    .wr1_data     (),
    .wr1_addr     (),
    .md_req_valid (md_req_valid),
    .md_req_ready (1'b1),
    .md_req_write (),
    .md_req_addr  (),
    .md_req_data  (),
    .md_rsp_valid (1'b0),
    .md_rsp_ready (md_rsp_ready),
    .md_rsp_data  ({128{1'bx}}),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_in      ({40{1'bx}}),
    .scan_out     (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .tck          (tck),
    .tms          (1'b1),
    .tdi          (1'bx),
    .tdo          (tdo),
    .trst_n       (trst_n)
  );

  initial begin
    for (int n = 0; n < 4; n++) names[n] = $sformatf("tile%0d_ready", n);
    names[4] = "wr0_valid";
    names[5] = "wr1_valid";
    names[6] = "md_req_valid";
    names[7] = "md_rsp_ready";
    names[8] = "tdo";
    for (int n = 0; n < CONTROLS; n++) fault_edge[n] = -1;
    reports    = 0;
    ready_edge = -1;
  end

  // Both resets fall just after time zero, so that every cell sees the edge
  initial begin
    #(PERIOD / 8.0);
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
  end

  // Core reset for the minimum length, then idle
  initial begin
    int low;

    for (int edge_count = 1; edge_count <= RESET_CYCLES + IDLE_CYCLES; edge_count++) begin
      @(posedge clk);
      if (edge_count == RESET_CYCLES) begin
        #(PERIOD / 4.0);
        rst_n = 1'b1;
      end

      // Sampled half a cycle after the edge, tdo from the start since trst_n is asynchronous
      @(negedge clk);
      if (ready_edge < 0 && control[3:0] === 4'b1111) ready_edge = edge_count;
      for (int n = 0; n < CONTROLS; n++) begin
        logic value;

        value = control[n];
        if (edge_count < QUIET_EDGE && n != TDO) begin
          continue;
        end
        if (value !== 1'b0 && value !== 1'b1) begin
          if (fault_edge[n] < 0) fault_edge[n] = edge_count;
          if (reports < REPORT_LIMIT) begin
            $display("RESET XCHECK FAIL: %s is %b after rising edge %0d (rst_n %b)", names[n], value, edge_count,
                     rst_n);
            reports++;
          end
        end else if (n < ACCEPTS && value === 1'b1 && edge_count >= QUIET_EDGE && !rst_n) begin
          if (reports < REPORT_LIMIT) begin
            $display("RESET XCHECK FAIL: %s is high after rising edge %0d with rst_n low", names[n], edge_count);
            reports++;
          end
          if (fault_edge[n] < 0) fault_edge[n] = edge_count;
        end
      end
    end

    // Out of the cache initialisation, every channel must take tiles
    low = 0;
    for (int n = 0; n < 4; n++) begin
      if (control[n] !== 1'b1) begin
        $display("RESET XCHECK FAIL: %s still low %0d cycles after reset", names[n], IDLE_CYCLES);
        low++;
      end
    end

    begin
      int failed;

      failed = 0;
      for (int n = 0; n < CONTROLS; n++) begin
        if (fault_edge[n] >= 0) failed++;
      end
      if (failed == 0 && low == 0) begin
        $display("RESET XCHECK PASS: %0d control outputs known from rising edge %0d to %0d, tiles accepted from edge %0d",
                 CONTROLS, QUIET_EDGE, RESET_CYCLES + IDLE_CYCLES, ready_edge);
      end else begin
        $display("RESET XCHECK FAIL: %0d control outputs unknown or early, %0d channels not ready", failed, low);
      end
    end
    $finish;
  end

endmodule

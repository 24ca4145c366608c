// ============================================================================
// activity_top_tb.sv : idle and BIST activity bench of the top netlist
// ============================================================================

`timescale 1ns/100fs

module activity_top_tb;

  localparam real HALF_PERIOD     = 0.4444;
  localparam real TCK_HALF_PERIOD = 10.0;
  localparam int  RESET_CYCLES    = 8;
  localparam int  INIT_LIMIT      = 4000;
  localparam int  SETTLE_CYCLES   = 64;
  localparam int  IDLE_CYCLES     = 2250;
  localparam int  BIST_LIMIT      = 4000;
  localparam int  POLL_LIMIT      = 40;

  localparam logic [3:0]  IR_CTRL    = 4'b0010;
  localparam logic [3:0]  IR_STATUS  = 4'b0011;
  localparam logic [18:0] ALL_MACROS = 19'h7FFFF;

  logic          clk;
  logic          rst_n;
  logic          tck;
  logic          tms;
  logic          tdi;
  logic          trst_n;
  logic [3:0]    tile_ready;
  logic          wr0_valid;
  logic [255:0]  wr0_data;
  logic [34:0]   wr0_addr;
  logic          wr1_valid;
  logic [255:0]  wr1_data;
  logic [34:0]   wr1_addr;
  logic          md_req_valid;
  logic          md_req_write;
  logic [35:0]   md_req_addr;
  logic [127:0]  md_req_data;
  logic          md_rsp_ready;
  logic [39:0]   scan_out;
  logic          tdo;
  logic [3:0]    lane_clk_en;
  logic [3:0]    lane_bist_run;
  logic [3:0]    lane_bist_done;
  logic [37:0]   status;

  string         test;
  string         dump;
  int            cycles;
  bit            failed;

  csc dut (
    .tile0_valid  (1'b0),
    .tile0_ready  (tile_ready[0]),
    .tile0_data   (256'd0),
    .tile0_cfg    (1'b0),
    .tile0_index  (24'd0),
    .tile1_valid  (1'b0),
    .tile1_ready  (tile_ready[1]),
    .tile1_data   (256'd0),
    .tile1_cfg    (1'b0),
    .tile1_index  (24'd0),
    .tile2_valid  (1'b0),
    .tile2_ready  (tile_ready[2]),
    .tile2_data   (256'd0),
    .tile2_cfg    (1'b0),
    .tile2_index  (24'd0),
    .tile3_valid  (1'b0),
    .tile3_ready  (tile_ready[3]),
    .tile3_data   (256'd0),
    .tile3_cfg    (1'b0),
    .tile3_index  (24'd0),
    .wr0_valid    (wr0_valid),
    .wr0_ready    (1'b1),
    .wr0_data     (wr0_data),
    .wr0_addr     (wr0_addr),
    .wr1_valid    (wr1_valid),
    .wr1_ready    (1'b1),
    .wr1_data     (wr1_data),
    .wr1_addr     (wr1_addr),
    .md_req_valid (md_req_valid),
    .md_req_ready (1'b1),
    .md_req_write (md_req_write),
    .md_req_addr  (md_req_addr),
    .md_req_data  (md_req_data),
    .md_rsp_valid (1'b0),
    .md_rsp_ready (md_rsp_ready),
    .md_rsp_data  (128'd0),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_in      (40'd0),
    .scan_out     (scan_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n)
  );

  // Lane gate enables and BIST handshakes at the lane ports
  assign lane_clk_en[0]    = dut.u_lane0.clk_en;
  assign lane_clk_en[1]    = dut.u_lane1.clk_en;
  assign lane_clk_en[2]    = dut.u_lane2.clk_en;
  assign lane_clk_en[3]    = dut.u_lane3.clk_en;
  assign lane_bist_run[0]  = dut.u_lane0.bist_run;
  assign lane_bist_run[1]  = dut.u_lane1.bist_run;
  assign lane_bist_run[2]  = dut.u_lane2.bist_run;
  assign lane_bist_run[3]  = dut.u_lane3.bist_run;
  assign lane_bist_done[0] = dut.u_lane0.bist_done;
  assign lane_bist_done[1] = dut.u_lane1.bist_done;
  assign lane_bist_done[2] = dut.u_lane2.bist_done;
  assign lane_bist_done[3] = dut.u_lane3.bist_done;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // TCK keeps running; when idle the TAP stays in Test-Logic-Reset
  initial begin
    tck = 1'b0;
    forever #(TCK_HALF_PERIOD) tck = ~tck;
  end

  // ==========================================================================
  // TAP access: tms and tdi change at the falling edge, tdo is read at the
  // rising edge
  // ==========================================================================

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [37:0] data_in,
                          output logic [37:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, out);
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_reset();
    logic out;
    repeat (5) begin
      tap_step(1'b1, 1'b0, out);
    end
    tap_step(1'b0, 1'b0, out);
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  // The activity counter reads up to the first $dumpoff
  task automatic open_window();
    $dumpfile(dump);
    $dumpvars(1, dut);
  endtask

  task automatic close_window();
    $dumpoff;
    $dumpflush;
  endtask

  task automatic run_idle();
    open_window();
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if (lane_clk_en !== 4'd0 || wr0_valid !== 1'b0 || wr1_valid !== 1'b0 || md_req_valid !== 1'b0) begin
        failed = 1'b1;
      end
    end
    close_window();
    if (failed) begin
      $display("ACTIVITY FAIL idle: a lane clock enable or a request high after reset");
    end
  endtask

  // All 19 macros, mask with start low and then start high. The window
  // covers the lane runs, in which every macro is accessed.
  task automatic run_bist();
    tap_reset();
    tap_scan(1'b1, 4, {34'd0, IR_CTRL}, status);
    tap_scan(1'b0, 20, {18'd0, 1'b0, ALL_MACROS}, status);
    tap_scan(1'b0, 20, {18'd0, 1'b1, ALL_MACROS}, status);

    cycles = 0;
    while (lane_bist_run !== 4'hF && cycles < BIST_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (lane_bist_run !== 4'hF) begin
      failed = 1'b1;
      $display("ACTIVITY FAIL bist: lanes not started in %0d cycles", BIST_LIMIT);
      return;
    end

    open_window();
    cycles = 0;
    while (lane_bist_done !== 4'hF && cycles < BIST_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    close_window();
    if (lane_bist_done !== 4'hF) begin
      failed = 1'b1;
      $display("ACTIVITY FAIL bist: lanes not done in %0d cycles", BIST_LIMIT);
      return;
    end

    // Every macro must pass, or the run was not the one intended
    tap_scan(1'b1, 4, {34'd0, IR_STATUS}, status);
    for (int poll = 0; poll < POLL_LIMIT && status[18:0] !== ALL_MACROS; poll++) begin
      tap_scan(1'b0, 38, 38'd0, status);
    end
    if (status[18:0] !== ALL_MACROS || status[37:19] !== 19'd0) begin
      failed = 1'b1;
      $display("ACTIVITY FAIL bist: status done %h fail %h", status[18:0], status[37:19]);
    end else begin
      $display("ACTIVITY bist: lane runs of %0d cycles, every macro passed", cycles + 1);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "idle";
    end
    if (!$value$plusargs("dump=%s", dump)) begin
      dump = "activity.vcd";
    end
    failed = 1'b0;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n  <= 1'b1;
    trst_n <= 1'b1;

    // Cache initialisation ends when the tile channels become ready
    cycles = 0;
    while (tile_ready !== 4'hF && cycles < INIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (tile_ready !== 4'hF) begin
      failed = 1'b1;
      $display("ACTIVITY FAIL %s: tile channels not ready %0d cycles after reset", test, INIT_LIMIT);
    end else begin
      $display("ACTIVITY ready %0d cycles after reset", cycles);
      repeat (SETTLE_CYCLES) @(posedge clk);
      if (test == "idle") begin
        run_idle();
      end else if (test == "bist") begin
        run_bist();
      end else begin
        failed = 1'b1;
        $display("ACTIVITY FAIL unknown test %s", test);
      end
    end

    if (!failed) begin
      $display("ACTIVITY PASS %s", test);
    end
    $finish;
  end

endmodule

// ============================================================================
// activity_tb.sv : idle and BIST activity bench of the lane netlist
// ============================================================================

`timescale 1ns/100fs

module activity_tb;

  localparam real HALF_PERIOD   = 0.4444;
  localparam int  RESET_CYCLES  = 8;
  localparam int  RESET_HOLD    = 4;
  localparam int  SETTLE_CYCLES = 64;
  localparam int  IDLE_CYCLES   = 1024;
  localparam int  BIST_LIMIT    = 2000;

  logic          clk;
  logic          clk_en;
  logic          rst_n;
  logic          bist_run;
  logic [3:0]    bist_mask;
  logic          busy;
  logic          in_ready;
  logic          sec_valid;
  logic [255:0]  sec_data;
  logic [34:0]   sec_addr;
  logic          sec_last;
  logic [3:0]    code_value;
  logic [35:0]   code_line;
  logic [4:0]    code_slot;
  logic [1:0]    code_channel;
  logic          bist_done;
  logic [3:0]    bist_fail;
  logic [23:0]   bist_fail_addr;
  logic [9:0]    scan_out;

  string         test;
  string         dump;
  int            hold;
  int            cycles;
  bit            failed;

  csc_lane dut (
    .clk            (clk),
    .clk_en         (clk_en),
    .rst_n          (rst_n),
    .busy           (busy),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_first       (1'b0),
    .in_data        (256'd0),
    .in_base        (32'd0),
    .in_line        (36'd0),
    .in_slot        (5'd0),
    .in_channel     (2'd0),
    .sec_valid      (sec_valid),
    .sec_ready      (1'b0),
    .sec_data       (sec_data),
    .sec_addr       (sec_addr),
    .sec_last       (sec_last),
    .code_value     (code_value),
    .code_line      (code_line),
    .code_slot      (code_slot),
    .code_channel   (code_channel),
    .bist_run       (bist_run),
    .bist_mask      (bist_mask),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // Clock enable register of the top: reset, 4 cycles after it, busy, BIST
  always @(posedge clk) begin
    if (!rst_n) begin
      hold <= RESET_HOLD;
    end else if (hold > 0) begin
      hold <= hold - 1;
    end
    clk_en <= !rst_n || hold > 0 || busy === 1'b1 || bist_run;
  end

  task automatic open_window();
    $dumpfile(dump);
    $dumpvars(1, dut);
  endtask

  // The activity counter reads up to the first $dumpoff
  task automatic close_window();
    $dumpoff;
    $dumpflush;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "idle";
    end
    if (!$value$plusargs("dump=%s", dump)) begin
      dump = "activity.vcd";
    end
    failed    = 1'b0;
    rst_n     = 1'b0;
    clk_en    = 1'b1;
    bist_run  = 1'b0;
    bist_mask = 4'd0;
    hold      = RESET_HOLD;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);

    if (test == "idle") begin
      open_window();
      repeat (IDLE_CYCLES) begin
        @(posedge clk);
        if (busy !== 1'b0 || clk_en !== 1'b0) begin
          failed = 1'b1;
        end
      end
      close_window();
      if (failed) begin
        $display("ACTIVITY FAIL idle: busy or clk_en high after reset");
      end

    end else if (test == "bist") begin
      bist_mask <= 4'hF;
      bist_run  <= 1'b1;
      open_window();
      cycles = 0;
      @(posedge clk);
      while (bist_done !== 1'b1 && cycles < BIST_LIMIT) begin
        @(posedge clk);
        cycles++;
      end
      close_window();
      if (bist_done !== 1'b1) begin
        failed = 1'b1;
        $display("ACTIVITY FAIL bist: no bist_done in %0d cycles", BIST_LIMIT);
      end else if (bist_fail !== 4'd0) begin
        failed = 1'b1;
        $display("ACTIVITY FAIL bist: fail %b at %h", bist_fail, bist_fail_addr);
      end else begin
        $display("ACTIVITY bist: run of %0d cycles", cycles + 1);
      end

    end else begin
      failed = 1'b1;
      $display("ACTIVITY FAIL unknown test %s", test);
    end

    if (!failed) begin
      $display("ACTIVITY PASS %s", test);
    end
    $finish;
  end

endmodule

// ============================================================================
// tap_update_tb.sv : TAP update edges with tck stopped low
// ============================================================================

`timescale 1ns/1ps

module tap_update_tb;

  localparam real TCK_PERIOD  = 20.0;
  localparam real STOP_TIME   = 1000.0;
  localparam real STOP_SAMPLE = 10.0;

  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b0010;
  localparam logic [3:0]  UPDATE_IR    = 4'hD;
  localparam logic [3:0]  UPDATE_DR    = 4'h5;
  localparam logic [18:0] FIRST_MASK   = 19'h2A5C3;
  localparam logic [18:0] SECOND_MASK  = 19'h55A3C;

  logic        tck    = 1'b0;
  logic        tms    = 1'b1;
  logic        tdi    = 1'b0;
  logic        trst_n = 1'b1;
  logic        tdo;
  logic [18:0] ctrl_mask;
  logic        ctrl_start;
  int          errors = 0;

  csc_tap dut (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .ctrl_mask   (ctrl_mask),
    .ctrl_start  (ctrl_start),
    .done_tck    (1'b0),
    .result_done (19'd0),
    .result_fail (19'd0),
    .result_addr (152'd0)
  );

  wire [3:0]  state = dut.state_reg;
  wire [3:0]  instruction = dut.ir_reg;
  wire [19:0] ctrl = {ctrl_start, ctrl_mask};

  task automatic fail(string message);
    $display("TAP UPDATE FAIL: %s at %0t ps", message, $time);
    errors++;
  endtask

  // One TCK from low to low, tms and tdi set at the falling edge
  task automatic tck_cycle(logic tms_value, logic tdi_value = 1'b0);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2.0);
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
  endtask

  // Rising edge into the Update state, TCK left high
  task automatic tck_rise(logic tms_value);
    tms = tms_value;
    tdi = 1'b0;
    #(TCK_PERIOD / 2.0);
    tck = 1'b1;
  endtask

  // From Run-Test/Idle, shift the code and stop TCK high in Update-IR
  task automatic ir_scan_to_update(logic [3:0] code);
    tck_cycle(1'b1);
    tck_cycle(1'b1);
    tck_cycle(1'b0);
    tck_cycle(1'b0);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, code[i]);
    tck_rise(1'b1);
  endtask

  // From Update-IR or Update-DR, shift the value and stop TCK high in Update-DR
  task automatic dr_scan_to_update(logic [19:0] value);
    tck_cycle(1'b1);
    tck_cycle(1'b0);
    tck_cycle(1'b0);
    for (int i = 0; i < 20; i++) tck_cycle(i == 19, value[i]);
    tck_rise(1'b1);
  endtask

  function automatic logic [19:0] held(bit bist_ctrl);
    return bist_ctrl ? ctrl : {16'd0, instruction};
  endfunction

  // TCK stays low after its falling edge, and the register must hold its new value throughout
  task automatic stop_low(bit bist_ctrl, logic [19:0] expected);
    logic [19:0] value;
    #1;
    for (int sample = 0; sample <= int'(STOP_TIME / STOP_SAMPLE); sample++) begin
      value = held(bist_ctrl);
      if (value !== expected) begin
        if (bist_ctrl) begin
          fail($sformatf("BIST_CTRL is %h, not %h, %0d ns after the falling edge in Update-DR with tck low", value,
                         expected, int'(sample * STOP_SAMPLE) + 1));
        end else begin
          fail($sformatf("instruction is %b, not %b, %0d ns after the falling edge in Update-IR with tck low",
                         value[3:0], expected[3:0], int'(sample * STOP_SAMPLE) + 1));
        end
        break;
      end
      #(STOP_SAMPLE);
    end
  endtask

  // Update-DR of BIST_CTRL, before and after its falling edge
  task automatic ctrl_update(logic [19:0] previous, logic [19:0] value);
    dr_scan_to_update(value);
    #1;
    if (state !== UPDATE_DR) fail($sformatf("state %h after the DR scan, not Update-DR", state));
    if (ctrl !== previous)
      fail($sformatf("BIST_CTRL is %h, not %h, after the rising edge into Update-DR", ctrl, previous));
    #(TCK_PERIOD / 2.0 - 2.0);
    if (ctrl !== previous)
      fail($sformatf("BIST_CTRL is %h, not %h, just before the falling edge in Update-DR", ctrl, previous));
    #1;
    tck = 1'b0;
    stop_low(1'b1, value);
  endtask

  initial begin
    // trst_n, then Test-Logic-Reset by tms and Run-Test/Idle
    #(TCK_PERIOD / 4.0);
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    for (int i = 0; i < 5; i++) tck_cycle(1'b1);
    if (instruction !== IR_IDCODE) fail($sformatf("instruction %b in Test-Logic-Reset, not IDCODE", instruction));
    if (ctrl !== 20'd0) fail($sformatf("BIST_CTRL %h after trst_n, not 0", ctrl));
    tck_cycle(1'b0);

    // Instruction, before and after the falling edge in Update-IR
    ir_scan_to_update(IR_BIST_CTRL);
    #1;
    if (state !== UPDATE_IR) fail($sformatf("state %h after the IR scan, not Update-IR", state));
    if (instruction !== IR_IDCODE)
      fail($sformatf("instruction is %b, not IDCODE, after the rising edge into Update-IR", instruction));
    #(TCK_PERIOD / 2.0 - 2.0);
    if (instruction !== IR_IDCODE)
      fail($sformatf("instruction is %b, not IDCODE, just before the falling edge in Update-IR", instruction));
    #1;
    tck = 1'b0;
    stop_low(1'b0, {16'd0, IR_BIST_CTRL});

    // BIST_CTRL twice, so that the value before the edge is a shifted one too
    ctrl_update(20'd0, {1'b0, FIRST_MASK});
    ctrl_update({1'b0, FIRST_MASK}, {1'b1, SECOND_MASK});

    if (errors == 0) begin
      $display("TAP UPDATE PASS: instruction and BIST_CTRL load at the falling edge of tck, held %0d ns with tck low",
               int'(STOP_TIME));
    end else begin
      $display("TAP UPDATE FAIL: %0d check%s missed", errors, errors == 1 ? "" : "s");
    end
    $finish;
  end

endmodule

// ============================================================================
// bist_netlist_tb.sv : March C- of every macro through the TAP
// ============================================================================

`timescale 1ns/100fs

module bist_netlist_tb;

  localparam real CLK_HALF     = 0.4444;
  localparam real TCK_HALF     = 10.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  INIT_LIMIT   = 4000;
  localparam int  MACROS       = 19;
  localparam int  RUNS         = MACROS + 1;
  localparam int  LANE_WAIT    = 24;
  localparam int  CACHE_WAIT   = 120;
  localparam int  POLL_LIMIT   = 20;

  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_BIST_ADDR   = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE   = 32'h0C5C_0001;
  localparam logic [18:0] ALL_MACROS     = 19'h7FFFF;
  localparam logic [18:0] CACHE_MACROS   = 19'h70000;

  logic         clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  wire  [3:0]   tile_ready;

  int           errors = 0;
  int           failed_runs = 0;
  int           run_errors;
  logic [18:0]  read_failing = '0;
  logic [7:0]   read_address [MACROS];

  // Functional inputs idle, scan off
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
    .wr0_valid    (),
    .wr0_ready    (1'b1),
    .wr0_data     (),
    .wr0_addr     (),
    .wr1_valid    (),
    .wr1_ready    (1'b1),
    .wr1_data     (),
    .wr1_addr     (),
    .md_req_valid (),
    .md_req_ready (1'b1),
    .md_req_write (),
    .md_req_addr  (),
    .md_req_data  (),
    .md_rsp_valid (1'b0),
    .md_rsp_ready (),
    .md_rsp_data  (128'd0),
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_in      (40'd0),
    .scan_out     (),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_HALF) clk = ~clk;

  // TCK rises first at 7.3131 ns, on no clk edge. 20 ns is 22.502 clk
  // periods, so successive TCK edges meet clk half a period apart, drifting
  // by 4 ps every two TCK periods, and the crossings see every phase of clk
  // once in about 440 TCK periods.
  initial begin
    #7.3131;
    forever begin
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
      #(TCK_HALF);
    end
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

  task automatic tap_idle(input int count);
    logic out;
    repeat (count) tap_step(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle back to it: length + 6 TCK for an instruction,
  // length + 5 for data
  task automatic tap_scan(input bit instruction, input int length, input logic [151:0] data_in,
                          output logic [151:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [151:0] captured;
    tap_scan(1'b1, 4, {148'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) error($sformatf("Capture-IR reads %b, 0001 expected", captured[3:0]));
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic string macro_name(input int macro);
    string kinds [4] = '{"staging SRAM 0", "staging SRAM 1", "residual SRAM 0", "residual SRAM 1"};
    if (macro < 16) return $sformatf("lane %0d %s", macro / 4, kinds[macro % 4]);
    if (macro == 16) return "cache data way 0";
    if (macro == 17) return "cache data way 1";
    return "cache tag";
  endfunction

  function automatic string run_name(input logic [18:0] mask);
    if (mask === ALL_MACROS) return "all 19 at once";
    for (int macro = 0; macro < MACROS; macro++)
      if (mask === 19'(1 << macro)) return $sformatf("macro %0d alone", macro);
    return $sformatf("mask %h", mask);
  endfunction

  function automatic void error(input string message);
    $display("bist error: %s", message);
    errors++;
    run_errors++;
  endfunction

  // ==========================================================================
  // One run: mask with start 0, then with start 1, poll BIST_STATUS, read
  // BIST_ADDR
  // ==========================================================================

  task automatic bist_run(input logic [18:0] mask);
    logic [151:0] value;
    logic [18:0]  done;
    logic [18:0]  fail;
    logic [7:0]   address;
    int           polls;
    string        name;

    name = run_name(mask);
    run_errors = 0;

    // Start
    tap_instruction(IR_BIST_CTRL);
    tap_scan(1'b0, 20, {132'd0, 1'b0, mask}, value);
    tap_scan(1'b0, 20, {132'd0, 1'b1, mask}, value);
    if (value[19:0] !== {1'b0, mask})
      error($sformatf("%s: BIST_CTRL reads %h, %h written", name, value[19:0], {1'b0, mask}));

    // Done
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_idle((mask & CACHE_MACROS) != '0 ? CACHE_WAIT : LANE_WAIT);
      tap_scan(1'b0, 38, 152'd0, value);
      done = value[18:0];
      fail = value[37:19];
      polls++;
      if ($isunknown(done)) begin
        error($sformatf("%s: X on done, BIST_STATUS reads %b", name, value[37:0]));
        return;
      end
    end while (done !== mask && polls < POLL_LIMIT);
    if (done !== mask) begin
      error($sformatf("%s: time-out, done %h after %0d polls", name, done, polls));
      return;
    end
    if ($isunknown(fail)) error($sformatf("%s: X on fail, %b", name, fail));

    // Failing addresses
    tap_instruction(IR_BIST_ADDR);
    tap_scan(1'b0, 152, 152'd0, value);
    for (int macro = 0; macro < MACROS; macro++) begin
      address = value[8*macro +: 8];
      if ($isunknown(address)) begin
        error($sformatf("%s: X on the address of macro %0d, %b", name, macro, address));
      end else if (fail[macro] === 1'b1) begin
        error($sformatf("%s: macro %0d (%s) fails at word %0d", name, macro, macro_name(macro), address));
        read_failing[macro] = 1'b1;
        read_address[macro] = address;
      end else if (address !== 8'd0) begin
        error($sformatf("%s: macro %0d passes with address %0d", name, macro, address));
      end
    end
    $display("bist: %s, done %h fail %h after %0d polls, at %0.1f us", name, done, fail, polls, $realtime / 1000.0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [151:0] value;
    int           cycles;
    string        list;

    // trst_n and rst_n together from time zero, then a TMS reset
    repeat (2) @(posedge tck);
    trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, value[0]);
    tap_idle(1);

    cycles = 0;
    while (tile_ready !== 4'hF && cycles < INIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (tile_ready !== 4'hF) begin
      $display("BIST NETLIST FAIL: tile channels not ready %0d cycles after reset", INIT_LIMIT);
      $fatal(1);
    end

    // Test-Logic-Reset selects IDCODE
    tap_scan(1'b0, 32, 152'd0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      $display("BIST NETLIST FAIL: IDCODE reads %h, %h expected", value[31:0], IDCODE_VALUE);
      $fatal(1);
    end

    for (int run = 0; run < RUNS; run++) begin
      bist_run(run < MACROS ? 19'(1 << run) : ALL_MACROS);
      if (run_errors != 0) failed_runs++;
    end

    if (errors == 0) begin
      $display("BIST NETLIST PASS: %0d macros alone and all at once", MACROS);
      $finish;
    end
    list = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!read_failing[macro]) continue;
      if (list.len() != 0) list = {list, ", "};
      list = {list, $sformatf("macro %0d (%s) at word %0d", macro, macro_name(macro), read_address[macro])};
    end
    if (list.len() == 0) list = "no macro";
    $display("BIST NETLIST FAIL: %0d of %0d runs failed; fail read from %s", failed_runs, RUNS, list);
    $fatal(1);
  end

  // Simulated time limit, three times the passing run
  initial begin
    #400_000;
    $display("BIST NETLIST FAIL: time-out at %0.1f us", $realtime / 1000.0);
    $fatal(1);
  end

endmodule

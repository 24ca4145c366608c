// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int TOP = 0;

  localparam int CHAINS  = TOP ? 40 : 10;
  localparam int WINDOW  = 256;
  localparam int SLACK   = 64;
  localparam int MAX     = 4096;
  localparam int PERIOD  = 5;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                length [CHAINS];
  logic              invert [CHAINS];
  logic              sent [CHAINS][MAX];
  logic              seen [CHAINS][MAX];
  int                cycles;
  int                failures;
  int unsigned       state;

  always #(PERIOD / 2.0) clk = ~clk;

  // Shift mode. The lane bench holds clk_en low, so only scan_en opens its gate.
  if (TOP) begin : top_level
    csc dut (
      .tile0_valid  (1'b0),
      .tile0_cfg    (1'b0),
      .tile0_data   ('0),
      .tile0_index  ('0),
      .tile1_valid  (1'b0),
      .tile1_cfg    (1'b0),
      .tile1_data   ('0),
      .tile1_index  ('0),
      .tile2_valid  (1'b0),
      .tile2_cfg    (1'b0),
      .tile2_data   ('0),
      .tile2_index  ('0),
      .tile3_valid  (1'b0),
      .tile3_cfg    (1'b0),
      .tile3_data   ('0),
      .tile3_index  ('0),
      .wr0_ready    (1'b0),
      .wr1_ready    (1'b0),
      .md_req_ready (1'b0),
      .md_rsp_valid (1'b0),
      .md_rsp_data  ('0),
      .clk          (clk),
      .rst_n        (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .scan_en      (1'b1),
      .test_mode    (1'b1),
      .tck          (1'b0),
      .tms          (1'b1),
      .tdi          (1'b0),
      .trst_n       (1'b0)
    );
  end else begin : lane_level
    csc_lane dut (
      .clk          (clk),
      .clk_en       (1'b0),
      .rst_n        (1'b1),
      .in_valid     (1'b0),
      .in_first     (1'b0),
      .in_data      ('0),
      .in_base      ('0),
      .in_line      ('0),
      .in_slot      ('0),
      .in_channel   ('0),
      .sec_ready    (1'b0),
      .bist_run     (1'b0),
      .bist_mask    ('0),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .scan_en      (1'b1),
      .test_mode    (1'b1)
    );
  end

  // Chain lengths and polarities
  initial begin
    int longest;

    longest  = 0;
    failures = 0;
    state    = 32'h2545f491;
    for (int c = 0; c < CHAINS; c++) begin
      int value;

      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1 || value + WINDOW + SLACK > MAX) begin
        $display("SCAN SHIFT FAIL: no usable length for chain %0d", c);
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", c), value)) begin
        $display("SCAN SHIFT FAIL: no polarity for chain %0d", c);
        $finish;
      end
      invert[c] = value[0];
      if (length[c] > longest) longest = length[c];
    end
    cycles = longest + WINDOW + SLACK;

    // Sample just before each rising edge, then drive the next bit
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      #(PERIOD / 2.0 - 0.5);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][k] = scan_out[c];
      end
      #0.2;
      for (int c = 0; c < CHAINS; c++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[c][k]  = state[11];
        scan_in[c] = state[11];
      end
    end

    // Pattern back after exactly the chain length
    for (int c = 0; c < CHAINS; c++) begin
      int unknown;
      int wrong;
      int lag;
      int flipped;

      unknown = -1;
      wrong   = 0;
      for (int k = length[c]; k < cycles; k++) begin
        logic value;

        // Compared by hand, since Icarus 13 answers $isunknown of a bit of an array word for the whole word
        value = seen[c][k];
        if (value !== 1'b0 && value !== 1'b1) begin
          if (unknown < 0) unknown = k;
        end else if (value !== (sent[c][k - length[c]] ^ invert[c])) begin
          wrong++;
        end
      end

      // Where the pattern does return, for the message
      lag     = -1;
      flipped = 0;
      for (int d = 0; d + WINDOW <= cycles && lag < 0; d++) begin
        for (int p = 0; p < 2 && lag < 0; p++) begin
          int match;

          match = 1;
          for (int k = cycles - WINDOW; k < cycles && match; k++) begin
            if (k < d || seen[c][k] !== (sent[c][k - d] ^ p[0])) match = 0;
          end
          if (match) begin
            lag     = d;
            flipped = (p[0] != invert[c]);
          end
        end
      end

      if (unknown < 0 && wrong == 0) begin
        $display("chain %0d: pattern back after %0d cycles", c, length[c]);
      end else begin
        failures++;
        if (unknown >= 0) begin
          $display("SCAN SHIFT FAIL: chain %0d has X at scan_out[%0d] from cycle %0d", c, c, unknown);
        end else if (lag >= 0 && lag != length[c]) begin
          $display("SCAN SHIFT FAIL: chain %0d wrong length, pattern back after %0d cycles, %0d expected", c, lag,
                   length[c]);
        end else if (lag >= 0 && flipped) begin
          $display("SCAN SHIFT FAIL: chain %0d wrong polarity, pattern back inverted after %0d cycles", c, lag);
        end else begin
          $display("SCAN SHIFT FAIL: chain %0d wrong data in %0d of %0d bits", c, wrong, cycles - length[c]);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles shifted", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

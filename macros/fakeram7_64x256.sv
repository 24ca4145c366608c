// ============================================================================
// fakeram7_64x256.sv : simulation model of the 64x256 SRAM macro
// ============================================================================

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:63];
  reg [255:0] stuck_mask;
  integer     fault_word;
  integer     fault_word2;
  integer     fault_bit;
  integer     fault_value;
  string      fault_instance;

  // Stuck-at faults for BIST tests, one bit at one or two words. With
  // +sram_fault_instance only the macro of that hierarchical name is faulty,
  // without it every macro is.
  initial begin
    fault_word  = -1;
    fault_word2 = -1;
    fault_bit   = 0;
    fault_value = 0;
    stuck_mask  = {256{1'b1}};
    if (!$value$plusargs("sram_fault_word=%d", fault_word)) begin
      fault_word = -1;
    end
    if (!$value$plusargs("sram_fault_word2=%d", fault_word2)) begin
      fault_word2 = -1;
    end
    if (!$value$plusargs("sram_fault_value=%d", fault_value)) begin
      fault_value = 0;
    end
    if (fault_word >= 0 || fault_word2 >= 0) begin
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) begin
        fault_bit = 0;
      end
      stuck_mask = ~(256'd1 << fault_bit);
    end
    if ($value$plusargs("sram_fault_instance=%s", fault_instance) && fault_instance != $sformatf("%m")) begin
      fault_word  = -1;
      fault_word2 = -1;
    end
  end

  function automatic [255:0] faulted(input [5:0] addr, input [255:0] value);
    if (fault_word == {26'd0, addr} || fault_word2 == {26'd0, addr}) begin
      faulted = (fault_value != 0) ? (value | ~stuck_mask) : (value & stuck_mask);
    end else begin
      faulted = value;
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= faulted(addr_in, mem[addr_in]);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule

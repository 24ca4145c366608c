// ============================================================================
// fakeram_top.v : four-state models of the top's SRAM macros
// ============================================================================

// The kit's models OR each write into the old word. These write the word,
// read it before the write, and lose every word when a write may happen at
// an unknown address. Read data is unknown after a cycle without chip enable.
// One bit of one word reads stuck in the macro named by +sram_fault_instance
// (+sram_fault_word, +sram_fault_bit, +sram_fault_value), for the BIST
// self-tests; without that plusarg no macro is faulty.

`timescale 1ns/1ps

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;
  reg        [127:0] mem [0:255];
  integer            word;
  integer            fault_word;
  integer            fault_bit;
  integer            fault_value;
  reg        [2047:0] fault_instance;
  reg        [2047:0] own_name;

  initial begin
    fault_word  = -1;
    fault_bit   = 0;
    fault_value = 0;
    $sformat(own_name, "%m");
    if ($value$plusargs("sram_fault_instance=%s", fault_instance) && fault_instance == own_name) begin
      if (!$value$plusargs("sram_fault_word=%d", fault_word)) fault_word = -1;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("sram_fault_value=%d", fault_value)) fault_value = 0;
    end
  end

  function [127:0] faulted(input [7:0] address, input [127:0] value);
    if (fault_word >= 0 && address === fault_word[7:0])
      faulted = fault_value ? value | (128'd1 << fault_bit) : value & ~(128'd1 << fault_bit);
    else
      faulted = value;
  endfunction

  always @(posedge clk) begin
    rd_out <= #0.01 (ce_in === 1'b1) ? faulted(addr_in, mem[addr_in]) : 128'bx;
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        mem[addr_in] <= wd_in;
      else
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 128'bx;
    end
  end
endmodule

module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;
  reg        [63:0] mem [0:255];
  integer           word;
  integer           fault_word;
  integer           fault_bit;
  integer           fault_value;
  reg        [2047:0] fault_instance;
  reg        [2047:0] own_name;

  initial begin
    fault_word  = -1;
    fault_bit   = 0;
    fault_value = 0;
    $sformat(own_name, "%m");
    if ($value$plusargs("sram_fault_instance=%s", fault_instance) && fault_instance == own_name) begin
      if (!$value$plusargs("sram_fault_word=%d", fault_word)) fault_word = -1;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      if (!$value$plusargs("sram_fault_value=%d", fault_value)) fault_value = 0;
    end
  end

  function [63:0] faulted(input [7:0] address, input [63:0] value);
    if (fault_word >= 0 && address === fault_word[7:0])
      faulted = fault_value ? value | (64'd1 << fault_bit) : value & ~(64'd1 << fault_bit);
    else
      faulted = value;
  endfunction

  always @(posedge clk) begin
    rd_out <= #0.01 (ce_in === 1'b1) ? faulted(addr_in, mem[addr_in]) : 64'bx;
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        mem[addr_in] <= wd_in;
      else
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 64'bx;
    end
  end
endmodule

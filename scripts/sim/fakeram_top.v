// ============================================================================
// fakeram_top.v : four-state models of the top's SRAM macros
// ============================================================================

// The kit's models OR each write into the old word. These write the word,
// read it before the write, and lose every word when a write may happen at
// an unknown address. Read data is unknown after a cycle without chip enable.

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

  always @(posedge clk) begin
    rd_out <= #0.01 (ce_in === 1'b1) ? mem[addr_in] : 128'bx;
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

  always @(posedge clk) begin
    rd_out <= #0.01 (ce_in === 1'b1) ? mem[addr_in] : 64'bx;
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        mem[addr_in] <= wd_in;
      else
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 64'bx;
    end
  end
endmodule

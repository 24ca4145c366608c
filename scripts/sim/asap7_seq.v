// ============================================================================
// asap7_seq.v : four-state models of the ASAP7 sequential cells
// ============================================================================

// Each module stands for every drive strength and threshold of its cell
// (cells.py renames it). Outputs change 10 ps after the clock, so a
// zero-delay clock tree never races the data it clocks. A clock edge from or
// to X keeps a state only where old and new values agree, and X elsewhere.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Flops
// ----------------------------------------------------------------------------

module DFFHQN (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK)
    QN <= #0.01 (CLK === 1'b1 || QN === ~D) ? ~D : 1'bx;
endmodule

module DFFHQ (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(posedge CLK)
    Q <= #0.01 (CLK === 1'b1 || Q === D) ? D : 1'bx;
endmodule

module DFFLQN (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(negedge CLK)
    QN <= #0.01 (CLK === 1'b0 || QN === ~D) ? ~D : 1'bx;
endmodule

module DFFLQ (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(negedge CLK)
    Q <= #0.01 (CLK === 1'b0 || Q === D) ? D : 1'bx;
endmodule

// Set wins over reset, as in the kit's table
module DFFASRHQN (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D, RESETN, SETN, CLK;

  always @(posedge CLK)
    if (RESETN === 1'b1 && SETN === 1'b1)
      QN <= #0.01 (CLK === 1'b1 || QN === ~D) ? ~D : 1'bx;

  always @(RESETN or SETN)
    if (SETN === 1'b0)
      QN <= #0.01 1'b0;
    else if (RESETN === 1'b0)
      QN <= #0.01 (SETN === 1'b1) ? 1'b1 : 1'bx;
    else if (RESETN !== 1'b1 || SETN !== 1'b1)
      QN <= #0.01 1'bx;
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFH (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  wire       next = ~(SE ? SI : D);

  always @(posedge CLK)
    QN <= #0.01 (CLK === 1'b1 || QN === next) ? next : 1'bx;
endmodule

module SDFL (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;
  wire       next = ~(SE ? SI : D);

  always @(negedge CLK)
    QN <= #0.01 (CLK === 1'b0 || QN === next) ? next : 1'bx;
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

module DHL (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(D or CLK)
    if (CLK === 1'b1)
      Q <= #0.01 D;
    else if (CLK !== 1'b0 && Q !== D)
      Q <= #0.01 1'bx;
endmodule

module DLL (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(D or CLK)
    if (CLK === 1'b0)
      Q <= #0.01 D;
    else if (CLK !== 1'b1 && Q !== D)
      Q <= #0.01 1'bx;
endmodule

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

// The enable latch has no delay and GCLK is a plain AND, so the gated branch
// stays in step with the ungated clock.
module ICG (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;

  always @(ENA or SE or CLK)
    if (CLK === 1'b0)
      enable = ENA | SE;
    else if (CLK !== 1'b1 && enable !== (ENA | SE))
      enable = 1'bx;

  assign GCLK = CLK & enable;
endmodule

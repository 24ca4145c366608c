// ============================================================================
// sram_256x64.sv : 256x64 SRAM with BIST collar and read register
// ============================================================================

module sram_256x64 (
  input  logic             clk,
  input  logic             bist_select,
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [63:0]      func_wdata,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  output logic [63:0]      rdata
);

  logic             ce;
  logic             we;
  logic [7:0]       addr;
  logic [63:0]      wdata;
  logic [63:0]      rd_out;
  logic             read_done;

  // collar
  assign ce    = bist_select ? bist_ce    : func_ce;
  assign we    = bist_select ? bist_we    : func_we;
  assign addr  = bist_select ? bist_addr  : func_addr;
  assign wdata = bist_select ? bist_wdata : func_wdata;

  fakeram_256x64 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // read register
  // The macro output is undefined after a cycle without a read, so the
  // register loads only in the cycle after an enabled read.
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= rd_out;
    end
  end

endmodule

// ============================================================================
// sram_64x256.sv : 64x256 SRAM with BIST collar and read register
// ============================================================================

module sram_64x256 (
  input  logic         clk,
  input  logic         bist_select,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [5:0]   func_addr,
  input  logic [255:0] func_wdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  input  logic         hold_off,
  output logic [255:0] rdata
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;
  logic         read_done;

  // Collar
  assign macro_ce    = (bist_select ? bist_ce : func_ce) & ~hold_off;
  assign macro_we    = bist_select ? bist_we : func_we;
  assign macro_addr  = bist_select ? bist_addr : func_addr;
  assign macro_wdata = bist_select ? bist_wdata : func_wdata;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Read register
  always_ff @(posedge clk) begin
    read_done <= macro_ce & ~macro_we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule

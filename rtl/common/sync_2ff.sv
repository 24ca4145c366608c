// ============================================================================
// sync_2ff.sv : two-flop synchronizer
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The first stage may go metastable, so it is kept off the scan chains.
  logic [WIDTH-1:0] stage1_reg;
  logic [WIDTH-1:0] stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= data_in;
    stage2_reg <= stage1_reg;
  end

  assign data_out = stage2_reg;

endmodule

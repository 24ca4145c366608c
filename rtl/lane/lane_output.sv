// ============================================================================
// lane_output.sv : sector FIFO and registered sector outputs
// ============================================================================

module lane_output #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Sector push
  input  logic         push_valid,
  input  logic [255:0] push_data,
  input  logic [34:0]  push_addr,
  input  logic         push_last,
  input  logic [3:0]   push_code,
  input  logic [35:0]  push_line,
  input  logic [4:0]   push_slot,
  input  logic [1:0]   push_channel,
  output logic [3:0]   count,

  // Lane sector ports
  output logic         sec_valid,
  input  logic         sec_ready,
  output logic [255:0] sec_data,
  output logic [34:0]  sec_addr,
  output logic         sec_last,
  output logic [3:0]   code_value,
  output logic [35:0]  code_line,
  output logic [4:0]   code_slot,
  output logic [1:0]   code_channel
);

  localparam int ENTRY = 256 + 35 + 1 + 4 + 36 + 5 + 2;

  // Entry 0 is the output register; the entries shift toward it on a pop.
  logic [ENTRY-1:0] entry [DEPTH];
  logic [ENTRY-1:0] push_entry;
  logic [3:0]       stored;
  logic [3:0]       stored_next;
  logic [3:0]       position;
  logic             pop;

  assign push_entry  = {push_channel, push_slot, push_line, push_code, push_last, push_addr, push_data};
  assign pop         = sec_valid & sec_ready;
  assign position    = stored - {3'd0, pop};
  assign stored_next = position + {3'd0, push_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored    <= 4'd0;
      sec_valid <= 1'b0;
    end else begin
      stored    <= stored_next;
      sec_valid <= stored_next != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid & (position == 4'(i))) begin
        entry[i] <= push_entry;
      end else if (pop & (i < DEPTH - 1)) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign {code_channel, code_slot, code_line, code_value, sec_last, sec_addr, sec_data} = entry[0];
  assign count = stored;

endmodule

// ============================================================================
// lane_output.sv : sector FIFO and registered sector outputs
// ============================================================================
//
// DEPTH slots written by pointer, and an output register loaded from the
// oldest slot or, with the slots empty, from the push itself. With DEPTH
// entries in all, the slot at the write pointer is always free, so it is
// written in every cycle and no slot's load enable depends on push_valid or
// sec_ready. The write pointer moves only when a push stays in the slots.
// Entries and cycles are those of a shift register of DEPTH entries.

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
  localparam int SLOTS = DEPTH;

  // Slots as one packed array, so that every register keeps one name
  logic [SLOTS-1:0][ENTRY-1:0] slot;
  logic [ENTRY-1:0]            out_entry;
  logic [ENTRY-1:0]            push_entry;
  logic [2:0]                  wr_ptr;
  logic [2:0]                  rd_ptr;
  logic [3:0]                  held;
  logic                        pop;
  logic                        space;
  logic                        load;
  logic                        bypass;

  assign push_entry = {push_channel, push_slot, push_line, push_code, push_last, push_addr, push_data};
  assign pop        = sec_valid & sec_ready;
  assign space      = ~sec_valid | sec_ready;
  assign load       = space & (held != 4'd0);
  assign bypass     = space & (held == 4'd0) & push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr    <= 3'd0;
      rd_ptr    <= 3'd0;
      held      <= 4'd0;
      sec_valid <= 1'b0;
    end else begin
      if (push_valid & ~bypass) begin
        wr_ptr <= wr_ptr + 3'd1;
      end
      if (load) begin
        rd_ptr <= rd_ptr + 3'd1;
      end
      held      <= held + {3'd0, push_valid & ~bypass} - {3'd0, load};
      sec_valid <= load | bypass | (sec_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (wr_ptr == 3'(i)) begin
        slot[i] <= push_entry;
      end
    end

    // Loaded whenever there is space; with no push the entry stays invalid
    if (space) begin
      out_entry <= (held != 4'd0) ? slot[rd_ptr] : push_entry;
    end
  end

  assign {code_channel, code_slot, code_line, code_value, sec_last, sec_addr, sec_data} = out_entry;
  assign count = held + {3'd0, sec_valid};

`ifndef SYNTHESIS
  // The packer reserves room before it pushes, so a push never meets a full
  // FIFO. Checked once a reset has been seen: at the top, the lane's reset
  // comes through the reset synchronizer and is unknown for its first
  // cycles, in which a gate-level run that starts the flops at random values
  // met a full FIFO before any reset (sign-off gatesim of run T4).
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen & rst_n & push_valid & ~pop) begin
      assert (count < 4'(DEPTH)) else $error("lane_output: push into a full sector FIFO");
    end
  end
`endif

endmodule

// ============================================================================
// lane_control.sv : stage hand-offs, SRAM port selection and busy
// ============================================================================

module lane_control #(
  parameter int WIDTH = 32
) (
  input  logic       clk,
  input  logic       rst_n,

  // Input stage
  input  logic       in_ready,
  input  logic       stage_write,
  input  logic       stage_write_macro,
  input  logic [5:0] stage_write_addr,
  input  logic [3:0] beat_tile,
  input  logic [2:0] beat_count,
  input  logic [3:0] staged_count,
  output logic       allow,

  // Predictor
  input  logic       stage_read,
  input  logic       stage_read_macro,
  input  logic [5:0] stage_read_addr,
  input  logic       resid_write,
  input  logic       resid_write_macro,
  input  logic [5:0] resid_write_addr,
  input  logic [3:0] predictor_started,
  input  logic       predictor_finishing,
  input  logic       predictor_free,
  input  logic [3:0] predictor_written,
  input  logic       predictor_writing_last,
  input  logic [3:0] predictor_write_tile,
  output logic       predictor_start,

  // Packer
  input  logic       resid_read,
  input  logic       resid_read_macro,
  input  logic [5:0] resid_read_addr,
  input  logic       raw_want,
  input  logic       raw_macro,
  input  logic [5:0] raw_addr,
  input  logic       packer_busy,
  input  logic       packer_committed,
  input  logic [2:0] packer_row,
  input  logic [3:0] packer_tile,
  input  logic [3:0] packer_count,
  input  logic [3:0] packer_loaded,
  input  logic       packer_retry_ready,
  input  logic       raw_busy,
  input  logic       raw_parity,
  input  logic       push_valid,
  input  logic       push_last,
  output logic       packer_start,
  output logic       raw_grant,

  // Sector FIFO and BIST
  input  logic [3:0] out_count,
  input  logic       bist_active,
  output logic       busy,

  // SRAM ports, macro m: 0 stage0, 1 stage1, 2 resid0, 3 resid1
  output logic [3:0] sram_ce,
  output logic [3:0] sram_we,
  output logic [23:0] sram_addr
);

  // The predictor starts a tile only after the packer has read this many rows
  // of the tile two before it, so its first residual write follows the last
  // packer read of that SRAM. The value follows from the predictor latency.
  localparam logic [2:0] PACKER_ROW = (WIDTH == 32) ? 3'd4 : 3'd3;

  // ==========================================================================
  // Predictor start
  // ==========================================================================

  logic [3:0] predictor_lead;
  logic       residual_free;

  assign predictor_lead = packer_count - predictor_started + 4'd2;
  assign residual_free  = (predictor_lead != 4'd0) &
                          ~(packer_busy & (packer_tile == predictor_started - 4'd2) &
                            (packer_row < PACKER_ROW));

  assign predictor_start = rst_n &
                           (staged_count != predictor_started) &
                           predictor_free &
                           residual_free &
                           ~(raw_busy & (raw_parity == predictor_started[0]));

  // ==========================================================================
  // Packer start and raw reads
  // ==========================================================================

  logic written;

  assign written = (predictor_written != packer_count) |
                   (predictor_writing_last & (predictor_write_tile == packer_count));

  assign packer_start = rst_n &
                        written &
                        (~packer_busy | (packer_committed & (packer_row == 3'd7))) &
                        ~raw_busy &
                        packer_retry_ready;

  assign raw_grant = raw_want &
                     ~in_ready &
                     ~((beat_count != 3'd0) & (beat_tile[0] == raw_macro));

  // ==========================================================================
  // Input acceptance
  // ==========================================================================

  logic [3:0] next_tile;
  logic [3:0] read_lead;
  logic [3:0] held;

  assign next_tile = (beat_count == 3'd0) ? beat_tile : beat_tile + 4'd1;
  assign read_lead = predictor_started - next_tile + 4'd2;
  assign held      = next_tile - packer_loaded;

  assign allow = ((read_lead == 4'd2) | ((read_lead == 4'd1) & predictor_finishing)) &
                 (held <= 4'd3) &
                 ~raw_busy;

  // ==========================================================================
  // Busy
  // ==========================================================================

  logic [3:0] completed;
  logic [3:0] accepted;

  assign accepted = beat_tile + {3'd0, beat_count != 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 4'd0;
      busy      <= 1'b0;
    end else begin
      if (push_valid & push_last) begin
        completed <= completed + 4'd1;
      end
      busy <= (accepted != completed) | (out_count != 4'd0) | bist_active;
    end
  end

  // ==========================================================================
  // SRAM port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 4'd0;
      sram_we <= 4'd0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        logic write_hit;
        logic read_hit;
        logic raw_hit;
        logic resid_write_hit;
        logic resid_read_hit;
        write_hit       = stage_write & (stage_write_macro == 1'(m));
        read_hit        = stage_read & (stage_read_macro == 1'(m));
        raw_hit         = raw_grant & (raw_macro == 1'(m));
        resid_write_hit = resid_write & (resid_write_macro == 1'(m));
        resid_read_hit  = resid_read & (resid_read_macro == 1'(m));
        sram_ce[m]      <= write_hit | read_hit | raw_hit;
        sram_we[m]      <= write_hit;
        sram_ce[2+m]    <= resid_write_hit | resid_read_hit;
        sram_we[2+m]    <= resid_write_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (stage_write & (stage_write_macro == 1'(m))) begin
        sram_addr[6*m +: 6] <= stage_write_addr;
      end else if (stage_read & (stage_read_macro == 1'(m))) begin
        sram_addr[6*m +: 6] <= stage_read_addr;
      end else begin
        sram_addr[6*m +: 6] <= raw_addr;
      end
      if (resid_write & (resid_write_macro == 1'(m))) begin
        sram_addr[12+6*m +: 6] <= resid_write_addr;
      end else begin
        sram_addr[12+6*m +: 6] <= resid_read_addr;
      end
    end
  end

endmodule

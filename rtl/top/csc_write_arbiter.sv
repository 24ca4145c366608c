// ============================================================================
// csc_write_arbiter.sv : four lane sector streams onto two write channels
// ============================================================================

module csc_write_arbiter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // lane sector streams
  input  logic [3:0]    lane_sec_valid,
  output logic [3:0]    lane_sec_ready,
  input  logic [1023:0] lane_sec_data,
  input  logic [139:0]  lane_sec_addr,
  input  logic [3:0]    lane_sec_last,
  input  logic [15:0]   lane_code_value,
  input  logic [143:0]  lane_code_line,
  input  logic [19:0]   lane_code_slot,
  input  logic [7:0]    lane_code_channel,

  // write channels
  output logic          wr0_valid,
  input  logic          wr0_ready,
  output logic [255:0]  wr0_data,
  output logic [34:0]   wr0_addr,
  output logic          wr1_valid,
  input  logic          wr1_ready,
  output logic [255:0]  wr1_data,
  output logic [34:0]   wr1_addr,

  // codes to the metadata cache
  input  logic          code_room,
  output logic [1:0]    code_valid,
  output logic [7:0]    code_value,
  output logic [71:0]   code_line,
  output logic [9:0]    code_slot,
  output logic [3:0]    code_channel,

  // tile tracking with the steering
  input  logic [31:0]   tile_wait,
  output logic [3:0]    lane_retire,
  output logic          code_pending,
  output logic          arbiter_idle
);

  typedef struct packed {
    logic [255:0] data;
    logic [34:0]  addr;
    logic         last;
    logic [1:0]   lane;
    logic [3:0]   code_value;
    logic [35:0]  code_line;
    logic [4:0]   code_slot;
    logic [1:0]   code_channel;
  } sector_t;

  // ==========================================================================
  // Lane records
  // ==========================================================================

  sector_t lane_rec [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_rec
    assign lane_rec[lane].data         = lane_sec_data[256*lane +: 256];
    assign lane_rec[lane].addr         = lane_sec_addr[35*lane +: 35];
    assign lane_rec[lane].last         = lane_sec_last[lane];
    assign lane_rec[lane].lane         = 2'(lane);
    assign lane_rec[lane].code_value   = lane_code_value[4*lane +: 4];
    assign lane_rec[lane].code_line    = lane_code_line[36*lane +: 36];
    assign lane_rec[lane].code_slot    = lane_code_slot[5*lane +: 5];
    assign lane_rec[lane].code_channel = lane_code_channel[2*lane +: 2];
  end

  // ==========================================================================
  // Take stage
  // ==========================================================================

  // sec_ready must come from flops, so the lanes to take from are chosen a
  // cycle ahead. Each write channel has a two-entry queue, and a lane is
  // taken into a queue only if that queue has room whatever wrN_ready does.
  // sec_ready has its own flop per lane, equal to the decode of the take.
  logic [1:0] take_valid_reg;
  logic [1:0] take_lane_reg [2];
  logic [3:0] sec_ready_reg;
  logic [1:0] push;
  sector_t    push_rec [2];

  assign lane_sec_ready = sec_ready_reg;

  for (genvar queue = 0; queue < 2; queue++) begin : g_push
    assign push[queue]     = take_valid_reg[queue] && lane_sec_valid[take_lane_reg[queue]];
    assign push_rec[queue] = lane_rec[take_lane_reg[queue]];
  end

  // ==========================================================================
  // Channel queues
  // ==========================================================================

  // Each entry counts the entries of the other queue that are older than it,
  // which orders sectors of one address across the two queues.
  sector_t    fifo_rec_reg   [2][2];
  logic [1:0] fifo_older_reg [2][2];
  logic       fifo_rd_reg    [2];
  logic       fifo_wr_reg    [2];
  logic [1:0] fifo_occ_reg   [2];

  sector_t    head_rec   [2];
  logic [1:0] head_older [2];
  logic [1:0] head_valid;

  sector_t    out_rec_reg [2];
  logic [1:0] out_valid_reg;
  logic [1:0] wr_ready;

  assign wr_ready = {wr1_ready, wr0_ready};

  for (genvar queue = 0; queue < 2; queue++) begin : g_head
    assign head_rec[queue]   = fifo_rec_reg[queue][fifo_rd_reg[queue]];
    assign head_older[queue] = fifo_older_reg[queue][fifo_rd_reg[queue]];
    assign head_valid[queue] = fifo_occ_reg[queue] != 2'd0;
  end

  // ==========================================================================
  // Grant rules at the move from queue head to write channel
  // ==========================================================================

  logic [1:0] free_out;
  logic [1:0] block_queue;
  logic [1:0] block_out;
  logic [1:0] block_code;
  logic [1:0] can_move;
  logic [1:0] move;

  for (genvar queue = 0; queue < 2; queue++) begin : g_rules
    localparam int OTHER = 1 - queue;

    logic [1:0] older_here;
    logic [1:0] older_hit;
    sector_t    other_rec [2];
    logic       out_same_addr;
    logic       out_same_last;

    assign free_out[queue] = !out_valid_reg[queue] || wr_ready[queue];

    // An older entry of the other queue from the same lane or with the same
    // address goes first, so each lane's sectors leave in order
    for (genvar position = 0; position < 2; position++) begin : g_older
      assign other_rec[position]  = fifo_rec_reg[OTHER][fifo_rd_reg[OTHER] ^ 1'(position)];
      assign older_here[position] = (head_older[queue] > 2'(position))
                                 && (fifo_occ_reg[OTHER] > 2'(position));
      assign older_hit[position]  = older_here[position]
                                 && ((other_rec[position].addr == head_rec[queue].addr)
                                  || (other_rec[position].lane == head_rec[queue].lane));
    end

    assign block_queue[queue] = |older_hit;

    // Sector waiting on the other write channel
    assign out_same_addr = out_rec_reg[OTHER].addr == head_rec[queue].addr;
    // A last sector also waits for every earlier sector of its lane, so a
    // tile retires and passes its code only once all its sectors are out
    assign out_same_last = head_rec[queue].last
                        && out_rec_reg[OTHER].lane == head_rec[queue].lane;

    assign block_out[queue] = out_valid_reg[OTHER] && !wr_ready[OTHER]
                           && (out_same_addr || out_same_last);

    assign block_code[queue] = head_rec[queue].last && !code_room;

    assign can_move[queue] = head_valid[queue] && free_out[queue]
                          && !block_queue[queue] && !block_out[queue] && !block_code[queue];
  end

  assign move = can_move;

  // ==========================================================================
  // Queue and output registers
  // ==========================================================================

  logic [1:0] push_older [2];

  // A same-cycle push into queue 0 counts as older than one into queue 1
  assign push_older[0] = fifo_occ_reg[1] - 2'(move[1]);
  assign push_older[1] = fifo_occ_reg[0] - 2'(move[0]) + 2'(push[0]);

  for (genvar queue = 0; queue < 2; queue++) begin : g_queue
    localparam int OTHER = 1 - queue;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_rd_reg[queue]  <= 1'b0;
        fifo_wr_reg[queue]  <= 1'b0;
        fifo_occ_reg[queue] <= 2'd0;
      end else begin
        if (move[queue]) begin
          fifo_rd_reg[queue] <= !fifo_rd_reg[queue];
        end
        if (push[queue]) begin
          fifo_wr_reg[queue] <= !fifo_wr_reg[queue];
        end
        fifo_occ_reg[queue] <= fifo_occ_reg[queue] + 2'(push[queue]) - 2'(move[queue]);
      end
    end

    // Sector records are gated banks, which saves a hold multiplexer per bit
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[queue] && fifo_wr_reg[queue] == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      sector_t entry_rec_reg;

      always_ff @(posedge entry_clk) begin
        entry_rec_reg <= push_rec[queue];
      end

      assign fifo_rec_reg[queue][entry] = entry_rec_reg;

      always_ff @(posedge clk) begin
        if (push[queue] && fifo_wr_reg[queue] == 1'(entry)) begin
          fifo_older_reg[queue][entry] <= push_older[queue];
        end else if (move[OTHER] && fifo_older_reg[queue][entry] != 2'd0) begin
          fifo_older_reg[queue][entry] <= fifo_older_reg[queue][entry] - 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_reg[queue] <= 1'b0;
      end else if (move[queue]) begin
        out_valid_reg[queue] <= 1'b1;
      end else if (wr_ready[queue]) begin
        out_valid_reg[queue] <= 1'b0;
      end
    end

    logic out_clk;

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (move[queue]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    sector_t out_rec_bank_reg;

    always_ff @(posedge out_clk) begin
      out_rec_bank_reg <= head_rec[queue];
    end

    assign out_rec_reg[queue] = out_rec_bank_reg;
  end

  assign wr0_valid = out_valid_reg[0];
  assign wr0_data  = out_rec_reg[0].data;
  assign wr0_addr  = out_rec_reg[0].addr;
  assign wr1_valid = out_valid_reg[1];
  assign wr1_data  = out_rec_reg[1].data;
  assign wr1_addr  = out_rec_reg[1].addr;

  // ==========================================================================
  // Round-robin choice of lanes for the next cycle
  // ==========================================================================

  logic [1:0] occ_next [2];
  logic [1:0] room;
  logic [1:0] rr_ptr_reg;
  logic       first_found;
  logic       second_found;
  logic [1:0] first_lane;
  logic [1:0] second_lane;
  logic [1:0] first_after;
  logic [1:0] second_after;

  for (genvar queue = 0; queue < 2; queue++) begin : g_room
    assign occ_next[queue] = fifo_occ_reg[queue] + 2'(push[queue]) - 2'(move[queue]);
    assign room[queue]     = occ_next[queue] <= 2'd1;
  end

  // Tile of each lane's next sector. A tile that waits for an older tile of
  // its base in another lane is not taken until that tile retires.
  logic [2:0] tile_ptr_reg [4];
  logic [3:0] taken_last;
  logic [3:0] lane_hold;
  logic [3:0] lane_want;

  for (genvar lane = 0; lane < 4; lane++) begin : g_tile_ptr
    logic [7:0] lane_wait;
    logic [2:0] ptr_plus;

    assign taken_last[lane] = lane_sec_ready[lane] && lane_sec_valid[lane] && lane_sec_last[lane];
    assign lane_wait        = tile_wait[8*lane +: 8];
    assign ptr_plus         = tile_ptr_reg[lane] + 3'd1;
    assign lane_hold[lane]  = taken_last[lane] ? lane_wait[ptr_plus] : lane_wait[tile_ptr_reg[lane]];
    assign lane_want[lane]  = lane_sec_valid[lane] && !lane_hold[lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_ptr_reg[lane] <= 3'd0;
      end else if (taken_last[lane]) begin
        tile_ptr_reg[lane] <= ptr_plus;
      end
    end
  end

  // A lane offering a sector now is likely to offer one next cycle. Each
  // lane finds whether it is the first or second wanting lane in round-robin
  // order, so the choice stays one-hot and needs no adders.
  logic [3:0] first_pick;
  logic [3:0] second_pick;

  for (genvar lane = 0; lane < 4; lane++) begin : g_pick
    logic [3:0] ahead_want;

    for (genvar other = 0; other < 4; other++) begin : g_ahead
      assign ahead_want[other] = lane_want[other]
                              && (2'(other) - rr_ptr_reg) < (2'(lane) - rr_ptr_reg);
    end

    assign first_pick[lane]  = lane_want[lane] && ahead_want == 4'd0;
    assign second_pick[lane] = lane_want[lane] && ahead_want != 4'd0
                            && (ahead_want & (ahead_want - 4'd1)) == 4'd0;
  end

  assign first_found  = |first_pick;
  assign second_found = |second_pick;
  assign first_lane   = {first_pick[3] | first_pick[2], first_pick[3] | first_pick[1]};
  assign second_lane  = {second_pick[3] | second_pick[2], second_pick[3] | second_pick[1]};
  assign first_after  = {first_pick[2] | first_pick[1], first_pick[2] | first_pick[0]};
  assign second_after = {second_pick[2] | second_pick[1], second_pick[2] | second_pick[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_ready_reg <= 4'b0000;
    end else if (room[0] && room[1]) begin
      sec_ready_reg <= first_pick | second_pick;
    end else if (room[0] || room[1]) begin
      sec_ready_reg <= first_pick;
    end else begin
      sec_ready_reg <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid_reg <= 2'b00;
      rr_ptr_reg     <= 2'd0;
    end else begin
      take_valid_reg <= 2'b00;
      if (room[0] && room[1]) begin
        take_valid_reg   <= {second_found, first_found};
        take_lane_reg[0] <= first_lane;
        take_lane_reg[1] <= second_lane;
        if (second_found) begin
          rr_ptr_reg <= second_after;
        end else if (first_found) begin
          rr_ptr_reg <= first_after;
        end
      end else if (room[0] || room[1]) begin
        take_valid_reg   <= {room[1] && first_found, room[0] && first_found};
        take_lane_reg[0] <= first_lane;
        take_lane_reg[1] <= first_lane;
        if (first_found) begin
          rr_ptr_reg <= first_after;
        end
      end
    end
  end

  // ==========================================================================
  // Codes and retirement
  // ==========================================================================

  logic [1:0] accept_last;

  for (genvar queue = 0; queue < 2; queue++) begin : g_accept_last
    assign accept_last[queue] = out_valid_reg[queue] && out_rec_reg[queue].last && wr_ready[queue];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid  <= 2'b00;
      lane_retire <= 4'b0000;
    end else begin
      code_valid <= accept_last;
      for (int lane = 0; lane < 4; lane++) begin
        lane_retire[lane] <= (accept_last[0] && out_rec_reg[0].lane == 2'(lane))
                          || (accept_last[1] && out_rec_reg[1].lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 2; queue++) begin
      code_value[4*queue +: 4]   <= out_rec_reg[queue].code_value;
      code_line[36*queue +: 36]  <= out_rec_reg[queue].code_line;
      code_slot[5*queue +: 5]    <= out_rec_reg[queue].code_slot;
      code_channel[2*queue +: 2] <= out_rec_reg[queue].code_channel;
    end
  end

  assign code_pending = (|code_valid) || (|(out_valid_reg & {out_rec_reg[1].last, out_rec_reg[0].last}));
  assign arbiter_idle = !(|code_valid) && !(|out_valid_reg)
                     && fifo_occ_reg[0] == 2'd0 && fifo_occ_reg[1] == 2'd0;

endmodule

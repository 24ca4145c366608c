// ============================================================================
// csc_write_arbiter.sv : four lane sector streams onto two write channels
// ============================================================================

module csc_write_arbiter (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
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
  // cycle ahead, each into a pool entry that is sure to be free by then.
  // Take slot 0 writes entry 0 or 1 and slot 1 entry 2 or 3, as
  // take_entry_reg says. The write channel is chosen only when a sector
  // leaves the pool.
  logic [3:0] take_hot_reg  [2];
  logic [1:0] take_lane_reg [2];
  logic [1:0] take_entry_reg;
  logic [3:0] sec_ready_reg;
  logic [1:0] push;
  sector_t    push_rec [2];
  logic [3:0] write_entry;

  assign lane_sec_ready = sec_ready_reg;

  // The one-hot take selects the record by AND-OR, which costs less than a
  // multiplexer on the lane number. A slot with no take passes zero.
  for (genvar slot = 0; slot < 2; slot++) begin : g_push
    assign push[slot]     = (take_hot_reg[slot] & lane_sec_valid) != 4'd0;
    assign push_rec[slot] = ({$bits(sector_t){take_hot_reg[slot][0]}} & lane_rec[0])
                          | ({$bits(sector_t){take_hot_reg[slot][1]}} & lane_rec[1])
                          | ({$bits(sector_t){take_hot_reg[slot][2]}} & lane_rec[2])
                          | ({$bits(sector_t){take_hot_reg[slot][3]}} & lane_rec[3]);
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_write
    assign write_entry[entry] = push[entry / 2] && take_entry_reg[entry / 2] == 1'(entry % 2);
  end

  // ==========================================================================
  // Sector pool
  // ==========================================================================

  // Match bits are registered as entries are written, so the grant compares
  // no addresses. An entry is behind while an older entry of its lane is
  // held. Its hit bit of a channel is set when its address, or for a last
  // sector its lane, equals that of the channel's sector.
  sector_t    entry_rec [4];
  logic [3:0] entry_valid_reg;
  logic [3:0] entry_behind_reg;
  logic [3:0] entry_hit_reg [2];
  logic [5:0] same_addr_reg;
  logic [3:0] entry_same_addr [4];
  logic [3:0] entry_same_lane [4];

  sector_t    out_rec_reg [2];
  logic [1:0] out_valid_reg;
  logic [1:0] wr_ready;

  assign wr_ready = {wr1_ready, wr0_ready};

  for (genvar entry = 0; entry < 4; entry++) begin : g_pair
    for (genvar other = 0; other < 4; other++) begin : g_other
      localparam int LOW  = (entry < other) ? entry : other;
      localparam int HIGH = (entry < other) ? other : entry;
      localparam int PAIR = LOW * (7 - LOW) / 2 + HIGH - LOW - 1;

      if (entry == other) begin : g_self
        assign entry_same_addr[entry][other] = 1'b0;
        assign entry_same_lane[entry][other] = 1'b0;
      end else begin : g_cross
        assign entry_same_addr[entry][other] = same_addr_reg[PAIR];
        assign entry_same_lane[entry][other] = entry_rec[entry].lane == entry_rec[other].lane;
      end
    end
  end

  // Address matches of the sectors taken this cycle
  logic [3:0] push_addr_entry [2];
  logic [1:0] push_addr_out   [2];
  logic       push_addr_pair;

  for (genvar slot = 0; slot < 2; slot++) begin : g_push_match
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign push_addr_entry[slot][entry] = push_rec[slot].addr == entry_rec[entry].addr;
    end
    for (genvar channel = 0; channel < 2; channel++) begin : g_out
      assign push_addr_out[slot][channel] = push_rec[slot].addr == out_rec_reg[channel].addr;
    end
  end

  assign push_addr_pair = push_rec[0].addr == push_rec[1].addr;

  // Entries of the lane each slot takes from
  logic [3:0] push_lane_entry [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_push_lane
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign push_lane_entry[slot][entry] = entry_rec[entry].lane == take_lane_reg[slot];
    end
  end

  // ==========================================================================
  // Grant rules at the move from pool to write channel
  // ==========================================================================

  // A channel waits while its sector is valid and not accepted. Only then do
  // its hit bits hold sectors back from the other channel.
  logic [1:0] wait_out;
  logic [1:0] free_out;
  logic [3:0] block_code;
  logic [3:0] can_move;
  logic [3:0] can_move_0;
  logic [3:0] can_move_1;

  for (genvar channel = 0; channel < 2; channel++) begin : g_wait
    assign wait_out[channel] = out_valid_reg[channel] && !wr_ready[channel];
    assign free_out[channel] = !wait_out[channel];
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_rules
    assign block_code[entry] = entry_rec[entry].last && !code_room;
    assign can_move[entry]   = entry_valid_reg[entry] && !entry_behind_reg[entry] && !block_code[entry];
  end

  // Entries for one free channel while the other waits
  assign can_move_0 = can_move & ~entry_hit_reg[1];
  assign can_move_1 = can_move & ~entry_hit_reg[0];

  // Round-robin order of the entries by lane. At most one entry of a lane
  // can move, since all others of that lane are behind it.
  logic [1:0] grant_ptr_reg;
  logic [1:0] rank   [4];
  logic [3:0] earlier [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_rank
    assign rank[entry] = entry_rec[entry].lane - grant_ptr_reg;
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_earlier
    for (genvar other = 0; other < 4; other++) begin : g_other
      assign earlier[entry][other] = rank[other] < rank[entry];
    end
  end

  // First and second entry of each candidate set. A second entry with the
  // address of any candidate waits a cycle, which keeps two sectors of one
  // address out of one cycle without a compare against the first choice.
  logic [3:0] first_both;
  logic [3:0] second_both;
  logic [3:0] first_only_0;
  logic [3:0] first_only_1;

  for (genvar entry = 0; entry < 4; entry++) begin : g_choice
    logic [3:0] ahead_both;
    logic [3:0] ahead_0;
    logic [3:0] ahead_1;

    assign ahead_both = can_move & earlier[entry];
    assign ahead_0    = can_move_0 & earlier[entry];
    assign ahead_1    = can_move_1 & earlier[entry];

    assign first_both[entry]   = can_move[entry] && ahead_both == 4'd0;
    assign second_both[entry]  = can_move[entry] && ahead_both != 4'd0
                              && (ahead_both & (ahead_both - 4'd1)) == 4'd0
                              && (can_move & entry_same_addr[entry]) == 4'd0;
    assign first_only_0[entry] = can_move_0[entry] && ahead_0 == 4'd0;
    assign first_only_1[entry] = can_move_1[entry] && ahead_1 == 4'd0;
  end

  // Channel 0 takes the first choice, channel 1 the second, or the first
  // when channel 0 waits. Each channel has one choice for the other
  // channel's sector accepted or absent (free) and one for it held, and
  // wrN_ready, which comes late, only selects between them.
  logic [3:0] grant_free [2];
  logic [3:0] grant_held [2];
  logic [1:0] any_free;
  logic [1:0] any_held;
  logic [3:0] grant_pick [2];
  logic [1:0] move_out;
  logic [3:0] move;

  assign grant_free[0] = first_both;
  assign grant_free[1] = second_both;
  assign grant_held[0] = out_valid_reg[1] ? first_only_0 : first_both;
  assign grant_held[1] = out_valid_reg[0] ? first_only_1 : second_both;

  for (genvar channel = 0; channel < 2; channel++) begin : g_move_out
    localparam int OTHER = 1 - channel;

    assign any_free[channel]   = grant_free[channel] != 4'd0;
    assign any_held[channel]   = grant_held[channel] != 4'd0;
    assign grant_pick[channel] = wr_ready[OTHER] ? grant_free[channel] : grant_held[channel];
    assign move_out[channel]   = free_out[channel] && (wr_ready[OTHER] ? any_free[channel] : any_held[channel]);
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_move
    assign move[entry] = (move_out[0] && grant_pick[0][entry])
                      || (move_out[1] && grant_pick[1][entry]);
  end

  // The choice is one-hot, since at most one entry of a lane can move, and
  // selects the record by AND-OR
  sector_t grant_rec [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_grant_rec
    assign grant_rec[channel] = ({$bits(sector_t){grant_pick[channel][0]}} & entry_rec[0])
                              | ({$bits(sector_t){grant_pick[channel][1]}} & entry_rec[1])
                              | ({$bits(sector_t){grant_pick[channel][2]}} & entry_rec[2])
                              | ({$bits(sector_t){grant_pick[channel][3]}} & entry_rec[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_ptr_reg <= 2'd0;
    end else if (move_out[1]) begin
      grant_ptr_reg <= grant_rec[1].lane + 2'd1;
    end else if (move_out[0]) begin
      grant_ptr_reg <= grant_rec[0].lane + 2'd1;
    end
  end

  // ==========================================================================
  // Pool entries
  // ==========================================================================

  logic [3:0] entry_stays;

  assign entry_stays = entry_valid_reg & ~move;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    localparam int SLOT = entry / 2;

    logic       entry_clk;
    sector_t    entry_rec_reg;
    logic [3:0] lane_held;

    // Sector records are gated banks, which saves a hold multiplexer per bit
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_rec_reg <= push_rec[SLOT];
    end

    assign entry_rec[entry] = entry_rec_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid_reg[entry] <= 1'b0;
      end else if (write_entry[entry]) begin
        entry_valid_reg[entry] <= 1'b1;
      end else if (move[entry]) begin
        entry_valid_reg[entry] <= 1'b0;
      end
    end

    // Behind while the one older entry of its lane is held
    for (genvar other = 0; other < 4; other++) begin : g_held
      assign lane_held[other] = entry_stays[other] && other != entry
                             && entry_rec[other].lane == take_lane_reg[SLOT];
    end

    always_ff @(posedge clk) begin
      if (write_entry[entry]) begin
        entry_behind_reg[entry] <= lane_held != 4'd0;
      end else if ((move & entry_same_lane[entry]) != 4'd0) begin
        entry_behind_reg[entry] <= 1'b0;
      end
    end

    // Hit bits against the sector each channel holds next cycle
    for (genvar channel = 0; channel < 2; channel++) begin : g_hit
      logic push_same_lane_out;
      logic push_same_lane_grant;

      assign push_same_lane_out   = take_lane_reg[SLOT] == out_rec_reg[channel].lane;
      assign push_same_lane_grant = (grant_pick[channel] & push_lane_entry[SLOT]) != 4'd0;

      always_ff @(posedge clk) begin
        if (write_entry[entry] && move_out[channel]) begin
          entry_hit_reg[channel][entry] <= (push_addr_entry[SLOT] & grant_pick[channel]) != 4'd0
                                        || (push_rec[SLOT].last && push_same_lane_grant);
        end else if (write_entry[entry]) begin
          entry_hit_reg[channel][entry] <= push_addr_out[SLOT][channel]
                                        || (push_rec[SLOT].last && push_same_lane_out);
        end else if (move_out[channel]) begin
          entry_hit_reg[channel][entry] <= (entry_same_addr[entry] & grant_pick[channel]) != 4'd0
                                        || (entry_rec[entry].last
                                         && (entry_same_lane[entry] & grant_pick[channel]) != 4'd0);
        end
      end
    end
  end

  // Address match of each pair, set by the later of its two writes
  for (genvar low = 0; low < 3; low++) begin : g_same_addr
    for (genvar high = low + 1; high < 4; high++) begin : g_high
      localparam int PAIR = low * (7 - low) / 2 + high - low - 1;

      always_ff @(posedge clk) begin
        if (write_entry[low] && write_entry[high]) begin
          same_addr_reg[PAIR] <= push_addr_pair;
        end else if (write_entry[low]) begin
          same_addr_reg[PAIR] <= push_addr_entry[low / 2][high];
        end else if (write_entry[high]) begin
          same_addr_reg[PAIR] <= push_addr_entry[high / 2][low];
        end
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // port_rst_n falls a cycle ahead of rst_n, so no sector is offered from
  // the 4th clk edge after the reset
  for (genvar channel = 0; channel < 2; channel++) begin : g_out
    logic    out_clk;
    sector_t out_rec_bank_reg;

    always_ff @(posedge clk) begin
      if (!rst_n || !port_rst_n) begin
        out_valid_reg[channel] <= 1'b0;
      end else if (move_out[channel]) begin
        out_valid_reg[channel] <= 1'b1;
      end else if (wr_ready[channel]) begin
        out_valid_reg[channel] <= 1'b0;
      end
    end

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (move_out[channel]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_rec_bank_reg <= grant_rec[channel];
    end

    assign out_rec_reg[channel] = out_rec_bank_reg;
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

  // Tile of each lane's next sector. A tile that waits for an older tile of
  // its base in another lane is not taken until that tile retires.
  logic [2:0] tile_ptr_reg [4];
  logic [3:0] lane_push;
  logic [3:0] taken_last;
  logic [3:0] lane_hold;

  for (genvar lane = 0; lane < 4; lane++) begin : g_tile_ptr
    logic [7:0] lane_wait;
    logic [2:0] ptr_plus;

    assign lane_push[lane]  = lane_sec_ready[lane] && lane_sec_valid[lane];
    assign taken_last[lane] = lane_push[lane] && lane_sec_last[lane];
    assign lane_wait        = tile_wait[8*lane +: 8];
    assign ptr_plus         = tile_ptr_reg[lane] + 3'd1;
    assign lane_hold[lane]  = taken_last[lane] ? lane_wait[ptr_plus] : lane_wait[tile_ptr_reg[lane]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_ptr_reg[lane] <= 3'd0;
      end else if (taken_last[lane]) begin
        tile_ptr_reg[lane] <= ptr_plus;
      end
    end
  end

  // Entries of each lane. At most two a lane, so a lane whose last sector
  // is held leaves two entries to the others.
  logic [1:0] lane_count_reg  [4];
  logic [1:0] lane_count_next [4][4];
  logic [3:0] lane_entries    [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_count
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      assign lane_entries[lane][entry] = entry_rec[entry].lane == 2'(lane);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_count_reg[lane] <= 2'd0;
      end else begin
        lane_count_reg[lane] <= lane_count_next[wr_ready][lane];
      end
    end
  end

  // Round-robin order of the lanes
  logic [1:0] rr_ptr_reg;
  logic [3:0] lane_earlier [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_earlier
    for (genvar other = 0; other < 4; other++) begin : g_other
      assign lane_earlier[lane][other] = (2'(other) - rr_ptr_reg) < (2'(lane) - rr_ptr_reg);
    end
  end

  typedef struct packed {
    logic [3:0] sec_ready;
    logic [3:0] take_hot_0;
    logic [3:0] take_hot_1;
    logic [1:0] take_lane_0;
    logic [1:0] take_lane_1;
    logic [1:0] take_entry;
    logic [1:0] rr_ptr;
  } take_t;

  // The choice is made for each pattern of wr0_ready and wr1_ready, and the
  // actual pattern selects one at the end, which keeps the late inputs off
  // the round robin. A lane offering a sector now is likely to offer one
  // next cycle. Each lane finds whether it is the first or second wanting
  // lane in round-robin order, so the choice stays one-hot.
  take_t take_next [4];

  for (genvar pattern = 0; pattern < 4; pattern++) begin : g_pattern
    logic [1:0] pattern_wait;
    logic [1:0] pattern_move_out;
    logic [3:0] pattern_pick [2];
    logic [3:0] pattern_move;
    logic [3:0] entry_free;
    logic [1:0] room;
    logic [3:0] lane_want;
    logic [3:0] first_pick;
    logic [3:0] second_pick;
    logic       first_found;
    logic       second_found;
    logic [1:0] first_lane;
    logic [1:0] second_lane;
    logic [1:0] first_after;
    logic [1:0] second_after;

    // Moves under this pattern
    for (genvar channel = 0; channel < 2; channel++) begin : g_wait
      assign pattern_wait[channel] = out_valid_reg[channel] && pattern[channel] == 0;
    end

    for (genvar channel = 0; channel < 2; channel++) begin : g_move_out
      localparam int OTHER = 1 - channel;

      assign pattern_move_out[channel] = !pattern_wait[channel]
                                      && (pattern[OTHER] ? any_free[channel] : any_held[channel]);
      assign pattern_pick[channel]     = pattern[OTHER] ? grant_free[channel] : grant_held[channel];
    end

    assign pattern_move = ({4{pattern_move_out[0]}} & pattern_pick[0])
                        | ({4{pattern_move_out[1]}} & pattern_pick[1]);

    // Free entries after this cycle, and room for one take in each pair
    assign entry_free = (~entry_valid_reg & ~write_entry) | pattern_move;

    for (genvar slot = 0; slot < 2; slot++) begin : g_room
      assign room[slot] = entry_free[2*slot] || entry_free[2*slot + 1];
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_want
      assign lane_count_next[pattern][lane] = lane_count_reg[lane] + 2'(lane_push[lane])
                                            - 2'((pattern_move & lane_entries[lane]) != 4'd0);
      assign lane_want[lane] = lane_sec_valid[lane] && !lane_hold[lane]
                            && lane_count_next[pattern][lane] <= 2'd1;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_pick
      logic [3:0] ahead_want;

      assign ahead_want        = lane_want & lane_earlier[lane];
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

    always_comb begin
      take_next[pattern].take_lane_0 = first_lane;
      take_next[pattern].take_lane_1 = first_lane;
      take_next[pattern].take_entry  = {!entry_free[2], !entry_free[0]};
      take_next[pattern].rr_ptr      = rr_ptr_reg;
      if (room[0] && room[1]) begin
        take_next[pattern].sec_ready   = first_pick | second_pick;
        take_next[pattern].take_hot_0  = first_pick;
        take_next[pattern].take_hot_1  = second_pick;
        take_next[pattern].take_lane_1 = second_lane;
        if (second_found) begin
          take_next[pattern].rr_ptr = second_after;
        end else if (first_found) begin
          take_next[pattern].rr_ptr = first_after;
        end
      end else if (room[0] || room[1]) begin
        take_next[pattern].sec_ready  = first_pick;
        take_next[pattern].take_hot_0 = room[0] ? first_pick : 4'b0000;
        take_next[pattern].take_hot_1 = room[1] ? first_pick : 4'b0000;
        if (first_found) begin
          take_next[pattern].rr_ptr = first_after;
        end
      end else begin
        take_next[pattern].sec_ready  = 4'b0000;
        take_next[pattern].take_hot_0 = 4'b0000;
        take_next[pattern].take_hot_1 = 4'b0000;
      end
    end
  end

  take_t take_now;

  assign take_now = take_next[wr_ready];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sec_ready_reg   <= 4'b0000;
      take_hot_reg[0] <= 4'b0000;
      take_hot_reg[1] <= 4'b0000;
      rr_ptr_reg      <= 2'd0;
    end else begin
      sec_ready_reg   <= take_now.sec_ready;
      take_hot_reg[0] <= take_now.take_hot_0;
      take_hot_reg[1] <= take_now.take_hot_1;
      rr_ptr_reg      <= take_now.rr_ptr;
    end
  end

  always_ff @(posedge clk) begin
    take_lane_reg[0] <= take_now.take_lane_0;
    take_lane_reg[1] <= take_now.take_lane_1;
    take_entry_reg   <= take_now.take_entry;
  end

  // ==========================================================================
  // Codes and retirement
  // ==========================================================================

  logic [1:0] accept_last;

  for (genvar channel = 0; channel < 2; channel++) begin : g_accept_last
    assign accept_last[channel] = out_valid_reg[channel] && out_rec_reg[channel].last && wr_ready[channel];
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
    for (int channel = 0; channel < 2; channel++) begin
      code_value[4*channel +: 4]   <= out_rec_reg[channel].code_value;
      code_line[36*channel +: 36]  <= out_rec_reg[channel].code_line;
      code_slot[5*channel +: 5]    <= out_rec_reg[channel].code_slot;
      code_channel[2*channel +: 2] <= out_rec_reg[channel].code_channel;
    end
  end

  assign code_pending = (|code_valid) || (|(out_valid_reg & {out_rec_reg[1].last, out_rec_reg[0].last}));
  assign arbiter_idle = !(|code_valid) && !(|out_valid_reg) && entry_valid_reg == 4'd0;

endmodule

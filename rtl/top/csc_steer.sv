// ============================================================================
// csc_steer.sv : tile channel input, tile tracking and lane feed
// ============================================================================

module csc_steer (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  // tile channels
  input  logic          tile0_valid,
  output logic          tile0_ready,
  input  logic [255:0]  tile0_data,
  input  logic          tile0_cfg,
  input  logic [23:0]   tile0_index,
  input  logic          tile1_valid,
  output logic          tile1_ready,
  input  logic [255:0]  tile1_data,
  input  logic          tile1_cfg,
  input  logic [23:0]   tile1_index,
  input  logic          tile2_valid,
  output logic          tile2_ready,
  input  logic [255:0]  tile2_data,
  input  logic          tile2_cfg,
  input  logic [23:0]   tile2_index,
  input  logic          tile3_valid,
  output logic          tile3_ready,
  input  logic [255:0]  tile3_data,
  input  logic          tile3_cfg,
  input  logic [23:0]   tile3_index,

  // lane inputs
  output logic [3:0]    lane_in_valid,
  output logic [3:0]    lane_in_first,
  output logic [1023:0] lane_in_data,
  output logic [127:0]  lane_in_base,
  output logic [143:0]  lane_in_line,
  output logic [19:0]   lane_in_slot,
  output logic [7:0]    lane_in_channel,
  input  logic [3:0]    lane_in_ready,
  output logic [3:0]    lane_feed,

  // tile tracking with the write arbiter
  input  logic [3:0]    lane_retire,
  output logic [31:0]   tile_wait,

  // metadata cache
  input  logic          cache_ready,
  input  logic          merged_valid,
  input  logic [1:0]    merged_channel,
  output logic [3:0]    flush_req,
  input  logic [3:0]    flush_ack,
  output logic [3:0]    flush_pending,

  // BIST
  input  logic          bist_hold,
  output logic          steer_idle
);

  // ==========================================================================
  // Channel ports
  // ==========================================================================

  logic         port_valid [4];
  logic [255:0] port_data  [4];
  logic         port_cfg   [4];
  logic [23:0]  port_index [4];
  logic [3:0]   ready_reg;

  assign port_valid = '{tile0_valid, tile1_valid, tile2_valid, tile3_valid};
  assign port_data  = '{tile0_data,  tile1_data,  tile2_data,  tile3_data};
  assign port_cfg   = '{tile0_cfg,   tile1_cfg,   tile2_cfg,   tile3_cfg};
  assign port_index = '{tile0_index, tile1_index, tile2_index, tile3_index};

  assign tile0_ready = ready_reg[0];
  assign tile1_ready = ready_reg[1];
  assign tile2_ready = ready_reg[2];
  assign tile3_ready = ready_reg[3];

  // ==========================================================================
  // Shared declarations
  // ==========================================================================

  logic [3:0]  first_beat;
  logic [3:0]  pending_reg;
  logic        older_reg [4][4];
  logic [31:0] tile_base_reg [4];
  logic [2:0]  alloc_slot_reg [4];
  logic [2:0]  held_head_reg [4];
  logic [2:0]  held_tail_reg [4];
  logic [3:0]  held_count_reg [4];
  logic [3:0]  channel_idle;
  logic [3:0]  cand_take;

  // ==========================================================================
  // Per channel: acceptance, bases, beat buffer, flush, ready
  // ==========================================================================

  // The port inputs have little of the cycle left, so each reaches a flop
  // through at most a small gate. The beat is written into the buffer at
  // once, its control bits are registered, and the counters follow a cycle
  // later from those registers.
  logic [3:0] flush_wait_reg;
  logic [3:0] flush_req_reg;

  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    logic         accept;
    logic         accept_reg;
    logic         cfg_reg;
    logic         flush_bit_reg;
    logic         tile_seen;
    logic         cfg_seen;
    logic         flush_seen;
    logic         pop;
    logic [2:0]   beat_count_reg;
    logic         count_zero;
    logic         count_last;
    logic [23:0]  index_reg;
    logic [31:0]  surface_base_reg;
    logic [35:0]  meta_base_reg;
    logic [35:0]  tile_line_reg;
    logic [4:0]   tile_slot_reg;
    logic [255:0] buffer_data_reg [3];
    logic [2:0]   buffer_first_reg;
    logic [2:0]   buffer_cfg_reg;
    logic [2:0]   buffer_wr_reg;
    logic [2:0]   buffer_wr;
    logic [2:0]   buffer_last;
    logic [2:0]   buffer_rd_reg;
    logic [1:0]   buffer_occ_reg;
    logic [1:0]   occ_after_pop;
    logic         head_valid;
    logic         head_first;
    logic         head_cfg;
    logic [255:0] head_data;
    logic [1:0]   cfg_load;
    logic [31:0]  cfg_surface;
    logic [35:0]  cfg_meta;
    logic         flush_hold;
    logic [6:0]   unmerged_reg;
    logic [3:0]   held_count_next;
    logic         lane_full;

    // Ready for each outcome at the port, kept as nets so that synthesis
    // leaves only the port select in front of the ready flop
    (* keep *) logic ready_idle;
    (* keep *) logic ready_beat;
    (* keep *) logic ready_cfg;

    assign accept = port_valid[ch] && ready_reg[ch];

    // Port controls
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accept_reg <= 1'b0;
      end else begin
        accept_reg <= accept;
      end
    end

    always_ff @(posedge clk) begin
      cfg_reg       <= port_cfg[ch];
      flush_bit_reg <= port_data[ch][2];
    end

    assign tile_seen  = accept_reg && !cfg_reg;
    assign cfg_seen   = accept_reg && cfg_reg;
    assign flush_seen = cfg_seen && flush_bit_reg;

    // Beat counter, one beat behind the port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count_reg <= 3'd0;
      end else begin
        beat_count_reg <= beat_count_reg + 3'(tile_seen);
      end
    end

    assign first_beat[ch] = tile_seen && beat_count_reg == 3'd0;

    // Beat count at the port is zero, or the port beat ends a tile
    assign count_zero = (beat_count_reg == 3'd0 && !tile_seen) || (beat_count_reg == 3'd7 && tile_seen);
    assign count_last = (beat_count_reg == 3'd6 && tile_seen) || (beat_count_reg == 3'd7 && !tile_seen);

    // Tile index, loaded whenever the port is valid
    logic index_clk;

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (port_valid[ch]),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index_reg <= port_index[ch];
    end

    // Three-entry beat buffer feeding the channel's own lane. Configuration
    // packets take an entry too and are dropped at the head. The pointer and
    // occupancy registers lag the port by one beat.
    assign buffer_wr   = accept_reg ? {buffer_wr_reg[1:0], buffer_wr_reg[2]} : buffer_wr_reg;
    assign buffer_last = buffer_wr_reg;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_wr_reg  <= 3'b001;
        buffer_rd_reg  <= 3'b001;
        buffer_occ_reg <= 2'd0;
      end else begin
        buffer_wr_reg  <= buffer_wr;
        buffer_occ_reg <= buffer_occ_reg + 2'(accept_reg) - 2'(pop);
        if (pop) begin
          buffer_rd_reg <= {buffer_rd_reg[1:0], buffer_rd_reg[2]};
        end
      end
    end

    // Each entry is a gated bank, which saves a hold multiplexer per bit.
    // The bank that the next beat would take loads the port in every cycle
    // that the port is ready, valid or not: with ready_reg high that entry
    // is free, and a beat that is not accepted is counted by no pointer, so
    // the next accepted beat overwrites it. The enable so comes from
    // registers alone; with the port's valid in it, the gate's setup missed
    // by 112 ps at SS, the gate's clock pin standing ahead of its registers.
    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (ready_reg[ch] && buffer_wr[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [255:0] entry_data_reg;
      logic         entry_first_reg;
      logic         entry_cfg_reg;

      always_ff @(posedge entry_clk) begin
        entry_data_reg  <= port_data[ch];
        entry_first_reg <= count_zero;
        entry_cfg_reg   <= port_cfg[ch];
      end

      assign buffer_data_reg[entry]  = entry_data_reg;
      assign buffer_first_reg[entry] = entry_first_reg;
      assign buffer_cfg_reg[entry]   = entry_cfg_reg;
    end

    // Head and last entry, one-hot selects
    always_comb begin
      head_data   = '0;
      cfg_load    = '0;
      cfg_surface = '0;
      cfg_meta    = '0;
      for (int entry = 0; entry < 3; entry++) begin
        head_data   = head_data   | ({256{buffer_rd_reg[entry]}} & buffer_data_reg[entry]);
        cfg_load    = cfg_load    | ({2{buffer_last[entry]}}     & buffer_data_reg[entry][1:0]);
        cfg_surface = cfg_surface | ({32{buffer_last[entry]}}    & buffer_data_reg[entry][103:72]);
        cfg_meta    = cfg_meta    | ({36{buffer_last[entry]}}    & buffer_data_reg[entry][167:132]);
      end
    end

    // A first beat waits a cycle in the buffer for its tile fields
    assign head_valid    = buffer_occ_reg != 2'd0 || accept_reg;
    assign head_first    = |(buffer_rd_reg & buffer_first_reg);
    assign head_cfg      = |(buffer_rd_reg & buffer_cfg_reg);
    assign pop           = head_valid
                        && (head_cfg || !head_first || (lane_in_ready[ch] && !first_beat[ch]));
    assign occ_after_pop = buffer_occ_reg + 2'(accept_reg) - 2'(pop);

    assign lane_in_valid[ch]           = pop && !head_cfg;
    assign lane_in_first[ch]           = head_first;
    assign lane_in_data[256*ch +: 256] = head_data;

    // A first beat leaves the buffer two cycles after its acceptance at the
    // earliest, so a waiting beat raises the clock enable in time
    assign lane_feed[ch] = head_valid;

    // Bases from a configuration packet, read from its entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        surface_base_reg <= '0;
        meta_base_reg    <= '0;
      end else begin
        if (cfg_seen && cfg_load[0]) begin
          surface_base_reg <= cfg_surface;
        end
        if (cfg_seen && cfg_load[1]) begin
          meta_base_reg <= cfg_meta;
        end
      end
    end

    // Tile base B[39:8] = SB[39:8] + i and line L = MB[39:4] + i div 32
    always_ff @(posedge clk) begin
      if (first_beat[ch]) begin
        tile_base_reg[ch]  <= surface_base_reg + {8'd0, index_reg};
        tile_line_reg      <= meta_base_reg + {17'd0, index_reg[23:5]};
        tile_slot_reg      <= index_reg[4:0];
        alloc_slot_reg[ch] <= held_tail_reg[ch];
      end
    end

    assign lane_in_base[32*ch +: 32]  = tile_base_reg[ch];
    assign lane_in_line[36*ch +: 36]  = tile_line_reg;
    assign lane_in_slot[5*ch +: 5]    = tile_slot_reg;
    assign lane_in_channel[2*ch +: 2] = 2'(ch);

    // Flush: the packet is taken, then the channel stays closed until every
    // earlier code is merged and the cache reports the dirty lines written
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flush_wait_reg[ch] <= 1'b0;
        flush_req_reg[ch]  <= 1'b0;
        unmerged_reg       <= 7'd0;
      end else begin
        if (flush_wait_reg[ch]) begin
          flush_wait_reg[ch] <= !(flush_req_reg[ch] && flush_ack[ch]);
        end else begin
          flush_wait_reg[ch] <= flush_seen;
        end
        unmerged_reg <= unmerged_reg + 7'(first_beat[ch])
                      - 7'(merged_valid && merged_channel == 2'(ch));
        if (flush_req_reg[ch]) begin
          flush_req_reg[ch] <= !flush_ack[ch];
        end else begin
          flush_req_reg[ch] <= flush_wait_reg[ch] && unmerged_reg == 7'd0;
        end
      end
    end

    assign flush_hold = (flush_wait_reg[ch] && !(flush_req_reg[ch] && flush_ack[ch])) || flush_seen;

    // Held tiles of the lane, counted from the first beat
    assign held_count_next = held_count_reg[ch] + 4'(first_beat[ch]) - 4'(lane_retire[ch]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_head_reg[ch]  <= 3'd0;
        held_tail_reg[ch]  <= 3'd0;
        held_count_reg[ch] <= 4'd0;
      end else begin
        held_head_reg[ch]  <= held_head_reg[ch] + 3'(lane_retire[ch]);
        held_tail_reg[ch]  <= held_tail_reg[ch] + 3'(first_beat[ch]);
        held_count_reg[ch] <= held_count_next;
      end
    end

    // tileN_ready from a flop. Between tiles the channel also closes for a
    // full lane and for a BIST request; a tile already begun still drains.
    // A beat at the port takes an entry, ends a tile after its seventh beat,
    // and closes the channel if it is a flush.
    assign lane_full  = bist_hold || held_count_next == 4'd8;
    assign ready_idle = cache_ready && occ_after_pop != 2'd3 && !flush_hold
                     && !(count_zero && lane_full);
    assign ready_beat = cache_ready && occ_after_pop <= 2'd1 && !flush_hold
                     && !(count_last && lane_full);
    assign ready_cfg  = cache_ready && occ_after_pop <= 2'd1 && !flush_hold
                     && !(count_zero && lane_full);

    always_ff @(posedge clk) begin
      if (!port_rst_n || !rst_n) begin
        ready_reg[ch] <= 1'b0;
      end else if (!accept) begin
        ready_reg[ch] <= ready_idle;
      end else if (!port_cfg[ch]) begin
        ready_reg[ch] <= ready_beat;
      end else begin
        ready_reg[ch] <= ready_cfg && !port_data[ch][2];
      end
    end

    assign channel_idle[ch] = !head_valid && beat_count_reg == 3'd0;
  end

  assign flush_req     = flush_req_reg;
  assign flush_pending = flush_wait_reg;

  // ==========================================================================
  // First-beat order
  // ==========================================================================

  // older_reg[i][j]: the tile of channel i waiting for the tile table was
  // accepted before that of channel j, ties going to the lower channel
  for (genvar i = 0; i < 4; i++) begin : g_older_row
    for (genvar j = 0; j < 4; j++) begin : g_older_col
      if (i != j) begin : g_pair
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older_reg[i][j] <= 1'b0;
          end else if (first_beat[j]) begin
            older_reg[i][j] <= pending_reg[i] || (first_beat[i] && i < j);
          end else if (first_beat[i]) begin
            older_reg[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      cand_take[ch] = pending_reg[ch];
      for (int other = 0; other < 4; other++) begin
        if (other != ch && pending_reg[other] && older_reg[other][ch]) begin
          cand_take[ch] = 1'b0;
        end
      end
    end
  end

  for (genvar ch = 0; ch < 4; ch++) begin : g_pending
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_reg[ch] <= 1'b0;
      end else if (first_beat[ch]) begin
        pending_reg[ch] <= 1'b1;
      end else if (cand_take[ch]) begin
        pending_reg[ch] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Tile table insertion, one tile a cycle in first-beat order
  // ==========================================================================

  logic        cand_valid_reg;
  logic [1:0]  cand_lane_reg;
  logic [2:0]  cand_slot_reg;
  logic [31:0] cand_base_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_reg <= 1'b0;
    end else begin
      cand_valid_reg <= |cand_take;
    end
  end

  always_ff @(posedge clk) begin
    cand_lane_reg <= '0;
    cand_slot_reg <= '0;
    cand_base_reg <= '0;
    for (int ch = 0; ch < 4; ch++) begin
      if (cand_take[ch]) begin
        cand_lane_reg <= 2'(ch);
        cand_slot_reg <= alloc_slot_reg[ch];
        cand_base_reg <= tile_base_reg[ch];
      end
    end
  end

  // Every held tile has its base, and the youngest tile of each base is
  // marked as the tail. A new tile whose base has a tail in another lane
  // waits for that tile to retire, which keeps tiles of one base in order.
  logic        entry_valid_reg [4][8];
  logic        entry_tail_reg  [4][8];
  logic [31:0] entry_base_reg  [4][8];
  logic        wait_valid_reg  [4][8];
  logic [1:0]  wait_lane_reg   [4][8];
  logic [2:0]  wait_slot_reg   [4][8];

  logic        tail_hit [4][8];
  logic        cross_hit;
  logic [1:0]  cross_lane;
  logic [2:0]  cross_slot;
  logic        cross_retiring;

  always_comb begin
    cross_hit  = 1'b0;
    cross_lane = '0;
    cross_slot = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < 8; entry++) begin
        tail_hit[lane][entry] = cand_valid_reg && entry_valid_reg[lane][entry]
                             && entry_tail_reg[lane][entry]
                             && entry_base_reg[lane][entry] == cand_base_reg;
        if (tail_hit[lane][entry] && cand_lane_reg != 2'(lane)) begin
          cross_hit  = 1'b1;
          cross_lane = 2'(lane);
          cross_slot = 3'(entry);
        end
      end
    end
  end

  assign cross_retiring = lane_retire[cross_lane] && held_head_reg[cross_lane] == cross_slot;

  for (genvar lane = 0; lane < 4; lane++) begin : g_table
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic insert_here;
      logic retire_here;
      logic release_here;

      assign insert_here  = cand_valid_reg && cand_lane_reg == 2'(lane)
                         && cand_slot_reg == 3'(entry);
      assign retire_here  = lane_retire[lane] && held_head_reg[lane] == 3'(entry);
      assign release_here = lane_retire[wait_lane_reg[lane][entry]]
                         && held_head_reg[wait_lane_reg[lane][entry]] == wait_slot_reg[lane][entry];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_valid_reg[lane][entry] <= 1'b0;
          entry_tail_reg[lane][entry]  <= 1'b0;
          wait_valid_reg[lane][entry]  <= 1'b0;
        end else if (insert_here) begin
          entry_valid_reg[lane][entry] <= 1'b1;
          entry_tail_reg[lane][entry]  <= 1'b1;
          wait_valid_reg[lane][entry]  <= cross_hit && !cross_retiring;
        end else begin
          if (retire_here) begin
            entry_valid_reg[lane][entry] <= 1'b0;
          end
          if (retire_here || tail_hit[lane][entry]) begin
            entry_tail_reg[lane][entry] <= 1'b0;
          end
          if (release_here) begin
            wait_valid_reg[lane][entry] <= 1'b0;
          end
        end
      end

      logic entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (insert_here),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [31:0] base_bank_reg;
      logic [1:0]  wait_lane_bank_reg;
      logic [2:0]  wait_slot_bank_reg;

      always_ff @(posedge entry_clk) begin
        base_bank_reg      <= cand_base_reg;
        wait_lane_bank_reg <= cross_lane;
        wait_slot_bank_reg <= cross_slot;
      end

      assign entry_base_reg[lane][entry] = base_bank_reg;
      assign wait_lane_reg[lane][entry]  = wait_lane_bank_reg;
      assign wait_slot_reg[lane][entry]  = wait_slot_bank_reg;

      assign tile_wait[8*lane + entry] = wait_valid_reg[lane][entry];
    end
  end

  // ==========================================================================
  // Idle for BIST
  // ==========================================================================

  assign steer_idle = (&channel_idle) && !(|pending_reg) && !cand_valid_reg;

endmodule

// ============================================================================
// lane_packer.sv : sector packer with header and raw path
// ============================================================================

module lane_packer #(
  parameter int CAPACITY = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Tile hand-off
  input  logic         start,
  input  logic [127:0] widths,
  input  logic [383:0] anchors,
  input  logic [299:0] descriptors,

  // Residual and staging reads
  output logic         resid_read,
  output logic         resid_macro,
  output logic [5:0]   resid_addr,
  input  logic [255:0] resid_rdata0,
  input  logic [255:0] resid_rdata1,
  output logic         raw_want,
  output logic         raw_macro,
  output logic [5:0]   raw_addr,
  input  logic         raw_grant,
  input  logic [255:0] stage_rdata0,
  input  logic [255:0] stage_rdata1,

  // Status
  input  logic [3:0]   out_count,
  output logic         front_busy,
  output logic         front_committed,
  output logic [2:0]   front_row,
  output logic [3:0]   front_tile,
  output logic [3:0]   committed_count,
  output logic [3:0]   loaded_count,
  output logic         retry_ready,
  output logic         raw_busy,
  output logic         raw_parity,

  // Sector push
  output logic         push_valid,
  output logic [255:0] push_data,
  output logic [34:0]  push_addr,
  output logic         push_last,
  output logic [3:0]   push_code,
  output logic [35:0]  push_line,
  output logic [4:0]   push_slot,
  output logic [1:0]   push_channel
);

  // ==========================================================================
  // Front: residual reads and the sector reservation
  // ==========================================================================

  logic [3:0]  next_tile;
  logic        probation;
  logic [7:0]  width_sum;
  logic [3:0]  tile_sectors;
  logic        tile_raw;
  logic        size_known;
  logic [3:0]  reserved;
  logic [63:0] front_widths;
  logic [7:0]  sum_next;
  logic [3:0]  sectors_needed;
  logic        raw_needed;
  logic [4:0]  room;
  logic        check;
  logic        fits;
  logic        commit;
  logic        abort;
  logic        read_next;

  assign front_widths = front_tile[0] ? widths[127:64] : widths[63:0];

  always_comb begin
    sum_next = 8'd0;
    for (int g = 0; g < 16; g++) begin
      sum_next = sum_next + {4'd0, front_widths[4*g +: 4]};
    end
  end

  // Sectors a tile needs: ceil((160 + 16 * sum) / 256), raw above 102
  assign raw_needed     = width_sum > 8'd102;
  assign sectors_needed = raw_needed ? 4'd8 : 4'((width_sum + 8'd25) >> 4);

  assign room   = 5'(CAPACITY) - {1'b0, out_count} - {1'b0, reserved};
  assign check  = front_busy & probation & (front_row == 3'd1);
  assign fits   = room >= {1'b0, sectors_needed};
  assign commit = check & fits;
  assign abort  = check & ~fits;

  assign retry_ready = ~size_known | (room >= {1'b0, tile_sectors});

  assign read_next = start | (front_busy & (front_row != 3'd7) & ~abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_busy      <= 1'b0;
      front_row       <= 3'd0;
      front_tile      <= 4'd0;
      next_tile       <= 4'd0;
      probation       <= 1'b0;
      front_committed <= 1'b0;
      size_known      <= 1'b0;
      reserved        <= 4'd0;
    end else begin
      if (start) begin
        front_busy      <= 1'b1;
        front_row       <= 3'd0;
        front_tile      <= next_tile;
        probation       <= 1'b1;
        front_committed <= 1'b0;
      end else if (abort) begin
        front_busy <= 1'b0;
        probation  <= 1'b0;
      end else if (front_busy) begin
        front_row <= front_row + 3'd1;
        if (front_row == 3'd7) begin
          front_busy <= 1'b0;
        end
        if (commit) begin
          probation       <= 1'b0;
          front_committed <= 1'b1;
        end
      end

      if (commit) begin
        next_tile  <= next_tile + 4'd1;
        size_known <= 1'b0;
      end else if (abort) begin
        size_known <= 1'b1;
      end

      reserved <= reserved + (commit ? sectors_needed : 4'd0) - {3'd0, push_valid};
    end
  end

  always_ff @(posedge clk) begin
    width_sum <= sum_next;
    if (check) begin
      tile_sectors <= sectors_needed;
      tile_raw     <= raw_needed;
    end
  end

  assign committed_count = next_tile;
  assign resid_read      = read_next;
  assign resid_macro     = start ? next_tile[0] : front_tile[0];
  assign resid_addr      = start ? {next_tile[3:1], 3'd0} : {front_tile[3:1], front_row + 3'd1};

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic         sram_valid;
  logic [2:0]   sram_row;
  logic [3:0]   sram_tile;
  logic         data_valid;
  logic [2:0]   data_row;
  logic [3:0]   data_tile;
  logic [255:0] row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      sram_valid <= front_busy & ~abort;
      data_valid <= sram_valid & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    sram_row  <= front_row;
    sram_tile <= front_tile;
    data_row  <= sram_row;
    data_tile <= sram_tile;
  end

  assign row_data = data_tile[0] ? resid_rdata1 : resid_rdata0;

  // ==========================================================================
  // Stage A: fields and field pairs
  // ==========================================================================

  logic [63:0]  data_widths;
  logic [31:0]  data_field_widths;
  logic [31:0]  field [8];
  logic [63:0]  pair_next [4];
  logic         pair_valid;
  logic [2:0]   pair_row;
  logic [3:0]   pair_tile;
  logic [63:0]  pair [4];
  logic [4:0]   pair_length [2];
  logic [5:0]   quad_length;
  logic [6:0]   row_sum;

  assign data_widths       = data_tile[0] ? widths[127:64] : widths[63:0];
  assign data_field_widths = data_row[2] ? data_widths[63:32] : data_widths[31:0];

  // Field f packs pixels 4h to 4h+3 of channel c at width w(g)
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      logic [3:0]  width;
      logic [7:0]  sample [4];
      logic [15:0] low_half;
      logic [15:0] high_half;
      width = data_field_widths[4*f +: 4];
      for (int i = 0; i < 4; i++) begin
        sample[i] = row_data[8*(4*(4*(f/4)+i)+(f%4)) +: 8];
      end
      low_half  = {8'd0, sample[0]} | ({8'd0, sample[1]} << width);
      high_half = {8'd0, sample[2]} | ({8'd0, sample[3]} << width);
      field[f]  = {16'd0, low_half} | ({16'd0, high_half} << {width, 1'b0});
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_next[p] = {32'd0, field[2*p]} |
                     ({32'd0, field[2*p+1]} << {data_field_widths[8*p +: 4], 2'b00});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_row  <= data_row;
    pair_tile <= data_tile;
    for (int p = 0; p < 4; p++) begin
      pair[p] <= pair_next[p];
    end
    pair_length[0] <= {1'b0, data_field_widths[3:0]} + {1'b0, data_field_widths[7:4]};
    pair_length[1] <= {1'b0, data_field_widths[19:16]} + {1'b0, data_field_widths[23:20]};
    quad_length    <= {2'd0, data_field_widths[3:0]} + {2'd0, data_field_widths[7:4]} +
                      {2'd0, data_field_widths[11:8]} + {2'd0, data_field_widths[15:12]};
  end

  always_comb begin
    row_sum = 7'd0;
    for (int f = 0; f < 8; f++) begin
      row_sum = row_sum + {3'd0, data_field_widths[4*f +: 4]};
    end
  end

  // ==========================================================================
  // Stage B: quads and the compacted row
  // ==========================================================================

  logic [127:0] quad [2];
  logic         row_valid;
  logic         row_first;
  logic         row_later;
  logic [2:0]   row_index;
  logic [3:0]   row_tile;
  logic [255:0] row_bits;
  logic [8:0]   row_length;
  logic [6:0]   pair_row_sum;

  always_comb begin
    quad[0] = {64'd0, pair[0]} | ({64'd0, pair[1]} << {pair_length[0], 2'b00});
    quad[1] = {64'd0, pair[2]} | ({64'd0, pair[3]} << {pair_length[1], 2'b00});
  end

  always_ff @(posedge clk) begin
    pair_row_sum <= row_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
      row_later <= 1'b0;
    end else begin
      row_valid <= pair_valid;
      row_first <= pair_valid & (pair_row == 3'd0);
      row_later <= pair_valid & (pair_row != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    row_index  <= pair_row;
    row_tile   <= pair_tile;
    row_bits   <= {128'd0, quad[0]} | ({128'd0, quad[1]} << {quad_length, 2'b00});
    row_length <= {pair_row_sum, 2'b00};
  end

  // ==========================================================================
  // Stage C: stream buffer and sector emission
  // ==========================================================================

  logic [255:0] partial;
  logic [7:0]   fill;
  logic         queued;
  logic [255:0] queue_word;
  logic         open;
  logic         rows_done;
  logic [2:0]   emitted;
  logic [31:0]  back_base;
  logic [35:0]  back_line;
  logic [4:0]   back_slot;
  logic [1:0]   back_channel;
  logic [3:0]   back_sectors;
  logic         back_raw;
  logic [3:0]   loaded;

  logic         first_row;
  logic         later_row;
  logic [1:0]   row_slot;
  logic [255:0] header;
  logic [255:0] start_word;
  logic [7:0]   start_fill;
  logic [255:0] rotated;
  logic [255:0] above_fill;
  logic [255:0] low_word;
  logic [255:0] high_word;
  logic [8:0]   fill_sum;
  logic         crossing;
  logic         flush;
  logic         emit_tail;
  logic         emit_queue;
  logic         emit_low;
  logic         emit;
  logic [255:0] emit_data;
  logic [74:0]  row_descriptor;
  logic         row_raw;

  // The row's position is decoded a stage early, since it selects the fill
  // level ahead of the rotator on the lane's longest path
  assign first_row = row_first;
  assign later_row = row_later & ~back_raw;
  assign row_slot  = row_tile[1:0];

  assign header = {96'd0,
                   row_tile[0] ? widths[127:64] : widths[63:0],
                   anchors[96*row_slot +: 96]};

  assign start_word = first_row ? header : partial;
  assign start_fill = first_row ? 8'd160 : fill;

  // Rotate the row to the fill level
  always_comb begin
    logic [255:0] stage_bits;
    stage_bits = row_bits;
    for (int s = 0; s < 8; s++) begin
      if (start_fill[s]) begin
        stage_bits = (stage_bits << (1 << s)) | (stage_bits >> (256 - (1 << s)));
      end
    end
    rotated = stage_bits;
  end

  // Bits at or above the fill level, from a split compare of the fill
  always_comb begin
    logic [15:0] high_above;
    logic [15:0] high_equal;
    logic [15:0] low_at_least;
    for (int i = 0; i < 16; i++) begin
      high_above[i]   = 4'(i) > start_fill[7:4];
      high_equal[i]   = 4'(i) == start_fill[7:4];
      low_at_least[i] = 4'(i) >= start_fill[3:0];
    end
    for (int j = 0; j < 256; j++) begin
      above_fill[j] = high_above[j/16] | (high_equal[j/16] & low_at_least[j%16]);
    end
  end

  assign low_word  = start_word | (rotated & above_fill);
  assign high_word = rotated & ~above_fill;
  assign fill_sum  = {1'b0, start_fill} + row_length;
  assign crossing  = fill_sum[8];

  // Emission: tail in a first row or an idle cycle, otherwise one word a row
  assign flush      = ~row_valid & open & rows_done;
  assign emit_tail  = (first_row & open) | flush;
  assign emit_queue = later_row & queued;
  assign emit_low   = later_row & ~queued & crossing;
  assign emit       = emit_tail | emit_queue | emit_low;

  always_comb begin
    if (emit_tail) begin
      emit_data = queued ? queue_word : partial;
    end else if (emit_queue) begin
      emit_data = queue_word;
    end else begin
      emit_data = low_word;
    end
  end

  assign row_descriptor = descriptors[75*row_slot +: 75];
  assign row_raw        = tile_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open      <= 1'b0;
      rows_done <= 1'b0;
      queued    <= 1'b0;
      fill      <= 8'd0;
      emitted   <= 3'd0;
      back_raw  <= 1'b0;
      loaded    <= 4'd0;
    end else begin
      if (emit) begin
        emitted <= emitted + 3'd1;
        if ({1'b0, emitted} == back_sectors - 4'd1) begin
          open <= 1'b0;
        end
      end

      if (first_row) begin
        loaded    <= loaded + 4'd1;
        back_raw  <= row_raw;
        emitted   <= 3'd0;
        rows_done <= 1'b0;
        open      <= ~row_raw;
        queued    <= ~row_raw & crossing;
        fill      <= row_raw ? 8'd0 : fill_sum[7:0];
      end else if (later_row) begin
        queued <= queued & crossing;
        fill   <= fill_sum[7:0];
      end

      if (row_valid & (row_index == 3'd7)) begin
        rows_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_row | later_row) begin
      if (crossing) begin
        partial    <= high_word;
        queue_word <= low_word;
      end else begin
        partial <= low_word;
      end
    end
    if (first_row) begin
      back_base    <= row_descriptor[31:0];
      back_line    <= row_descriptor[67:32];
      back_slot    <= row_descriptor[72:68];
      back_channel <= row_descriptor[74:73];
      back_sectors <= tile_sectors;
    end
  end

  assign loaded_count = loaded;

  // ==========================================================================
  // Raw path: the staged beats read back as sectors
  // ==========================================================================

  logic       raw_active;
  logic [2:0] raw_row;
  logic       raw_port_valid;
  logic [2:0] raw_port_row;
  logic       raw_sram_valid;
  logic [2:0] raw_sram_row;
  logic       raw_data_valid;
  logic [2:0] raw_data_row;
  logic [2:0] loaded_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_busy       <= 1'b0;
      raw_active     <= 1'b0;
      raw_row        <= 3'd0;
      raw_port_valid <= 1'b0;
      raw_sram_valid <= 1'b0;
      raw_data_valid <= 1'b0;
    end else begin
      if (commit & raw_needed) begin
        raw_busy <= 1'b1;
      end else if (raw_grant & (raw_row == 3'd7)) begin
        raw_busy <= 1'b0;
      end

      if (first_row & row_raw) begin
        raw_active <= 1'b1;
        raw_row    <= 3'd0;
      end else if (raw_grant) begin
        raw_row <= raw_row + 3'd1;
        if (raw_row == 3'd7) begin
          raw_active <= 1'b0;
        end
      end

      raw_port_valid <= raw_grant;
      raw_sram_valid <= raw_port_valid;
      raw_data_valid <= raw_sram_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      raw_parity <= front_tile[0];
    end
    raw_port_row <= raw_row;
    raw_sram_row <= raw_port_row;
    raw_data_row <= raw_sram_row;
  end

  always_ff @(posedge clk) begin
    if (first_row) begin
      loaded_slot <= row_tile[3:1];
    end
  end

  assign raw_want  = raw_active;
  assign raw_macro = raw_parity;
  assign raw_addr  = {loaded_slot, raw_row};

  // ==========================================================================
  // Sector push
  // ==========================================================================

  logic raw_push;

  assign raw_push     = raw_data_valid;
  assign push_valid   = emit | raw_push;
  assign push_data    = raw_push ? (raw_parity ? stage_rdata1 : stage_rdata0) : emit_data;
  assign push_addr    = {back_base, raw_push ? raw_data_row : emitted};
  assign push_last    = raw_push ? (raw_data_row == 3'd7) : ({1'b0, emitted} == back_sectors - 4'd1);
  assign push_code    = raw_push ? 4'd8 : back_sectors;
  assign push_line    = back_line;
  assign push_slot    = back_slot;
  assign push_channel = back_channel;

endmodule

// ============================================================================
// lane_input.sv : input registers, staging writes and anchor capture
// ============================================================================

module lane_input (
  input  logic         clk,
  input  logic         rst_n,

  // Lane input ports
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_base,
  input  logic [35:0]  in_line,
  input  logic [4:0]   in_slot,
  input  logic [1:0]   in_channel,
  output logic         in_ready,
  input  logic         allow,

  // Staging writes
  output logic         stage_write,
  output logic         stage_macro,
  output logic [5:0]   stage_addr,
  output logic [255:0] stage_wdata,

  // Tile state
  output logic [3:0]   beat_tile,
  output logic [2:0]   beat_count,
  output logic [3:0]   staged_count,
  output logic [383:0] anchors,
  output logic [299:0] descriptors,

  // Plane strobes
  output logic         first_beat,
  output logic         last_beat,
  output logic         beat_parity,
  output logic [31:0]  pixel_left,
  output logic [31:0]  pixel_right
);

  logic [3:0]   tile;
  logic [2:0]   beat;
  logic [3:0]   staged;
  logic [255:0] data;
  logic         data_valid;
  logic [2:0]   data_beat;
  logic [1:0]   data_tile;

  // Beat and tile counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile       <= 4'd0;
      beat       <= 3'd0;
      staged     <= 4'd0;
      data_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (in_valid) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          tile   <= tile + 4'd1;
          staged <= staged + 4'd1;
        end
      end
      data_valid <= in_valid;
      in_ready   <= allow;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    data      <= in_data;
    data_beat <= beat;
    data_tile <= tile[1:0];
  end

  // Tile descriptor, read with the first beat
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (in_valid & in_first & (tile[1:0] == 2'(t))) begin
        descriptors[75*t +: 75] <= {in_channel, in_slot, in_line, in_base};
      end
    end
  end

  // Anchors in header order, byte 3c + j for anchor j of channel c
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (data_valid & (data_beat == 3'd0) & (data_tile == 2'(t))) begin
        for (int c = 0; c < 4; c++) begin
          anchors[96*t + 24*c +: 8]     <= data[8*c +: 8];
          anchors[96*t + 24*c + 8 +: 8] <= data[224 + 8*c +: 8];
        end
      end
      if (data_valid & (data_beat == 3'd7) & (data_tile == 2'(t))) begin
        for (int c = 0; c < 4; c++) begin
          anchors[96*t + 24*c + 16 +: 8] <= data[8*c +: 8];
        end
      end
    end
  end

  assign stage_write  = in_valid;
  assign stage_macro  = tile[0];
  assign stage_addr   = {tile[3:1], beat};
  assign stage_wdata  = data;
  assign beat_tile    = tile;
  assign beat_count   = beat;
  assign staged_count = staged;

  assign first_beat   = data_valid & (data_beat == 3'd0);
  assign last_beat    = data_valid & (data_beat == 3'd7);
  assign beat_parity  = data_tile[0];
  assign pixel_left   = data[31:0];
  assign pixel_right  = data[255:224];

endmodule

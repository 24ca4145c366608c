// ============================================================================
// lane_predictor.sv : plane prediction, zigzag residuals and group widths
// ============================================================================

module lane_predictor #(
  parameter int WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // Tile hand-off
  input  logic         start,
  input  logic [127:0] gradient_x,
  input  logic [127:0] gradient_y,
  input  logic [383:0] anchors,

  // Staging reads and residual writes
  output logic         stage_read,
  output logic         stage_macro,
  output logic [5:0]   stage_addr,
  input  logic [255:0] stage_rdata0,
  input  logic [255:0] stage_rdata1,
  output logic         resid_write,
  output logic         resid_macro,
  output logic [5:0]   resid_addr,
  output logic [255:0] residual,
  output logic [127:0] widths,

  // Status
  output logic [3:0]   started_count,
  output logic         reads_finishing,
  output logic         free,
  output logic [3:0]   written_count,
  output logic         writing_last,
  output logic [3:0]   write_tile
);

  localparam int STEP    = 32 / WIDTH;
  localparam int UNITS   = 8 * STEP;
  localparam int PIXELS  = WIDTH / 4;
  localparam int UBITS   = $clog2(UNITS);

  // ==========================================================================
  // Stage 0: staging reads and row bases
  // ==========================================================================

  logic [3:0]       next_tile;
  logic             read_busy;
  logic [3:0]       read_tile;
  logic [UBITS-1:0] unit;
  logic [2:0]       unit_row;
  logic             unit_half;
  logic             unit_read;
  logic [1:0]       tile_slot;
  logic [63:0]      tile_gx;
  logic [63:0]      tile_gy;
  logic [15:0]      gx [4];
  logic [15:0]      gx3 [4];
  logic [15:0]      row_base [4][2];

  assign unit_row  = 3'(unit >> (STEP - 1));
  assign unit_half = (STEP == 2) ? unit[0] : 1'b0;
  assign unit_read = read_busy & ~unit_half;
  assign tile_slot = read_tile[1:0];
  assign tile_gx   = read_tile[0] ? gradient_x[127:64] : gradient_x[63:0];
  assign tile_gy   = read_tile[0] ? gradient_y[127:64] : gradient_y[63:0];

  assign free            = ~read_busy | (unit == UBITS'(UNITS - 1));
  assign reads_finishing = ~read_busy | (unit >= UBITS'(UNITS - STEP - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      unit      <= '0;
      read_tile <= 4'd0;
      next_tile <= 4'd0;
    end else begin
      if (start) begin
        read_busy <= 1'b1;
        unit      <= '0;
        read_tile <= next_tile;
        next_tile <= next_tile + 4'd1;
      end else if (read_busy) begin
        unit <= unit + 1'b1;
        if (unit == UBITS'(UNITS - 1)) begin
          read_busy <= 1'b0;
        end
      end
    end
  end

  assign stage_read    = start | (read_busy & (unit < UBITS'(UNITS - STEP)) & (unit_half == (STEP == 2)));
  assign stage_macro   = start ? next_tile[0] : read_tile[0];
  assign stage_addr    = start ? {next_tile[3:1], 3'd0} : {read_tile[3:1], unit_row + 3'd1};
  assign started_count = next_tile;

  // Row bases 256a + 128 + 4h gx + y gy, modulo 2^16
  always_ff @(posedge clk) begin
    if (unit_read) begin
      for (int c = 0; c < 4; c++) begin
        if (unit_row == 3'd0) begin
          logic [7:0] anchor;
          anchor            = anchors[96*tile_slot + 24*c +: 8];
          gx[c]            <= tile_gx[16*c +: 16];
          gx3[c]           <= tile_gx[16*c +: 16] + {tile_gx[16*c +: 15], 1'b0};
          row_base[c][0]   <= {anchor, 8'h80};
          row_base[c][1]   <= {anchor, 8'h80} + {tile_gx[16*c +: 14], 2'b00};
        end else begin
          row_base[c][0] <= row_base[c][0] + tile_gy[16*c +: 16];
          row_base[c][1] <= row_base[c][1] + tile_gy[16*c +: 16];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 1: predictions
  // ==========================================================================

  logic       pred_valid;
  logic [2:0] pred_row;
  logic       pred_half;
  logic [3:0] pred_tile;
  logic [7:0] prediction [PIXELS][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= read_busy;
    end
  end

  always_ff @(posedge clk) begin
    pred_row  <= unit_row;
    pred_half <= unit_half;
    pred_tile <= read_tile;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < PIXELS; j++) begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] base;
        logic [15:0] step;
        base = row_base[c][(STEP == 2) ? pred_half : 1'(j / 4)];
        case (j % 4)
          0:       step = 16'd0;
          1:       step = gx[c];
          2:       step = {gx[c][14:0], 1'b0};
          default: step = gx3[c];
        endcase
        prediction[j][c] <= 8'((base + step) >> 8);
      end
    end
  end

  // ==========================================================================
  // Stage 2: residuals and group widths
  // ==========================================================================

  logic         data_valid;
  logic [2:0]   data_row;
  logic         data_half;
  logic [3:0]   data_tile;
  logic [255:0] pixels;
  logic [7:0]   zigzag [PIXELS][4];
  logic [7:0]   row_or [8];
  logic [7:0]   group_or [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_row  <= pred_row;
    data_half <= pred_half;
    data_tile <= pred_tile;
  end

  assign pixels = data_tile[0] ? stage_rdata1 : stage_rdata0;

  always_comb begin
    for (int j = 0; j < PIXELS; j++) begin
      for (int c = 0; c < 4; c++) begin
        logic [7:0] sample;
        logic [7:0] difference;
        sample           = pixels[8*(4*(4*32'(data_half)+j)+c) +: 8];
        difference       = sample - prediction[j][c];
        zigzag[j][c]     = {difference[6:0], 1'b0} ^ {8{difference[7]}};
      end
    end
  end

  // OR of the unit's samples per field f = 4h + c
  always_comb begin
    for (int f = 0; f < 8; f++) begin
      row_or[f] = 8'd0;
    end
    for (int j = 0; j < PIXELS; j++) begin
      for (int c = 0; c < 4; c++) begin
        row_or[4*((STEP == 2) ? 32'(data_half) : j / 4) + c] =
          row_or[4*((STEP == 2) ? 32'(data_half) : j / 4) + c] | zigzag[j][c];
      end
    end
  end

  // Rows 0 and 4 open their half of the groups
  always_ff @(posedge clk) begin
    if (data_valid) begin
      for (int f = 0; f < 8; f++) begin
        logic fresh;
        logic touched;
        fresh   = (data_row[1:0] == 2'd0) & ((STEP == 1) | (data_half == f[2]));
        touched = (STEP == 1) | (data_half == f[2]);
        if (touched) begin
          if (data_row[2]) begin
            group_or[8+f] <= fresh ? row_or[f] : (group_or[8+f] | row_or[f]);
          end else begin
            group_or[f] <= fresh ? row_or[f] : (group_or[f] | row_or[f]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < STEP; h++) begin
      if (data_valid & (32'(data_half) == h)) begin
        for (int j = 0; j < PIXELS; j++) begin
          for (int c = 0; c < 4; c++) begin
            residual[8*(4*(4*h+j)+c) +: 8] <= zigzag[j][c];
          end
        end
      end
    end
  end

  assign resid_write = data_valid & (data_half == (STEP == 2));
  assign resid_macro = data_tile[0];
  assign resid_addr  = {data_tile[3:1], data_row};

  // ==========================================================================
  // Stage 3: residual write and width hand-off
  // ==========================================================================

  logic       write_valid;
  logic [2:0] write_row;
  logic [3:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      written     <= 4'd0;
    end else begin
      write_valid <= resid_write;
      if (writing_last) begin
        written <= written + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_row  <= data_row;
    write_tile <= data_tile;
  end

  assign writing_last  = write_valid & (write_row == 3'd7);
  assign written_count = written;

  always_ff @(posedge clk) begin
    if (writing_last) begin
      for (int g = 0; g < 16; g++) begin
        logic [3:0] width;
        width = 4'd0;
        for (int b = 0; b < 8; b++) begin
          if (group_or[g][b]) begin
            width = 4'(b + 1);
          end
        end
        for (int p = 0; p < 2; p++) begin
          if (write_tile[0] == 1'(p)) begin
            widths[64*p + 4*g +: 4] <= width;
          end
        end
      end
    end
  end

endmodule

// ============================================================================
// lane_plane.sv : plane gradients from the corner anchors
// ============================================================================

module lane_plane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         first_beat,
  input  logic         last_beat,
  input  logic         beat_parity,
  input  logic [31:0]  pixel_left,
  input  logic [31:0]  pixel_right,
  output logic [127:0] gradient_x,
  output logic [127:0] gradient_y
);

  // floor(256 d / 7) = (9 d * 4161 + 36) >> 10 for |d| <= 255

  logic [7:0]  origin [4];
  logic        scaled_valid;
  logic        scaled_is_x;
  logic        scaled_parity;
  logic [12:0] scaled [4];

  // Stage 1: corner difference times 9
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [8:0]  difference;
      logic [12:0] wide;
      if (first_beat) begin
        difference = {1'b0, pixel_right[8*c +: 8]} - {1'b0, pixel_left[8*c +: 8]};
        origin[c] <= pixel_left[8*c +: 8];
      end else begin
        difference = {1'b0, pixel_left[8*c +: 8]} - {1'b0, origin[c]};
      end
      wide      = {{4{difference[8]}}, difference};
      scaled[c] <= wide + {wide[9:0], 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= first_beat | last_beat;
    end
  end

  always_ff @(posedge clk) begin
    scaled_is_x   <= first_beat;
    scaled_parity <= beat_parity;
  end

  // Stage 2: times 4161, rounded down by 2^10
  always_ff @(posedge clk) begin
    if (scaled_valid) begin
      for (int c = 0; c < 4; c++) begin
        logic [25:0] wide;
        logic [25:0] product;
        wide    = {{13{scaled[c][12]}}, scaled[c]};
        product = wide + {wide[19:0], 6'd0} + {wide[13:0], 12'd0} + 26'd36;
        for (int p = 0; p < 2; p++) begin
          if (scaled_is_x & (scaled_parity == 1'(p))) begin
            gradient_x[64*p + 16*c +: 16] <= 16'(product >> 10);
          end
          if (~scaled_is_x & (scaled_parity == 1'(p))) begin
            gradient_y[64*p + 16*c +: 16] <= 16'(product >> 10);
          end
        end
      end
    end
  end

endmodule

// ============================================================================
// lane_bist.sv : March C- engine for the four lane SRAMs
// ============================================================================

module lane_bist (
  input  logic           clk,
  input  logic           rst_n,

  // Lane BIST ports
  input  logic           bist_run,
  input  logic [3:0]     bist_mask,
  output logic           bist_done,
  output logic [3:0]     bist_fail,
  output logic [23:0]    bist_fail_addr,
  output logic           active,

  // Collars
  output logic           select,
  output logic [3:0]     ce,
  output logic           we,
  output logic [5:0]     addr,
  output logic           wdata,
  input  logic [1023:0]  rdata
);

  logic       run;
  logic       run_seen;
  logic [3:0] mask;
  logic [2:0] element;
  logic [5:0] address;
  logic       second;
  logic       issuing;
  logic       last_op;
  logic       op_write;
  logic       op_value;
  logic       descending;
  logic       sram_valid;
  logic       sram_value;
  logic [5:0] sram_addr;
  logic       output_valid;
  logic       output_value;
  logic [5:0] output_addr;
  logic       data_valid;
  logic       data_value;
  logic [5:0] data_addr;
  logic [3:0] drain;
  logic [63:0] slice_miss;
  logic        compare_valid;
  logic [5:0]  compare_addr;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    descending = (element == 3'd3) | (element == 3'd4);
    case (element)
      3'd0: begin
        op_write = 1'b1;
        op_value = 1'b0;
      end
      3'd1,
      3'd3: begin
        op_write = second;
        op_value = second;
      end
      3'd2,
      3'd4: begin
        op_write = second;
        op_value = ~second;
      end
      default: begin
        op_write = 1'b0;
        op_value = 1'b0;
      end
    endcase
  end

  assign last_op = (element == 3'd5) & (address == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run        <= 1'b0;
      run_seen   <= 1'b0;
      active     <= 1'b0;
      issuing    <= 1'b0;
      bist_done  <= 1'b0;
      bist_fail  <= 4'd0;
      element    <= 3'd0;
      address    <= 6'd0;
      second     <= 1'b0;
      drain      <= 4'd0;
      ce         <= 4'd0;
      sram_valid   <= 1'b0;
      output_valid <= 1'b0;
      data_valid   <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      run      <= bist_run;
      run_seen <= run;

      if (run & ~run_seen) begin
        active    <= 1'b1;
        issuing   <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= 4'd0;
        element   <= 3'd0;
        address   <= 6'd0;
        second    <= 1'b0;
        drain     <= 4'd0;
      end else if (issuing) begin
        if ((element == 3'd0) | (element == 3'd5) | second) begin
          second <= 1'b0;
          if (last_op) begin
            issuing <= 1'b0;
          end else if (descending ? (address == 6'd0) : (address == 6'd63)) begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? 6'd63 : 6'd0;
          end else begin
            address <= descending ? address - 6'd1 : address + 6'd1;
          end
        end else begin
          second <= 1'b1;
        end
      end else if (active) begin
        drain <= drain + 4'd1;
        if (drain == 4'd5) begin
          active    <= 1'b0;
          bist_done <= 1'b1;
        end
      end else if (~run) begin
        bist_done <= 1'b0;
      end

      ce           <= issuing ? mask : 4'd0;
      sram_valid   <= issuing & ~op_write;
      output_valid <= sram_valid;
      data_valid   <= output_valid;
      compare_valid <= data_valid;

      if (compare_valid) begin
        for (int m = 0; m < 4; m++) begin
          if (mask[m] & ~bist_fail[m] & (|slice_miss[16*m +: 16])) begin
            bist_fail[m] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run & ~run_seen) begin
      mask <= bist_mask;
    end
    we         <= op_write;
    addr       <= address;
    wdata      <= op_value;
    sram_value   <= op_value;
    sram_addr    <= address;
    output_value <= sram_value;
    output_addr  <= sram_addr;
    data_value   <= output_value;
    data_addr    <= output_addr;
    compare_addr <= data_addr;
  end

  // Read compare in two steps: one 16-bit slice a flop, then the OR of slices
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int slice = 0; slice < 16; slice++) begin
        slice_miss[16*m + slice] <= |(rdata[256*m + 16*slice +: 16] ^ {16{data_value}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail_addr <= 24'd0;
    end else if (run & ~run_seen) begin
      bist_fail_addr <= 24'd0;
    end else if (compare_valid) begin
      for (int m = 0; m < 4; m++) begin
        if (mask[m] & ~bist_fail[m] & (|slice_miss[16*m +: 16])) begin
          bist_fail_addr[6*m +: 6] <= compare_addr;
        end
      end
    end
  end

  assign select = active;

endmodule

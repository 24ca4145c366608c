// ============================================================================
// csc_lane.sv : compression lane with four SRAMs and BIST
// ============================================================================

module csc_lane #(
  parameter int PREDICTOR_WIDTH = 32
) (
  input  logic         clk,
  input  logic         clk_en,
  input  logic         rst_n,
  output logic         busy,

  // Tile beats
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_base,
  input  logic [35:0]  in_line,
  input  logic [4:0]   in_slot,
  input  logic [1:0]   in_channel,

  // Sectors and codes
  output logic         sec_valid,
  input  logic         sec_ready,
  output logic [255:0] sec_data,
  output logic [34:0]  sec_addr,
  output logic         sec_last,
  output logic [3:0]   code_value,
  output logic [35:0]  code_line,
  output logic [4:0]   code_slot,
  output logic [1:0]   code_channel,

  // BIST
  input  logic         bist_run,
  input  logic [3:0]   bist_mask,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [23:0]  bist_fail_addr,

  // Scan
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ==========================================================================
  // Clock gate and reset register
  // ==========================================================================

  logic lane_clk;
  logic lane_rst_n;
  logic hold_off;

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clk_en),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_rst_n <= rst_n;
  end

  // Keep the SRAMs quiet while scan shifts through the port registers.
  assign hold_off = test_mode & scan_en;

  // Chains are stitched in the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 10'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic         allow;
  logic         stage_write;
  logic         stage_write_macro;
  logic [5:0]   stage_write_addr;
  logic [255:0] stage_wdata;
  logic [3:0]   beat_tile;
  logic [2:0]   beat_count;
  logic [3:0]   staged_count;
  logic [383:0] anchors;
  logic [299:0] descriptors;
  logic         first_beat;
  logic         last_beat;
  logic         beat_parity;
  logic [31:0]  pixel_left;
  logic [31:0]  pixel_right;
  logic [127:0] gradient_x;
  logic [127:0] gradient_y;

  logic         predictor_start;
  logic         stage_read;
  logic         stage_read_macro;
  logic [5:0]   stage_read_addr;
  logic         resid_write;
  logic         resid_write_macro;
  logic [5:0]   resid_write_addr;
  logic [255:0] residual;
  logic [127:0] widths;
  logic [3:0]   predictor_started;
  logic         predictor_finishing;
  logic         predictor_free;
  logic [3:0]   predictor_written;
  logic         predictor_writing_last;
  logic [3:0]   predictor_write_tile;

  logic         packer_start;
  logic         resid_read;
  logic         resid_read_macro;
  logic [5:0]   resid_read_addr;
  logic         raw_want;
  logic         raw_macro;
  logic [5:0]   raw_addr;
  logic         raw_grant;
  logic         packer_busy;
  logic         packer_committed;
  logic [2:0]   packer_row;
  logic [3:0]   packer_tile;
  logic [3:0]   packer_count;
  logic [3:0]   packer_loaded;
  logic         packer_retry_ready;
  logic         raw_busy;
  logic         raw_parity;

  logic         push_valid;
  logic [255:0] push_data;
  logic [34:0]  push_addr;
  logic         push_last;
  logic [3:0]   push_code;
  logic [35:0]  push_line;
  logic [4:0]   push_slot;
  logic [1:0]   push_channel;
  logic [3:0]   out_count;

  logic         bist_active;
  logic         bist_select;
  logic [3:0]   bist_ce;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic         bist_wdata;

  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [23:0]  sram_addr;
  logic [255:0] stage_rdata0;
  logic [255:0] stage_rdata1;
  logic [255:0] resid_rdata0;
  logic [255:0] resid_rdata1;

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  lane_input u_input (
    .clk          (lane_clk),
    .rst_n        (lane_rst_n),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_data      (in_data),
    .in_base      (in_base),
    .in_line      (in_line),
    .in_slot      (in_slot),
    .in_channel   (in_channel),
    .in_ready     (in_ready),
    .allow        (allow),
    .stage_write  (stage_write),
    .stage_macro  (stage_write_macro),
    .stage_addr   (stage_write_addr),
    .stage_wdata  (stage_wdata),
    .beat_tile    (beat_tile),
    .beat_count   (beat_count),
    .staged_count (staged_count),
    .anchors      (anchors),
    .descriptors  (descriptors),
    .first_beat   (first_beat),
    .last_beat    (last_beat),
    .beat_parity  (beat_parity),
    .pixel_left   (pixel_left),
    .pixel_right  (pixel_right)
  );

  lane_plane u_plane (
    .clk         (lane_clk),
    .rst_n       (lane_rst_n),
    .first_beat  (first_beat),
    .last_beat   (last_beat),
    .beat_parity (beat_parity),
    .pixel_left  (pixel_left),
    .pixel_right (pixel_right),
    .gradient_x  (gradient_x),
    .gradient_y  (gradient_y)
  );

  lane_predictor #(
    .WIDTH (PREDICTOR_WIDTH)
  ) u_predictor (
    .clk             (lane_clk),
    .rst_n           (lane_rst_n),
    .start           (predictor_start),
    .gradient_x      (gradient_x),
    .gradient_y      (gradient_y),
    .anchors         (anchors),
    .stage_read      (stage_read),
    .stage_macro     (stage_read_macro),
    .stage_addr      (stage_read_addr),
    .stage_rdata0    (stage_rdata0),
    .stage_rdata1    (stage_rdata1),
    .resid_write     (resid_write),
    .resid_macro     (resid_write_macro),
    .resid_addr      (resid_write_addr),
    .residual        (residual),
    .widths          (widths),
    .started_count   (predictor_started),
    .reads_finishing (predictor_finishing),
    .free            (predictor_free),
    .written_count   (predictor_written),
    .writing_last    (predictor_writing_last),
    .write_tile      (predictor_write_tile)
  );

  lane_packer u_packer (
    .clk             (lane_clk),
    .rst_n           (lane_rst_n),
    .start           (packer_start),
    .widths          (widths),
    .anchors         (anchors),
    .descriptors     (descriptors),
    .resid_read      (resid_read),
    .resid_macro     (resid_read_macro),
    .resid_addr      (resid_read_addr),
    .resid_rdata0    (resid_rdata0),
    .resid_rdata1    (resid_rdata1),
    .raw_want        (raw_want),
    .raw_macro       (raw_macro),
    .raw_addr        (raw_addr),
    .raw_grant       (raw_grant),
    .stage_rdata0    (stage_rdata0),
    .stage_rdata1    (stage_rdata1),
    .out_count       (out_count),
    .front_busy      (packer_busy),
    .front_committed (packer_committed),
    .front_row       (packer_row),
    .front_tile      (packer_tile),
    .committed_count (packer_count),
    .loaded_count    (packer_loaded),
    .retry_ready     (packer_retry_ready),
    .raw_busy        (raw_busy),
    .raw_parity      (raw_parity),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_addr       (push_addr),
    .push_last       (push_last),
    .push_code       (push_code),
    .push_line       (push_line),
    .push_slot       (push_slot),
    .push_channel    (push_channel)
  );

  lane_output u_output (
    .clk          (lane_clk),
    .rst_n        (lane_rst_n),
    .push_valid   (push_valid),
    .push_data    (push_data),
    .push_addr    (push_addr),
    .push_last    (push_last),
    .push_code    (push_code),
    .push_line    (push_line),
    .push_slot    (push_slot),
    .push_channel (push_channel),
    .count        (out_count),
    .sec_valid    (sec_valid),
    .sec_ready    (sec_ready),
    .sec_data     (sec_data),
    .sec_addr     (sec_addr),
    .sec_last     (sec_last),
    .code_value   (code_value),
    .code_line    (code_line),
    .code_slot    (code_slot),
    .code_channel (code_channel)
  );

  lane_control #(
    .WIDTH (PREDICTOR_WIDTH)
  ) u_control (
    .clk                    (lane_clk),
    .rst_n                  (lane_rst_n),
    .in_ready               (in_ready),
    .stage_write            (stage_write),
    .stage_write_macro      (stage_write_macro),
    .stage_write_addr       (stage_write_addr),
    .beat_tile              (beat_tile),
    .beat_count             (beat_count),
    .staged_count           (staged_count),
    .allow                  (allow),
    .stage_read             (stage_read),
    .stage_read_macro       (stage_read_macro),
    .stage_read_addr        (stage_read_addr),
    .resid_write            (resid_write),
    .resid_write_macro      (resid_write_macro),
    .resid_write_addr       (resid_write_addr),
    .predictor_started      (predictor_started),
    .predictor_finishing    (predictor_finishing),
    .predictor_free         (predictor_free),
    .predictor_written      (predictor_written),
    .predictor_writing_last (predictor_writing_last),
    .predictor_write_tile   (predictor_write_tile),
    .predictor_start        (predictor_start),
    .resid_read             (resid_read),
    .resid_read_macro       (resid_read_macro),
    .resid_read_addr        (resid_read_addr),
    .raw_want               (raw_want),
    .raw_macro              (raw_macro),
    .raw_addr               (raw_addr),
    .packer_busy            (packer_busy),
    .packer_committed       (packer_committed),
    .packer_row             (packer_row),
    .packer_tile            (packer_tile),
    .packer_count           (packer_count),
    .packer_loaded          (packer_loaded),
    .packer_retry_ready     (packer_retry_ready),
    .raw_busy               (raw_busy),
    .raw_parity             (raw_parity),
    .push_valid             (push_valid),
    .push_last              (push_last),
    .packer_start           (packer_start),
    .raw_grant              (raw_grant),
    .out_count              (out_count),
    .bist_active            (bist_active),
    .busy                   (busy),
    .sram_ce                (sram_ce),
    .sram_we                (sram_we),
    .sram_addr              (sram_addr)
  );

  lane_bist u_bist (
    .clk            (lane_clk),
    .rst_n          (lane_rst_n),
    .bist_run       (bist_run),
    .bist_mask      (bist_mask),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .active         (bist_active),
    .select         (bist_select),
    .ce             (bist_ce),
    .we             (bist_we),
    .addr           (bist_addr),
    .wdata          (bist_wdata),
    .rdata          ({resid_rdata1, resid_rdata0, stage_rdata1, stage_rdata0})
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  sram_64x256 u_stage0 (
    .clk         (lane_clk),
    .bist_select (bist_select),
    .func_ce     (sram_ce[0]),
    .func_we     (sram_we[0]),
    .func_addr   (sram_addr[5:0]),
    .func_wdata  (stage_wdata),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  ({256{bist_wdata}}),
    .hold_off    (hold_off),
    .rdata       (stage_rdata0)
  );

  sram_64x256 u_stage1 (
    .clk         (lane_clk),
    .bist_select (bist_select),
    .func_ce     (sram_ce[1]),
    .func_we     (sram_we[1]),
    .func_addr   (sram_addr[11:6]),
    .func_wdata  (stage_wdata),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  ({256{bist_wdata}}),
    .hold_off    (hold_off),
    .rdata       (stage_rdata1)
  );

  sram_64x256 u_resid0 (
    .clk         (lane_clk),
    .bist_select (bist_select),
    .func_ce     (sram_ce[2]),
    .func_we     (sram_we[2]),
    .func_addr   (sram_addr[17:12]),
    .func_wdata  (residual),
    .bist_ce     (bist_ce[2]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  ({256{bist_wdata}}),
    .hold_off    (hold_off),
    .rdata       (resid_rdata0)
  );

  sram_64x256 u_resid1 (
    .clk         (lane_clk),
    .bist_select (bist_select),
    .func_ce     (sram_ce[3]),
    .func_we     (sram_we[3]),
    .func_addr   (sram_addr[23:18]),
    .func_wdata  (residual),
    .bist_ce     (bist_ce[3]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  ({256{bist_wdata}}),
    .hold_off    (hold_off),
    .rdata       (resid_rdata1)
  );

endmodule

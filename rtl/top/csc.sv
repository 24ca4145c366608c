// ============================================================================
// csc.sv : Marbach-CSC top level
// ============================================================================

module csc (
  // tile channels
  input  logic         tile0_valid,
  output logic         tile0_ready,
  input  logic [255:0] tile0_data,
  input  logic         tile0_cfg,
  input  logic [23:0]  tile0_index,
  input  logic         tile1_valid,
  output logic         tile1_ready,
  input  logic [255:0] tile1_data,
  input  logic         tile1_cfg,
  input  logic [23:0]  tile1_index,
  input  logic         tile2_valid,
  output logic         tile2_ready,
  input  logic [255:0] tile2_data,
  input  logic         tile2_cfg,
  input  logic [23:0]  tile2_index,
  input  logic         tile3_valid,
  output logic         tile3_ready,
  input  logic [255:0] tile3_data,
  input  logic         tile3_cfg,
  input  logic [23:0]  tile3_index,

  // write channels
  output logic         wr0_valid,
  input  logic         wr0_ready,
  output logic [255:0] wr0_data,
  output logic [34:0]  wr0_addr,
  output logic         wr1_valid,
  input  logic         wr1_ready,
  output logic [255:0] wr1_data,
  output logic [34:0]  wr1_addr,

  // metadata channel
  output logic         md_req_valid,
  input  logic         md_req_ready,
  output logic         md_req_write,
  output logic [35:0]  md_req_addr,
  output logic [127:0] md_req_data,
  input  logic         md_rsp_valid,
  output logic         md_rsp_ready,
  input  logic [127:0] md_rsp_data,

  // test, TAP, clock and reset
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n
);

  // ==========================================================================
  // Spine signals
  // ==========================================================================

  logic          core_rst_n;
  logic          port_rst_n;
  logic          cache_clk;

  logic [3:0]    lane_in_valid;
  logic [3:0]    lane_in_first;
  logic [1023:0] lane_in_data;
  logic [127:0]  lane_in_base;
  logic [143:0]  lane_in_line;
  logic [19:0]   lane_in_slot;
  logic [7:0]    lane_in_channel;
  logic [3:0]    lane_in_ready;
  logic [3:0]    lane_feed;
  logic [3:0]    lane_retire;
  logic [31:0]   tile_wait;

  logic [3:0]    lane_sec_valid;
  logic [3:0]    lane_sec_ready;
  logic [1023:0] lane_sec_data;
  logic [139:0]  lane_sec_addr;
  logic [3:0]    lane_sec_last;
  logic [15:0]   lane_code_value;
  logic [143:0]  lane_code_line;
  logic [19:0]   lane_code_slot;
  logic [7:0]    lane_code_channel;

  logic [3:0]    lane_busy;
  logic [3:0]    lane_clk_en;
  logic [3:0]    lane_bist_run;
  logic [15:0]   lane_bist_mask;
  logic [3:0]    lane_bist_done;
  logic [15:0]   lane_bist_fail;
  logic [95:0]   lane_bist_fail_addr;

  logic [1:0]    code_valid;
  logic [7:0]    code_value;
  logic [71:0]   code_line;
  logic [9:0]    code_slot;
  logic [3:0]    code_channel;
  logic          code_room;
  logic          code_pending;
  logic          merged_valid;
  logic [1:0]    merged_channel;
  logic [3:0]    flush_req;
  logic [3:0]    flush_ack;
  logic [3:0]    flush_pending;
  logic          init_start;
  logic          cache_ready;
  logic          cache_busy;

  logic          cache_bist_select;
  logic [2:0]    cache_bist_ce;
  logic          cache_bist_we;
  logic [7:0]    cache_bist_addr;
  logic [127:0]  cache_bist_wdata;
  logic [127:0]  cache_bist_rdata0;
  logic [127:0]  cache_bist_rdata1;
  logic [63:0]   cache_bist_rdata2;

  logic [18:0]   ctrl_mask;
  logic          ctrl_start;
  logic          done_tck;
  logic [18:0]   result_done;
  logic [18:0]   result_fail;
  logic [151:0]  result_addr;

  logic          steer_idle;
  logic          arbiter_idle;
  logic          bist_hold;
  logic          bist_active;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  csc_lane u_lane0 (
    .clk            (clk),
    .clk_en         (lane_clk_en[0]),
    .rst_n          (core_rst_n),
    .busy           (lane_busy[0]),
    .in_valid       (lane_in_valid[0]),
    .in_ready       (lane_in_ready[0]),
    .in_first       (lane_in_first[0]),
    .in_data        (lane_in_data[255:0]),
    .in_base        (lane_in_base[31:0]),
    .in_line        (lane_in_line[35:0]),
    .in_slot        (lane_in_slot[4:0]),
    .in_channel     (lane_in_channel[1:0]),
    .sec_valid      (lane_sec_valid[0]),
    .sec_ready      (lane_sec_ready[0]),
    .sec_data       (lane_sec_data[255:0]),
    .sec_addr       (lane_sec_addr[34:0]),
    .sec_last       (lane_sec_last[0]),
    .code_value     (lane_code_value[3:0]),
    .code_line      (lane_code_line[35:0]),
    .code_slot      (lane_code_slot[4:0]),
    .code_channel   (lane_code_channel[1:0]),
    .bist_run       (lane_bist_run[0]),
    .bist_mask      (lane_bist_mask[3:0]),
    .bist_done      (lane_bist_done[0]),
    .bist_fail      (lane_bist_fail[3:0]),
    .bist_fail_addr (lane_bist_fail_addr[23:0]),
    .scan_in        (scan_in[9:0]),
    .scan_out       (),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  csc_lane u_lane1 (
    .clk            (clk),
    .clk_en         (lane_clk_en[1]),
    .rst_n          (core_rst_n),
    .busy           (lane_busy[1]),
    .in_valid       (lane_in_valid[1]),
    .in_ready       (lane_in_ready[1]),
    .in_first       (lane_in_first[1]),
    .in_data        (lane_in_data[511:256]),
    .in_base        (lane_in_base[63:32]),
    .in_line        (lane_in_line[71:36]),
    .in_slot        (lane_in_slot[9:5]),
    .in_channel     (lane_in_channel[3:2]),
    .sec_valid      (lane_sec_valid[1]),
    .sec_ready      (lane_sec_ready[1]),
    .sec_data       (lane_sec_data[511:256]),
    .sec_addr       (lane_sec_addr[69:35]),
    .sec_last       (lane_sec_last[1]),
    .code_value     (lane_code_value[7:4]),
    .code_line      (lane_code_line[71:36]),
    .code_slot      (lane_code_slot[9:5]),
    .code_channel   (lane_code_channel[3:2]),
    .bist_run       (lane_bist_run[1]),
    .bist_mask      (lane_bist_mask[7:4]),
    .bist_done      (lane_bist_done[1]),
    .bist_fail      (lane_bist_fail[7:4]),
    .bist_fail_addr (lane_bist_fail_addr[47:24]),
    .scan_in        (scan_in[19:10]),
    .scan_out       (),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  csc_lane u_lane2 (
    .clk            (clk),
    .clk_en         (lane_clk_en[2]),
    .rst_n          (core_rst_n),
    .busy           (lane_busy[2]),
    .in_valid       (lane_in_valid[2]),
    .in_ready       (lane_in_ready[2]),
    .in_first       (lane_in_first[2]),
    .in_data        (lane_in_data[767:512]),
    .in_base        (lane_in_base[95:64]),
    .in_line        (lane_in_line[107:72]),
    .in_slot        (lane_in_slot[14:10]),
    .in_channel     (lane_in_channel[5:4]),
    .sec_valid      (lane_sec_valid[2]),
    .sec_ready      (lane_sec_ready[2]),
    .sec_data       (lane_sec_data[767:512]),
    .sec_addr       (lane_sec_addr[104:70]),
    .sec_last       (lane_sec_last[2]),
    .code_value     (lane_code_value[11:8]),
    .code_line      (lane_code_line[107:72]),
    .code_slot      (lane_code_slot[14:10]),
    .code_channel   (lane_code_channel[5:4]),
    .bist_run       (lane_bist_run[2]),
    .bist_mask      (lane_bist_mask[11:8]),
    .bist_done      (lane_bist_done[2]),
    .bist_fail      (lane_bist_fail[11:8]),
    .bist_fail_addr (lane_bist_fail_addr[71:48]),
    .scan_in        (scan_in[29:20]),
    .scan_out       (),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  csc_lane u_lane3 (
    .clk            (clk),
    .clk_en         (lane_clk_en[3]),
    .rst_n          (core_rst_n),
    .busy           (lane_busy[3]),
    .in_valid       (lane_in_valid[3]),
    .in_ready       (lane_in_ready[3]),
    .in_first       (lane_in_first[3]),
    .in_data        (lane_in_data[1023:768]),
    .in_base        (lane_in_base[127:96]),
    .in_line        (lane_in_line[143:108]),
    .in_slot        (lane_in_slot[19:15]),
    .in_channel     (lane_in_channel[7:6]),
    .sec_valid      (lane_sec_valid[3]),
    .sec_ready      (lane_sec_ready[3]),
    .sec_data       (lane_sec_data[1023:768]),
    .sec_addr       (lane_sec_addr[139:105]),
    .sec_last       (lane_sec_last[3]),
    .code_value     (lane_code_value[15:12]),
    .code_line      (lane_code_line[143:108]),
    .code_slot      (lane_code_slot[19:15]),
    .code_channel   (lane_code_channel[7:6]),
    .bist_run       (lane_bist_run[3]),
    .bist_mask      (lane_bist_mask[15:12]),
    .bist_done      (lane_bist_done[3]),
    .bist_fail      (lane_bist_fail[15:12]),
    .bist_fail_addr (lane_bist_fail_addr[95:72]),
    .scan_in        (scan_in[39:30]),
    .scan_out       (),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // ==========================================================================
  // Steering
  // ==========================================================================

  csc_steer u_steer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .tile0_valid     (tile0_valid),
    .tile0_ready     (tile0_ready),
    .tile0_data      (tile0_data),
    .tile0_cfg       (tile0_cfg),
    .tile0_index     (tile0_index),
    .tile1_valid     (tile1_valid),
    .tile1_ready     (tile1_ready),
    .tile1_data      (tile1_data),
    .tile1_cfg       (tile1_cfg),
    .tile1_index     (tile1_index),
    .tile2_valid     (tile2_valid),
    .tile2_ready     (tile2_ready),
    .tile2_data      (tile2_data),
    .tile2_cfg       (tile2_cfg),
    .tile2_index     (tile2_index),
    .tile3_valid     (tile3_valid),
    .tile3_ready     (tile3_ready),
    .tile3_data      (tile3_data),
    .tile3_cfg       (tile3_cfg),
    .tile3_index     (tile3_index),
    .lane_in_valid   (lane_in_valid),
    .lane_in_first   (lane_in_first),
    .lane_in_data    (lane_in_data),
    .lane_in_base    (lane_in_base),
    .lane_in_line    (lane_in_line),
    .lane_in_slot    (lane_in_slot),
    .lane_in_channel (lane_in_channel),
    .lane_in_ready   (lane_in_ready),
    .lane_feed       (lane_feed),
    .lane_retire     (lane_retire),
    .tile_wait       (tile_wait),
    .cache_ready     (cache_ready),
    .merged_valid    (merged_valid),
    .merged_channel  (merged_channel),
    .flush_req       (flush_req),
    .flush_ack       (flush_ack),
    .flush_pending   (flush_pending),
    .bist_hold       (bist_hold),
    .steer_idle      (steer_idle)
  );

  // ==========================================================================
  // Write arbiter
  // ==========================================================================

  csc_write_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .lane_sec_valid    (lane_sec_valid),
    .lane_sec_ready    (lane_sec_ready),
    .lane_sec_data     (lane_sec_data),
    .lane_sec_addr     (lane_sec_addr),
    .lane_sec_last     (lane_sec_last),
    .lane_code_value   (lane_code_value),
    .lane_code_line    (lane_code_line),
    .lane_code_slot    (lane_code_slot),
    .lane_code_channel (lane_code_channel),
    .wr0_valid         (wr0_valid),
    .wr0_ready         (wr0_ready),
    .wr0_data          (wr0_data),
    .wr0_addr          (wr0_addr),
    .wr1_valid         (wr1_valid),
    .wr1_ready         (wr1_ready),
    .wr1_data          (wr1_data),
    .wr1_addr          (wr1_addr),
    .code_room         (code_room),
    .code_valid        (code_valid),
    .code_value        (code_value),
    .code_line         (code_line),
    .code_slot         (code_slot),
    .code_channel      (code_channel),
    .tile_wait         (tile_wait),
    .lane_retire       (lane_retire),
    .code_pending      (code_pending),
    .arbiter_idle      (arbiter_idle)
  );

  // ==========================================================================
  // Metadata cache
  // ==========================================================================

  csc_md_cache u_cache (
    .clk            (cache_clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (port_rst_n),
    .code_valid     (code_valid),
    .code_value     (code_value),
    .code_line      (code_line),
    .code_slot      (code_slot),
    .code_channel   (code_channel),
    .code_room      (code_room),
    .merged_valid   (merged_valid),
    .merged_channel (merged_channel),
    .flush_req      (flush_req),
    .flush_ack      (flush_ack),
    .init_start     (init_start),
    .ready          (cache_ready),
    .busy           (cache_busy),
    .md_req_valid   (md_req_valid),
    .md_req_ready   (md_req_ready),
    .md_req_write   (md_req_write),
    .md_req_addr    (md_req_addr),
    .md_req_data    (md_req_data),
    .md_rsp_valid   (md_rsp_valid),
    .md_rsp_ready   (md_rsp_ready),
    .md_rsp_data    (md_rsp_data),
    .bist_select    (cache_bist_select),
    .bist_ce        (cache_bist_ce),
    .bist_we        (cache_bist_we),
    .bist_addr      (cache_bist_addr),
    .bist_wdata     (cache_bist_wdata),
    .bist_rdata0    (cache_bist_rdata0),
    .bist_rdata1    (cache_bist_rdata1),
    .bist_rdata2    (cache_bist_rdata2)
  );

  // ==========================================================================
  // TAP and BIST
  // ==========================================================================

  csc_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .ctrl_mask   (ctrl_mask),
    .ctrl_start  (ctrl_start),
    .done_tck    (done_tck),
    .result_done (result_done),
    .result_fail (result_fail),
    .result_addr (result_addr)
  );

  csc_bist u_bist (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .tck                 (tck),
    .ctrl_mask           (ctrl_mask),
    .ctrl_start          (ctrl_start),
    .done_tck            (done_tck),
    .result_done         (result_done),
    .result_fail         (result_fail),
    .result_addr         (result_addr),
    .steer_idle          (steer_idle),
    .arbiter_idle        (arbiter_idle),
    .lane_busy           (lane_busy),
    .cache_busy          (cache_busy),
    .cache_ready         (cache_ready),
    .bist_hold           (bist_hold),
    .bist_active         (bist_active),
    .lane_bist_run       (lane_bist_run),
    .lane_bist_mask      (lane_bist_mask),
    .lane_bist_done      (lane_bist_done),
    .lane_bist_fail      (lane_bist_fail),
    .lane_bist_fail_addr (lane_bist_fail_addr),
    .bist_select         (cache_bist_select),
    .bist_ce             (cache_bist_ce),
    .bist_we             (cache_bist_we),
    .bist_addr           (cache_bist_addr),
    .bist_wdata          (cache_bist_wdata),
    .bist_rdata0         (cache_bist_rdata0),
    .bist_rdata1         (cache_bist_rdata1),
    .bist_rdata2         (cache_bist_rdata2),
    .init_start          (init_start)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  csc_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .port_rst_n    (port_rst_n),
    .lane_feed     (lane_feed),
    .lane_busy     (lane_busy),
    .lane_bist_run (lane_bist_run),
    .lane_clk_en   (lane_clk_en),
    .code_pending  (code_pending),
    .cache_busy    (cache_busy),
    .flush_pending (|flush_pending),
    .bist_active   (bist_active),
    .cache_clk     (cache_clk)
  );

endmodule

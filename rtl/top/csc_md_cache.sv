// ============================================================================
// csc_md_cache.sv : 2-way metadata cache with four open lines
// ============================================================================

module csc_md_cache (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,

  input  logic [1:0]    code_valid,
  input  logic [7:0]    code_value,
  input  logic [71:0]   code_line,
  input  logic [9:0]    code_slot,
  input  logic [3:0]    code_channel,
  output logic          code_room,
  output logic          merged_valid,
  output logic [1:0]    merged_channel,

  input  logic [3:0]    flush_req,
  output logic [3:0]    flush_ack,
  input  logic          init_start,
  output logic          ready,
  output logic          busy,

  output logic          md_req_valid,
  input  logic          md_req_ready,
  output logic          md_req_write,
  output logic [35:0]   md_req_addr,
  output logic [127:0]  md_req_data,
  input  logic          md_rsp_valid,
  output logic          md_rsp_ready,
  input  logic [127:0]  md_rsp_data,

  input  logic          bist_select,
  input  logic [2:0]    bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [127:0]  bist_wdata,
  output logic [127:0]  bist_rdata0,
  output logic [127:0]  bist_rdata1,
  output logic [63:0]   bist_rdata2
);

  localparam int QUEUE_DEPTH = 24;
  localparam int QUEUE_ROOM  = 8;
  localparam int OPENS       = 4;

  typedef enum logic [3:0] {
    OP_IDLE,
    OP_OLD_WAIT,
    OP_LOOK1,
    OP_LOOK2,
    OP_DECIDE,
    OP_HIT,
    OP_VICTIM,
    OP_WRITE_BACK,
    OP_FILL
  } op_state_t;

  typedef enum logic [2:0] {
    FL_IDLE,
    FL_DRAIN,
    FL_CLOSE,
    FL_WALK,
    FL_WRITE_BACK,
    FL_DONE
  } flush_state_t;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // code queue, entry 0 at the head
  logic [4:0]   queue_count;
  logic [3:0]   queue_value   [QUEUE_DEPTH];
  logic [35:0]  queue_line    [QUEUE_DEPTH];
  logic [4:0]   queue_slot    [QUEUE_DEPTH];
  logic [1:0]   queue_channel [QUEUE_DEPTH];

  // head match against the open lines, computed a cycle ahead
  logic         match_valid;
  logic [3:0]   match;

  // open lines
  logic [3:0]   open_valid;
  logic [3:0]   open_pending;
  logic [3:0]   open_closing;
  logic [1:0]   open_rank    [OPENS];
  logic [1:0]   open_channel [OPENS];
  logic [OPENS-1:0] open_owned;
  logic [35:0]  open_line    [OPENS];
  logic [3:0]   open_way;
  logic [127:0] open_data    [OPENS];
  logic [31:0]  open_mask    [OPENS];

  // line change
  op_state_t    op_state;
  logic [1:0]   op_open;
  logic [35:0]  op_line;
  logic [1:0]   op_victim;
  logic [35:0]  victim_line;
  logic         victim_way;
  logic [1:0]   vic_valid;
  logic [1:0]   vic_slot     [2];

  // fills in request order
  logic [2:0]   fill_count;
  logic [1:0]   fill_slot    [OPENS];
  logic [2:0]   outstanding;
  logic         rsp_valid;
  logic [127:0] rsp_data;

  // flush walk
  flush_state_t flush_state;
  logic [8:0]   walk_set;
  logic [2:0]   walk_stage_valid;
  logic [7:0]   walk_stage_set [3];
  logic [1:0]   walk_dirty;
  logic [35:0]  walk_line    [2];
  logic [1:0]   walk_wait;

  // initialisation
  logic         init_active;
  logic         init_pending;
  logic [7:0]   init_set;

  // SRAM collar inputs
  logic [1:0]   data_ce;
  logic         data_we;
  logic [7:0]   data_addr;
  logic [127:0] data_wdata;
  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [63:0]  tag_wdata;

  logic [127:0] data_rdata   [2];
  logic [63:0]  tag_rdata;

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------

  sram_256x128 u_data0 (
    .clk         (clk),
    .bist_select (bist_select),
    .func_ce     (data_ce[0]),
    .func_we     (data_we),
    .func_addr   (data_addr),
    .func_wdata  (data_wdata),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (data_rdata[0])
  );

  sram_256x128 u_data1 (
    .clk         (clk),
    .bist_select (bist_select),
    .func_ce     (data_ce[1]),
    .func_we     (data_we),
    .func_addr   (data_addr),
    .func_wdata  (data_wdata),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .rdata       (data_rdata[1])
  );

  sram_256x64 u_tag (
    .clk         (clk),
    .bist_select (bist_select),
    .func_ce     (tag_ce),
    .func_we     (tag_we),
    .func_addr   (tag_addr),
    .func_wdata  (tag_wdata),
    .bist_ce     (bist_ce[2]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata[63:0]),
    .rdata       (tag_rdata)
  );

  assign bist_rdata0 = data_rdata[0];
  assign bist_rdata1 = data_rdata[1];
  assign bist_rdata2 = tag_rdata;

  // --------------------------------------------------------------------------
  // Blocking conditions
  // --------------------------------------------------------------------------

  logic [3:0]   flush_pending;
  logic         block;

  // The request is masked in the cycle of its acknowledgement, because it
  // falls only in the next one.
  assign flush_pending = flush_req & ~flush_ack;
  assign block         = (flush_state != FL_IDLE) | (|flush_pending) | init_active | init_pending;

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic         merge;
  logic [3:0]   merge_open;
  logic [31:0]  merge_slot;

  assign merge      = match_valid & (|match) & ~block;
  assign merge_open = match & {4{merge}};

  always_comb begin
    merge_slot = '0;
    merge_slot[queue_slot[0]] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Fill and hit data
  // --------------------------------------------------------------------------

  logic [3:0]   fill_apply;
  logic [3:0]   hit_apply;
  logic [127:0] hit_data;

  always_comb begin
    fill_apply = '0;
    hit_apply  = '0;
    fill_apply[fill_slot[0]] = rsp_valid;
    hit_apply[op_open]       = op_state == OP_HIT;
  end

  assign hit_data = data_rdata[open_way[op_open]];

  // --------------------------------------------------------------------------
  // Line change control
  // --------------------------------------------------------------------------

  logic         head_miss;
  logic         op_start;
  logic [1:0]   free_slot;
  logic [1:0]   lru_slot;
  logic [1:0]   choice;
  logic         alloc;
  logic [1:0]   alloc_slot;
  logic [7:0]   op_set;
  logic [7:0]   head_set;
  logic [27:0]  op_tag;
  logic [1:0]   tag_hit;
  logic         hit;
  logic         hit_way;
  logic         lru_way;
  logic [63:0]  decide_word;
  logic         victim_open;
  logic         victim_dirty;
  logic [27:0]  victim_tag;
  logic         victim_free;
  logic [1:0]   vic_next_valid;
  logic [1:0]   vic_next_slot [2];

  assign head_miss = match_valid & ~(|match);
  assign op_start  = (op_state == OP_IDLE) & head_miss & ~block;
  assign head_set  = queue_line[0][7:0] ^ queue_line[0][15:8];
  assign op_set    = op_line[7:0] ^ op_line[15:8];
  assign op_tag    = op_line[35:8];

  // Slot for the new line: a free one, else the line that the code's own
  // channel used last, else the least recently used. A channel that moves on
  // to its next line then gives up the line it has just left, and never the
  // young line of another channel, whose fill may still be outstanding.
  logic [1:0]   own_slot;
  logic         own_found;

  always_comb begin
    free_slot = 2'd0;
    lru_slot  = 2'd0;
    own_slot  = 2'd0;
    own_found = 1'b0;
    for (int j = OPENS - 1; j >= 0; j--) begin
      if (!open_valid[j]) begin
        free_slot = 2'(j);
      end
      if (open_rank[j] == 2'd3) begin
        lru_slot = 2'(j);
      end
    end
    for (int j = OPENS - 1; j >= 0; j--) begin
      if (open_owned[j] && (open_channel[j] == queue_channel[0])) begin
        own_slot  = 2'(j);
        own_found = 1'b1;
      end
    end
  end

  assign choice = !(&open_valid) ? free_slot : (own_found ? own_slot : lru_slot);

  // An open line that waits for its fill or hit data is closed only once the
  // data is in.
  assign alloc      = (op_start & ~(open_valid[choice] & open_pending[choice])) |
                      ((op_state == OP_OLD_WAIT) & ~open_pending[op_open]);
  assign alloc_slot = (op_state == OP_IDLE) ? choice : op_open;

  // tag lookup
  assign tag_hit[0] = tag_rdata[28] & (tag_rdata[27:0]  == op_tag);
  assign tag_hit[1] = tag_rdata[58] & (tag_rdata[57:30] == op_tag);
  assign hit        = |tag_hit;
  assign hit_way    = tag_hit[1];
  assign lru_way    = tag_rdata[60];

  assign victim_open  = vic_valid[lru_way];
  assign victim_dirty = lru_way ? (tag_rdata[58] & tag_rdata[59]) : (tag_rdata[28] & tag_rdata[29]);
  assign victim_tag   = lru_way ? tag_rdata[57:30] : tag_rdata[27:0];
  assign victim_free  = (op_state == OP_VICTIM) & ~open_pending[op_victim] & ~md_req_valid;

  // Every open line is dirty, so the lookup marks its way dirty at once and
  // a close only writes the data SRAM.
  always_comb begin
    decide_word = tag_rdata;
    decide_word[63:61] = 3'd0;
    if (hit) begin
      if (hit_way) begin
        decide_word[59] = 1'b1;
      end else begin
        decide_word[29] = 1'b1;
      end
      decide_word[60] = ~hit_way;
    end else begin
      if (lru_way) begin
        decide_word[59:30] = {1'b1, 1'b1, op_tag};
      end else begin
        decide_word[29:0]  = {1'b1, 1'b1, op_tag};
      end
      decide_word[60] = ~lru_way;
    end
  end

  // open lines in the two ways of the new line's set
  always_comb begin
    vic_next_valid = '0;
    vic_next_slot[0] = 2'd0;
    vic_next_slot[1] = 2'd0;
    for (int j = 0; j < OPENS; j++) begin
      if (open_valid[j] && (2'(j) != op_open) &&
          ((open_line[j][7:0] ^ open_line[j][15:8]) == op_set)) begin
        vic_next_valid[open_way[j]] = 1'b1;
        vic_next_slot[open_way[j]]  = 2'(j);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush control
  // --------------------------------------------------------------------------

  logic         flush_close;
  logic [1:0]   close_slot;
  logic         walk_result;
  logic [7:0]   walk_result_set;
  logic [1:0]   walk_found;
  logic         walk_hit_dirty;
  logic [63:0]  walk_word;
  logic         walk_issue;
  logic         flush_drained;
  logic         init_begin;

  always_comb begin
    close_slot = 2'd0;
    for (int j = OPENS - 1; j >= 0; j--) begin
      if (open_valid[j]) begin
        close_slot = 2'(j);
      end
    end
  end

  assign flush_close     = (flush_state == FL_CLOSE) & (|open_valid);
  assign flush_drained   = (op_state == OP_IDLE) & ~(|(open_valid & open_pending)) & ~rsp_valid;
  assign walk_result     = (flush_state == FL_WALK) & walk_stage_valid[2];
  assign walk_result_set = walk_stage_set[2];
  assign walk_found[0]   = tag_rdata[28] & tag_rdata[29];
  assign walk_found[1]   = tag_rdata[58] & tag_rdata[59];
  assign walk_hit_dirty  = walk_result & (|walk_found);
  assign walk_issue      = (flush_state == FL_WALK) & ~walk_hit_dirty & ~walk_set[8];

  always_comb begin
    walk_word = tag_rdata;
    walk_word[29] = 1'b0;
    walk_word[59] = 1'b0;
  end

  assign init_begin = init_pending & ~init_active & (op_state == OP_IDLE) & (flush_state == FL_IDLE) &
                      ~md_req_valid & ~rsp_valid & (fill_count == 3'd0) & ~(|(open_valid & open_pending));

  logic         table_change;

  assign table_change = alloc | ((op_state == OP_DECIDE) & ~hit & victim_open) |
                        victim_free | flush_close | init_begin;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic         req_victim;
  logic         req_write_back;
  logic         req_fill;
  logic         req_walk0;
  logic         req_walk1;
  logic         req_load;
  logic         fill_accept;
  logic         rsp_accept;

  assign req_victim     = victim_free;
  assign req_write_back = (op_state == OP_WRITE_BACK) & ~md_req_valid;
  assign req_fill       = (op_state == OP_FILL) & ~md_req_valid;
  assign req_walk0      = (flush_state == FL_WRITE_BACK) & (walk_wait == 2'd3) & walk_dirty[0] & ~md_req_valid;
  assign req_walk1      = (flush_state == FL_WRITE_BACK) & (walk_wait == 2'd3) & ~walk_dirty[0] &
                          walk_dirty[1] & ~md_req_valid;
  assign req_load       = req_victim | req_write_back | req_fill | req_walk0 | req_walk1;

  assign fill_accept = md_req_valid & md_req_ready & ~md_req_write;
  assign rsp_accept  = md_rsp_valid & md_rsp_ready;

  // --------------------------------------------------------------------------
  // Code queue
  // --------------------------------------------------------------------------

  logic [4:0]   queue_kept;
  logic [1:0]   push_count;
  logic [3:0]   push_value   [2];
  logic [35:0]  push_line    [2];
  logic [4:0]   push_slot    [2];
  logic [1:0]   push_channel [2];
  logic [4:0]   queue_next_count;

  assign queue_kept       = queue_count - {4'd0, merge};
  assign push_count       = {1'b0, code_valid[0]} + {1'b0, code_valid[1]};
  assign queue_next_count = queue_kept + {3'd0, push_count};

  // entry 0 is older, and a lone entry 1 goes first
  always_comb begin
    push_value[0]   = code_valid[0] ? code_value[3:0]   : code_value[7:4];
    push_line[0]    = code_valid[0] ? code_line[35:0]   : code_line[71:36];
    push_slot[0]    = code_valid[0] ? code_slot[4:0]    : code_slot[9:5];
    push_channel[0] = code_valid[0] ? code_channel[1:0] : code_channel[3:2];
    push_value[1]   = code_value[7:4];
    push_line[1]    = code_line[71:36];
    push_slot[1]    = code_slot[9:5];
    push_channel[1] = code_channel[3:2];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (5'(i) < queue_kept) begin
        if (merge && (i < QUEUE_DEPTH - 1)) begin
          queue_value[i]   <= queue_value[(i + 1) % QUEUE_DEPTH];
          queue_line[i]    <= queue_line[(i + 1) % QUEUE_DEPTH];
          queue_slot[i]    <= queue_slot[(i + 1) % QUEUE_DEPTH];
          queue_channel[i] <= queue_channel[(i + 1) % QUEUE_DEPTH];
        end
      end else if (5'(i) == queue_kept) begin
        queue_value[i]   <= push_value[0];
        queue_line[i]    <= push_line[0];
        queue_slot[i]    <= push_slot[0];
        queue_channel[i] <= push_channel[0];
      end else if (5'(i) == queue_kept + 5'd1) begin
        queue_value[i]   <= push_value[1];
        queue_line[i]    <= push_line[1];
        queue_slot[i]    <= push_slot[1];
        queue_channel[i] <= push_channel[1];
      end
    end
  end

  // head match for the next cycle, from the open lines of this one
  logic [3:0]   match_now  [2];

  always_comb begin
    for (int j = 0; j < OPENS; j++) begin
      match_now[0][j] = open_valid[j] & ~open_closing[j] & (open_line[j] == queue_line[0]);
      match_now[1][j] = open_valid[j] & ~open_closing[j] & (open_line[j] == queue_line[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 5'd0;
      match_valid <= 1'b0;
    end else begin
      queue_count <= queue_next_count;
      match_valid <= ~table_change & (merge ? (queue_count >= 5'd2) : (queue_count >= 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    match <= merge ? match_now[1] : match_now[0];
  end

  // --------------------------------------------------------------------------
  // Open lines
  // --------------------------------------------------------------------------

  logic [1:0]   touch_slot;
  logic         touch;

  assign touch      = merge | alloc;
  assign touch_slot = alloc ? alloc_slot : {match[3] | match[2], match[3] | match[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid   <= '0;
      open_pending <= '0;
      open_closing <= '0;
      for (int j = 0; j < OPENS; j++) begin
        open_rank[j] <= 2'(j);
      end
    end else begin
      for (int j = 0; j < OPENS; j++) begin
        if (fill_apply[j] || hit_apply[j]) begin
          open_pending[j] <= 1'b0;
        end
        if (alloc && (alloc_slot == 2'(j))) begin
          open_valid[j]   <= 1'b1;
          open_pending[j] <= 1'b1;
          open_closing[j] <= 1'b0;
        end
        if ((op_state == OP_DECIDE) && !hit && victim_open && (vic_slot[lru_way] == 2'(j))) begin
          open_closing[j] <= 1'b1;
        end
        if ((victim_free && (op_victim == 2'(j))) || (flush_close && (close_slot == 2'(j))) || init_begin) begin
          open_valid[j]   <= 1'b0;
          open_pending[j] <= 1'b0;
          open_closing[j] <= 1'b0;
        end
        if (touch) begin
          if (touch_slot == 2'(j)) begin
            open_rank[j] <= 2'd0;
          end else if (open_rank[j] < open_rank[touch_slot]) begin
            open_rank[j] <= open_rank[j] + 2'd1;
          end
        end
      end
    end
  end

  // Each channel owns at most the open line it used last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_owned <= '0;
    end else if (init_begin) begin
      open_owned <= '0;
    end else if (touch) begin
      for (int j = 0; j < OPENS; j++) begin
        if (touch_slot == 2'(j)) begin
          open_owned[j] <= 1'b1;
        end else if (open_channel[j] == queue_channel[0]) begin
          open_owned[j] <= 1'b0;
        end
      end
    end
  end

  // data under the written mask
  always_ff @(posedge clk) begin
    for (int j = 0; j < OPENS; j++) begin
      for (int k = 0; k < 32; k++) begin
        if (merge_open[j] && merge_slot[k]) begin
          open_data[j][4*k +: 4] <= queue_value[0];
        end else if (fill_apply[j] && !open_mask[j][k]) begin
          open_data[j][4*k +: 4] <= rsp_data[4*k +: 4];
        end else if (hit_apply[j] && !open_mask[j][k]) begin
          open_data[j][4*k +: 4] <= hit_data[4*k +: 4];
        end
      end
      if (alloc && (alloc_slot == 2'(j))) begin
        open_mask[j] <= '0;
        open_line[j] <= queue_line[0];
      end else if (merge_open[j]) begin
        open_mask[j] <= open_mask[j] | merge_slot;
      end
      if ((alloc && (alloc_slot == 2'(j))) || merge_open[j]) begin
        open_channel[j] <= queue_channel[0];
      end
      if ((op_state == OP_DECIDE) && (op_open == 2'(j))) begin
        open_way[j] <= hit ? hit_way : lru_way;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Line change state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_state <= OP_IDLE;
    end else begin
      case (op_state)
        OP_IDLE: begin
          if (alloc) begin
            op_state <= OP_LOOK1;
          end else if (op_start) begin
            op_state <= OP_OLD_WAIT;
          end
        end
        OP_OLD_WAIT: begin
          if (alloc) begin
            op_state <= OP_LOOK1;
          end
        end
        OP_LOOK1: begin
          op_state <= OP_LOOK2;
        end
        OP_LOOK2: begin
          op_state <= OP_DECIDE;
        end
        OP_DECIDE: begin
          if (hit) begin
            op_state <= OP_HIT;
          end else if (victim_open) begin
            op_state <= OP_VICTIM;
          end else if (victim_dirty) begin
            op_state <= OP_WRITE_BACK;
          end else begin
            op_state <= OP_FILL;
          end
        end
        OP_HIT: begin
          op_state <= OP_IDLE;
        end
        OP_VICTIM: begin
          if (victim_free) begin
            op_state <= OP_FILL;
          end
        end
        OP_WRITE_BACK: begin
          if (req_write_back) begin
            op_state <= OP_FILL;
          end
        end
        OP_FILL: begin
          if (req_fill) begin
            op_state <= OP_IDLE;
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_start) begin
      op_open <= choice;
    end
    if (alloc) begin
      op_line <= queue_line[0];
    end
    if (op_state == OP_LOOK2) begin
      vic_valid <= vic_next_valid;
      vic_slot  <= vic_next_slot;
    end
    if (op_state == OP_DECIDE) begin
      op_victim   <= vic_slot[lru_way];
      victim_way  <= lru_way;
      victim_line <= {victim_tag, op_set ^ victim_tag[7:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Fills
  // --------------------------------------------------------------------------

  logic [2:0]   fill_kept;

  assign fill_kept = fill_count - {2'd0, rsp_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count  <= 3'd0;
      outstanding <= 3'd0;
      rsp_valid   <= 1'b0;
    end else begin
      fill_count <= fill_kept + {2'd0, req_fill};
      rsp_valid  <= rsp_accept;
      if (fill_accept && !rsp_accept) begin
        outstanding <= outstanding + 3'd1;
      end else if (rsp_accept && !fill_accept) begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  // shallow behind md_req_ready and md_rsp_valid
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      md_rsp_ready <= 1'b0;
    end else if (fill_accept) begin
      md_rsp_ready <= ~rsp_accept | (outstanding != 3'd0);
    end else begin
      md_rsp_ready <= rsp_accept ? (outstanding > 3'd1) : (outstanding != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= md_rsp_data;
    for (int i = 0; i < OPENS; i++) begin
      if (rsp_valid && (i < OPENS - 1)) begin
        fill_slot[i] <= fill_slot[(i + 1) % OPENS];
      end
    end
    if (req_fill) begin
      fill_slot[fill_kept[1:0]] <= op_open;
    end
  end

  // --------------------------------------------------------------------------
  // md_req
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      md_req_valid <= 1'b0;
    end else if (md_req_valid) begin
      md_req_valid <= ~md_req_ready;
    end else begin
      md_req_valid <= req_load;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      md_req_write <= ~req_fill;
    end
    if (req_victim) begin
      md_req_addr <= open_line[op_victim];
      md_req_data <= open_data[op_victim];
    end else if (req_write_back) begin
      md_req_addr <= victim_line;
      md_req_data <= data_rdata[victim_way];
    end else if (req_fill) begin
      md_req_addr <= op_line;
      md_req_data <= '0;
    end else if (req_walk0) begin
      md_req_addr <= walk_line[0];
      md_req_data <= data_rdata[0];
    end else if (req_walk1) begin
      md_req_addr <= walk_line[1];
      md_req_data <= data_rdata[1];
    end
  end

  // --------------------------------------------------------------------------
  // Flush state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state      <= FL_IDLE;
      flush_ack        <= '0;
      walk_stage_valid <= '0;
    end else begin
      flush_ack <= '0;
      case (flush_state)
        FL_IDLE: begin
          if ((|flush_pending) && !init_active && !init_pending) begin
            flush_state <= FL_DRAIN;
          end
        end
        FL_DRAIN: begin
          if (flush_drained) begin
            flush_state <= FL_CLOSE;
          end
        end
        FL_CLOSE: begin
          if (!flush_close) begin
            flush_state <= FL_WALK;
          end
        end
        FL_WALK: begin
          if (walk_hit_dirty) begin
            flush_state <= FL_WRITE_BACK;
          end else if (walk_result && (walk_result_set == 8'd255)) begin
            flush_state <= FL_DONE;
          end
        end
        FL_WRITE_BACK: begin
          if ((walk_wait == 2'd3) && (walk_dirty == 2'd0)) begin
            flush_state <= walk_set[8] ? FL_DONE : FL_WALK;
          end
        end
        FL_DONE: begin
          if (!md_req_valid) begin
            flush_ack   <= flush_pending;
            flush_state <= FL_IDLE;
          end
        end
        default: begin
          flush_state <= FL_IDLE;
        end
      endcase
      if (walk_hit_dirty) begin
        walk_stage_valid <= '0;
      end else begin
        walk_stage_valid <= {walk_stage_valid[1:0], walk_issue};
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_stage_set[0] <= walk_set[7:0];
    walk_stage_set[1] <= walk_stage_set[0];
    walk_stage_set[2] <= walk_stage_set[1];
    if ((flush_state == FL_CLOSE) && !flush_close) begin
      walk_set <= 9'd0;
    end else if (walk_hit_dirty) begin
      walk_set <= {1'b0, walk_result_set} + 9'd1;
    end else if (walk_issue) begin
      walk_set <= walk_set + 9'd1;
    end
    if (walk_hit_dirty) begin
      walk_dirty   <= walk_found;
      walk_line[0] <= {tag_rdata[27:0], walk_result_set ^ tag_rdata[7:0]};
      walk_line[1] <= {tag_rdata[57:30], walk_result_set ^ tag_rdata[37:30]};
      walk_wait    <= 2'd1;
    end else if (flush_state == FL_WRITE_BACK) begin
      if (walk_wait != 2'd3) begin
        walk_wait <= walk_wait + 2'd1;
      end else if (req_walk0) begin
        walk_dirty[0] <= 1'b0;
      end else if (req_walk1) begin
        walk_dirty[1] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Initialisation
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active  <= 1'b1;
      init_pending <= 1'b0;
      init_set     <= 8'd0;
    end else begin
      if (init_start && !init_active) begin
        init_pending <= 1'b1;
      end
      if (init_begin) begin
        init_active  <= 1'b1;
        init_pending <= 1'b0;
        init_set     <= 8'd0;
      end else if (init_active) begin
        init_set <= init_set + 8'd1;
        if (init_set == 8'd255) begin
          init_active <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM accesses
  // --------------------------------------------------------------------------

  logic         close_write;
  logic [1:0]   close_from;

  assign close_write = (alloc & open_valid[alloc_slot]) | flush_close;
  assign close_from  = flush_close ? close_slot : alloc_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ce <= '0;
      tag_ce  <= 1'b0;
    end else begin
      data_ce[0] <= (close_write & ~open_way[close_from]) | (op_state == OP_LOOK1) |
                    (walk_hit_dirty & walk_found[0]);
      data_ce[1] <= (close_write & open_way[close_from]) | (op_state == OP_LOOK1) |
                    (walk_hit_dirty & walk_found[1]);
      tag_ce     <= alloc | (op_state == OP_DECIDE) | walk_hit_dirty | walk_issue | init_active;
    end
  end

  always_ff @(posedge clk) begin
    if (close_write) begin
      data_we    <= 1'b1;
      data_addr  <= open_line[close_from][7:0] ^ open_line[close_from][15:8];
      data_wdata <= open_data[close_from];
    end else if (op_state == OP_LOOK1) begin
      data_we    <= 1'b0;
      data_addr  <= op_set;
    end else if (walk_hit_dirty) begin
      data_we    <= 1'b0;
      data_addr  <= walk_result_set;
    end
    if (init_active) begin
      tag_we    <= 1'b1;
      tag_addr  <= init_set;
      tag_wdata <= '0;
    end else if (alloc) begin
      tag_we    <= 1'b0;
      tag_addr  <= head_set;
    end else if (op_state == OP_DECIDE) begin
      tag_we    <= 1'b1;
      tag_addr  <= op_set;
      tag_wdata <= decide_word;
    end else if (walk_hit_dirty) begin
      tag_we    <= 1'b1;
      tag_addr  <= walk_result_set;
      tag_wdata <= walk_word;
    end else if (walk_issue) begin
      tag_we    <= 1'b0;
      tag_addr  <= walk_set[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_room    <= 1'b0;
      merged_valid <= 1'b0;
      ready        <= 1'b0;
      busy         <= 1'b1;
    end else begin
      code_room    <= queue_next_count <= 5'(QUEUE_DEPTH - QUEUE_ROOM);
      merged_valid <= merge;
      ready        <= ~init_active & ~init_pending & ~init_start;
      busy         <= (queue_count != 5'd0) | (|code_valid) | (op_state != OP_IDLE) | (fill_count != 3'd0) |
                      md_req_valid | rsp_valid | (flush_state != FL_IDLE) | (|flush_req) |
                      init_active | init_pending | init_start | (|data_ce) | tag_ce;
    end
  end

  always_ff @(posedge clk) begin
    merged_channel <= queue_channel[0];
  end

endmodule

-- ============================================================================
-- cache_pipeline.m : cycle model of the metadata cache pipeline
-- ============================================================================

-- Sizes
-- The three lines share set 0 and set 1 holds none, so the flush walk meets
-- a clean set behind a dirty one. A line stands for its own tag. Codes write
-- 1 to VALUES, memory starts at 0 and the data SRAMs at GARBAGE. A run ends
-- after CODES codes.

const
  LINES      : 3;
  SETS       : 2;
  WAYS       : 2;
  OPENS      : 2;
  SLOTS      : 2;
  VALUES     : 1;
  GARBAGE    : VALUES + 1;
  QUEUE      : 2;
  PUSHES     : 1;
  RSP_DEPTH  : 2;
  CODES      : 5;
  DRAIN      : 64;

type
  line_t  : scalarset(LINES);
  set_t   : 0..SETS-1;
  way_t   : 0..WAYS-1;
  open_t  : 0..OPENS-1;
  slot_t  : 0..SLOTS-1;
  value_t : 0..GARBAGE;
  data_t  : array [slot_t] of value_t;
  mask_t  : array [slot_t] of boolean;

  entry_r : record
    valid : boolean;
    dirty : boolean;
    tag   : line_t;
  end;

  word_r : record
    entry : array [way_t] of entry_r;
    lru   : way_t;
  end;

  code_r : record
    line  : line_t;
    slot  : slot_t;
    value : value_t;
  end;

  open_r : record
    valid   : boolean;
    line    : line_t;
    way     : way_t;
    data    : data_t;
    mask    : mask_t;
    pending : boolean;
    closing : boolean;
  end;

  stage_r : record
    valid : boolean;
    set   : set_t;
  end;

  op_t    : enum { IDLE, OLD_WAIT, LOOK1, LOOK2, DECIDE, HIT_APPLY,
                   VIC_WAIT, WB_SEND, FILL };
  flush_t : enum { F_IDLE, F_DRAIN, F_CLOSE, F_WALK, F_WB, F_DONE };

  -- every register of the cache and its SRAMs
  cache_r : record
    -- code queue and head match
    count       : 0..QUEUE;
    queue       : array [0..QUEUE-1] of code_r;
    match_valid : boolean;
    match       : array [open_t] of boolean;

    -- open lines
    opens : array [open_t] of open_r;
    rank  : array [open_t] of open_t;

    -- line change
    op          : op_t;
    op_open     : open_t;
    op_line     : line_t;
    op_victim   : open_t;
    victim_line : line_t;
    victim_way  : way_t;
    vic_valid   : array [way_t] of boolean;
    vic_slot    : array [way_t] of open_t;

    -- md_req, fills and md_rsp
    req_valid   : boolean;
    req_write   : boolean;
    req_line    : line_t;
    req_data    : data_t;
    fill_count  : 0..OPENS;
    fills       : array [0..OPENS-1] of open_t;
    outstanding : 0..OPENS;
    rsp_ready   : boolean;
    rsp_valid   : boolean;
    rsp_data    : data_t;

    -- flush
    flush      : flush_t;
    flush_ack  : boolean;
    walk_set   : 0..SETS;
    walk_stage : array [0..2] of stage_r;
    walk_dirty : array [way_t] of boolean;
    walk_line  : array [way_t] of line_t;
    walk_wait  : 0..3;

    -- initialisation
    init_active  : boolean;
    init_pending : boolean;
    init_set     : set_t;

    -- data SRAMs: collar registers, macro, read data
    data_ce    : array [way_t] of boolean;
    data_we    : boolean;
    data_addr  : set_t;
    data_wdata : data_t;
    data_mem   : array [way_t] of array [set_t] of data_t;
    data_out   : array [way_t] of data_t;
    data_read  : array [way_t] of boolean;
    data_rdata : array [way_t] of data_t;

    -- tag SRAM
    tag_ce    : boolean;
    tag_we    : boolean;
    tag_addr  : set_t;
    tag_wdata : word_r;
    tag_mem   : array [set_t] of word_r;
    tag_out   : word_r;
    tag_read  : boolean;
    tag_rdata : word_r;
  end;

  response_r : record
    line : line_t;
    data : data_t;
  end;

var
  c         : cache_r;
  reference : array [line_t] of data_t;
  memory    : array [line_t] of data_t;
  rsp_count : 0..RSP_DEPTH;
  rsp_queue : array [0..RSP_DEPTH-1] of response_r;
  rsp_line  : line_t;
  accepted  : 0..OPENS+1;
  flush_req : boolean;
  init_seen : boolean;
  codes     : 0..CODES;
  drain     : boolean;
  drained   : 0..DRAIN;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of (l : line_t) : set_t;
begin
  return 0;
end;

function other (w : way_t) : way_t;
begin
  return 1 - w;
end;

-- tag word as the macro will hold it once the write in its collar is done
function tag_word (x : cache_r; s : set_t) : word_r;
begin
  if x.tag_ce & x.tag_we & x.tag_addr = s then
    return x.tag_wdata;
  end;
  return x.tag_mem[s];
end;

function entry_valid (x : cache_r; s : set_t; w : way_t) : boolean;
var t : word_r;
begin
  t := tag_word(x, s);
  return t.entry[w].valid;
end;

function entry_dirty (x : cache_r; s : set_t; w : way_t) : boolean;
var t : word_r;
begin
  t := tag_word(x, s);
  return t.entry[w].valid & t.entry[w].dirty;
end;

function entry_holds (x : cache_r; s : set_t; w : way_t; l : line_t) : boolean;
var t : word_r;
begin
  t := tag_word(x, s);
  return t.entry[w].valid & t.entry[w].tag = l;
end;

function word_clear (x : cache_r; s : set_t) : boolean;
var t : word_r;
begin
  t := tag_word(x, s);
  return t.lru = 0 & forall w : way_t do !t.entry[w].valid & !t.entry[w].dirty end;
end;

function way_data (x : cache_r; w : way_t; s : set_t) : data_t;
begin
  if x.data_ce[w] & x.data_we & x.data_addr = s then
    return x.data_wdata;
  end;
  return x.data_mem[w][s];
end;

function memory_view (x : cache_r; l : line_t) : data_t;
begin
  if x.req_valid & x.req_write & x.req_line = l then
    return x.req_data;
  end;
  return memory[l];
end;

-- line content as the cache and memory hold it while nothing is in flight
function view (x : cache_r; l : line_t) : data_t;
var t : word_r;
begin
  for o : open_t do
    if x.opens[o].valid & x.opens[o].line = l then
      return x.opens[o].data;
    end;
  end;
  t := tag_word(x, set_of(l));
  for w : way_t do
    if t.entry[w].valid & t.entry[w].tag = l then
      return way_data(x, w, set_of(l));
    end;
  end;
  return memory_view(x, l);
end;

function matches_reference (x : cache_r; l : line_t) : boolean;
var d : data_t;
begin
  d := view(x, l);
  return forall j : slot_t do d[j] = reference[l][j] end;
end;

function quiet (x : cache_r) : boolean;
begin
  return x.count = 0 & x.op = IDLE & x.flush = F_IDLE & !x.req_valid &
         x.fill_count = 0 & !x.rsp_valid & !x.init_active &
         !x.init_pending & rsp_count = 0 & !flush_req &
         forall o : open_t do !x.opens[o].pending end;
end;

procedure touch (var x : cache_r; o : open_t);
begin
  for i : open_t do
    if x.rank[i] < x.rank[o] then
      x.rank[i] := x.rank[i] + 1;
    end;
  end;
  x.rank[o] := 0;
end;

procedure tag_access (var x : cache_r; write : boolean; s : set_t; w : word_r);
begin
  x.tag_ce := true;
  x.tag_we := write;
  x.tag_addr := s;
  if write then
    x.tag_wdata := w;
  end;
end;

procedure data_write (var x : cache_r; w : way_t; s : set_t; d : data_t);
begin
  x.data_ce[w] := true;
  x.data_we := true;
  x.data_addr := s;
  x.data_wdata := d;
end;

procedure request (var x : cache_r; write : boolean; l : line_t; d : data_t);
begin
  x.req_valid := true;
  x.req_write := write;
  x.req_line := l;
  x.req_data := d;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

-- x holds the registers of this cycle and n those of the next. The inputs
-- are the pushed codes, md_req_ready, md_rsp_valid, a new flush request and
-- init_start.
procedure cycle (pushes : 0..PUSHES; code0 : code_r; code1 : code_r;
                 req_ready : boolean; rsp_offer : boolean;
                 flush_rise : boolean; init_start : boolean);
var x : cache_r;
var n : cache_r;
var block : boolean;
var merge : boolean;
var hit : boolean;
var m : open_t;
var o : open_t;
var p : open_t;
var found : boolean;
var table_change : boolean;
var req_fire : boolean;
var rsp_fire : boolean;
var pending_flush : boolean;
var filled : 0..OPENS;
var t : word_r;
var d : data_t;
var s : set_t;
var h : way_t;
var v : way_t;
var k : 0..QUEUE;
var dirty : boolean;
begin
  x := c;
  n := c;
  table_change := false;
  if flush_rise then
    flush_req := true;
  end;
  pending_flush := flush_req & !x.flush_ack;
  block := x.flush != F_IDLE | pending_flush | x.init_active | x.init_pending;

  -- collar registers hold an access for one cycle only
  for w : way_t do
    n.data_ce[w] := false;
  end;
  undefine n.data_we;
  undefine n.data_addr;
  undefine n.data_wdata;
  n.tag_ce := false;
  undefine n.tag_we;
  undefine n.tag_addr;
  undefine n.tag_wdata;

  -- merge of the head code
  merge := x.match_valid & !block & exists i : open_t do x.match[i] end;
  if merge then
    for i : open_t do
      if x.match[i] then
        m := i;
      end;
    end;
    n.opens[m].data[x.queue[0].slot] := x.queue[0].value;
    n.opens[m].mask[x.queue[0].slot] := true;
    reference[x.queue[0].line][x.queue[0].slot] := x.queue[0].value;
    touch(n, m);
  end;

  -- fill data fills the slots not yet written
  if x.rsp_valid then
    assert x.fill_count > 0 "fill data without an outstanding fill";
    o := x.fills[0];
    assert x.opens[o].valid & x.opens[o].pending & x.opens[o].line = rsp_line
      "fill data for a line that does not expect it";
    for j : slot_t do
      if !x.opens[o].mask[j] & !(merge & m = o & x.queue[0].slot = j) then
        assert x.rsp_data[j] = reference[x.opens[o].line][j]
          "fill returns stale data";
        n.opens[o].data[j] := x.rsp_data[j];
      end;
    end;
    n.opens[o].pending := false;
    for i := 0 to OPENS-1 do
      if i + 1 < x.fill_count then
        n.fills[i] := x.fills[i+1];
      else
        undefine n.fills[i];
      end;
    end;
    n.fill_count := x.fill_count - 1;
    undefine rsp_line;
  end;
  -- metadata channel handshakes
  req_fire := x.req_valid & req_ready;
  rsp_fire := rsp_offer & rsp_count > 0 & x.rsp_ready;
  if req_fire then
    assert init_seen & !x.init_active "md_req before initialisation completed";
    if x.req_write then
      memory[x.req_line] := x.req_data;
    else
      assert rsp_count < RSP_DEPTH "memory queue overflow";
      rsp_queue[rsp_count].line := x.req_line;
      rsp_queue[rsp_count].data := memory[x.req_line];
      rsp_count := rsp_count + 1;
      accepted := accepted + 1;
    end;
    n.req_valid := false;
    undefine n.req_write;
    undefine n.req_line;
    undefine n.req_data;
  end;
  n.rsp_valid := rsp_fire;
  undefine n.rsp_data;
  if rsp_fire then
    n.rsp_data := rsp_queue[0].data;
    rsp_line := rsp_queue[0].line;
    for i := 0 to RSP_DEPTH-1 do
      if i + 1 < rsp_count then
        rsp_queue[i] := rsp_queue[i+1];
      else
        undefine rsp_queue[i];
      end;
    end;
    rsp_count := rsp_count - 1;
    accepted := accepted - 1;
  end;
  if req_fire & !x.req_write then
    if !rsp_fire then
      n.outstanding := x.outstanding + 1;
    end;
  elsif rsp_fire then
    n.outstanding := x.outstanding - 1;
  end;
  n.rsp_ready := n.outstanding > 0;

  filled := n.fill_count;

  -- line change
  switch x.op
  case IDLE, OLD_WAIT:
    if x.op = IDLE then
      if x.match_valid & !block & !merge then
        found := false;
        for i : open_t do
          if !found & !x.opens[i].valid then
            o := i;
            found := true;
          end;
        end;
        if !found then
          for i : open_t do
            if x.rank[i] = OPENS-1 then
              o := i;
            end;
          end;
        end;
        n.op_open := o;
        n.op := OLD_WAIT;
      end;
    end;
    if n.op = OLD_WAIT then
      o := n.op_open;
      if !x.opens[o].valid | !x.opens[o].pending then
        if x.opens[o].valid then
          data_write(n, x.opens[o].way, set_of(x.opens[o].line), x.opens[o].data);
        end;
        n.opens[o].valid := true;
        n.opens[o].line := x.queue[0].line;
        undefine n.opens[o].way;
        undefine n.opens[o].data;
        for j : slot_t do
          n.opens[o].mask[j] := false;
        end;
        n.opens[o].pending := true;
        n.opens[o].closing := false;
        touch(n, o);
        tag_access(n, false, set_of(x.queue[0].line), t);
        n.op_line := x.queue[0].line;
        n.op := LOOK1;
        table_change := true;
      end;
    end;

  case LOOK1:
    for w : way_t do
      n.data_ce[w] := true;
    end;
    n.data_we := false;
    n.data_addr := set_of(x.op_line);
    n.op := LOOK2;

  case LOOK2:
    for w : way_t do
      n.vic_valid[w] := false;
      undefine n.vic_slot[w];
      for i : open_t do
        if i != x.op_open & x.opens[i].valid then
          if set_of(x.opens[i].line) = set_of(x.op_line) & x.opens[i].way = w then
            n.vic_valid[w] := true;
            n.vic_slot[w] := i;
          end;
        end;
      end;
    end;
    n.op := DECIDE;

  case DECIDE:
    o := x.op_open;
    s := set_of(x.op_line);
    t := x.tag_rdata;
    hit := false;
    for w : way_t do
      if t.entry[w].valid & t.entry[w].tag = x.op_line then
        assert !hit "line in both ways";
        hit := true;
        h := w;
      end;
    end;
    if hit then
      assert !x.vic_valid[h] "hit way holds another open line";
      n.opens[o].way := h;
      t.entry[h].dirty := true;
      t.lru := other(h);
      tag_access(n, true, s, t);
      n.op := HIT_APPLY;
    else
      v := t.lru;
      n.opens[o].way := v;
      if x.vic_valid[v] then
        n.op_victim := x.vic_slot[v];
        n.opens[x.vic_slot[v]].closing := true;
        table_change := true;
        n.op := VIC_WAIT;
      elsif t.entry[v].valid & t.entry[v].dirty then
        n.victim_line := t.entry[v].tag;
        n.victim_way := v;
        n.op := WB_SEND;
      else
        n.op := FILL;
      end;
      t.entry[v].valid := true;
      t.entry[v].dirty := true;
      t.entry[v].tag := x.op_line;
      t.lru := other(v);
      tag_access(n, true, s, t);
    end;
    for w : way_t do
      n.vic_valid[w] := false;
      undefine n.vic_slot[w];
    end;

  case HIT_APPLY:
    o := x.op_open;
    d := x.data_rdata[x.opens[o].way];
    for j : slot_t do
      if !x.opens[o].mask[j] & !(merge & m = o & x.queue[0].slot = j) then
        assert d[j] = reference[x.opens[o].line][j] "hit read returns stale data";
        n.opens[o].data[j] := d[j];
      end;
    end;
    n.opens[o].pending := false;
    undefine n.op_open;
    undefine n.op_line;
    n.op := IDLE;

  case VIC_WAIT:
    p := x.op_victim;
    if !x.opens[p].pending & !x.req_valid then
      request(n, true, x.opens[p].line, x.opens[p].data);
      n.opens[p].valid := false;
      undefine n.opens[p].line;
      undefine n.opens[p].way;
      undefine n.opens[p].data;
      undefine n.opens[p].mask;
      n.opens[p].pending := false;
      n.opens[p].closing := false;
      undefine n.op_victim;
      table_change := true;
      n.op := FILL;
    end;

  case WB_SEND:
    if !x.req_valid then
      request(n, true, x.victim_line, x.data_rdata[x.victim_way]);
      undefine n.victim_line;
      undefine n.victim_way;
      n.op := FILL;
    end;

  case FILL:
    if !x.req_valid then
      for j : slot_t do
        d[j] := 0;
      end;
      request(n, false, x.op_line, d);
      n.fills[filled] := x.op_open;
      n.fill_count := filled + 1;
      undefine n.op_open;
      undefine n.op_line;
      n.op := IDLE;
    end;
  end;

  -- flush
  n.flush_ack := false;
  switch x.flush
  case F_IDLE:
    if pending_flush & !x.init_active & !x.init_pending then
      n.flush := F_DRAIN;
    end;

  case F_DRAIN:
    if x.op = IDLE & !x.rsp_valid & forall i : open_t do !x.opens[i].pending end then
      n.flush := F_CLOSE;
    end;

  case F_CLOSE:
    found := false;
    for i : open_t do
      if !found & x.opens[i].valid then
        found := true;
        data_write(n, x.opens[i].way, set_of(x.opens[i].line), x.opens[i].data);
        n.opens[i].valid := false;
        undefine n.opens[i].line;
        undefine n.opens[i].way;
        undefine n.opens[i].data;
        undefine n.opens[i].mask;
        table_change := true;
      end;
    end;
    if !found then
      n.walk_set := 0;
      n.flush := F_WALK;
    end;

  case F_WALK:
    dirty := false;
    if x.walk_stage[2].valid then
      s := x.walk_stage[2].set;
      t := x.tag_rdata;
      dirty := exists w : way_t do t.entry[w].valid & t.entry[w].dirty end;
      if dirty then
        for w : way_t do
          n.walk_dirty[w] := t.entry[w].valid & t.entry[w].dirty;
          undefine n.walk_line[w];
          if n.walk_dirty[w] then
            n.walk_line[w] := t.entry[w].tag;
            n.data_ce[w] := true;
            t.entry[w].dirty := false;
          end;
        end;
        n.data_we := false;
        n.data_addr := s;
        tag_access(n, true, s, t);
        n.walk_set := s + 1;
        n.walk_wait := 1;
        n.flush := F_WB;
      elsif s = SETS-1 then
        n.flush := F_DONE;
      end;
    end;
    if dirty then
      for i := 0 to 2 do
        n.walk_stage[i].valid := false;
        undefine n.walk_stage[i].set;
      end;
    else
      n.walk_stage[2] := x.walk_stage[1];
      n.walk_stage[1] := x.walk_stage[0];
      n.walk_stage[0].valid := false;
      undefine n.walk_stage[0].set;
      if x.walk_set < SETS then
        tag_access(n, false, x.walk_set, t);
        n.walk_stage[0].valid := true;
        n.walk_stage[0].set := x.walk_set;
        n.walk_set := x.walk_set + 1;
      end;
    end;

  case F_WB:
    if x.walk_wait < 3 then
      n.walk_wait := x.walk_wait + 1;
    elsif x.walk_dirty[0] then
      if !x.req_valid then
        request(n, true, x.walk_line[0], x.data_rdata[0]);
        n.walk_dirty[0] := false;
      end;
    elsif x.walk_dirty[1] then
      if !x.req_valid then
        request(n, true, x.walk_line[1], x.data_rdata[1]);
        n.walk_dirty[1] := false;
      end;
    elsif x.walk_set = SETS then
      n.flush := F_DONE;
    else
      n.flush := F_WALK;
    end;

  case F_DONE:
    if !x.req_valid then
      n.flush_ack := pending_flush;
      n.flush := F_IDLE;
      undefine n.walk_set;
      undefine n.walk_dirty;
      undefine n.walk_line;
      undefine n.walk_wait;
      for l : line_t do
        assert memory[l] = reference[l] "memory differs from the reference after a flush";
      end;
      for w : way_t do
        for i : set_t do
          assert !entry_dirty(x, i, w) "dirty way after a flush";
        end;
      end;
      assert forall i : open_t do !x.opens[i].valid end "open line after a flush";
    end;
  end;

  -- initialisation
  if init_start & !x.init_active then
    n.init_pending := true;
  end;
  if x.init_active then
    for w : way_t do
      t.entry[w].valid := false;
      t.entry[w].dirty := false;
      undefine t.entry[w].tag;
    end;
    t.lru := 0;
    tag_access(n, true, x.init_set, t);
    if x.init_set = SETS-1 then
      n.init_active := false;
      undefine n.init_set;
    else
      n.init_set := x.init_set + 1;
    end;
  elsif x.init_pending & x.op = IDLE & x.flush = F_IDLE & !x.req_valid &
        !x.rsp_valid & x.fill_count = 0 &
        forall i : open_t do !x.opens[i].pending end then
    -- every open and every cached line is lost
    for l : line_t do
      reference[l] := memory[l];
    end;
    for i : open_t do
      n.opens[i].valid := false;
      undefine n.opens[i].line;
      undefine n.opens[i].way;
      undefine n.opens[i].data;
      undefine n.opens[i].mask;
      n.opens[i].pending := false;
      n.opens[i].closing := false;
    end;
    table_change := true;
    n.init_active := true;
    n.init_pending := false;
    n.init_set := 0;
  end;

  -- code queue: pop, then two pushes
  k := x.count;
  if merge then
    for i := 0 to QUEUE-1 do
      if i + 1 < x.count then
        n.queue[i] := x.queue[i+1];
      else
        undefine n.queue[i];
      end;
    end;
    k := k - 1;
  end;
  if pushes >= 1 then
    n.queue[k] := code0;
    k := k + 1;
  end;
  if pushes >= 2 then
    n.queue[k] := code1;
    k := k + 1;
  end;
  n.count := k;

  -- head match for the next cycle, from this cycle's open lines
  for i : open_t do
    undefine n.match[i];
  end;
  n.match_valid := false;
  if !table_change & ((merge & x.count >= 2) | (!merge & x.count >= 1)) then
    n.match_valid := true;
    for i : open_t do
      n.match[i] := x.opens[i].valid & !x.opens[i].closing &
                    x.opens[i].line = x.queue[(merge ? 1 : 0)].line;
    end;
  end;

  -- data SRAMs
  for w : way_t do
    if x.data_read[w] then
      n.data_rdata[w] := x.data_out[w];
    end;
    n.data_read[w] := x.data_ce[w] & !x.data_we;
    undefine n.data_out[w];
    if x.data_ce[w] then
      n.data_out[w] := x.data_mem[w][x.data_addr];
      if x.data_we then
        n.data_mem[w][x.data_addr] := x.data_wdata;
      end;
    end;
  end;

  -- tag SRAM
  if x.tag_read then
    n.tag_rdata := x.tag_out;
  end;
  n.tag_read := x.tag_ce & !x.tag_we;
  undefine n.tag_out;
  if x.tag_ce then
    n.tag_out := x.tag_mem[x.tag_addr];
    if x.tag_we then
      n.tag_mem[x.tag_addr] := x.tag_wdata;
    end;
  end;

  -- the flush request falls in the cycle after the acknowledgement
  if x.flush_ack then
    flush_req := false;
  end;

  if x.init_active & !n.init_active then
    init_seen := true;
    for i : set_t do
      assert word_clear(n, i) "tag word not cleared by the initialisation";
    end;
    assert forall i : open_t do !n.opens[i].valid end "open line after initialisation";
  end;

  c := n;
end;

-- ----------------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------------

-- A fill is accepted only while the response queue has room, and flushes and
-- init_start come one at a time, init_start only from an idle cache as after
-- a BIST run.
function allowed (ready : boolean; offer : boolean; rise : boolean; start : boolean) : boolean;
begin
  return !(ready & !c.req_valid) &
         !(ready & c.req_valid & !c.req_write & rsp_count = RSP_DEPTH) &
         !(offer & rsp_count = 0) &
         !(rise & flush_req) &
         !(start & !quiet(c)) &
         (!drain | (!rise & !start & offer = (rsp_count > 0) &
                    ready = (c.req_valid & !(!c.req_write & rsp_count = RSP_DEPTH))));
end;

procedure step (pushes : 0..PUSHES; code0 : code_r; ready : boolean; offer : boolean;
                rise : boolean; start : boolean);
var code1 : code_r;
begin
  undefine code1;
  codes := codes + pushes;
  cycle(pushes, code0, code1, ready, offer, rise, start);
  if drain then
    if quiet(c) then
      drained := 0;
    else
      assert drained < DRAIN - 1 "no progress under a cooperative environment";
      drained := drained + 1;
    end;
  end;
end;

ruleset ready : boolean; offer : boolean; rise : boolean; start : boolean do
  rule "cycle"
    allowed(ready, offer, rise, start)
  ==>
  var code0 : code_r;
  begin
    undefine code0;
    step(0, code0, ready, offer, rise, start);
  end;
end;

-- A single code a cycle keeps the state space small. The queue takes two a
-- cycle in the RTL, and the simulation covers that.
ruleset l : line_t; j : slot_t; v : 1..VALUES;
        ready : boolean; offer : boolean; rise : boolean; start : boolean do
  rule "cycle with a code"
    !drain & c.count < QUEUE & codes < CODES & !c.init_active & !c.init_pending &
    allowed(ready, offer, rise, start)
  ==>
  var code0 : code_r;
  begin
    code0.line := l;
    code0.slot := j;
    code0.value := v;
    step(1, code0, ready, offer, rise, start);
  end;
end;

-- From any state, an environment that sends no more codes, takes every
-- request and offers every response must bring the cache to idle within
-- DRAIN cycles.
rule "environment turns cooperative"
  !drain
==>
begin
  drain := true;
  drained := 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The tag SRAM wakes up with any one word in every set, including valid and
-- dirty entries that name real lines, and the data SRAMs hold GARBAGE.
ruleset v0 : boolean; d0 : boolean; t0 : line_t; v1 : boolean; d1 : boolean;
        t1 : line_t; lru : way_t do
startstate
begin
  undefine c;
  c.count := 0;
  c.match_valid := false;
  for i : open_t do
    c.opens[i].valid := false;
    c.opens[i].pending := false;
    c.opens[i].closing := false;
    c.rank[i] := i;
  end;
  c.op := IDLE;
  c.req_valid := false;
  c.fill_count := 0;
  c.outstanding := 0;
  c.rsp_ready := false;
  c.rsp_valid := false;
  c.flush := F_IDLE;
  c.flush_ack := false;
  for i := 0 to 2 do
    c.walk_stage[i].valid := false;
  end;
  for w : way_t do
    c.vic_valid[w] := false;
    c.data_ce[w] := false;
    c.data_read[w] := false;
    for s : set_t do
      for j : slot_t do
        c.data_mem[w][s][j] := GARBAGE;
      end;
    end;
  end;
  c.tag_ce := false;
  c.tag_read := false;
  c.init_active := true;
  c.init_pending := false;
  c.init_set := 0;
  for s : set_t do
    c.tag_mem[s].lru := lru;
    for w : way_t do
      c.tag_mem[s].entry[w].valid := (w = 0 ? v0 : v1);
      c.tag_mem[s].entry[w].dirty := (w = 0 ? d0 : d1);
      if c.tag_mem[s].entry[w].valid then
        c.tag_mem[s].entry[w].tag := (w = 0 ? t0 : t1);
      else
        undefine c.tag_mem[s].entry[w].tag;
      end;
    end;
  end;
  for l : line_t do
    for j : slot_t do
      reference[l][j] := 0;
      memory[l][j] := 0;
    end;
  end;
  rsp_count := 0;
  undefine rsp_queue;
  undefine rsp_line;
  accepted := 0;
  flush_req := false;
  init_seen := false;
  codes := 0;
  drain := false;
  undefine drained;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line is open at most once"
  forall a : open_t do forall b : open_t do
    a = b | !c.opens[a].valid | !c.opens[b].valid |
    c.opens[a].line != c.opens[b].line
  end end;

invariant "a line holds at most one way of its set"
  !init_seen | c.init_active |
  forall s : set_t do forall l : line_t do
    !(entry_holds(c, s, 0, l) & entry_holds(c, s, 1, l))
  end end;

-- From the tag write of the lookup until it closes, an open line owns its way.
invariant "an open line owns its way"
  forall o : open_t do
    !c.opens[o].valid | c.opens[o].closing |
    ((c.op = LOOK1 | c.op = LOOK2 | c.op = DECIDE) & c.op_open = o) |
    (entry_holds(c, set_of(c.opens[o].line), c.opens[o].way, c.opens[o].line) &
     entry_dirty(c, set_of(c.opens[o].line), c.opens[o].way))
  end;

invariant "open line ranks are distinct"
  forall a : open_t do forall b : open_t do a = b | c.rank[a] != c.rank[b] end end;

invariant "md_rsp_ready while a fill is outstanding"
  c.rsp_ready = (accepted > 0);

invariant "at most one fill per open line"
  c.fill_count <= OPENS &
  forall i : 0..OPENS-1 do
    i >= c.fill_count | (c.opens[c.fills[i]].valid & c.opens[c.fills[i]].pending)
  end;

invariant "no request before initialisation completes"
  !(c.init_active | !init_seen) | (!c.req_valid & c.fill_count = 0 & !c.rsp_ready);

invariant "memory and cache hold the reference image when idle"
  !quiet(c) | forall l : line_t do matches_reference(c, l) end;

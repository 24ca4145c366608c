-- ============================================================================
-- metadata_channel.m : metadata channel messages of the cache
-- ============================================================================

-- Sizes
-- Three lines share the one set, so every third line evicts. Two open lines
-- and two ways let both ways of the set be open at once. A code writes 1 into
-- a slot that starts at 0 in memory.

const
  LINES      : 3;
  WAYS       : 2;
  OPENS      : 2;
  SLOTS      : 2;
  VALUES     : 1;
  MEM_DEPTH  : 1;
  RSP_DEPTH  : 1;

type
  line_t   : scalarset(LINES);
  way_t    : scalarset(WAYS);
  open_t   : scalarset(OPENS);
  slot_t   : 0..SLOTS-1;
  value_t  : 0..VALUES;
  data_t   : array [slot_t] of value_t;
  mask_t   : array [slot_t] of boolean;

  -- open line phase
  -- LOOKUP   allocated, tag not yet read, codes merge under the mask
  -- FILLING  fill requested or about to be, unwritten slots come from memory
  -- READY    every slot valid
  phase_t  : enum { FREE, LOOKUP, FILLING, READY };

  open_r : record
    phase  : phase_t;
    line   : line_t;
    way    : way_t;
    data   : data_t;
    mask   : mask_t;
    dirty  : boolean;
    closing: boolean;
  end;

  way_r : record
    valid : boolean;
    dirty : boolean;
    line  : line_t;
    data  : data_t;
  end;

  msg_r : record
    write : boolean;
    line  : line_t;
    data  : data_t;
  end;

  -- operation of the cache control
  -- IDLE      nothing in progress
  -- WAIT_OLD  the LRU open line waits for its fill before it is closed
  -- LOOK      tag lookup of the new line
  -- WAIT_VIC  the victim way holds an open line that waits for its fill
  -- SEND_WB   victim write-back to be placed on md_req
  -- SEND_FILL fill to be placed on md_req
  op_t : enum { IDLE, WAIT_OLD, LOOK, WAIT_VIC, SEND_WB, SEND_FILL };

  flush_t : enum { F_IDLE, F_DRAIN, F_WALK, F_LAST };

var
  reference : array [line_t] of data_t;
  memory    : array [line_t] of data_t;
  ways      : array [way_t] of way_r;
  lru       : way_t;
  opens     : array [open_t] of open_r;
  open_mru  : open_t;

  -- code at the head of the code queue
  head_valid : boolean;
  head_line  : line_t;
  head_slot  : slot_t;
  head_value : value_t;

  op        : op_t;
  op_open   : open_t;
  op_victim : open_t;
  wb        : msg_r;

  -- md_req output register, memory queue and md_rsp queue
  req_valid : boolean;
  req       : msg_r;
  mem_count : 0..MEM_DEPTH;
  mem_queue : array [0..MEM_DEPTH-1] of msg_r;
  rsp_count : 0..RSP_DEPTH;
  rsp_queue : array [0..RSP_DEPTH-1] of msg_r;

  -- fills accepted on md_req and not yet answered, oldest first
  fill_count : 0..OPENS;
  fill_queue : array [0..OPENS-1] of open_t;

  flush      : flush_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_open (l : line_t) : boolean;
begin
  return exists o : open_t do opens[o].phase != FREE & opens[o].line = l end;
end;

function open_of (l : line_t) : open_t;
begin
  for o : open_t do
    if opens[o].phase != FREE & opens[o].line = l then
      return o;
    end;
  end;
  error "line not open";
end;

function is_cached (l : line_t) : boolean;
begin
  return exists w : way_t do ways[w].valid & ways[w].line = l end;
end;

function way_of (l : line_t) : way_t;
begin
  for w : way_t do
    if ways[w].valid & ways[w].line = l then
      return w;
    end;
  end;
  error "line not cached";
end;

function other_way (w : way_t) : way_t;
begin
  for v : way_t do
    if v != w then
      return v;
    end;
  end;
  error "one way only";
end;

function other_open (o : open_t) : open_t;
begin
  for p : open_t do
    if p != o then
      return p;
    end;
  end;
  error "one open line only";
end;

-- memory content once every accepted and pending write has completed
function memory_view (l : line_t; s : slot_t) : value_t;
var v : value_t;
begin
  v := memory[l][s];
  for i := 0 to MEM_DEPTH-1 do
    if i < mem_count then
      if mem_queue[i].write & mem_queue[i].line = l then
        v := mem_queue[i].data[s];
      end;
    end;
  end;
  if req_valid & req.write & req.line = l then
    v := req.data[s];
  end;
  if op = SEND_WB & wb.line = l then
    v := wb.data[s];
  end;
  return v;
end;

-- value of one slot as the whole system holds it
function view (l : line_t; s : slot_t) : value_t;
var o : open_t;
begin
  if is_open(l) then
    o := open_of(l);
    if opens[o].mask[s] | opens[o].phase = READY then
      return opens[o].data[s];
    end;
    if opens[o].phase = LOOKUP & is_cached(l) then
      return ways[way_of(l)].data[s];
    end;
    for i := 0 to RSP_DEPTH-1 do
      if i < rsp_count then
        if rsp_queue[i].line = l then
          return rsp_queue[i].data[s];
        end;
      end;
    end;
    return memory_view(l, s);
  end;
  if is_cached(l) then
    return ways[way_of(l)].data[s];
  end;
  return memory_view(l, s);
end;

procedure touch_open (o : open_t);
begin
  open_mru := o;
end;

procedure free_open (o : open_t);
begin
  opens[o].phase := FREE;
  opens[o].closing := false;
  undefine opens[o].line;
  undefine opens[o].way;
  undefine opens[o].data;
  undefine opens[o].mask;
  undefine opens[o].dirty;
end;

-- close a complete open line into its way
procedure close_open (o : open_t);
begin
  assert opens[o].phase = READY "closing an incomplete open line";
  assert ways[opens[o].way].valid & ways[opens[o].way].line = opens[o].line
    "open line lost its way";
  ways[opens[o].way].data := opens[o].data;
  if opens[o].dirty then
    ways[opens[o].way].dirty := true;
  end;
  free_open(o);
end;

procedure send (m : msg_r);
begin
  assert !req_valid "md_req overwritten";
  req_valid := true;
  req := m;
end;

-- ----------------------------------------------------------------------------
-- Codes
-- ----------------------------------------------------------------------------

-- A code whose line is open merges as it arrives. Any other code waits at
-- the head of the queue, and so does every code during a flush.
procedure merge (o : open_t; l : line_t; s : slot_t; v : value_t);
begin
  opens[o].data[s] := v;
  opens[o].mask[s] := true;
  opens[o].dirty := true;
  reference[l][s] := v;
  touch_open(o);
end;

ruleset l : line_t; s : slot_t; v : 1..VALUES do
  rule "code arrives"
    !head_valid
  ==>
  begin
    if flush = F_IDLE & is_open(l) then
      if !opens[open_of(l)].closing then
        merge(open_of(l), l, s, v);
        return;
      end;
    end;
    head_valid := true;
    head_line := l;
    head_slot := s;
    head_value := v;
  end;
end;

rule "code merges"
  head_valid & flush = F_IDLE & is_open(head_line) &
  !opens[open_of(head_line)].closing
==>
begin
  merge(open_of(head_line), head_line, head_slot, head_value);
  head_valid := false;
  undefine head_line;
  undefine head_slot;
  undefine head_value;
end;

-- ----------------------------------------------------------------------------
-- Line change
-- ----------------------------------------------------------------------------

-- A free open line is taken first, else the least recently used one.
ruleset o : open_t do
  rule "line change starts"
    head_valid & flush = F_IDLE & op = IDLE & !is_open(head_line) &
    (opens[o].phase = FREE |
     (!exists i : open_t do opens[i].phase = FREE end & o != open_mru))
  ==>
  begin
    op_open := o;
    op := WAIT_OLD;
  end;
end;

rule "old open line closes"
  op = WAIT_OLD & (opens[op_open].phase = FREE | opens[op_open].phase = READY)
==>
begin
  if opens[op_open].phase = READY then
    close_open(op_open);
  end;
  opens[op_open].phase := LOOKUP;
  opens[op_open].line := head_line;
  for s : slot_t do
    opens[op_open].mask[s] := false;
  end;
  opens[op_open].dirty := false;
  opens[op_open].closing := false;
  for s : slot_t do
    undefine opens[op_open].data[s];
  end;
  touch_open(op_open);
  op := LOOK;
end;

rule "tag lookup"
  op = LOOK
==>
var o : open_t;
var l : line_t;
var w : way_t;
var v : way_t;
var p : open_t;
var victim_open : boolean;
begin
  o := op_open;
  l := opens[o].line;
  if is_cached(l) then
    w := way_of(l);
    -- hit: the read fills the unwritten slots
    opens[o].way := w;
    for s : slot_t do
      if !opens[o].mask[s] then
        opens[o].data[s] := ways[w].data[s];
      end;
    end;
    opens[o].phase := READY;
    ways[w].dirty := true;
    lru := other_way(w);
    op := IDLE;
  else
    v := lru;
    victim_open := false;
    if ways[v].valid then
      if is_open(ways[v].line) then
        victim_open := true;
        p := open_of(ways[v].line);
      end;
    end;
    opens[o].way := v;
    if victim_open then
      assert p != o "new open line found in a victim way";
      opens[p].closing := true;
      op_victim := p;
      op := WAIT_VIC;
    elsif ways[v].valid & ways[v].dirty then
      wb.write := true;
      wb.line := ways[v].line;
      wb.data := ways[v].data;
      op := SEND_WB;
    else
      op := SEND_FILL;
    end;
    ways[v].valid := true;
    ways[v].dirty := true;
    ways[v].line := l;
    lru := other_way(v);
    opens[o].phase := FILLING;
  end;
end;

-- The victim way's own open line is written back once its fill is in. Its
-- way already belongs to the new line, so its data does not go to the way.
rule "victim open line closes"
  op = WAIT_VIC & opens[op_victim].phase = READY
==>
begin
  wb.write := true;
  wb.line := opens[op_victim].line;
  wb.data := opens[op_victim].data;
  free_open(op_victim);
  undefine op_victim;
  op := SEND_WB;
end;

rule "victim write-back placed"
  op = SEND_WB & !req_valid
==>
begin
  send(wb);
  undefine wb;
  op := SEND_FILL;
end;

rule "fill placed"
  op = SEND_FILL & !req_valid
==>
var m : msg_r;
begin
  m.write := false;
  m.line := opens[op_open].line;
  for s : slot_t do
    m.data[s] := 0;
  end;
  send(m);
  fill_queue[fill_count] := op_open;
  fill_count := fill_count + 1;
  undefine op_open;
  op := IDLE;
end;

-- ----------------------------------------------------------------------------
-- Memory
-- ----------------------------------------------------------------------------

rule "md_req accepted"
  req_valid & mem_count < MEM_DEPTH
==>
begin
  mem_queue[mem_count] := req;
  mem_count := mem_count + 1;
  req_valid := false;
  undefine req;
end;

rule "memory completes"
  mem_count > 0 & (mem_queue[0].write | rsp_count < RSP_DEPTH)
==>
var m : msg_r;
begin
  m := mem_queue[0];
  if m.write then
    memory[m.line] := m.data;
  else
    m.data := memory[m.line];
    rsp_queue[rsp_count] := m;
    rsp_count := rsp_count + 1;
  end;
  for i := 0 to MEM_DEPTH-1 do
    if i + 1 < mem_count then
      mem_queue[i] := mem_queue[i+1];
    else
      undefine mem_queue[i];
    end;
  end;
  mem_count := mem_count - 1;
end;

rule "md_rsp accepted"
  rsp_count > 0
==>
var o : open_t;
var m : msg_r;
begin
  m := rsp_queue[0];
  assert fill_count > 0 "fill data without an outstanding fill";
  o := fill_queue[0];
  assert opens[o].phase = FILLING & opens[o].line = m.line
    "fill data for a line that does not expect it";
  for s : slot_t do
    if !opens[o].mask[s] then
      assert m.data[s] = reference[m.line][s] "fill returns stale data";
      opens[o].data[s] := m.data[s];
    end;
  end;
  opens[o].phase := READY;
  for i := 0 to OPENS-1 do
    if i + 1 < fill_count then
      fill_queue[i] := fill_queue[i+1];
    else
      undefine fill_queue[i];
    end;
  end;
  fill_count := fill_count - 1;
  for i := 0 to RSP_DEPTH-1 do
    if i + 1 < rsp_count then
      rsp_queue[i] := rsp_queue[i+1];
    else
      undefine rsp_queue[i];
    end;
  end;
  rsp_count := rsp_count - 1;
end;

-- ----------------------------------------------------------------------------
-- Flush
-- ----------------------------------------------------------------------------

-- The flushing channel has every code merged. A code that arrives later
-- belongs to another channel and waits until the flush is acknowledged.
-- Dirty bits clear only on a write-back, so no dirty bit left at the
-- acknowledgement means that every line dirty at the start was written back.
rule "flush starts"
  flush = F_IDLE & !head_valid
==>
begin
  flush := F_DRAIN;
end;

rule "flush closes the open lines"
  flush = F_DRAIN & op = IDLE & fill_count = 0
==>
begin
  for o : open_t do
    if opens[o].phase = READY then
      close_open(o);
    end;
  end;
  flush := F_WALK;
end;

ruleset w : way_t do
  rule "flush writes a dirty way back"
    flush = F_WALK & !req_valid & ways[w].valid & ways[w].dirty
  ==>
  var m : msg_r;
  begin
    m.write := true;
    m.line := ways[w].line;
    m.data := ways[w].data;
    send(m);
    ways[w].dirty := false;
  end;
end;

rule "flush walk ends"
  flush = F_WALK & !(exists w : way_t do ways[w].valid & ways[w].dirty end)
==>
begin
  flush := F_LAST;
end;

rule "flush acknowledged"
  flush = F_LAST & !req_valid
==>
begin
  assert forall w : way_t do !ways[w].dirty end "dirty way after flush";
  assert forall o : open_t do opens[o].phase = FREE end "open line after flush";
  undefine open_mru;
  for l : line_t do
    for s : slot_t do
      assert memory_view(l, s) = reference[l][s] "memory differs after flush";
    end;
  end;
  flush := F_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset first : way_t do
startstate
begin
  for l : line_t do
    for s : slot_t do
      reference[l][s] := 0;
      memory[l][s] := 0;
    end;
  end;
  for w : way_t do
    ways[w].valid := false;
    ways[w].dirty := false;
    undefine ways[w].line;
    undefine ways[w].data;
  end;
  lru := first;
  for o : open_t do
    free_open(o);
  end;
  undefine open_mru;
  head_valid := false;
  undefine head_line;
  undefine head_slot;
  undefine head_value;
  op := IDLE;
  undefine op_open;
  undefine op_victim;
  undefine wb;
  req_valid := false;
  undefine req;
  mem_count := 0;
  undefine mem_queue;
  rsp_count := 0;
  undefine rsp_queue;
  fill_count := 0;
  undefine fill_queue;
  flush := F_IDLE;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line is open at most once"
  forall a : open_t do forall b : open_t do
    a = b | opens[a].phase = FREE | opens[b].phase = FREE |
    opens[a].line != opens[b].line
  end end;

invariant "a line holds at most one way"
  forall a : way_t do forall b : way_t do
    a = b | !ways[a].valid | !ways[b].valid | ways[a].line != ways[b].line
  end end;

-- A closing open line has already handed its way to the new line.
invariant "a way holds at most one open line"
  forall a : open_t do forall b : open_t do
    a = b | opens[a].phase = FREE | opens[a].phase = LOOKUP |
    opens[b].phase = FREE | opens[b].phase = LOOKUP |
    opens[a].closing | opens[b].closing |
    opens[a].way != opens[b].way
  end end;

invariant "an open line owns its way"
  forall o : open_t do
    opens[o].phase = FREE | opens[o].phase = LOOKUP | opens[o].closing |
    (ways[opens[o].way].valid & ways[opens[o].way].line = opens[o].line &
     ways[opens[o].way].dirty)
  end;

invariant "only the victim of the line change is closing"
  forall o : open_t do
    !opens[o].closing | (op = WAIT_VIC & op_victim = o)
  end;

invariant "memory and cache hold the reference image"
  forall l : line_t do forall s : slot_t do
    view(l, s) = reference[l][s]
  end end;

invariant "a clean way equals memory"
  forall w : way_t do
    !ways[w].valid | ways[w].dirty | is_open(ways[w].line) |
    forall s : slot_t do ways[w].data[s] = memory_view(ways[w].line, s) end
  end;

invariant "no write-back of a line waits behind its fill"
  forall i : 0..MEM_DEPTH-1 do
    i >= mem_count | mem_queue[i].write |
    !((req_valid & req.write & req.line = mem_queue[i].line) |
      (op = SEND_WB & wb.line = mem_queue[i].line))
  end;

invariant "every outstanding fill belongs to a filling open line"
  forall i : 0..OPENS-1 do
    i >= fill_count | opens[fill_queue[i]].phase = FILLING
  end;

liveness "the cache can always become idle"
  !head_valid & op = IDLE & flush = F_IDLE & !req_valid & mem_count = 0 &
  rsp_count = 0 & fill_count = 0;

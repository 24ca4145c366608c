// ============================================================================
// csc_tb.sv : self-checking top-level testbench of csc
// ============================================================================

`timescale 1ns/100fs

module csc_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int WORDS       = 17;
  localparam int WORKLOAD    = 0;
  localparam int MIXED       = 256;
  localparam int EDGE        = 384;
  localparam int RECORDS     = 416;
  localparam int MAX_TILES   = 16384;
  localparam int ERROR_LIMIT = 20;
  localparam int QUIET_EDGE  = 5;
  localparam int ENTRY_EDGE  = 4;
  localparam int READY_LIMIT = 300;

  localparam logic [3:0]  IR_IDCODE  = 4'b0001;
  localparam logic [3:0]  IR_CTRL    = 4'b0010;
  localparam logic [3:0]  IR_STATUS  = 4'b0011;
  localparam logic [3:0]  IR_ADDR    = 4'b0100;
  localparam logic [3:0]  IR_BYPASS  = 4'b1111;
  localparam logic [31:0] IDCODE     = 32'h0C5C_0001;
  localparam logic [18:0] ALL_MACROS = 19'h7FFFF;

  localparam int NORMAL = 0;
  localparam int ENTER  = 1;
  localparam int QUIET  = 2;

  typedef struct packed {
    logic         is_cfg;
    logic [255:0] data;
    int           record;
    logic [23:0]  index;
    int           gap_after;
    int           beat_gap;
  } item_t;

  // ==========================================================================
  // Bench state and per-edge work
  // ==========================================================================

  class csc_bench;

    // Run state
    string        test;
    longint       cycle;
    int           errors;
    bit           judged;
    int           phase;
    int           reset_edges;
    int           rise_edges;
    logic [3:0]   ready_seen;
    bit           ready_deadline;
    int           clear_count;
    int unsigned  seed;
    bit           verbose;
    int           error_limit;

    // Sampled outputs of the design
    logic         s_rst_n;
    logic [3:0]   s_tile_ready;
    logic [1:0]   s_wr_valid;
    logic [34:0]  s_wr_addr [2];
    logic [255:0] s_wr_data [2];
    logic         s_md_req_valid;
    logic         s_md_req_write;
    logic [35:0]  s_md_req_addr;
    logic [127:0] s_md_req_data;
    logic         s_md_rsp_ready;

    // Inputs of the design, applied after each edge
    logic [3:0]   tile_valid;
    logic [3:0]   tile_cfg;
    logic [255:0] tile_data [4];
    logic [23:0]  tile_index [4];
    logic [1:0]   wr_ready;
    logic         md_req_ready;
    logic         md_rsp_valid;
    logic [127:0] md_rsp_data;

    // Tile records
    logic [255:0] pool [RECORDS*WORDS];

    // Tile table
    int           tile_count;
    int           epoch_first;
    int           pending;
    int           sector_count;
    int           t_record   [MAX_TILES];
    int           t_channel  [MAX_TILES];
    logic [31:0]  t_base     [MAX_TILES];
    logic [35:0]  t_line     [MAX_TILES];
    logic [4:0]   t_slot     [MAX_TILES];
    int           t_code     [MAX_TILES];
    logic [7:0]   t_done     [MAX_TILES];
    longint       t_first    [MAX_TILES];
    longint       t_last     [MAX_TILES];
    int           t_previous [MAX_TILES];
    int           t_next     [MAX_TILES*8];
    longint       t_sector_first [MAX_TILES];
    longint       t_sector_last  [MAX_TILES];
    int           sector_head [longint];
    int           sector_tail [longint];
    logic [255:0] sector_expected [longint];
    logic [255:0] sector_memory [longint];

    // Metadata memory and expected image
    logic [127:0] md_memory [longint];
    logic [127:0] md_base_image [longint];
    logic [127:0] md_expected [longint];
    logic [15:0]  slot_codes [longint];
    int           slot_last [longint];
    int           fill_count;
    int           writeback_count;
    int           fills_open;
    logic [127:0] rsp_queue_data [$];
    longint       rsp_queue_due [$];
    int           md_ready_percent;
    int           rsp_stall_percent;
    int           trip_line [longint];
    int           fills_peak;
    logic [35:0]  rsp_queue_line [$];

    // Metadata request and response log
    logic         md_log_write [$];
    logic [35:0]  md_log_line [$];
    logic [127:0] md_log_data [$];
    longint       md_log_cycle [$];
    logic [35:0]  rsp_log_line [$];
    longint       rsp_log_cycle [$];
    int           trip_min;
    int           trip_max;

    // Channel drivers
    item_t        queues [4][$];
    item_t        current [4];
    bit   [3:0]   busy;
    int           beat [4];
    int           wait_count [4];
    int           current_tid [4];
    logic [39:0]  surface_base [4];
    logic [39:0]  meta_base [4];
    int           beat_gap_percent [4];
    bit           driver_hold;
    int           held_count [4];
    int           ready_low_run;
    int           ready_low_longest;
    int           flush_count [4];
    bit           flush_pending [4];
    int           flush_others_left [4];

    // Write channel sinks
    int           write_percent [2];
    int           write_hold [2];
    bit   [1:0]   write_waiting;
    logic [255:0] write_last_data [2];
    logic [34:0]  write_last_addr [2];

    // Sector latency probe
    bit           latency_enable;
    bit           latency_wait;
    int           latency_tid;
    int           latency_max;
    int           latency_count;

    // Write channel stall probe
    int           write_period [2];
    int           stall_channel;
    int           stall_lane;
    bit   [3:0]   lane_moved;
    int           lane_gap [4];
    int           lane_gap_longest [4];
    int           lane_free_sectors [4];

    // Reset entry probe
    bit           entry_check;
    bit           entry_offer;
    int           entry_resets;
    string        output_names [8];
    logic [7:0]   s_previous;
    int           entry_high_before [8];
    int           entry_high_at [8];

    function new();
      cycle = 0;
      errors = 0;
      judged = 1'b0;
      phase = NORMAL;
      reset_edges = 0;
      rise_edges = 0;
      ready_seen = '0;
      ready_deadline = 1'b1;
      clear_count = 0;
      seed = 32'h2545_F491;
      verbose = 1'b0;
      error_limit = ERROR_LIMIT;
      tile_valid = '0;
      tile_cfg = '0;
      wr_ready = '0;
      md_req_ready = 1'b0;
      md_rsp_valid = 1'b0;
      md_rsp_data = '0;
      tile_count = 0;
      epoch_first = 0;
      pending = 0;
      sector_count = 0;
      fill_count = 0;
      writeback_count = 0;
      fills_open = 0;
      fills_peak = 0;
      ready_low_run = 0;
      ready_low_longest = 0;
      md_ready_percent = 100;
      rsp_stall_percent = 0;
      trip_min = 100;
      trip_max = 100;
      busy = '0;
      driver_hold = 1'b1;
      write_waiting = '0;
      latency_enable = 1'b0;
      latency_wait = 1'b0;
      latency_tid = 0;
      latency_max = 0;
      latency_count = 0;
      stall_channel = -1;
      stall_lane = -1;
      lane_moved = '0;
      entry_check = 1'b0;
      entry_offer = 1'b0;
      entry_resets = 0;
      s_previous = '0;
      output_names = '{"tile0_ready", "tile1_ready", "tile2_ready", "tile3_ready",
                       "wr0_valid", "wr1_valid", "md_rsp_ready", "md_req_valid"};
      for (int i = 0; i < 8; i++) begin
        entry_high_before[i] = 0;
        entry_high_at[i] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        lane_gap[n] = 0;
        lane_gap_longest[n] = 0;
        lane_free_sectors[n] = 0;
      end
      for (int n = 0; n < 4; n++) begin
        tile_data[n] = '0;
        tile_index[n] = '0;
        current[n] = '0;
        beat[n] = 0;
        wait_count[n] = 0;
        current_tid[n] = 0;
        surface_base[n] = '0;
        meta_base[n] = '0;
        beat_gap_percent[n] = 0;
        flush_count[n] = 0;
        flush_pending[n] = 1'b0;
        flush_others_left[n] = 0;
        held_count[n] = 0;
      end
      for (int n = 0; n < 2; n++) begin
        write_percent[n] = 100;
        write_period[n] = 0;
        write_hold[n] = 0;
        write_last_data[n] = '0;
        write_last_addr[n] = '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers and errors
    // ------------------------------------------------------------------------

    function int unsigned rnd();
      seed = seed ^ (seed << 13);
      seed = seed ^ (seed >> 17);
      seed = seed ^ (seed << 5);
      return seed;
    endfunction

    function int range(int low, int high);
      return low + int'(rnd() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rnd() % 100) < percent;
    endfunction

    function logic [255:0] noise256();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = rnd();
      return value;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == error_limit) begin
        $display("ERROR: error limit reached, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tile records
    // ------------------------------------------------------------------------

    function logic [255:0] record_word(int record, int word);
      return pool[record * WORDS + word];
    endfunction

    function int record_code(int record);
      return int'(pool[record * WORDS + 8][3:0]);
    endfunction

    // Every record must be self-consistent, so a missing file cannot pass
    function void check_records();
      int           sum;
      int           length;
      int           code;
      int           expected;
      logic [255:0] info;
      for (int r = 0; r < RECORDS; r++) begin
        info = record_word(r, 8);
        sum = 0;
        for (int g = 0; g < 16; g++) sum += int'(info[32 + 4*g +: 4]);
        length = int'(info[27:16]);
        code = int'(info[3:0]);
        expected = (length <= 1792) ? (length + 255) / 256 : 8;
        if (length != 160 + 16 * sum || code != expected || code < 1)
          fail($sformatf("tile record %0d is malformed (code %0d, T %0d)", r, code, length));
        for (int k = 0; k < 8; k++) begin
          if (k >= code && record_word(r, 9 + k) != '0)
            fail($sformatf("tile record %0d has data past its last sector", r));
          if (code == 8 && record_word(r, 9 + k) != record_word(r, k))
            fail($sformatf("raw tile record %0d sector %0d differs from its beat", r, k));
        end
      end
      if (record_code(WORKLOAD) != 4 || record_code(EDGE) != 1)
        fail("tile vector files do not hold the expected sets");
    endfunction

    function int any_record();
      return MIXED + range(0, RECORDS - MIXED - 1);
    endfunction

    function int workload_record();
      return WORKLOAD + range(0, MIXED - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Metadata patterns
    // ------------------------------------------------------------------------

    function logic [127:0] md_pattern(logic [35:0] line);
      logic [127:0] value;
      logic [31:0]  hash;
      hash = line[31:0] * 32'h9E37_79B1 ^ {28'd0, line[35:32]} * 32'h85EB_CA6B;
      hash = hash ^ (hash >> 15);
      for (int s = 0; s < 32; s++) value[4*s +: 4] = 4'(1 + (int'(hash >> (s % 24)) + s) % 15);
      return value;
    endfunction

    function logic [127:0] md_base(logic [35:0] line);
      longint key = longint'(line);
      if (md_base_image.exists(key)) return md_base_image[key];
      return md_pattern(line);
    endfunction

    function logic [127:0] md_current(logic [35:0] line);
      longint key = longint'(line);
      if (md_memory.exists(key)) return md_memory[key];
      return md_pattern(line);
    endfunction

    // Memory contents of a line that the cache has never held
    function void md_preset(logic [35:0] line, logic [127:0] value);
      md_memory[longint'(line)] = value;
      md_base_image[longint'(line)] = value;
    endfunction

    // Position of the first logged request from start of a kind and line, or -1
    function int md_find(int start, bit write, logic [35:0] line);
      for (int k = start; k < md_log_line.size(); k++)
        if (md_log_write[k] == write && md_log_line[k] == line) return k;
      return -1;
    endfunction

    function int md_count(int start, bit write, logic [35:0] line);
      int count = 0;
      for (int k = start; k < md_log_line.size(); k++)
        if (md_log_write[k] == write && md_log_line[k] == line) count++;
      return count;
    endfunction

    function longint slot_key(logic [35:0] line, logic [4:0] slot);
      return {23'd0, line, slot};
    endfunction

    function bit tile_complete(int tid);
      return t_done[tid] == 8'((1 << t_code[tid]) - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Traffic queues
    // ------------------------------------------------------------------------

    function bit drivers_idle();
      for (int n = 0; n < 4; n++) if (queues[n].size() != 0 || busy[n] || tile_valid[n] || flush_pending[n]) return 1'b0;
      return 1'b1;
    endfunction

    function void push_tile(int n, int record, int index, int gap_after = 0, int beat_gap = 0);
      item_t item;
      item.is_cfg    = 1'b0;
      item.data      = '0;
      item.record    = record;
      item.index     = 24'(index);
      item.gap_after = gap_after;
      item.beat_gap  = beat_gap;
      queues[n].push_back(item);
    endfunction

    // Unused packet bits and the ignored low address bits carry noise
    function void push_cfg(int n, bit load_surface, logic [39:0] sb, bit load_meta, logic [39:0] mb, bit flush);
      item_t item;
      item.is_cfg        = 1'b1;
      item.data          = noise256();
      item.data[0]       = load_surface;
      item.data[1]       = load_meta;
      item.data[2]       = flush;
      item.data[103:72]  = sb[39:8];
      item.data[167:132] = mb[39:4];
      item.record        = 0;
      item.index         = 24'(rnd());
      item.gap_after     = 0;
      item.beat_gap      = 0;
      queues[n].push_back(item);
    endfunction

    function void push_flush(int n);
      push_cfg(n, 1'b0, '0, 1'b0, '0, 1'b1);
    endfunction

    function void push_bases(int n, logic [39:0] sb, logic [39:0] mb);
      push_cfg(n, 1'b1, sb, 1'b1, mb, 1'b0);
    endfunction

    function logic [39:0] default_surface(int n);
      return 40'h12_3400_0000 + 40'(n) * 40'h01_0000_0000 + 40'(rnd() & 32'hFF);
    endfunction

    function logic [39:0] default_meta(int n);
      return 40'hA0_0000_0000 + 40'(n) * 40'h00_0004_0000 + 40'(rnd() & 32'hF);
    endfunction

    function void configure_all();
      for (int n = 0; n < 4; n++) push_bases(n, default_surface(n), default_meta(n));
    endfunction

    function void stream_random(int n, int count, int index_range, int gap_percent = 0);
      for (int i = 0; i < count; i++)
        push_tile(n, any_record(), range(0, index_range - 1), chance(gap_percent) ? range(1, 12) : 0);
    endfunction

    function void sinks(int wr0, int wr1, int md_ready, int rsp_stall, int trip_low, int trip_high);
      write_percent[0]  = wr0;
      write_percent[1]  = wr1;
      md_ready_percent  = md_ready;
      rsp_stall_percent = rsp_stall;
      trip_min          = trip_low;
      trip_max          = trip_high;
    endfunction

    function real cycles_per_tile(int first, int count);
      if (first + count >= tile_count) return 1.0e9;
      return real'(t_first[first + count] - t_first[first]) / real'(count);
    endfunction

    // ------------------------------------------------------------------------
    // Tile events
    // ------------------------------------------------------------------------

    function void first_beat(int n);
      int           tid;
      int           record;
      int           code;
      logic [31:0]  base;
      logic [35:0]  line;
      logic [4:0]   slot;
      longint       address;
      longint       key;
      logic [127:0] image;

      if (tile_count >= MAX_TILES) begin
        fail("tile table full");
        return;
      end
      if (held_count[n] >= 8)
        fail($sformatf("channel %0d took a first beat while its lane held %0d tiles", n, held_count[n]));
      held_count[n]++;
      tid = tile_count;
      tile_count++;
      pending++;
      record = current[n].record;
      code = record_code(record);
      base = surface_base[n][39:8] + 32'(current[n].index);
      line = meta_base[n][39:4] + 36'(current[n].index >> 5);
      slot = current[n].index[4:0];

      t_record[tid]  = record;
      t_channel[tid] = n;
      t_base[tid]    = base;
      t_line[tid]    = line;
      t_slot[tid]    = slot;
      t_code[tid]    = code;
      t_done[tid]    = '0;
      t_first[tid]   = cycle;
      t_last[tid]    = 0;
      current_tid[n] = tid;

      t_sector_first[tid] = 0;
      t_sector_last[tid]  = 0;

      // Per-address order of sectors
      for (int k = 0; k < code; k++) begin
        address = longint'({base, 3'(k)});
        t_next[tid*8 + k] = -1;
        if (sector_tail.exists(address)) t_next[sector_tail[address]*8 + k] = tid;
        else sector_head[address] = tid;
        sector_tail[address] = tid;
        sector_expected[address] = record_word(record, 9 + k);
      end

      // Last version of the slot
      key = slot_key(line, slot);
      t_previous[tid] = -1;
      if (slot_last.exists(key)) t_previous[tid] = slot_last[key];
      slot_last[key] = tid;
      if (md_expected.exists(longint'(line))) image = md_expected[longint'(line)];
      else image = md_base(line);
      image[4*slot +: 4] = 4'(code);
      md_expected[longint'(line)] = image;
    endfunction

    function void flush_check(int n);
      logic [3:0] value;
      bit         found;
      int         other;
      for (int tid = epoch_first; tid < tile_count; tid++) begin
        if (t_channel[tid] != n) continue;
        if (!tile_complete(tid)) begin
          fail($sformatf("flush on channel %0d accepted before tile %0d (line %h slot %0d) was written",
                         n, tid, t_line[tid], t_slot[tid]));
          continue;
        end
        value = md_current(t_line[tid])[4*t_slot[tid] +: 4];
        found = (int'(value) == t_code[tid]);
        other = slot_last[slot_key(t_line[tid], t_slot[tid])];
        while (!found && other > tid) begin
          if (tile_complete(other) && int'(value) == t_code[other]) found = 1'b1;
          other = t_previous[other];
        end
        if (!found)
          fail($sformatf("flush on channel %0d accepted, memory line %h slot %0d holds %0d, tile %0d has code %0d",
                         n, t_line[tid], t_slot[tid], value, tid, t_code[tid]));
      end
    endfunction

    function void cfg_accept(int n);
      logic [255:0] data = current[n].data;
      if (data[2]) begin
        if (verbose) $display("cycle %0d: flush accepted on channel %0d", cycle, n);
        flush_pending[n] = 1'b1;
      end
      if (data[0]) surface_base[n] = data[103:64];
      if (data[1]) meta_base[n] = data[167:128];
    endfunction

    function void sector_accept(int channel, logic [34:0] addr, logic [255:0] data);
      longint      address = longint'(addr);
      int          tid;
      int          k = int'(addr[2:0]);
      int          next;
      longint      key;
      logic [15:0] codes;
      sector_memory[address] = data;
      sector_count++;
      if (!sector_head.exists(address)) begin
        fail($sformatf("wr%0d: unexpected sector at address %h", channel, addr));
        return;
      end
      tid = sector_head[address];
      if (data !== record_word(t_record[tid], 9 + k))
        fail($sformatf("wr%0d: sector %0d of tile %0d (record %0d, base %h) differs:\n  got %h\n  exp %h",
                       channel, k, tid, t_record[tid], t_base[tid], data, record_word(t_record[tid], 9 + k)));
      next = t_next[tid*8 + k];
      if (next < 0) begin
        sector_head.delete(address);
        sector_tail.delete(address);
      end else begin
        sector_head[address] = next;
      end
      if (t_done[tid] == '0) t_sector_first[tid] = cycle;
      t_done[tid][k] = 1'b1;
      if (tile_complete(tid)) begin
        t_sector_last[tid] = cycle;
        key = slot_key(t_line[tid], t_slot[tid]);
        codes = '0;
        if (slot_codes.exists(key)) codes = slot_codes[key];
        codes[t_code[tid]] = 1'b1;
        slot_codes[key] = codes;
        pending--;
        held_count[t_channel[tid]]--;
      end
    endfunction

    // A code may reach memory only from a tile whose sectors are all accepted
    function void writeback_accept(logic [35:0] line, logic [127:0] data);
      logic [127:0] base = md_base(line);
      logic [3:0]   value;
      longint       key;
      writeback_count++;
      md_log_write.push_back(1'b1);
      md_log_line.push_back(line);
      md_log_data.push_back(data);
      md_log_cycle.push_back(cycle);
      if (verbose) $display("cycle %0d: write-back of line %h: %h", cycle, line, data);
      for (int s = 0; s < 32; s++) begin
        value = data[4*s +: 4];
        key = slot_key(line, 5'(s));
        if (value == base[4*s +: 4]) continue;
        if (slot_codes.exists(key) && slot_codes[key][value]) continue;
        fail($sformatf("write-back of line %h slot %0d holds %0d, not the code of a written tile",
                       line, s, value));
      end
      md_memory[longint'(line)] = data;
    endfunction

    function void fill_accept(logic [35:0] line, logic [127:0] data);
      int trip = range(trip_min, trip_max);
      fill_count++;
      md_log_write.push_back(1'b0);
      md_log_line.push_back(line);
      md_log_data.push_back(data);
      md_log_cycle.push_back(cycle);
      if (verbose) $display("cycle %0d: fill of line %h", cycle, line);
      if (data !== '0) fail($sformatf("fill of line %h carries non-zero md_req_data", line));
      if (trip_line.exists(longint'(line))) trip = trip_line[longint'(line)];
      rsp_queue_data.push_back(md_current(line));
      rsp_queue_line.push_back(line);
      rsp_queue_due.push_back(cycle + longint'(trip) - 1);
      fills_open++;
      if (fills_open > fills_peak) fills_peak = fills_open;
      if (fills_open > 4) fail($sformatf("%0d fills outstanding", fills_open));
    endfunction

    // ------------------------------------------------------------------------
    // Reset tracking
    // ------------------------------------------------------------------------

    // Whatever was in flight at the reset is lost, so expectations restart
    function void clear_epoch();
      epoch_first = tile_count;
      pending = 0;
      sector_head.delete();
      sector_tail.delete();
      sector_expected.delete();
      md_expected.delete();
      slot_codes.delete();
      slot_last.delete();
      md_base_image = md_memory;
      rsp_queue_data.delete();
      rsp_queue_line.delete();
      rsp_queue_due.delete();
      fills_open = 0;
      md_rsp_valid = 1'b0;
      for (int n = 0; n < 4; n++) begin
        queues[n].delete();
        busy[n] = 1'b0;
        wait_count[n] = 0;
        held_count[n] = 0;
        surface_base[n] = '0;
        meta_base[n] = '0;
      end
      write_waiting = '0;
      latency_wait = 1'b0;
      driver_hold = 1'b0;
      clear_count++;
    endfunction

    // Transfers are checked from the QUIET_EDGE-th clk edge after rst_n falls
    function void reset_track();
      if (s_rst_n !== 1'b1) begin
        reset_edges++;
        rise_edges = 0;
        if (reset_edges == 1) phase = ENTER;
        if (reset_edges == (entry_offer ? ENTRY_EDGE : 1)) begin
          driver_hold = 1'b1;
          busy = '0;
        end
        if (reset_edges == QUIET_EDGE) begin
          clear_epoch();
          judged = 1'b1;
          phase = QUIET;
        end
      end else begin
        reset_edges = 0;
        if (judged && rise_edges <= READY_LIMIT) begin
          rise_edges++;
          ready_seen = (rise_edges == 1) ? s_tile_ready : (ready_seen | s_tile_ready);
          if (rise_edges == READY_LIMIT && ready_seen != 4'hF && ready_deadline)
            fail($sformatf("tileN_ready %b seen only within %0d cycles of reset", ready_seen, READY_LIMIT));
        end
        if (phase == QUIET && s_tile_ready != '0) phase = NORMAL;
        if (phase == ENTER) phase = NORMAL;
      end
    endfunction

    // Outputs seen at the edge before rst_n fell, and at the 4th edge after
    function void entry_track();
      logic [7:0]  outputs = {s_md_req_valid, s_md_rsp_ready, s_wr_valid, s_tile_ready};
      string       high = "";
      if (reset_edges == 1)
        for (int i = 0; i < 8; i++) if (s_previous[i] === 1'b1) entry_high_before[i]++;
      if (reset_edges == ENTRY_EDGE) begin
        entry_resets++;
        for (int i = 0; i < 8; i++) begin
          if (outputs[i] === 1'b0) continue;
          entry_high_at[i]++;
          high = {high, " ", output_names[i]};
        end
        if (high != "") fail($sformatf("reset %0d: at clk edge %0d after rst_n fell, high or unknown:%s",
                                       entry_resets, ENTRY_EDGE, high));
      end
      s_previous = outputs;
    endfunction

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    function void check_unknown();
      if ($isunknown({s_tile_ready, s_wr_valid, s_md_req_valid, s_md_rsp_ready}))
        fail($sformatf("unknown handshake output: tile_ready %b wr_valid %b md_req_valid %b md_rsp_ready %b",
                       s_tile_ready, s_wr_valid, s_md_req_valid, s_md_rsp_ready));
      for (int n = 0; n < 2; n++)
        if (s_wr_valid[n] === 1'b1 && $isunknown({s_wr_addr[n], s_wr_data[n]}))
          fail($sformatf("wr%0d: unknown payload", n));
      if (s_md_req_valid === 1'b1 && $isunknown({s_md_req_write, s_md_req_addr, s_md_req_data}))
        fail("md_req: unknown payload");
    endfunction

    function void check_quiet();
      if (s_tile_ready !== '0 || s_wr_valid !== '0 || s_md_req_valid !== 1'b0 || s_md_rsp_ready !== 1'b0)
        fail($sformatf("transfer possible during reset: tile_ready %b wr_valid %b md_req_valid %b md_rsp_ready %b",
                       s_tile_ready, s_wr_valid, s_md_req_valid, s_md_rsp_ready));
    endfunction

    function void monitor_writes();
      int n;
      int latency;

      // Payload must hold until accepted
      for (int c = 0; c < 2; c++) begin
        if (phase == NORMAL && write_waiting[c]) begin
          if (s_wr_valid[c] !== 1'b1)
            fail($sformatf("wr%0d_valid fell before its transfer", c));
          else if (s_wr_addr[c] !== write_last_addr[c] || s_wr_data[c] !== write_last_data[c])
            fail($sformatf("wr%0d payload changed before its transfer", c));
        end
      end
      if (s_wr_valid == 2'b11 && s_wr_addr[0] == s_wr_addr[1])
        fail($sformatf("sectors with address %h valid on wr0 and wr1 at once", s_wr_addr[0]));

      if (latency_wait && s_wr_valid != '0) begin
        n = s_wr_valid[0] ? 0 : 1;
        latency = int'(cycle - t_last[latency_tid]);
        if (s_wr_addr[n][34:3] != t_base[latency_tid])
          fail($sformatf("latency probe: sector at %h is not of tile %0d", s_wr_addr[n], latency_tid));
        if (latency > latency_max) latency_max = latency;
        latency_count++;
        latency_wait = 1'b0;
      end

      lane_moved = '0;
      for (int c = 0; c < 2; c++) begin
        if (s_wr_valid[c] && wr_ready[c] && c != stall_channel && sector_head.exists(longint'(s_wr_addr[c])))
          lane_moved[t_channel[sector_head[longint'(s_wr_addr[c])]]] = 1'b1;
        if (s_wr_valid[c] && wr_ready[c]) sector_accept(c, s_wr_addr[c], s_wr_data[c]);
        write_waiting[c] = s_wr_valid[c] && !wr_ready[c];
        write_last_addr[c] = s_wr_addr[c];
        write_last_data[c] = s_wr_data[c];
      end
    endfunction

    // Fills in flight when rst_n falls are lost, so md_rsp_ready may fall with them
    function void monitor_metadata();
      if (s_md_rsp_ready && fills_open == 0) fail("md_rsp_ready high without an outstanding fill");
      if (!s_md_rsp_ready && fills_open != 0 && phase == NORMAL)
        fail($sformatf("md_rsp_ready low with %0d fills outstanding", fills_open));
      if (md_rsp_valid && s_md_rsp_ready) begin
        rsp_log_line.push_back(rsp_queue_line.pop_front());
        rsp_log_cycle.push_back(cycle);
        void'(rsp_queue_data.pop_front());
        void'(rsp_queue_due.pop_front());
        fills_open--;
        md_rsp_valid = 1'b0;
      end
      if (s_md_req_valid && md_req_ready) begin
        if (s_md_req_write) writeback_accept(s_md_req_addr, s_md_req_data);
        else fill_accept(s_md_req_addr, s_md_req_data);
      end
    endfunction

    // Cycles each lane holds tiles without a sector on the free channel. The
    // lane whose sector waits on the stopped channel is not counted.
    function void stall_track();
      longint address;
      if (stall_channel < 0) return;
      stall_lane = -1;
      address = longint'(s_wr_addr[stall_channel]);
      if (s_wr_valid[stall_channel] && sector_head.exists(address)) stall_lane = t_channel[sector_head[address]];
      for (int n = 0; n < 4; n++) begin
        if (lane_moved[n]) lane_free_sectors[n]++;
        if (lane_moved[n] || held_count[n] == 0 || n == stall_lane) lane_gap[n] = 0;
        else lane_gap[n]++;
        if (lane_gap[n] > lane_gap_longest[n]) lane_gap_longest[n] = lane_gap[n];
      end
    endfunction

    function void stall_begin(int channel);
      stall_channel = channel;
      stall_lane = -1;
      for (int n = 0; n < 4; n++) begin
        lane_gap[n] = 0;
        lane_gap_longest[n] = 0;
        lane_free_sectors[n] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Drivers
    // ------------------------------------------------------------------------

    function void tile_accept(int n);
      if (current[n].is_cfg) begin
        cfg_accept(n);
        busy[n] = 1'b0;
        wait_count[n] = current[n].gap_after;
      end else begin
        if (beat[n] == 0) first_beat(n);
        beat[n]++;
        if (beat[n] == 8) begin
          t_last[current_tid[n]] = cycle;
          if (latency_enable) begin
            latency_wait = 1'b1;
            latency_tid = current_tid[n];
          end
          busy[n] = 1'b0;
          wait_count[n] = current[n].gap_after;
        end else begin
          wait_count[n] = current[n].beat_gap;
          if (chance(beat_gap_percent[n])) wait_count[n] += range(1, 3);
        end
      end
      tile_valid[n] = 1'b0;
      tile_index[n] = 24'(rnd());
    endfunction

    // A flush completes in the first cycle after its packet with tileN_ready high
    function void flush_complete(int n);
      int least = 1 << 30;
      if (verbose) $display("cycle %0d: flush complete on channel %0d", cycle, n);
      flush_pending[n] = 1'b0;
      flush_check(n);
      flush_count[n]++;
      for (int c = 0; c < 4; c++) if (c != n && queues[c].size() < least) least = queues[c].size();
      flush_others_left[n] = least;
    endfunction

    function void drive_tiles();
      for (int n = 0; n < 4; n++) begin
        if (flush_pending[n] && s_tile_ready[n]) flush_complete(n);
        if (verbose && tile_valid[n] && !s_tile_ready[n] && phase == NORMAL)
          $display("cycle %0d: channel %0d waits, beat %0d", cycle, n, beat[n]);
        if (tile_valid[n] && s_tile_ready[n] && phase == NORMAL && busy[n]) tile_accept(n);
        if (driver_hold) begin
          tile_valid[n] = 1'b0;
          continue;
        end
        if (tile_valid[n]) continue;
        if (wait_count[n] > 0) begin
          wait_count[n]--;
          continue;
        end
        if (!busy[n] && queues[n].size() > 0) begin
          current[n] = queues[n].pop_front();
          busy[n] = 1'b1;
          beat[n] = 0;
        end
        if (busy[n]) begin
          tile_valid[n] = 1'b1;
          if (current[n].is_cfg) begin
            tile_cfg[n]   = 1'b1;
            tile_data[n]  = current[n].data;
            tile_index[n] = current[n].index;
          end else begin
            tile_cfg[n]   = 1'b0;
            tile_data[n]  = record_word(current[n].record, beat[n]);
            tile_index[n] = (beat[n] == 0) ? current[n].index : 24'(rnd());
          end
        end
      end
    endfunction

    function void drive_sinks();
      for (int n = 0; n < 2; n++) begin
        if (write_hold[n] > 0) begin
          write_hold[n]--;
          wr_ready[n] = 1'b0;
        end else if (write_period[n] > 0) begin
          wr_ready[n] = cycle % longint'(write_period[n]) == 0;
        end else begin
          wr_ready[n] = chance(write_percent[n]);
        end
      end
      md_req_ready = chance(md_ready_percent);
      if (!md_rsp_valid && rsp_queue_due.size() > 0 && judged && phase != QUIET)
        if (cycle >= rsp_queue_due[0] && !chance(rsp_stall_percent)) begin
          md_rsp_valid = 1'b1;
          md_rsp_data = rsp_queue_data[0];
        end
    endfunction

    function void step(logic rst_n, logic [3:0] tile_ready, logic [1:0] wr_valid,
                       logic [34:0] wr0_addr, logic [255:0] wr0_data,
                       logic [34:0] wr1_addr, logic [255:0] wr1_data,
                       logic md_req_valid, logic md_req_write, logic [35:0] md_req_addr,
                       logic [127:0] md_req_data, logic md_rsp_ready);
      cycle++;
      s_rst_n        = rst_n;
      s_tile_ready   = tile_ready;
      s_wr_valid     = wr_valid;
      s_wr_addr[0]   = wr0_addr;
      s_wr_addr[1]   = wr1_addr;
      s_wr_data[0]   = wr0_data;
      s_wr_data[1]   = wr1_data;
      s_md_req_valid = md_req_valid;
      s_md_req_write = md_req_write;
      s_md_req_addr  = md_req_addr;
      s_md_req_data  = md_req_data;
      s_md_rsp_ready = md_rsp_ready;

      reset_track();
      if (entry_check) entry_track();
      if (s_tile_ready === 4'h0) begin
        ready_low_run++;
        if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
      end else begin
        ready_low_run = 0;
      end
      if (judged) begin
        if (phase == QUIET) begin
          check_quiet();
        end else begin
          check_unknown();
          monitor_writes();
          monitor_metadata();
          stall_track();
        end
      end
      drive_tiles();
      drive_sinks();
    endfunction

    // ------------------------------------------------------------------------
    // Images
    // ------------------------------------------------------------------------

    function void compare_images();
      logic [127:0] image;
      foreach (md_expected[line]) begin
        image = md_current(36'(line));
        if (image !== md_expected[line])
          fail($sformatf("metadata line %h:\n  got %h\n  exp %h", line, image, md_expected[line]));
      end
      foreach (md_memory[line]) begin
        if (!md_expected.exists(line) && md_memory[line] !== md_base(36'(line)))
          fail($sformatf("metadata line %h changed without a code: %h", line, md_memory[line]));
      end
      foreach (sector_expected[address]) begin
        if (!sector_memory.exists(address) || sector_memory[address] !== sector_expected[address])
          fail($sformatf("sector memory at %h does not hold the last version", address));
      end
      if (sector_head.size() != 0) fail($sformatf("%0d sector addresses still expected", sector_head.size()));
      if (pending != 0) fail($sformatf("%0d tiles not written", pending));
      $display("checked: %0d metadata lines, %0d sector addresses, %0d tiles so far",
               md_expected.size(), sector_expected.size(), tile_count);
    endfunction

    // Memory changed behind the cache; allowed only while the cache holds no line
    function void md_rebase(bit scramble);
      if (scramble) begin
        foreach (md_memory[line]) md_memory[line] = md_pattern(36'(line + 64'h5A5));
        foreach (md_expected[line]) md_memory[line] = md_pattern(36'(line + 64'hA5A));
      end
      md_base_image = md_memory;
      md_expected.delete();
      slot_codes.delete();
      slot_last.delete();
      epoch_first = tile_count;
    endfunction

  endclass

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  csc_bench     bench = new();

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  logic [3:0]   tile_valid = '0;
  logic [3:0]   tile_ready;
  logic [3:0]   tile_cfg = '0;
  logic [255:0] tile_data [4];
  logic [23:0]  tile_index [4];

  logic [1:0]   wr_valid;
  logic [1:0]   wr_ready = '0;
  logic [255:0] wr_data [2];
  logic [34:0]  wr_addr [2];

  logic         md_req_valid;
  logic         md_req_ready = 1'b0;
  logic         md_req_write;
  logic [35:0]  md_req_addr;
  logic [127:0] md_req_data;
  logic         md_rsp_valid = 1'b0;
  logic         md_rsp_ready;
  logic [127:0] md_rsp_data = '0;

  csc dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tile0_valid  (tile_valid[0]),
    .tile0_ready  (tile_ready[0]),
    .tile0_data   (tile_data[0]),
    .tile0_cfg    (tile_cfg[0]),
    .tile0_index  (tile_index[0]),
    .tile1_valid  (tile_valid[1]),
    .tile1_ready  (tile_ready[1]),
    .tile1_data   (tile_data[1]),
    .tile1_cfg    (tile_cfg[1]),
    .tile1_index  (tile_index[1]),
    .tile2_valid  (tile_valid[2]),
    .tile2_ready  (tile_ready[2]),
    .tile2_data   (tile_data[2]),
    .tile2_cfg    (tile_cfg[2]),
    .tile2_index  (tile_index[2]),
    .tile3_valid  (tile_valid[3]),
    .tile3_ready  (tile_ready[3]),
    .tile3_data   (tile_data[3]),
    .tile3_cfg    (tile_cfg[3]),
    .tile3_index  (tile_index[3]),
    .wr0_valid    (wr_valid[0]),
    .wr0_ready    (wr_ready[0]),
    .wr0_data     (wr_data[0]),
    .wr0_addr     (wr_addr[0]),
    .wr1_valid    (wr_valid[1]),
    .wr1_ready    (wr_ready[1]),
    .wr1_data     (wr_data[1]),
    .wr1_addr     (wr_addr[1]),
    .md_req_valid (md_req_valid),
    .md_req_ready (md_req_ready),
    .md_req_write (md_req_write),
    .md_req_addr  (md_req_addr),
    .md_req_data  (md_req_data),
    .md_rsp_valid (md_rsp_valid),
    .md_rsp_ready (md_rsp_ready),
    .md_rsp_data  (md_rsp_data),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n)
  );

  // ==========================================================================
  // Clocks, watchdog and the edge process
  // ==========================================================================

  real    period = 0.8888;
  longint cycle_limit = 400000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8888;
    forever #(period / 2.0) clk = ~clk;
  end

  // TCK may stop low in any state; tck_hold keeps it low from its next fall
  bit tck_hold = 1'b0;

  initial begin
    #3.7;
    forever begin
      #10;
      if (tck || !tck_hold) tck = ~tck;
    end
  end

  initial begin
    #2_000_000;
    $display("ERROR: watchdog, simulated time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk) begin
    bench.step(rst_n, tile_ready, wr_valid, wr_addr[0], wr_data[0], wr_addr[1], wr_data[1],
               md_req_valid, md_req_write, md_req_addr, md_req_data, md_rsp_ready);
    tile_valid   <= bench.tile_valid;
    tile_cfg     <= bench.tile_cfg;
    tile_data    <= bench.tile_data;
    tile_index   <= bench.tile_index;
    wr_ready     <= bench.wr_ready;
    md_req_ready <= bench.md_req_ready;
    md_rsp_valid <= bench.md_rsp_valid;
    md_rsp_data  <= bench.md_rsp_data;
    if (bench.cycle >= cycle_limit) begin
      $display("ERROR: watchdog, %0d cycles without the end of test %s", bench.cycle, bench.test);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic finish_bench();
    $display("summary: test %s, %0d tiles, %0d sectors, %0d fills, %0d write-backs, %0d cycles",
             bench.test, bench.tile_count, bench.sector_count, bench.fill_count,
             bench.writeback_count, bench.cycle);
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", bench.errors);
    $finish;
  endtask

  // ==========================================================================
  // TAP server
  // ==========================================================================

  // One process shifts for every caller, so the sequence is built once
  localparam int TAP_DR       = 0;
  localparam int TAP_IR       = 1;
  localparam int TAP_RESET    = 2;
  localparam int TAP_IDLE     = 3;
  localparam int TAP_FROM_TLR = 4;

  int           tap_requests = 0;
  int           tap_updates = 0;
  int           tap_served = 0;
  int           tap_kind = 0;
  int           tap_length = 0;
  longint       tap_capture_cycle = 0;
  longint       tap_update_cycle = 0;
  bit           tap_early = 1'b0;
  bit           tap_stop = 1'b0;
  logic [255:0] tap_in = '0;
  logic [255:0] tap_out = '0;

  initial begin : tap_server
    logic out;
    int   position;
    forever begin
      wait (tap_requests != tap_served);
      tap_out = '0;
      if (tap_kind == TAP_RESET) begin
        for (int i = 0; i < 7; i++) begin
          @(negedge tck);
          tms = (i < 6);
          @(posedge tck);
        end
      end else if (tap_kind == TAP_IDLE) begin
        for (int i = 0; i < tap_length; i++) begin
          @(negedge tck);
          tms = 1'b0;
          @(posedge tck);
          if (tdo !== 1'b0) bench.fail("tdo not 0 in Run-Test/Idle");
        end
      end else if (tap_kind == TAP_FROM_TLR) begin
        // tms is already 0, so this edge leaves Test-Logic-Reset
        @(posedge tck);
      end else begin
        for (int i = 0; i < tap_length + 6 + tap_kind; i++) begin
          position = i - 3 - tap_kind;
          @(negedge tck);
          if (position < 0) begin
            tms = (i == 0) || (tap_kind == TAP_IR && i == 1);
            tdi = 1'b0;
          end else if (position < tap_length) begin
            tms = (position == tap_length - 1);
            tdi = tap_in[position];
          end else begin
            tms = (position == tap_length);
            tdi = 1'b0;
            if (position == tap_length + 1 && tap_early) break;
          end
          @(posedge tck);
          out = tdo;
          if (tap_kind == TAP_DR && position == -1) tap_capture_cycle = bench.cycle;
          if (tap_kind == TAP_DR && position == tap_length) begin
            tap_updates++;
            tap_update_cycle = bench.cycle;
          end
          // Stop after the falling edge in Update-IR or Update-DR
          if (position == tap_length && tap_early && tap_stop) begin
            tck_hold = 1'b1;
            tap_stop = 1'b0;
          end
          if (i == 0 && out !== 1'b0) bench.fail("tdo not 0 in Run-Test/Idle");
          if (position >= 0 && position < tap_length) tap_out[position] = out;
        end
      end
      tap_served++;
    end
  end

  task automatic tap_request(int kind, int length, logic [255:0] data_in, output logic [255:0] data_out,
                             input bit early = 1'b0);
    tap_kind   = kind;
    tap_length = length;
    tap_in     = data_in;
    tap_early  = early;
    tap_requests++;
    wait (tap_served == tap_requests);
    data_out = tap_out;
  endtask

  task automatic tap_logic_reset();
    logic [255:0] unused;
    tap_request(TAP_RESET, 0, '0, unused);
  endtask

  task automatic tap_idle(int count);
    logic [255:0] unused;
    tap_request(TAP_IDLE, count, '0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [255:0] captured;
    tap_request(TAP_IR, 4, {252'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) bench.fail($sformatf("Capture-IR shifted out %b, not 0001", captured[3:0]));
  endtask

  task automatic tap_dr(int length, logic [255:0] data_in, output logic [255:0] data_out, input bit early = 1'b0);
    tap_request(TAP_DR, length, data_in, data_out, early);
  endtask

  task automatic tap_read_idcode();
    logic [255:0] value;
    tap_ir(IR_IDCODE);
    tap_dr(32, bench.noise256(), value);
    if (value[31:0] !== IDCODE) bench.fail($sformatf("IDCODE read %h", value[31:0]));
  endtask

  // From Test-Logic-Reset with tms already low, IDCODE being selected
  task automatic tap_idcode_after_reset();
    logic [255:0] value;
    tap_request(TAP_FROM_TLR, 0, '0, value);
    tap_dr(32, bench.noise256(), value);
    if (value[31:0] !== IDCODE) bench.fail($sformatf("IDCODE read %h after TAP reset", value[31:0]));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [255:0] pattern = bench.noise256();
    logic [255:0] value;
    tap_ir(code);
    tap_dr(24, pattern, value);
    if (value[0] !== 1'b0 || value[23:1] !== pattern[22:0])
      bench.fail($sformatf("BYPASS with IR %b shifted %h for %h", code, value[23:0], pattern[23:0]));
  endtask

  // trst_n low for one TCK period, released with tms low
  task automatic tap_trst_pulse();
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // ==========================================================================
  // BIST through the TAP
  // ==========================================================================

  task automatic bist_write(logic start, logic [18:0] mask, bit early = 1'b0);
    logic [255:0] value;
    tap_ir(IR_CTRL);
    tap_dr(20, {236'd0, start, mask}, value, early);
  endtask

  // The value read is shifted back in, so the register is left unchanged
  task automatic bist_read_ctrl(output logic [19:0] ctrl);
    logic [255:0] value;
    logic [255:0] unused;
    tap_ir(IR_CTRL);
    tap_dr(20, '0, value);
    ctrl = value[19:0];
    tap_dr(20, value, unused);
  endtask

  task automatic bist_status(output logic [18:0] done, output logic [18:0] failed);
    logic [255:0] value;
    tap_ir(IR_STATUS);
    tap_dr(38, bench.noise256(), value);
    done = value[18:0];
    failed = value[37:19];
  endtask

  task automatic bist_addresses(output logic [151:0] addresses);
    logic [255:0] value;
    tap_ir(IR_ADDR);
    tap_dr(152, bench.noise256(), value);
    addresses = value[151:0];
  endtask

  task automatic bist_poll(logic [18:0] mask, output logic [18:0] failed, input int limit = 60);
    logic [18:0] done;
    int          polls = 0;
    do begin
      clocks(400);
      bist_status(done, failed);
      polls++;
      if (polls > limit) begin
        bench.fail($sformatf("BIST of mask %h not done (done %h)", mask, done));
        return;
      end
    end while (done !== mask);
  endtask

  // BIST_STATUS scanned back to back through a run of mask that includes a
  // cache macro. done may keep the previous run's value until the run starts,
  // then reads zero, and reads mask only after the 10 operations a word of
  // March C- over 256 words.
  task automatic bist_watch(logic [18:0] mask, logic [18:0] previous, output logic [18:0] failed);
    logic [255:0] value;
    logic [18:0]  done;
    longint       started = tap_update_cycle;
    int           zeros = 0;
    int           polls = 0;
    tap_ir(IR_STATUS);
    do begin
      tap_dr(38, bench.noise256(), value);
      done = value[18:0];
      failed = value[37:19];
      polls++;
      if (done === '0) begin
        zeros++;
      end else if (done === mask) begin
        if (tap_capture_cycle - started < 2560)
          bench.fail($sformatf("BIST_STATUS done %h captured %0d cycles after start", done, tap_capture_cycle - started));
      end else if (done !== previous || zeros != 0) begin
        bench.fail($sformatf("BIST_STATUS done %h during the run of mask %h (poll %0d)", done, mask, polls));
      end
      if (polls > 400) begin
        bench.fail($sformatf("BIST of mask %h not done (done %h)", mask, done));
        return;
      end
    end while (done !== mask);
    if (zeros == 0) bench.fail($sformatf("BIST_STATUS never read done as zero during the run of mask %h", mask));
  endtask

  // March C- run of mask; fail_mask macros must fail at fail_word, the others pass
  task automatic bist_run(logic [18:0] mask, logic [18:0] fail_mask = '0, int fail_word = 0,
                          bit watch = 1'b0, logic [18:0] previous = '0);
    logic [18:0]  failed;
    logic [18:0]  done;
    logic [151:0] addresses;
    logic [7:0]   expected;
    bist_write(1'b0, mask);
    bist_write(1'b1, mask);
    if (watch) bist_watch(mask, previous, failed);
    else bist_poll(mask, failed);
    if (failed !== fail_mask)
      bench.fail($sformatf("BIST of mask %h: fail %h, expected %h", mask, failed, fail_mask));
    bist_addresses(addresses);
    for (int i = 0; i < 19; i++) begin
      expected = fail_mask[i] ? 8'(fail_word) : 8'd0;
      if (addresses[8*i +: 8] !== expected)
        bench.fail($sformatf("BIST_ADDR of macro %0d is %0d, expected %0d", i, addresses[8*i +: 8], expected));
    end
    bist_status(done, failed);
    if (done !== mask || failed !== fail_mask) bench.fail("BIST_STATUS changed after the run");
    $display("bist: mask %h done %h fail %h", mask, done, failed);
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // Clear of the edge, so that pushes land between bench steps
  task automatic after(int count);
    repeat (count) @(posedge clk);
    #0.05;
  endtask

  function automatic logic [35:0] set_line(int tag, int set);
    return 36'((tag << 8) | ((tag ^ set) & 8'hFF));
  endfunction

  function automatic int code_record(int code);
    for (int r = MIXED; r < RECORDS; r++) if (bench.record_code(r) == code) return r;
    bench.fail($sformatf("no tile record with code %0d", code));
    return MIXED;
  endfunction

  task automatic wait_idle(int limit = 100000);
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench.fail($sformatf("traffic did not drain within %0d cycles (%0d tiles open)", limit, bench.pending));
        finish_bench();
      end
    end while (!bench.drivers_idle() || bench.pending != 0);
    #0.05;
  endtask

  task automatic wait_metadata_idle();
    do @(posedge clk); while (bench.fills_open != 0 || md_req_valid);
  endtask

  // Codes reach the cache after their sectors, so the channel must stay quiet a while
  task automatic wait_metadata_quiet(int quiet = 40);
    int count = 0;
    while (count < quiet) begin
      @(posedge clk);
      count = (bench.fills_open != 0 || md_req_valid) ? 0 : count + 1;
    end
    #0.05;
  endtask

  // rst_n falls just after a clk edge; the caller may queue traffic before reset_end
  task automatic reset_begin();
    int previous = bench.clear_count;
    @(posedge clk);
    #0.01;
    if (rst_n === 1'b0 && bench.reset_edges >= QUIET_EDGE) return;
    rst_n = 1'b0;
    repeat (QUIET_EDGE) @(posedge clk);
    #0.05;
    if (bench.clear_count == previous) bench.fail("bench reset tracking missed the reset");
  endtask

  task automatic reset_end(int length);
    repeat (length - QUIET_EDGE) @(posedge clk);
    #0.01;
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit = 400);
    int waited = 0;
    while (tile_ready != 4'hF || bench.phase != NORMAL) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        bench.fail("tileN_ready did not rise after reset");
        finish_bench();
      end
    end
  endtask

  task automatic start_bench(int length = 16);
    reset_begin();
    reset_end(length);
    wait_ready();
  endtask

  task automatic final_check();
    wait_idle();
    for (int n = 0; n < 4; n++) bench.push_flush(n);
    wait_idle();
    clocks(4);
    bench.compare_images();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    int  per_channel = 1408;
    int  first;
    int  run_start [4];
    real measured;
    bench.sinks(100, 100, 100, 0, 100, 100);
    start_bench();
    bench.configure_all();
    first = bench.tile_count;
    for (int i = 0; i < per_channel; i++) begin
      for (int n = 0; n < 4; n++) begin
        if (i % 32 == 0) run_start[n] = bench.range(0, 1023) * 32;
        bench.push_tile(n, bench.workload_record(), run_start[n] + i % 32);
      end
    end
    wait_idle();
    measured = bench.cycles_per_tile(first + 256, 4 * per_channel - 512);
    $display("workload: %0d tiles in the window, %f cycles a tile", 4 * per_channel - 512, measured);
    $display("FIGURE cycles_per_tile %4.2f", measured);
    if ($rtoi(measured * 100.0 + 0.5) > 200) bench.fail($sformatf("workload takes %f cycles a tile, limit 2.0", measured));
    final_check();
  endtask

  task automatic test_latency();
    int records [$];
    bench.sinks(100, 100, 100, 0, 20, 20);
    start_bench();
    bench.configure_all();
    wait_idle();
    for (int r = MIXED; r < EDGE; r += 7) records.push_back(r);
    for (int r = EDGE; r < RECORDS; r++) records.push_back(r);
    bench.latency_enable = 1'b1;
    foreach (records[i]) begin
      bench.push_tile(i % 4, records[i], bench.range(0, 4095));
      wait_idle();
      clocks(20);
      wait_metadata_idle();
      clocks(10);
    end
    bench.latency_enable = 1'b0;
    if (bench.latency_count != records.size())
      bench.fail($sformatf("latency measured for %0d of %0d tiles", bench.latency_count, records.size()));
    $display("FIGURE sector_latency_cycles %0d", bench.latency_max);
    if (bench.latency_max > 40) bench.fail($sformatf("sector latency %0d cycles, limit 40", bench.latency_max));
    lane_symmetry();
    final_check();
  endtask

  // The four lanes are identical, so a group of tiles alone in the block
  // must take its beats and give its sectors in the same cycles on every
  // channel. A compressed tile a few cycles behind a raw one may start its
  // predictor while the raw tile is read back from the other staging SRAM.
  task automatic lane_symmetry();
    int     raw   = code_record(8);
    int     code1 = code_record(1);
    int     code4 = code_record(4);
    int     code6 = code_record(6);
    int     code7 = code_record(7);
    int     records [7][3];
    int     gaps [7][3];
    int     sizes [7];
    longint reference [$];
    longint timing [$];
    bit     same;

    // Tiles of each group, the gap after each, and the group size
    records = '{'{code4, 0,     0    },
                '{code1, code7, 0    },
                '{raw,   code4, 0    },
                '{raw,   code4, 0    },
                '{raw,   code4, 0    },
                '{code4, raw,   code6},
                '{raw,   raw,   0    }};
    gaps    = '{'{0,     0,     0    },
                '{0,     0,     0    },
                '{6,     0,     0    },
                '{10,    0,     0    },
                '{14,    0,     0    },
                '{0,     16,    0    },
                '{0,     0,     0    }};
    sizes   = '{1, 2, 2, 2, 2, 3, 2};

    for (int g = 0; g < 7; g++) begin
      for (int n = 0; n < 4; n++) begin
        group_timing(n, records[g], gaps[g], sizes[g], 7000 + 8 * g, timing);
        if (n == 0) begin
          reference = timing;
          continue;
        end
        for (int k = 0; k < sizes[g]; k++) begin
          same = 1'b1;
          for (int e = 4 * k; e < 4 * k + 4; e++) if (timing[e] != reference[e]) same = 1'b0;
          if (same) continue;
          bench.fail({$sformatf("group %0d tile %0d: channel %0d takes beats at +%0d to +%0d and gives sectors at +%0d to +%0d, ",
                                g, k, n, timing[4*k], timing[4*k+1], timing[4*k+2], timing[4*k+3]),
                      $sformatf("channel 0 at +%0d to +%0d and +%0d to +%0d",
                                reference[4*k], reference[4*k+1], reference[4*k+2], reference[4*k+3])});
          break;
        end
      end
    end
  endtask

  // Cycles of each tile's first and last beat and first and last sector,
  // counted from the push of the group
  task automatic group_timing(int n, int records [3], int gaps [3], int size, int index, output longint timing [$]);
    longint origin = bench.cycle;
    int     first = bench.tile_count;
    for (int k = 0; k < size; k++) bench.push_tile(n, records[k], index + k, gaps[k]);
    wait_idle();
    clocks(20);
    wait_metadata_idle();
    after(10);
    timing.delete();
    for (int tid = first; tid < bench.tile_count; tid++) begin
      timing.push_back(bench.t_first[tid] - origin);
      timing.push_back(bench.t_last[tid] - origin);
      timing.push_back(bench.t_sector_first[tid] - origin);
      timing.push_back(bench.t_sector_last[tid] - origin);
    end
  endtask

  task automatic test_edge();
    int raw [$];
    int order [$];
    for (int r = MIXED; r < RECORDS; r++) if (bench.record_code(r) == 8) raw.push_back(r);
    bench.sinks(85, 90, 80, 10, 10, 60);
    start_bench();
    for (int n = 0; n < 3; n++) bench.push_bases(n, bench.default_surface(n), bench.default_meta(n));
    bench.push_bases(3, 40'hFF_FFFF_F0C3, 40'hFF_FFFF_FFF7);

    // Edge set in order, raw tiles back to back, a mix, and wrapping bases
    for (int r = EDGE; r < RECORDS; r++) bench.push_tile(0, r, r - EDGE);
    for (int i = 0; i < 3 * raw.size(); i++) bench.push_tile(1, raw[i % raw.size()], i);
    for (int r = MIXED; r < EDGE; r++) order.push_back(r);
    order.shuffle();
    foreach (order[i]) begin
      bench.push_tile(2, order[i], 100 + i);
      if (i % 5 == 0) bench.push_tile(2, raw[bench.range(0, raw.size() - 1)], 300 + i);
    end
    for (int i = 0; i < 64; i++) bench.push_tile(3, EDGE + bench.range(0, 31), i);
    wait_idle();

    // Raw tiles back to back on every channel
    bench.sinks(100, 100, 100, 0, 10, 60);
    for (int i = 0; i < 24; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, raw[(i + n) % raw.size()], 1000 + i);
    wait_idle();

    // Raw and edge tiles interleaved under stalls
    bench.sinks(70, 70, 80, 10, 10, 60);
    for (int i = 0; i < 48; i++)
      for (int n = 0; n < 4; n++)
        bench.push_tile(n, (i % 3 == 0) ? raw[bench.range(0, raw.size() - 1)] : EDGE + bench.range(0, 31), 2000 + i);
    final_check();
    lane_fill(raw);
  endtask

  // Lanes filled behind stalled write channels, then released. A channel
  // must close once its lane holds 8 tiles, and every tile must come out.
  task automatic lane_fill(int raw [$]);
    int big [$];
    int record;
    for (int r = MIXED; r < EDGE; r++) if (bench.record_code(r) >= 6) big.push_back(r);
    for (int round = 0; round < 10; round++) begin
      bench.sinks(0, 0, 100, 0, 10, 60);
      for (int n = 0; n < 4; n++) begin
        if (round < 8 && n != round % 4) continue;
        for (int i = 0; i < 14; i++) begin
          if (round < 4) record = big[bench.range(0, big.size() - 1)];
          else if (round < 8) record = (i % 3 == 1) ? raw[bench.range(0, raw.size() - 1)] : bench.any_record();
          else record = EDGE + bench.range(0, 31);
          bench.push_tile(n, record, 3000 + 32 * round + i, 0, (round == 9 && i % 4 == 0) ? 2 : 0);
        end
      end
      clocks(500);
      for (int n = 0; n < 4; n++) begin
        if (bench.queues[n].size() == 0 && (round >= 8 || n == round % 4))
          bench.fail($sformatf("lane %0d took 14 tiles behind stalled write channels", n));
        if (bench.held_count[n] > 8) bench.fail($sformatf("lane %0d holds %0d tiles", n, bench.held_count[n]));
      end
      $display("lane fill %0d: lanes hold %0d %0d %0d %0d tiles", round,
               bench.held_count[0], bench.held_count[1], bench.held_count[2], bench.held_count[3]);
      if (round % 2 == 0) begin
        bench.sinks(100, 100, 100, 0, 10, 60);
      end else begin
        bench.sinks(0, 100, 100, 0, 10, 60);
        clocks(60);
        bench.sinks(100, 100, 100, 0, 10, 60);
      end
      wait_idle();
    end
    final_check();
  endtask

  task automatic test_same_base();
    logic [39:0] sb = 40'h55_0000_0000 + 40'h37;
    logic [39:0] mb = 40'hC0_0012_3400 + 40'h9;
    int          index;
    bench.sinks(50, 60, 80, 10, 10, 80);
    start_bench();
    for (int n = 0; n < 4; n++) bench.push_bases(n, sb, mb);

    // Repeated indices on every channel under random stalls
    for (int i = 0; i < 150; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), bench.range(0, 11));
    clocks(400);
    bench.write_hold[0] = 600;
    clocks(800);
    bench.write_hold[1] = 600;
    wait_idle();

    // One channel stalled long while the other runs
    bench.sinks(100, 100, 80, 10, 10, 80);
    for (int i = 0; i < 60; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), bench.range(0, 7));
    bench.write_hold[1] = 1500;
    clocks(300);
    bench.write_hold[0] = 400;
    wait_idle();

    // One index on all channels in the same cycle
    bench.sinks(60, 60, 80, 10, 10, 80);
    for (int i = 0; i < 24; i++) begin
      index = bench.range(0, 3);
      wait_idle();
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), index);
    end
    wait_idle();

    // High base bits all set, one set, all clear
    high_bases(mb);
    aligned_first_beats();

    // Two channels on one surface, two on their own
    bench.push_bases(2, bench.default_surface(2), bench.default_meta(2));
    bench.push_bases(3, bench.default_surface(3), bench.default_meta(3));
    for (int i = 0; i < 100; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), bench.range(0, 15));
    clocks(200);
    bench.write_hold[0] = 300;
    final_check();
  endtask

  // Tiles of one base must match on every base bit
  task automatic high_bases(logic [39:0] mb);
    logic [39:0] surfaces [3] = '{40'hFF_FFFF_F000, 40'h02_0000_0000, 40'h00_0000_0000};
    int          index;
    foreach (surfaces[k]) begin
      bench.sinks(60, 60, 80, 10, 10, 80);
      for (int n = 0; n < 4; n++) bench.push_bases(n, surfaces[k] + 40'h37, mb);
      for (int i = 0; i < 12; i++) begin
        wait_idle();
        index = bench.range(0, 3);
        for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), index);
      end
      for (int i = 0; i < 30; i++)
        for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), bench.range(0, 7));
      clocks(150);
      bench.write_hold[k % 2] = 250;
      wait_idle();
    end
    final_check();
  endtask

  // First beats of one base on two or three neighbouring channels, in one
  // cycle or up to 3 cycles apart, either channel first
  task automatic aligned_first_beats();
    int low;
    int count;
    int offset;
    int index;
    int order [$];
    bench.sinks(55, 55, 80, 10, 10, 80);
    for (int i = 0; i < 96; i++) begin
      low = i % 3;
      count = (i % 12 < 9) ? 2 : 3;
      if (low + count > 4) low = 4 - count;
      offset = (i / 3) % 4;
      order.delete();
      for (int c = 0; c < count; c++) order.push_back(low + c);
      if ((i / 24) % 2 == 1) order.reverse();
      wait_idle();
      index = bench.range(0, 3);
      foreach (order[c]) begin
        if (c > 0 && offset > 0) after(offset);
        bench.push_tile(order[c], bench.any_record(), index);
      end
    end
    wait_idle();
  endtask

  task automatic test_flush();
    logic [39:0] surfaces [4][2];
    logic [39:0] metas [4][2];
    int          which [4];
    int          previous;
    bench.sinks(90, 90, 40, 20, 20, 120);
    start_bench();
    for (int n = 0; n < 4; n++) begin
      bench.beat_gap_percent[n] = 10;
      for (int v = 0; v < 2; v++) begin
        surfaces[n][v] = bench.default_surface(n) + 40'(v) * 40'h00_1000_0000;
        metas[n][v] = bench.default_meta(n) + 40'(v) * 40'h00_0100_0000;
      end
      which[n] = 0;
      bench.push_bases(n, surfaces[n][0], metas[n][0]);
    end

    // Flushes mid-stream, some with a base change in the same packet
    for (int i = 0; i < 300; i++) begin
      for (int n = 0; n < 4; n++) begin
        bench.push_tile(n, bench.any_record(), bench.range(0, 511));
        if (bench.chance(6)) begin
          if (bench.chance(40)) begin
            which[n] = 1 - which[n];
            bench.push_cfg(n, 1'b1, surfaces[n][which[n]], 1'b1, metas[n][which[n]], 1'b1);
          end else begin
            bench.push_flush(n);
          end
        end
      end
    end
    wait_idle();

    // A flush on channel 0 while the others stream
    bench.sinks(100, 100, 60, 0, 50, 100);
    for (int n = 0; n < 4; n++) bench.beat_gap_percent[n] = 0;
    for (int i = 0; i < 500; i++)
      for (int n = 1; n < 4; n++) bench.push_tile(n, bench.workload_record(), i);
    for (int i = 0; i < 20; i++) bench.push_tile(0, bench.workload_record(), 64 + i);
    previous = bench.flush_count[0];
    bench.push_flush(0);
    for (int i = 0; i < 20; i++) bench.push_tile(0, bench.workload_record(), 128 + i);
    while (bench.flush_count[0] == previous && !bench.drivers_idle()) @(posedge clk);
    if (bench.flush_count[0] == previous || bench.flush_others_left[0] == 0)
      bench.fail("flush on channel 0 did not complete while the other channels streamed");
    wait_idle();

    // A flush behind tiles whose last sectors wait on a stalled write channel
    for (int round = 0; round < 8; round++) begin
      bench.write_hold[round % 2] = 150 + 50 * round;
      for (int i = 0; i < 3; i++) bench.push_tile(round % 4, MIXED + 8 * bench.range(2, 15), 700 + 3 * round + i);
      bench.push_flush(round % 4);
      wait_idle();
    end
    final_check();
  endtask

  task automatic test_aliased();
    int  first;
    int  per_channel = 500;
    real measured;
    bench.sinks(100, 100, 100, 0, 100, 100);
    start_bench();

    // Metadata bases 4 KB apart keep the full rate
    for (int n = 0; n < 4; n++)
      bench.push_bases(n, bench.default_surface(n), 40'h40_0000_0000 + 40'(n) * 40'h1000);
    first = bench.tile_count;
    for (int i = 0; i < per_channel; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.workload_record(), i);
    wait_idle();
    measured = bench.cycles_per_tile(first + 128, 4 * per_channel - 256);
    $display("aliased: %4.2f cycles a tile with metadata bases 4 KB apart", measured);
    if ($rtoi(measured * 100.0 + 0.5) > 200) bench.fail($sformatf("aliased bases take %f cycles a tile, limit 2.0", measured));
    final_check();

    // Three lines in one set
    bench.sinks(100, 100, 70, 10, 30, 150);
    for (int n = 0; n < 3; n++)
      bench.push_bases(n, bench.default_surface(n) + 40'h00_2000_0000, 40'h50_0000_0000 + 40'(n) * 40'h10_0000);
    for (int i = 0; i < 300; i++) begin
      for (int n = 0; n < 3; n++) bench.push_tile(n, bench.any_record(), bench.range(0, 255));
      bench.push_tile(3, bench.workload_record(), i);
    end
    final_check();

    set_rounds();
    set_flushes();
    long_trip_rate(200, 0, 1'b1);
    long_trip_rate(200, 64, 1'b1);
    long_trip_rate(247, 0, 1'b0);
  endtask

  // Three lines of one set in turn, one slot each, from one channel and then
  // from three
  task automatic set_rounds();
    logic [35:0] lines [3];
    bench.sinks(100, 100, 100, 0, 1, 5);
    for (int n = 0; n < 4; n++) bench.push_bases(n, bench.default_surface(n), 40'h0);
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = 0; k < 3; k++) begin
        lines[k] = set_line(k + 1, 12 + variant);
        bench.md_preset(lines[k], {32{4'd9}});
      end
      for (int round = 0; round < 6; round++)
        for (int k = 0; k < 3; k++)
          bench.push_tile(variant == 0 ? 0 : k, bench.any_record(), 32 * lines[k] + round);
      final_check();
    end
  endtask

  // Flushes on channel 0 while channels 1 to 3 write lines of its set
  task automatic set_flushes();
    logic [35:0] lines [4];
    int          previous = bench.flush_count[0];
    bench.sinks(100, 100, 30, 0, 1, 60);
    for (int k = 0; k < 3; k++) lines[k] = set_line(k + 1, 14);
    lines[3] = 36'h0D0;
    foreach (lines[k]) bench.md_preset(lines[k], {32{4'd9}});
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 20; i++)
        for (int n = 0; n < 4; n++)
          bench.push_tile(n, bench.any_record(), 32 * (lines[bench.range(0, 3)] + 36'(n == 0 ? 0 : bench.range(0, 1) * 36'h30)) + 4 * bench.range(0, 7) + n);
      bench.push_flush(0);
    end
    wait_idle();
    if (bench.flush_count[0] != previous + 6) bench.fail($sformatf("%0d of 6 flushes on channel 0 completed", bench.flush_count[0] - previous));
    final_check();
  endtask

  // Full rate on lines that start at a multiple of 32 tiles, at a fill round
  // trip of trip cycles, the channels starting stagger cycles apart. At 247
  // cycles the rate is only reported, because four line changes in the same
  // cycles cannot all have their fills requested within 7 cycles.
  task automatic long_trip_rate(int trip, int stagger, bit judge);
    int  per_channel = 640;
    int  first;
    real measured;
    bench.sinks(100, 100, 100, 0, trip, trip);
    for (int n = 0; n < 4; n++)
      bench.push_bases(n, bench.default_surface(n), 40'h48_0000_0000 + 40'(trip) * 40'h10_0000 + 40'(n) * 40'h1000);
    wait_idle();
    first = bench.tile_count;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < per_channel; i++) bench.push_tile(n, bench.workload_record(), i);
      if (stagger > 0) after(stagger);
    end
    wait_idle();
    measured = bench.cycles_per_tile(first + 128, 4 * per_channel - 256);
    $display("aliased: %4.2f cycles a tile at a fill round trip of %0d, channels %0d cycles apart", measured, trip, stagger);
    if (judge && $rtoi(measured * 100.0 + 0.5) > 200)
      bench.fail($sformatf("%f cycles a tile at a fill round trip of %0d, channels %0d cycles apart, limit 2.0",
                           measured, trip, stagger));
    final_check();
  endtask

  task automatic test_fill_merge();
    int gap;
    bench.sinks(95, 95, 70, 30, 1, 200);
    start_bench();
    for (int n = 0; n < 3; n++)
      bench.push_bases(n, bench.default_surface(n), 40'h60_0000_0000 + 40'(n) * 40'h10_0000);
    bench.push_bases(3, bench.default_surface(3), 40'h61_0000_0000);

    // Codes before, during and after fills of their lines
    for (int i = 0; i < 250; i++) begin
      for (int n = 0; n < 4; n++) begin
        gap = bench.chance(60) ? 0 : bench.chance(75) ? bench.range(1, 20) : bench.range(50, 150);
        bench.push_tile(n, bench.any_record(), bench.range(0, 127), gap);
      end
    end
    final_check();

    // Single codes into fresh lines at spacings across the round trip
    bench.sinks(100, 100, 100, 0, 150, 200);
    for (int i = 0; i < 24; i++) begin
      bench.push_tile(3, bench.any_record(), 4096 + 32 * i + bench.range(0, 31));
      clocks(bench.range(0, 260));
      bench.push_tile(3, bench.any_record(), 4096 + 32 * i + bench.range(0, 31));
      clocks(bench.range(0, 30));
    end
    final_check();

    // Directed cases on lines of set S: tag 1, 2 and 3 share it
    for (int n = 0; n < 4; n++) bench.push_bases(n, bench.default_surface(n), 40'h0);
    bench.sinks(100, 100, 100, 0, 3, 3);
    for (int d = 0; d <= 8; d++) victim_case(d, d, 0);
    victim_case(9, 0, 200);
    one_fill_case(10);
    four_fills_case();
  endtask

  // Lines A, B and C share set S, X and Y lie in sets of their own. A, B,
  // X and Y are opened, A and B written again, then C evicts A's way while
  // A is open, and two codes of A arrive d cycles behind C's. With a slow
  // fill of A, A's write-back must wait for that fill.
  task automatic victim_case(int set, int d, int slow_trip);
    logic [35:0]  a = set_line(1, set);
    logic [35:0]  b = set_line(2, set);
    logic [35:0]  c = set_line(3, set);
    logic [35:0]  x = 36'h010 + 36'(set);
    logic [35:0]  y = 36'h020 + 36'(set);
    logic [35:0]  lines [5] = '{a, b, c, x, y};
    int           record = code_record(3);
    int           mark;
    int           writeback;
    int           fill;
    logic [127:0] data;
    foreach (lines[k]) bench.md_preset(lines[k], {32{4'd9}});
    if (slow_trip > 0) bench.trip_line[longint'(a)] = slow_trip;
    // A takes its way first, so C's victim is A's way
    bench.push_tile(0, bench.any_record(), 32 * a);
    wait_idle();
    if (slow_trip == 0) wait_metadata_quiet();
    else clocks(12);
    bench.push_tile(1, bench.any_record(), 32 * b);
    bench.push_tile(2, bench.any_record(), 32 * x);
    bench.push_tile(3, bench.any_record(), 32 * y);
    wait_idle();
    if (slow_trip == 0) wait_metadata_quiet();
    clocks(10);
    bench.push_tile(0, bench.any_record(), 32 * a + 1);
    bench.push_tile(1, bench.any_record(), 32 * b + 1);
    wait_idle();
    if (slow_trip == 0) wait_metadata_quiet();
    clocks(10);
    mark = bench.md_log_line.size();
    bench.push_tile(2, record, 32 * c);
    after(d);
    bench.push_tile(0, record, 32 * a + 2);
    bench.push_tile(1, record, 32 * a + 3);
    wait_idle();
    wait_metadata_quiet();
    writeback = bench.md_find(mark, 1'b1, a);
    fill = bench.md_find(mark, 1'b0, c);
    if (writeback < 0 || fill < 0 || writeback > fill)
      bench.fail($sformatf("set %0d, d %0d: write-back of line %h (request %0d) not ahead of the fill of line %h (request %0d)",
                           set, d, a, writeback - mark, c, fill - mark));
    // Codes of A merged before its data left are in the write-back, others need a new fill
    data = (writeback >= 0) ? bench.md_log_data[writeback] : '0;
    if (writeback >= 0 && (data[11:8] == 4'd9 || data[15:12] == 4'd9) && bench.md_find(writeback, 1'b0, a) < 0)
      bench.fail($sformatf("set %0d, d %0d: line %h not filled again after a write-back without slots 2 and 3",
                           set, d, a));
    if (slow_trip > 0 && writeback >= 0) begin
      data = bench.md_log_data[writeback];
      for (int s = 4; s < 32; s++)
        if (data[4*s +: 4] !== 4'd9) bench.fail($sformatf("write-back of line %h slot %0d holds %0d, not 9", a, s, data[4*s +: 4]));
      fill = -1;
      foreach (bench.rsp_log_line[k]) if (fill < 0 && bench.rsp_log_line[k] == a) fill = k;
      if (fill < 0 || bench.rsp_log_cycle[fill] >= bench.md_log_cycle[writeback])
        bench.fail($sformatf("write-back of line %h accepted before its outstanding fill returned", a));
      bench.trip_line.delete(longint'(a));
    end
    final_check();
  endtask

  // Codes before and during the one fill of their line, a slot written twice
  task automatic one_fill_case(int set);
    logic [35:0] a = set_line(1, set);
    int          mark;
    bench.md_preset(a, {32{4'd9}});
    bench.trip_line[longint'(a)] = 150;
    mark = bench.md_log_line.size();
    bench.push_tile(0, bench.any_record(), 32 * a);
    bench.push_tile(1, bench.any_record(), 32 * a + 31);
    bench.push_tile(2, bench.any_record(), 32 * a + 7);
    after(20);
    bench.push_tile(1, bench.any_record(), 32 * a + 8);
    bench.push_tile(0, bench.any_record(), 32 * a);
    wait_idle();
    wait_metadata_quiet();
    if (bench.md_count(mark, 1'b0, a) != 1 || bench.md_count(mark, 1'b1, a) != 0)
      bench.fail($sformatf("line %h: %0d fills and %0d write-backs before the flush, expected 1 and 0",
                           a, bench.md_count(mark, 1'b0, a), bench.md_count(mark, 1'b1, a)));
    bench.trip_line.delete(longint'(a));
    final_check();
  endtask

  // Four lines opened at once hold four fills outstanding
  task automatic four_fills_case();
    bench.sinks(100, 100, 100, 0, 200, 200);
    bench.fills_peak = 0;
    for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), 32 * (36'h0C0 + 36'(n)) + n);
    wait_idle();
    wait_metadata_quiet();
    if (bench.fills_peak != 4) bench.fail($sformatf("%0d fills outstanding at most for four new lines, expected 4", bench.fills_peak));
    final_check();
  endtask

  task automatic test_sparse();
    bench.sinks(100, 100, 100, 0, 20, 60);
    start_bench();
    bench.configure_all();

    // One tile every 9 to 10 cycles
    for (int i = 0; i < 200; i++) bench.push_tile(1, bench.workload_record(), i, bench.range(1, 2));
    wait_idle();

    // Single tiles as a lane drains
    for (int d = 0; d < 32; d++) begin
      bench.push_tile(d % 4, bench.any_record(), 1000 + d);
      wait_idle();
      clocks(d);
    end
    for (int d = 0; d < 24; d++) begin
      bench.push_tile(d % 4, bench.any_record(), 2000 + d);
      while (!bench.drivers_idle()) @(posedge clk);
      clocks(d);
    end
    wait_idle();

    // Tiles with long gaps between beats
    bench.push_tile(2, bench.any_record(), 3000, 0, 12);
    bench.push_tile(0, bench.any_record(), 3001, 0, 25);
    bench.push_tile(3, bench.any_record(), 3002, 0, 9);
    final_check();
    code_spacing();
  endtask

  // A second code or a flush d cycles behind a first code, across the
  // cycles in which the cache goes idle and its clock stops. Both tiles
  // have one record, so their codes reach the cache d cycles apart.
  task automatic code_spacing();
    int record = code_record(2);
    bench.sinks(100, 100, 100, 0, 4, 4);
    for (int kind = 0; kind < 4; kind++) begin
      for (int d = 0; d <= 24; d++) begin
        bench.push_tile(0, record, (kind == 1) ? 8192 + 32 * d + kind : 4096 + d);
        if (kind == 3) begin
          after(30 + d);
          bench.push_flush(1);
        end else begin
          after(d);
          bench.push_tile(1, record, (kind == 2) ? 8192 + 32 * d : 4096 + d);
        end
        wait_idle();
        wait_metadata_quiet(24);
      end
    end
    final_check();
  endtask

  task automatic reset_traffic(int count, int index_range);
    for (int i = 0; i < count; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), bench.range(0, index_range - 1));
  endtask

  task automatic test_reset_core();
    logic [18:0] done;
    logic [18:0] failed;
    bench.sinks(90, 90, 90, 10, 20, 80);

    // No reset before the first, so the design starts from its random state
    clocks(30);
    reset_begin();
    reset_traffic(40, 64);
    reset_end(8);
    final_check();

    // Reset in mid-traffic, at the minimum length and longer
    for (int round = 0; round < 3; round++) begin
      bench.configure_all();
      reset_traffic(200, 300);
      clocks(300 + 150 * round);
      reset_begin();
      reset_traffic(30, 300);
      if (round == 2) bench.configure_all();
      reset_traffic(30, 300);
      reset_end(round == 0 ? 8 : round == 1 ? 20 : 57);
      final_check();
    end

    // Reset during a BIST run
    bist_write(1'b0, ALL_MACROS);
    bist_write(1'b1, ALL_MACROS);
    clocks(1500);
    reset_begin();
    reset_end(8);
    wait_ready();
    bist_status(done, failed);
    if (done !== '0) bench.fail($sformatf("BIST results %h not cleared by rst_n", done));
    bench.configure_all();
    reset_traffic(50, 300);
    final_check();
    bist_run(ALL_MACROS);
    bench.md_rebase(1'b1);
    bench.configure_all();
    reset_traffic(50, 300);
    final_check();
  endtask

  task automatic sweep_traffic();
    wait_ready(20000);
    bench.configure_all();
    for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), bench.range(0, 63));
    final_check();
  endtask

  task automatic test_reset_tap();
    logic [18:0] done;
    logic [18:0] failed;
    logic [19:0] ctrl;
    logic [18:0] mask = 19'h00020;
    logic [18:0] other = 19'h00400;
    int          updates;
    real         offsets [$] = '{0.5, 1.5, 2.5, 3.5, 4.5, 5.5, 8.5};
    longint      written;
    longint      seen;
    int          low;
    bit          tested;
    bit          drained;
    bit          unseen;
    bench.sinks(100, 100, 90, 10, 20, 60);
    start_bench();
    bench.configure_all();
    for (int n = 0; n < 4; n++) bench.stream_random(n, 20, 64);
    final_check();

    // trst_n alone during a run; the run completes
    bist_write(1'b0, ALL_MACROS);
    bist_write(1'b1, ALL_MACROS);
    clocks(1500);
    tap_trst_pulse();
    tap_idcode_after_reset();
    bist_read_ctrl(ctrl);
    if (ctrl !== '0) bench.fail($sformatf("BIST_CTRL %h after trst_n", ctrl));
    bist_poll(ALL_MACROS, failed);
    if (failed !== '0) bench.fail($sformatf("BIST after trst_n failed %h", failed));
    sweep_traffic();

    // trst_n and rst_n together, each at its minimum length
    fork
      begin
        @(negedge tck);
        rst_n = 1'b0;
        #(8.0 * period);
        rst_n = 1'b1;
      end
      begin
        tap_trst_pulse();
        tap_idcode_after_reset();
      end
    join
    sweep_traffic();

    // rst_n edges across the crossing of the start bit
    // A sweep point puts the fall or the rise of rst_n offset clk cycles
    // after the Update-DR that sets start.
    bench.ready_deadline = 1'b0;
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 7; offset++) begin
        bist_write(1'b0, mask);
        if (which == 1) begin
          updates = tap_updates;
          fork
            bist_write(1'b1, mask, 1'b1);
            begin
              // Update-DR falls 10 ns after the edge that counts it
              wait (tap_updates != updates);
              #(10.0 + (real'(offset) - 8.0 + 0.3) * period);
              rst_n = 1'b0;
              #(8.0 * period);
              rst_n = 1'b1;
            end
          join
          tap_idle(2);
        end else begin
          bist_write(1'b1, mask, 1'b1);
          repeat (offset) @(posedge clk);
          #(0.3 * period);
          rst_n = 1'b0;
          #(8.0 * period);
          rst_n = 1'b1;
          tap_idle(2);
        end
        clocks(3000);
        bist_status(done, failed);
        if ((done !== '0 && done !== mask) || failed !== '0)
          bench.fail($sformatf("rst_n %s at offset %0d: BIST done %h fail %h", which ? "rise" : "fall", offset, done, failed));
        bist_run(mask);
        sweep_traffic();
      end
    end

    // trst_n across the crossing of the start bit
    // trst_n falls offset clk cycles after the Update-DR fall that sets start.
    // From 5 cycles on the run tests its mask. Sooner, trst_n may clear the
    // mask while start crosses, which gives a short run of mask 0. A start
    // that no clk edge has seen starts nothing and keeps the results of the
    // run of other.
    for (int i = 0; i < 2; i++) begin
      offsets.push_back(0.01 * real'(bench.range(10, 499)));
      offsets.push_back(0.01 * real'(bench.range(500, 1050)));
    end
    foreach (offsets[i]) begin
      bist_run(other);
      bist_write(1'b0, mask);
      bench.ready_low_longest = 0;
      bist_write(1'b1, mask, 1'b1);
      written = bench.cycle;
      #(offsets[i] * period);
      seen = bench.cycle - written;
      trst_n = 1'b0;
      tms = 1'b0;
      #20;
      trst_n = 1'b1;
      tap_idcode_after_reset();
      clocks(3000);
      bist_status(done, failed);
      low = bench.ready_low_longest;

      // 64 words of 10 operations each, against the drain of an idle block
      tested  = done === mask && failed === '0 && low >= 640;
      drained = done === '0 && failed === '0 && low > 0 && low < 64;
      unseen  = seen == 0 && done === other && failed === '0 && low == 0;
      $display("reset_tap: trst_n %.2f clk cycles after start (%0d clk edges), done %h fail %h, tileN_ready low for %0d cycles",
               offsets[i], seen, done, failed, low);
      if (offsets[i] >= 5.0 ? !tested : !(tested || drained || unseen))
        bench.fail($sformatf("trst_n %.2f clk cycles after start of mask %h: done %h fail %h, tileN_ready low for %0d cycles",
                             offsets[i], mask, done, failed, low));
      sweep_traffic();
    end
    bench.ready_deadline = 1'b1;

    // IDCODE in the first TCK cycle after trst_n
    tap_trst_pulse();
    tap_idcode_after_reset();
    final_check();
  endtask

  task automatic test_bist();
    logic [19:0] ctrl;
    bench.sinks(100, 100, 90, 10, 20, 80);
    start_bench();
    bench.configure_all();
    for (int n = 0; n < 4; n++) bench.stream_random(n, 60, 256);
    final_check();

    tap_read_idcode();
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0101);
    tap_check_bypass(4'b1000);
    bist_write(1'b0, 19'h2A5C3);
    bist_read_ctrl(ctrl);
    if (ctrl !== {1'b0, 19'h2A5C3}) bench.fail($sformatf("BIST_CTRL reads %h", ctrl));

    bist_run(19'h00020);
    bist_run(ALL_MACROS, '0, 0, 1'b1, 19'h00020);
    tap_read_idcode();

    // The cache lost its lines, so memory may change underneath
    bench.md_rebase(1'b1);
    bench.configure_all();
    for (int n = 0; n < 4; n++) bench.stream_random(n, 60, 256);
    final_check();
    cache_bist_refill();
  endtask

  // A flushed line is filled again after a BIST run of the cache macros,
  // with no write-back ahead of the fill, and the tile channels stay closed
  // through the run and the 256 cycles of initialisation
  task automatic cache_bist_refill();
    logic [35:0] line = 36'h101;
    int          mark;
    int          fill;
    int          least = 10 * 256 + 256;
    bench.push_bases(0, bench.default_surface(0), 40'h0);
    bench.push_tile(0, bench.any_record(), 32 * 36'h101 + 0);
    bench.push_tile(0, bench.any_record(), 32 * 36'h101 + 9);
    final_check();
    bench.ready_low_longest = 0;
    mark = bench.md_log_line.size();
    bist_run(19'h70000, '0, 0, 1'b1, ALL_MACROS);
    if (bench.ready_low_longest < least)
      bench.fail($sformatf("tileN_ready low for %0d cycles over the cache BIST, at least %0d expected",
                           bench.ready_low_longest, least));
    bench.push_tile(0, bench.any_record(), 32 * 36'h101 + 1);
    wait_idle();
    wait_metadata_quiet();
    fill = bench.md_find(mark, 1'b0, line);
    if (fill < 0) bench.fail("no fill of line 101 after the cache BIST");
    for (int k = mark; k < fill; k++)
      if (bench.md_log_write[k]) bench.fail($sformatf("write-back of line %h before the fill after BIST", bench.md_log_line[k]));
    final_check();
  endtask

  // With a second faulty word, at the same bit and stuck at the same value,
  // the first failing read of March C- is in an up element at the lower of
  // the two words, and a later one at the higher word
  task automatic test_bist_fault();
    int          word = -1;
    int          word2 = -1;
    int          bit_index = -1;
    int          first;
    logic [18:0] mask = 19'h70000 | 19'h0A429;
    logic [18:0] second = 19'h01186;
    logic [18:0] third = 19'h04A50;
    if (!$value$plusargs("sram_fault_word=%d", word) || !$value$plusargs("sram_fault_bit=%d", bit_index))
      bench.fail("bist_fault needs +sram_fault_word and +sram_fault_bit");
    if (!$value$plusargs("sram_fault_word2=%d", word2)) word2 = -1;
    first = (word2 >= 0 && word2 < word) ? word2 : word;
    if (word2 < 0) $display("bist_fault: one faulty word, the first of two failing words is not checked");
    else $display("bist_fault: faulty words %0d and %0d, first failing %0d", word, word2, first);
    bench.sinks(100, 100, 100, 0, 20, 20);
    start_bench();
    tap_read_idcode();

    // Every lane macro in one of the three runs
    bist_run(mask, mask & 19'h0FFFF, first, 1'b1, '0);
    bist_run(second, second, first);
    bist_run(third, third, first);
    final_check();
  endtask

  // ==========================================================================
  // Write channels with one channel stopped
  // ==========================================================================

  task automatic test_write_stall();
    bench.sinks(0, 0, 100, 0, 20, 60);
    start_bench();
    stall_single();
    stall_traffic(0);
    stall_traffic(1);
    stall_rate(1);
    stall_rate(0);
  endtask

  // A constant tile's sector waits on one channel while both are stopped.
  // The other channel then runs, and a tile of another lane must leave on it.
  task automatic stall_single();
    int first = bench.tile_count;
    int second;
    int stopped;
    int free;
    int waited = 0;
    bench.sinks(0, 0, 100, 0, 20, 60);
    bench.push_bases(0, 40'h31_0000_0000, bench.default_meta(0));
    bench.push_bases(2, 40'h32_0000_0000, bench.default_meta(2));
    bench.push_tile(0, EDGE, 5);
    while (bench.tile_count == first || bench.t_last[first] == 0 || bench.s_wr_valid == 2'b00) begin
      after(1);
      waited++;
      if (waited > 200) begin
        bench.fail("write_stall: no sector of channel 0 valid within 200 cycles of its tile");
        return;
      end
    end
    stopped = bench.s_wr_valid[0] ? 0 : 1;
    free = 1 - stopped;
    bench.write_hold[stopped] = 1 << 30;
    bench.write_percent[free] = 100;

    // One sector of lane 2 with another address
    second = bench.tile_count;
    bench.push_tile(2, EDGE, 9);
    waited = 0;
    while ((bench.tile_count == second || bench.t_last[second] == 0) && waited < 200) begin
      after(1);
      waited++;
    end
    while (bench.t_done[second] == '0 && bench.cycle - bench.t_last[second] <= 40) after(1);
    if (bench.t_done[second] == '0)
      bench.fail($sformatf("write_stall: sector of channel 2 not on wr%0d within 40 cycles of its last beat while wr%0d holds channel 0's sector",
                           free, stopped));
    else
      $display("write_stall: with wr%0d stopped, channel 2's sector left on wr%0d %0d cycles after its last beat",
               stopped, free, bench.t_sector_first[second] - bench.t_last[second]);
    bench.write_hold[stopped] = 0;
    bench.write_percent[stopped] = 100;
    final_check();
  endtask

  // Traffic on every channel with one write channel stopped for 1,500
  // cycles. Each lane keeps sending on the free channel, except that the
  // lane whose sector waits on the stopped one holds its next last sector.
  task automatic stall_traffic(int stopped);
    int          free = 1 - stopped;
    int          window = 1450;
    int          lane = -1;
    int          tid = -1;
    int          next;
    int          k;
    int          last;
    logic [34:0] address;
    bench.sinks(100, 100, 100, 0, 20, 60);
    bench.configure_all();
    for (int i = 0; i < 160; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.any_record(), 1000 * (stopped + 1) + i);
    clocks(200);
    bench.write_hold[stopped] = window + 50;
    bench.stall_begin(stopped);
    after(window);

    // The stopped channel's sector and the sectors of its lane behind it
    if (bench.s_wr_valid[stopped] && bench.sector_head.exists(longint'(bench.s_wr_addr[stopped]))) begin
      address = bench.s_wr_addr[stopped];
      tid = bench.sector_head[longint'(address)];
      lane = bench.t_channel[tid];
      k = int'(address[2:0]) + 1;
      if (k == bench.t_code[tid]) begin
        next = -1;
        for (int t = tid + 1; t < bench.tile_count && next < 0; t++) if (bench.t_channel[t] == lane) next = t;
        tid = next;
        k = 0;
      end
      if (tid >= 0) begin
        last = bench.t_code[tid] - 1;
        for (int j = k; j < last; j++)
          if (!bench.t_done[tid][j])
            bench.fail($sformatf("write_stall: lane %0d sector %0d of tile %0d not sent on wr%0d while wr%0d was stopped",
                                 lane, j, tid, free, stopped));
        if (bench.t_done[tid][last])
          bench.fail($sformatf("write_stall: last sector of tile %0d accepted while a sector of lane %0d waited on wr%0d",
                               tid, lane, stopped));
      end
    end
    for (int n = 0; n < 4; n++)
      if (n != lane && bench.lane_gap_longest[n] > 100)
        bench.fail($sformatf("write_stall: lane %0d held tiles %0d cycles without a sector on wr%0d while wr%0d was stopped",
                             n, bench.lane_gap_longest[n], free, stopped));
    $display("write_stall: wr%0d stopped %0d cycles, lane %0d waits on it; wr%0d carried %0d %0d %0d %0d sectors of lanes 0 to 3, longest gaps %0d %0d %0d %0d",
             stopped, window, lane, free,
             bench.lane_free_sectors[0], bench.lane_free_sectors[1], bench.lane_free_sectors[2], bench.lane_free_sectors[3],
             bench.lane_gap_longest[0], bench.lane_gap_longest[1], bench.lane_gap_longest[2], bench.lane_gap_longest[3]);
    bench.stall_channel = -1;
    final_check();
  endtask

  // One channel ready one cycle in five and the other always: the block
  // must move more than the one sector a cycle of the fast channel alone
  task automatic stall_rate(int slow);
    int     count;
    longint start;
    real    rate;
    bench.sinks(100, 100, 100, 0, 20, 60);
    bench.configure_all();
    bench.write_period[slow] = 5;
    for (int i = 0; i < 150; i++)
      for (int n = 0; n < 4; n++) bench.push_tile(n, bench.workload_record(), 3000 + i);
    after(300);
    count = bench.sector_count;
    start = bench.cycle;
    after(1000);
    rate = real'(bench.sector_count - count) / real'(bench.cycle - start);
    for (int n = 0; n < 4; n++)
      if (bench.queues[n].size() == 0) bench.fail($sformatf("write_stall: channel %0d ran out of tiles in the rate window", n));
    $display("write_stall: %4.2f sectors a cycle with wr%0d ready one cycle in five", rate, slow);
    if (rate <= 1.0) bench.fail($sformatf("write_stall: %4.2f sectors a cycle with wr%0d ready one cycle in five, more than 1.0 expected",
                                          rate, slow));
    bench.write_period[slow] = 0;
    final_check();
  endtask

  // ==========================================================================
  // TAP updates with TCK stopped
  // ==========================================================================

  // BIST_CTRL takes its value on the falling edge of TCK in Update-DR, so a
  // run starts and ends with TCK stopped there. The instruction's own edge
  // shows at no port, so the stop in Update-IR checks only that the scans
  // after it still reach BIST_CTRL.
  task automatic test_tap_update();
    logic [18:0]  mask = 19'h00002;
    logic [255:0] value;
    logic [18:0]  done;
    logic [18:0]  failed;
    logic [151:0] addresses;
    bench.sinks(100, 100, 90, 10, 20, 60);
    start_bench();
    bench.configure_all();
    for (int n = 0; n < 4; n++) bench.stream_random(n, 20, 64);
    final_check();

    // IR scan of BIST_CTRL, stopped in Update-IR
    tap_stop = 1'b1;
    tap_request(TAP_IR, 4, {252'd0, IR_CTRL}, value, 1'b1);
    if (value[3:0] !== 4'b0001) bench.fail($sformatf("Capture-IR shifted out %b, not 0001", value[3:0]));
    clocks(200);
    tck_hold = 1'b0;

    // Start 0, then start 1 stopped in Update-DR
    tap_dr(20, {236'd0, 1'b0, mask}, value);
    tap_stop = 1'b1;
    tap_dr(20, {236'd0, 1'b1, mask}, value, 1'b1);
    if (value[19:0] !== {1'b0, mask}) bench.fail($sformatf("BIST_CTRL read back %h, expected %h", value[19:0], {1'b0, mask}));
    if (tile_ready !== 4'hF) bench.fail($sformatf("tileN_ready %b before the run", tile_ready));
    bench.ready_low_longest = 0;
    clocks(3000);

    // 64 words of 10 operations each
    $display("tap_update: tileN_ready low for %0d cycles while TCK was stopped in Update-DR", bench.ready_low_longest);
    if (bench.ready_low_longest < 640)
      bench.fail($sformatf("no BIST run of mask %h while TCK was stopped in Update-DR (tileN_ready low for %0d cycles, at least 640 expected)",
                           mask, bench.ready_low_longest));
    if (bench.ready_low_run != 0) bench.fail("BIST run not ended within 3000 cycles of TCK stopped in Update-DR");
    tck_hold = 1'b0;
    tap_idle(2);
    bist_status(done, failed);
    if (done !== mask || failed !== '0)
      bench.fail($sformatf("BIST_STATUS after TCK ran again: done %h fail %h, expected done %h and no fail", done, failed, mask));
    bist_addresses(addresses);
    if (addresses !== '0) bench.fail($sformatf("BIST_ADDR %h after a passing run", addresses));

    bench.configure_all();
    for (int n = 0; n < 4; n++) bench.stream_random(n, 20, 64);
    final_check();
  endtask

  // ==========================================================================
  // Reset entry
  // ==========================================================================

  // rst_n falls between two clk edges and stays low for exactly 8 of them
  task automatic entry_reset();
    #((0.1 + 0.007 * real'(bench.range(0, 100))) * period);
    rst_n = 1'b0;
    #(8.0 * period);
    rst_n = 1'b1;
  endtask

  // Resets at random points of traffic, and just after each output was seen
  // high in turn. No transfer may happen from the 4th edge after the fall.
  task automatic test_reset_entry();
    int rounds = 40;
    int target;
    int waited;
    bench.sinks(70, 70, 30, 10, 20, 200);
    start_bench();
    bench.entry_check = 1'b1;
    bench.entry_offer = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      bench.configure_all();
      reset_traffic(40, 256);
      if (round % 2 == 0) begin
        after(bench.range(20, 300));
      end else begin
        target = (round / 2) % 8;
        waited = 0;
        do begin
          after(1);
          waited++;
        end while (bench.s_previous[target] !== 1'b1 && waited < 2000);
      end
      entry_reset();
      bench.configure_all();
      reset_traffic(10, 256);
      final_check();
    end
    bench.entry_check = 1'b0;
    bench.entry_offer = 1'b0;
    $display("reset_entry: %0d resets, outputs high at the clk edge before rst_n fell and at edge %0d:",
             bench.entry_resets, ENTRY_EDGE);
    for (int i = 0; i < 8; i++) begin
      $display("  %-12s %3d %3d", bench.output_names[i], bench.entry_high_before[i], bench.entry_high_at[i]);
      if (bench.entry_high_before[i] == 0)
        bench.fail($sformatf("reset_entry: %s never high before a reset", bench.output_names[i]));
    end
    if (bench.entry_resets != rounds) bench.fail($sformatf("reset_entry: %0d of %0d resets seen", bench.entry_resets, rounds));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  logic [255:0] records [RECORDS*WORDS];

  task automatic run_test(string test);
    bench.test = test;
    cycle_limit = bench.cycle + ((test == "workload") ? 60000 : (test == "reset_tap") ? 700000 : 400000);
    if (test == "workload") begin
      test_workload();
    end else if (test == "latency") begin
      test_latency();
    end else if (test == "edge") begin
      test_edge();
    end else if (test == "same_base") begin
      test_same_base();
    end else if (test == "flush") begin
      test_flush();
    end else if (test == "aliased") begin
      test_aliased();
    end else if (test == "fill_merge") begin
      test_fill_merge();
    end else if (test == "sparse") begin
      test_sparse();
    end else if (test == "reset_core") begin
      test_reset_core();
    end else if (test == "reset_tap") begin
      test_reset_tap();
    end else if (test == "bist") begin
      test_bist();
    end else if (test == "bist_fault") begin
      test_bist_fault();
    end else if (test == "write_stall") begin
      test_write_stall();
    end else if (test == "tap_update") begin
      test_tap_update();
    end else if (test == "reset_entry") begin
      test_reset_entry();
    end else begin
      bench.fail($sformatf("unknown test %s", test));
    end
  endtask

  initial begin
    string folder;
    string list;
    string tests [$];
    int    start = 0;
    int    limit;
    if (!$value$plusargs("test=%s", list)) list = "workload";

    // A run may hold several tests, separated by commas, in sequence
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",") continue;
      tests.push_back(list.substr(start, i - 1));
      start = i + 1;
    end
    bench.verbose = $test$plusargs("verbose");
    if ($value$plusargs("error_limit=%d", limit)) bench.error_limit = limit;
    rst_n = (tests[0] == "reset_core") ? 1'b1 : 1'b0;
    for (int n = 0; n < 4; n++) begin
      tile_data[n] = '0;
      tile_index[n] = '0;
    end

    // Tile records
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
    for (int i = 0; i < RECORDS * WORDS; i++) records[i] = '0;
    $readmemh({folder, "/tiles_workload.hex"}, records, WORKLOAD * WORDS, MIXED * WORDS - 1);
    $readmemh({folder, "/tiles_mixed.hex"}, records, MIXED * WORDS, EDGE * WORDS - 1);
    $readmemh({folder, "/tiles_edge.hex"}, records, EDGE * WORDS, RECORDS * WORDS - 1);
    for (int i = 0; i < RECORDS * WORDS; i++) bench.pool[i] = records[i];
    bench.check_records();

    #25;
    trst_n = 1'b1;
    tap_logic_reset();

    foreach (tests[i]) run_test(tests[i]);
    bench.test = list;
    finish_bench();
  end

endmodule

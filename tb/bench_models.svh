// LSU, L2 and L1 models and the scoreboard, stepped once per clk cycle

  // run state
  string   run_name;
  longint  cycle = 0;
  logic    rst_at_edge = 1'b0;
  int      errors = 0;
  logic [63:0] rng_state = 64'h1;

  // NUM_MSHR is read from the ID register's low byte (24 to 32 are accepted sizes)
  int unsigned num_mshr = 32;

  function automatic logic [31:0] id_value();
    return 32'h5EB0_0100 | num_mshr;
  endfunction

  // limits in force, as the bench knows them
  int unsigned hold_max = HOLD_RESET;
  int unsigned hold_min = HOLD_RESET;
  int unsigned late_wait_max = 4;

  // RETIRE_HOLD settings in the order written. Each may be in force from its write until the
  // next one has had time to reach the core.
  typedef struct {
    longint      from;
    int unsigned value;
  } hold_setting_t;

  hold_setting_t hold_settings [$];
  int unsigned   hold_register = HOLD_RESET;

  function automatic void hold_written(int unsigned value);
    hold_register = value;
    hold_settings.push_back('{from: cycle, value: value});
  endfunction

  // 16 pclk cycles, the limits transfer's reach, in clk cycles
  function automatic longint limit_landing();
    return longint'($ceil(160.0 / clk_period)) + 2;
  endfunction

  // the largest RETIRE_HOLD that may have been in force at some time from one cycle to another
  function automatic int unsigned hold_bound(longint from, longint to);
    int unsigned bound = 0;
    foreach (hold_settings[i]) begin
      longint last = to;
      if (i + 1 < hold_settings.size())
        last = hold_settings[i + 1].from + limit_landing();
      if (hold_settings[i].from <= to && last >= from && hold_settings[i].value > bound)
        bound = hold_settings[i].value;
    end
    return bound;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 12) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // random numbers
  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int unsigned urange(int unsigned n);
    if (n == 0)
      return 0;
    return rand32() % n;
  endfunction

  function automatic bit chance(int percent);
    return urange(100) < percent;
  endfunction

  // addresses and data
  function automatic key_t key_of(line_t line, logic [1:0] sector);
    return {line, sector};
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("line %h sector %0d", key[42:2], key[1:0]);
  endfunction

  function automatic logic [7:0] l2_byte(line_t line, logic [1:0] sector, int index);
    logic [31:0] x;
    x = line[31:0] ^ (32'(line[40:32]) * 32'h27D4_EB2F);
    x = x * 32'h9E37_79B1 + 32'(sector) * 32'h85EB_CA6B + 32'(index) * 32'hC2B2_AE35;
    x = x ^ (x >> 15);
    return x[7:0];
  endfunction

  function automatic sector_t l2_initial(key_t key);
    sector_t data;
    for (int index = 0; index < 32; index++)
      data[8*index +: 8] = l2_byte(key[42:2], key[1:0], index);
    return data;
  endfunction

  function automatic sector_t overlay(sector_t base, sector_t data, logic [31:0] mask);
    sector_t out = base;
    for (int index = 0; index < 32; index++)
      if (mask[index])
        out[8*index +: 8] = data[8*index +: 8];
    return out;
  endfunction

  // Each byte of a store carries its sequence number plus a fixed per-byte constant, so two stores
  // pending on one sector never agree on a byte and the merged prefix of a fill is unambiguous.
  function automatic sector_t store_pattern(int unsigned seq);
    sector_t data;
    for (int index = 0; index < 32; index++)
      data[8*index +: 8] = 8'(seq + 32'(index) * 73 + 11);
    return data;
  endfunction

  function automatic int lane_bytes(logic [1:0] size);
    return size == 2'd0 ? 1 : size == 2'd1 ? 2 : 4;
  endfunction

  function automatic logic [1023:0] align(sector_t data, logic [31:0] lanes, logic [159:0] offset,
                                         logic [1:0] size, logic sign);
    logic [1023:0] words = '0;
    int count = lane_bytes(size);
    for (int lane = 0; lane < 32; lane++) begin
      logic [31:0] word = '0;
      logic [4:0] start = offset[5*lane +: 5];
      if (!lanes[lane])
        continue;
      for (int k = 0; k < count; k++)
        word[8*k +: 8] = data[8*(5'(start + 5'(k))) +: 8];
      if (sign && count == 1)
        word[31:8] = {24{word[7]}};
      if (sign && count == 2)
        word[31:16] = {16{word[15]}};
      words[32*lane +: 32] = word;
    end
    return words;
  endfunction

  function automatic logic [31:0] load_bytes(logic [31:0] lanes, logic [159:0] offset, logic [1:0] size);
    logic [31:0] mask = '0;
    for (int lane = 0; lane < 32; lane++)
      if (lanes[lane])
        for (int k = 0; k < lane_bytes(size); k++)
          mask[5'(offset[5*lane +: 5] + 5'(k))] = 1'b1;
    return mask;
  endfunction

  // memories: L2 contents, L1 array, and the image every store so far should give
  sector_t     l2_mod [key_t];
  sector_t     ref_mem [key_t];
  sector_t     l1_data [key_t];
  logic [31:0] l1_dirty [key_t];
  longint      line_last_write [line_t];
  key_t        l1_keys [$];
  longint      key_fills [key_t];

  function automatic sector_t l2_data(key_t key);
    // if/else rather than ?: because a wide ?: may read both arms, and reading a missing key inserts it
    if (l2_mod.exists(key))
      return l2_mod[key];
    return l2_initial(key);
  endfunction

  function automatic sector_t ref_data(key_t key);
    if (ref_mem.exists(key))
      return ref_mem[key];
    return l2_data(key);
  endfunction

  function automatic bit l1_holds(key_t key);
    return l1_data.exists(key);
  endfunction

  // records
  typedef struct {
    int unsigned seq;
    line_t       line;
    logic [1:0]  sector;
    sector_t     data;
    logic [31:0] mask;
    longint      not_before;
    longint      accept;
    longint      idle_seen;
    bit          given_data;
    longint      looked_up;
    int          delay;
    int          warp;
  } store_t;

  typedef struct {
    int unsigned seq;
    logic [31:0] tag;
    line_t       line;
    logic [1:0]  sector;
    logic [31:0] lane_valid;
    logic [159:0] offset;
    logic [1:0]  size;
    logic        sign;
    longint      not_before;
    longint      accept;
    int          replays;
    longint      looked_up;
    int          delay;
  } load_t;

  typedef struct {
    logic [4:0] id;
    line_t      line;
    logic [1:0] sector;
    longint     accept;
    longint     release_at;
    bit         hold;
  } request_t;

  typedef struct {
    longint at;
    key_t   key;
    sector_t data;
  } fill_write_t;

  typedef struct {
    load_t   load;
    logic [1023:0] data;
    longint  at;
  } deferred_t;

  typedef struct {
    longint edge_at;
    key_t   key;
  } fill_accept_t;

  // store outcomes: 1 merged into a fill, 2 late store write, 3 L1 hit in the LSU, 4 lost to rst_n
  localparam int MERGED = 1;
  localparam int LATE = 2;
  localparam int LOCAL = 3;
  localparam int LOST = 4;
  // load outcomes: 1 answered with data, 3 L1 hit in the LSU, 4 lost to rst_n
  localparam int ANSWERED = 1;

  // LSU state
  int unsigned op_seq = 0;
  logic [31:0] next_tag = 32'h100;
  store_t      st_queue [$];
  load_t       ld_queue [$];
  bit          st_busy = 0;
  store_t      st_cur;
  bit          ld_busy = 0;
  load_t       ld_cur;
  int          lsu_delay_max = 0;
  bit          load_waits_idle = 0;
  int unsigned waiting_load_seq = 0;
  store_t      st_unconfirmed [$];
  longint      last_idle_high = -1;
  longint      store_accepted_edge = -1;
  int          store_how [int unsigned];
  longint      store_done_at [int unsigned];
  int          load_how [logic [31:0]];
  int          load_replays [logic [31:0]];
  longint      load_done_at [logic [31:0]];
  logic [1023:0] load_data_seen [logic [31:0]];
  longint      store_accept_at [int unsigned];
  longint      ld_accept_edge [logic [31:0]];
  longint      key_fill_edge [key_t];
  longint      key_request_at [key_t];
  logic [4:0]  key_request_id [key_t];
  bit [31:0]   request_ids_seen = '0;
  bit          bist_watch = 0;
  longint      bist_low_run = 0;
  longint      bist_low_max = 0;
  longint      bist_hold_start = -1;
  longint      bist_sel_start = -1;
  longint      bist_sel_end = -1;
  longint      bist_run_start = -1;
  int          bist_outstanding_requests = 0;
  int          bist_outstanding_stores = 0;

  // scoreboard state
  store_t      st_pending [$];
  load_t       ld_out [logic [31:0]];
  fill_write_t fill_history [$];
  store_t      merged_stores [$];
  deferred_t   deferred [$];
  int          zero_stores [key_t];

  // L2 state
  request_t     l2_out [$];
  bit           fill_busy = 0;
  request_t     fill_cur;
  bit           fill_cur_stray = 0;
  request_t     stray_queue [$];
  fill_accept_t fill_fifo [$];
  bit           req_prev_valid = 0;
  bit           req_prev_xfer = 0;
  logic [47:0]  req_prev_payload = '0;

  // L2 and L1 knobs
  int     req_ready_pct = 100;
  longint req_blocked_until = 0;
  int     fill_gap_pct = 0;
  int     fill_delay_min = 12;
  int     fill_delay_span = 24;
  bit     fill_in_order = 0;
  bit     fill_newest_first = 0;
  bit     fill_hold_all = 0;
  bit     fill_hold_new = 0;
  bit     fill_eager = 0;
  int     evict_pct = 0;
  int     evict_margin = 8;
  int     l1_capacity = 0;
  int unsigned limit_enforced = 32;

  // traffic knobs
  bit     gen_random = 0;
  int     gen_store_pct = 30;
  int     gen_load_pct = 30;
  int     gen_lines = 12;
  line_t  gen_base = 41'h0_0040_0000;
  bit     gen_workload = 0;
  int unsigned workload_index = 0;
  line_t  workload_base = 41'h0_0200_0000;
  int     workload_load_pct = 45;

  // counts since the last core reset, compared with the block's counters
  int unsigned count_store = 0;
  int unsigned count_load = 0;
  int unsigned count_fill = 0;
  int unsigned count_stray = 0;
  int unsigned count_request = 0;
  int unsigned count_replay = 0;
  int unsigned count_data = 0;
  int unsigned count_late = 0;

  longint trace_from = 0;
  longint trace_to = 0;

  // run statistics
  int unsigned stat_local_store = 0;
  int unsigned stat_local_load = 0;
  int unsigned stat_evict = 0;
  int unsigned refills = 0;
  int unsigned fill_latency_max = 0;
  int unsigned late_latency_max = 0;
  int unsigned ld_ready_low_run = 0;
  int unsigned ld_ready_low_max = 0;
  int unsigned fill_ready_low_run = 0;
  int unsigned fill_ready_low_max = 0;
  bit          watch_ready_runs = 0;
  longint      fill_ready_low_cycles [$];
  int unsigned wb_run = 0;
  int unsigned wb_runs [$];
  longint      last_progress = 0;
  int unsigned max_parked_seen = 0;

  // throughput window
  longint      window_start = -1;
  longint      window_end = -1;
  int unsigned window_stores = 0;
  int unsigned window_fills = 0;
  int unsigned window_st_low = 0;
  int unsigned window_st_idle = 0;

  // texture bus model
  logic [575:0] tex_sent [$];
  logic [574:0] tex_expect_data = '0;
  bit           tex_data_known = 0;

  // line activity: a held request may only wait on a line nothing else is fetching
  function automatic bit line_quiet(line_t line);
    foreach (st_pending[i])
      if (st_pending[i].line == line)
        return 0;
    foreach (ld_out[tag])
      if (ld_out[tag].line == line)
        return 0;
    foreach (l2_out[i])
      if (l2_out[i].line == line)
        return 0;
    if (fill_busy && !fill_cur_stray && fill_cur.line == line)
      return 0;
    if (st_busy && st_cur.line == line)
      return 0;
    if (ld_busy && ld_cur.line == line)
      return 0;
    foreach (zero_stores[key])
      if (key[42:2] == line && zero_stores[key] > 0)
        return 0;
    return 1;
  endfunction

  function automatic logic [31:0] pending_bytes(key_t key);
    logic [31:0] mask = '0;
    foreach (st_pending[i])
      if (key_of(st_pending[i].line, st_pending[i].sector) == key)
        mask |= st_pending[i].mask;
    return mask;
  endfunction

  // An access must wait for stores of its own warp to the same bytes that lsu_st_idle has not
  // yet confirmed. Loads belong to warp 0.
  function automatic bit waits_for_store(int unsigned seq, key_t key, logic [31:0] bytes, int warp = 0);
    foreach (st_unconfirmed[i])
      if (st_unconfirmed[i].warp == warp && key_of(st_unconfirmed[i].line, st_unconfirmed[i].sector) == key &&
          |(st_unconfirmed[i].mask & bytes))
        return 1;
    foreach (st_queue[i])
      if (st_queue[i].warp == warp && st_queue[i].seq < seq && key_of(st_queue[i].line, st_queue[i].sector) == key &&
          |(st_queue[i].mask & bytes))
        return 1;
    if (st_busy && st_cur.warp == warp && st_cur.seq < seq && key_of(st_cur.line, st_cur.sector) == key &&
        |(st_cur.mask & bytes))
      return 1;
    return 0;
  endfunction

  // traffic requests from the tests
  function automatic int unsigned queue_store(line_t line, logic [1:0] sector, logic [31:0] mask,
                                              longint not_before = 0, int warp = 0);
    store_t op;
    op.seq = ++op_seq;
    op.line = line;
    op.sector = sector;
    op.data = '0;
    op.given_data = 0;
    op.mask = mask;
    op.not_before = not_before;
    op.accept = -1;
    op.idle_seen = -1;
    op.looked_up = -1;
    op.delay = 0;
    op.warp = warp;
    st_queue.push_back(op);
    return op.seq;
  endfunction

  function automatic logic [31:0] queue_load(line_t line, logic [1:0] sector, logic [31:0] lanes,
                                             logic [159:0] offset, logic [1:0] size, logic sign,
                                             longint not_before = 0);
    load_t op;
    op.seq = ++op_seq;
    op.tag = next_tag;
    next_tag = next_tag + 1;
    op.line = line;
    op.sector = sector;
    op.lane_valid = lanes;
    op.offset = offset;
    op.size = size;
    op.sign = sign;
    op.not_before = not_before;
    op.accept = -1;
    op.replays = 0;
    op.looked_up = -1;
    op.delay = 0;
    ld_queue.push_back(op);
    return op.tag;
  endfunction

  function automatic logic [159:0] random_offsets();
    return {rand32(), rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic logic [31:0] random_mask();
    case (urange(6))
      0: return 32'hFFFF_FFFF;
      1: return 32'h1 << urange(32);
      2: return 32'h3 << (2 * urange(16));
      3: return 32'hF << (4 * urange(8));
      default: begin
        logic [31:0] mask = rand32();
        return mask == 0 ? 32'h8000_0000 : mask;
      end
    endcase
  endfunction

  function automatic logic [31:0] random_lanes();
    case (urange(4))
      0: return 32'hFFFF_FFFF;
      1: return 32'h1 << urange(32);
      default: begin
        logic [31:0] lanes = rand32();
        return lanes == 0 ? 32'h1 : lanes;
      end
    endcase
  endfunction

  // L1 array
  function automatic void l1_record_write(key_t key);
    line_last_write[key[42:2]] = cycle;
    if (!l1_holds(key))
      l1_keys.push_back(key);
  endfunction

  function automatic void l1_evict(key_t key);
    if (!l1_holds(key))
      return;
    l2_mod[key] = overlay(l2_data(key), l1_data[key], l1_dirty[key]);
    l1_data.delete(key);
    l1_dirty.delete(key);
    foreach (l1_keys[i])
      if (l1_keys[i] == key) begin
        l1_keys.delete(i);
        break;
      end
    stat_evict++;
    if ($test$plusargs("trace") && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE   L1 evicts %s, line last written in cycle %0d", key_text(key), line_last_write[key[42:2]]);
  endfunction

  function automatic bit may_evict(key_t key);
    line_t line = key[42:2];
    if (line_last_write.exists(line) && cycle - line_last_write[line] <= longint'(hold_max + evict_margin))
      return 0;
    return 1;
  endfunction

  // scoreboard: L1 writes
  function automatic void on_l1_write();
    key_t key = key_of(l1_wr_line, l1_wr_sector);
    if (l1_wr_fill) begin
      fill_accept_t head;
      store_t candidates [$];
      sector_t merged;
      logic [31:0] union_mask;
      int best = -1;
      if (l1_wr_byte_en != 32'hFFFF_FFFF)
        fail($sformatf("fill write to %s with byte_en %h", key_text(key), l1_wr_byte_en));
      if (fill_fifo.size() == 0) begin
        fail($sformatf("fill write to %s with no fill accepted", key_text(key)));
        return;
      end
      head = fill_fifo.pop_front();
      if (head.key != key)
        fail($sformatf("fill write to %s, expected the fill for %s accepted at edge %0d",
                       key_text(key), key_text(head.key), head.edge_at));
      if (cycle - head.edge_at > FILL_LIMIT)
        fail($sformatf("fill for %s accepted at edge %0d written in cycle %0d", key_text(key), head.edge_at, cycle));
      if (cycle - head.edge_at > fill_latency_max)
        fill_latency_max = cycle - head.edge_at;

      // the merged stores are a prefix, in order of acceptance, of the stores pending on the sector
      foreach (st_pending[i])
        if (key_of(st_pending[i].line, st_pending[i].sector) == key)
          candidates.push_back(st_pending[i]);
      merged = l2_data(key);
      union_mask = '0;
      if (union_mask == l1_wr_dirty && merged == l1_wr_data)
        best = 0;
      foreach (candidates[i]) begin
        merged = overlay(merged, candidates[i].data, candidates[i].mask);
        union_mask |= candidates[i].mask;
        if (union_mask == l1_wr_dirty && merged == l1_wr_data)
          best = i + 1;
      end
      if (best < 0) begin
        sector_t expect_all = l2_data(key);
        foreach (candidates[i])
          expect_all = overlay(expect_all, candidates[i].data, candidates[i].mask);
        fail($sformatf("fill write to %s matches no prefix of its %0d pending stores: dirty %h data %h, L2 %h, all stores %h",
                       key_text(key), candidates.size(), l1_wr_dirty, l1_wr_data, l2_data(key), expect_all));
        best = 0;
      end
      for (int i = 0; i < best; i++) begin
        foreach (st_pending[j])
          if (st_pending[j].seq == candidates[i].seq) begin
            st_pending.delete(j);
            break;
          end
        store_how[candidates[i].seq] = MERGED;
        store_done_at[candidates[i].seq] = cycle;
        merged_stores.push_back(candidates[i]);
      end
      while (merged_stores.size() > 64)
        void'(merged_stores.pop_front());
      if (zero_stores.exists(key))
        zero_stores.delete(key);
      // L1 takes only the dirty bytes of a fill to a sector it still holds, and all of them otherwise
      if (l1_holds(key)) begin
        l1_record_write(key);
        l1_data[key] = overlay(l1_data[key], l1_wr_data, l1_wr_dirty);
        l1_dirty[key] = l1_dirty[key] | l1_wr_dirty;
        refills++;
      end else begin
        l1_record_write(key);
        l1_data[key] = l1_wr_data;
        l1_dirty[key] = l1_wr_dirty;
      end
      key_fills[key] = cycle;
      fill_history.push_back('{at: cycle, key: key, data: l1_wr_data});
      while (fill_history.size() > 0 && cycle - fill_history[0].at > 4000)
        void'(fill_history.pop_front());
    end else begin
      int found = -1;
      line_t line = key[42:2];
      if (l1_wr_byte_en != l1_wr_dirty)
        fail($sformatf("late store to %s with byte_en %h and dirty %h", key_text(key), l1_wr_byte_en, l1_wr_dirty));
      if (!l1_holds(key)) begin
        fail($sformatf("late store to %s, which L1 does not hold", key_text(key)));
        return;
      end

      // L1 may drop the line once RETIRE_HOLD has passed since its previous write
      if (line_last_write.exists(line)) begin
        longint previous = line_last_write[line];
        int unsigned bound = hold_bound(previous, cycle);
        if (cycle - previous > longint'(bound))
          fail($sformatf("late store to %s written in cycle %0d, %0d cycles after its line's previous L1 write in cycle %0d, beyond RETIRE_HOLD %0d: a late store must land while L1 still holds the line",
                         key_text(key), cycle, cycle - previous, previous, bound));
      end

      if (l1_wr_byte_en == 0 && zero_stores.exists(key) && zero_stores[key] > 0) begin
        zero_stores[key]--;
        l1_record_write(key);
        count_late++;
        return;
      end
      foreach (st_pending[i])
        if (key_of(st_pending[i].line, st_pending[i].sector) == key) begin
          found = i;
          break;
        end
      if (found >= 0) begin
        store_t store = st_pending[found];
        if (store.mask != l1_wr_byte_en || overlay('0, store.data, store.mask) != overlay('0, l1_wr_data, store.mask))
          fail($sformatf("late store to %s: expected store %0d mask %h data %h, seen mask %h data %h",
                         key_text(key), store.seq, store.mask, store.data, l1_wr_byte_en, l1_wr_data));
        if (store.idle_seen >= 0 && store.idle_seen < cycle)
          fail($sformatf("lsu_st_idle was high in cycle %0d while store %0d waited for its late write (cycle %0d)",
                         store.idle_seen, store.seq, cycle));
        if (cycle - store.accept > late_latency_max)
          late_latency_max = cycle - store.accept;
        st_pending.delete(found);
        store_how[store.seq] = LATE;
        store_done_at[store.seq] = cycle;
      end else begin
        // A fill that carried a younger store's bytes over the same mask matched this store too,
        // so the store was taken as merged. Its late write now comes after the younger store's.
        int earlier = -1;
        foreach (merged_stores[i])
          if (earlier < 0 && key_of(merged_stores[i].line, merged_stores[i].sector) == key &&
              merged_stores[i].mask == l1_wr_byte_en &&
              overlay('0, merged_stores[i].data, l1_wr_byte_en) == overlay('0, l1_wr_data, l1_wr_byte_en))
            earlier = i;
        if (earlier >= 0) begin
          store_t store = merged_stores[earlier];
          fail($sformatf("late store %0d to %s, accepted at edge %0d, written in cycle %0d after a fill that already held a younger store's bytes: of two stores to the same bytes the younger must win",
                         store.seq, key_text(key), store.accept, cycle));
          store_how[store.seq] = LATE;
          store_done_at[store.seq] = cycle;
          merged_stores.delete(earlier);
        end else
          fail($sformatf("late store to %s with no store pending there", key_text(key)));
      end

      // L1 takes every write, whatever the scoreboard made of it
      l1_record_write(key);
      l1_data[key] = overlay(l1_data[key], l1_wr_data, l1_wr_byte_en);
      l1_dirty[key] = l1_dirty[key] | l1_wr_dirty;
      count_late++;
    end
    last_progress = cycle;
  endfunction

  // scoreboard: load responses
  function automatic bit check_answer(load_t load, logic [1023:0] data, bit final_try);
    key_t key = key_of(load.line, load.sector);
    for (int i = 0; i < fill_history.size(); i++)
      if (fill_history[i].key == key && fill_history[i].at >= load.accept - 3) begin
        logic [1023:0] expected = align(fill_history[i].data, load.lane_valid, load.offset, load.size, load.sign);
        if (expected != data)
          fail($sformatf("load tag %h of %s: expected %h, seen %h (merged sector %h)",
                         load.tag, key_text(key), expected, data, fill_history[i].data));
        return 1;
      end
    if (final_try)
      fail($sformatf("load tag %h of %s answered with data but its sector was never merged after edge %0d",
                     load.tag, key_text(key), load.accept));
    return final_try;
  endfunction

  function automatic void on_writeback();
    load_t load;
    if (!ld_out.exists(lsu_wb_tag)) begin
      fail($sformatf("response with tag %h, which no outstanding load has", lsu_wb_tag));
      return;
    end
    load = ld_out[lsu_wb_tag];
    ld_out.delete(lsu_wb_tag);
    last_progress = cycle;
    if (lsu_wb_replay) begin
      key_t key = key_of(load.line, load.sector);
      count_replay++;
      if (lsu_wb_lane_valid != 0 || lsu_wb_data != 0)
        fail($sformatf("replay of tag %h with lane_valid %h and data not zero", load.tag, lsu_wb_lane_valid));
      if (!key_fills.exists(key))
        fail($sformatf("replay of tag %h for %s, a sector never merged", load.tag, key_text(key)));
      load.replays++;
      load_replays[load.tag] = load.replays;
      load.accept = -1;
      load.not_before = 0;
      load.looked_up = -1;
      ld_queue.push_front(load);
      return;
    end
    count_data++;
    if (lsu_wb_lane_valid != load.lane_valid)
      fail($sformatf("load tag %h answered with lane_valid %h, sent %h", load.tag, lsu_wb_lane_valid, load.lane_valid));
    load_how[load.tag] = ANSWERED;
    load_done_at[load.tag] = cycle;
    load_data_seen[load.tag] = lsu_wb_data;
    if (!check_answer(load, lsu_wb_data, 0))
      deferred.push_back('{load: load, data: lsu_wb_data, at: cycle});
  endfunction

  // scoreboard: miss requests
  function automatic void on_request();
    key_t key = key_of(l2_req_line, l2_req_sector);
    bit cause = 0;
    request_t request;
    foreach (st_pending[i])
      if (key_of(st_pending[i].line, st_pending[i].sector) == key)
        cause = 1;
    foreach (ld_out[tag])
      if (key_of(ld_out[tag].line, ld_out[tag].sector) == key)
        cause = 1;
    if (zero_stores.exists(key) && zero_stores[key] > 0)
      cause = 1;
    if (!cause)
      fail($sformatf("request for %s id %0d with no store or load waiting for it", key_text(key), l2_req_id));
    foreach (l2_out[i]) begin
      if (key_of(l2_out[i].line, l2_out[i].sector) == key)
        fail($sformatf("second request for %s while id %0d's is outstanding", key_text(key), l2_out[i].id));
      if (l2_out[i].id == l2_req_id && l2_out[i].sector == l2_req_sector)
        fail($sformatf("second request for id %0d sector %0d", l2_req_id, l2_req_sector));
      if (l2_out[i].id == l2_req_id && l2_out[i].line != l2_req_line)
        fail($sformatf("id %0d requested for line %h while it has a request for line %h",
                       l2_req_id, l2_req_line, l2_out[i].line));
    end
    if (fill_busy && !fill_cur_stray && fill_cur.id == l2_req_id && fill_cur.line != l2_req_line)
      fail($sformatf("id %0d requested for line %h while its fill for line %h waits", l2_req_id, l2_req_line, fill_cur.line));
    // A merged sector is requested again only when a store could no longer land as a late store
    // inside the hold, that is once fewer than LATE_WAIT + 6 cycles of RETIRE_HOLD are left.
    if (key_fills.exists(key) && cycle - key_fills[key] < longint'(hold_min) - longint'(late_wait_max + 6))
      fail($sformatf("request for %s only %0d cycles after its fill write (RETIRE_HOLD %0d, LATE_WAIT %0d)",
                     key_text(key), cycle - key_fills[key], hold_min, late_wait_max));
    if (l2_req_id >= limit_enforced)
      fail($sformatf("request with id %0d while MSHR_LIMIT is %0d", l2_req_id, limit_enforced));
    key_request_at[key] = cycle;
    key_request_id[key] = l2_req_id;
    request_ids_seen[l2_req_id] = 1'b1;
    request.id = l2_req_id;
    request.line = l2_req_line;
    request.sector = l2_req_sector;
    request.accept = cycle + 1;
    request.release_at = cycle + 1 + fill_delay_min + urange(fill_delay_span + 1);
    request.hold = fill_hold_new;
    l2_out.push_back(request);
    count_request++;
    last_progress = cycle;
  endfunction


  // LSU store port
  function automatic void accept_store(store_t op);
    key_t key = key_of(op.line, op.sector);
    op.accept = cycle + 1;
    op.idle_seen = -1;
    store_accepted_edge = cycle + 1;
    store_accept_at[op.seq] = cycle + 1;
    ref_mem[key] = overlay(ref_data(key), op.data, op.mask);
    if (op.mask == 0) begin
      if (zero_stores.exists(key))
        zero_stores[key] = zero_stores[key] + 1;
      else
        zero_stores[key] = 1;
      store_how[op.seq] = MERGED;
      store_done_at[op.seq] = cycle + 1;
    end else
      st_pending.push_back(op);
    st_unconfirmed.push_back(op);
    count_store++;
    if (cycle + 1 >= window_start && cycle + 1 < window_end)
      window_stores++;
    last_progress = cycle;
    if ($test$plusargs("trace") && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE   store %0d accepted at edge %0d: %s mask %h", op.seq, cycle + 1, key_text(key), op.mask);
  endfunction

  // The LSU looks a request up in L1 and presents it up to lsu_delay_max cycles later, never more
  // than LSU_DEPTH cycles after the lookup; a request held longer is looked up again. A request
  // raises valid while ready is low only on a line that nothing else is fetching, looked up again
  // in that cycle, and the other port leaves that line alone until the transfer, so the lookup
  // cannot go stale.
  function automatic void store_port();
    if (!st_busy && st_queue.size() > 0 && st_queue[0].not_before <= cycle + 1) begin
      store_t op = st_queue[0];
      key_t key = key_of(op.line, op.sector);
      if (!op.given_data) begin
        op.data = store_pattern(op.seq);
        op.given_data = 1;
      end
      if (op.looked_up >= 0 && cycle + 1 - op.looked_up > LSU_DEPTH)
        op.looked_up = -1;
      if (waits_for_store(op.seq, key, op.mask, op.warp))
        op.looked_up = -1;
      else if (op.looked_up < 0 && !l1_holds(key)) begin
        op.looked_up = cycle;
        op.delay = urange(lsu_delay_max + 1);
      end
      st_queue[0] = op;
      if (op.looked_up < 0) begin
        if (!waits_for_store(op.seq, key, op.mask, op.warp) && l1_holds(key)) begin
          l1_data[key] = overlay(l1_data[key], op.data, op.mask);
          l1_dirty[key] = l1_dirty[key] | op.mask;
          ref_mem[key] = overlay(ref_data(key), op.data, op.mask);
          store_how[op.seq] = LOCAL;
          store_done_at[op.seq] = cycle;
          stat_local_store++;
          if ($test$plusargs("trace") && cycle >= trace_from && cycle <= trace_to)
            $display("TRACE   store %0d written to L1 by the LSU in cycle %0d: %s mask %h", op.seq, cycle, key_text(key), op.mask);
          void'(st_queue.pop_front());
        end
      end else if (cycle >= op.looked_up + op.delay && !(load_waits_idle && op.seq > waiting_load_seq) &&
                   !(ld_busy && ld_cur.line == op.line) &&
                   (lsu_st_ready || (line_quiet(op.line) && !l1_holds(key)))) begin
        st_cur = op;
        st_busy = 1;
        void'(st_queue.pop_front());
      end
    end
    lsu_st_valid = st_busy;
    if (st_busy) begin
      lsu_st_line = st_cur.line;
      lsu_st_sector = st_cur.sector;
      lsu_st_data = st_cur.data;
      lsu_st_mask = st_cur.mask;
      if (lsu_st_ready) begin
        accept_store(st_cur);
        st_busy = 0;
      end
    end
  endfunction

  // LSU load port
  function automatic void accept_load(load_t op);
    op.accept = cycle + 1;
    ld_out[op.tag] = op;
    ld_accept_edge[op.tag] = cycle + 1;
    if ($test$plusargs("trace") && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE   load %h accepted at edge %0d: %s", op.tag, cycle + 1, key_text(key_of(op.line, op.sector)));
    count_load++;
    last_progress = cycle;
  endfunction

  function automatic void local_load(load_t op);
    key_t key = key_of(op.line, op.sector);
    logic [31:0] bytes = load_bytes(op.lane_valid, op.offset, op.size);
    logic [31:0] younger = pending_bytes(key);
    sector_t expected = ref_data(key);
    for (int index = 0; index < 32; index++)
      if (bytes[index] && !younger[index] && l1_data[key][8*index +: 8] != expected[8*index +: 8])
        fail($sformatf("L1 byte %0d of %s is %h, every store so far gives %h", index, key_text(key),
                       l1_data[key][8*index +: 8], expected[8*index +: 8]));
    load_how[op.tag] = LOCAL;
    load_done_at[op.tag] = cycle;
    load_data_seen[op.tag] = align(l1_data[key], op.lane_valid, op.offset, op.size, op.sign);
    stat_local_load++;
  endfunction

  function automatic void load_port();
    load_waits_idle = 0;
    if (!ld_busy && ld_queue.size() > 0 && ld_queue[0].not_before <= cycle + 1) begin
      load_t op = ld_queue[0];
      key_t key = key_of(op.line, op.sector);
      load_waits_idle = waits_for_store(op.seq, key, load_bytes(op.lane_valid, op.offset, op.size));
      waiting_load_seq = op.seq;
      if (load_waits_idle)
        op.looked_up = -1;
      else begin
        if (op.looked_up >= 0 && cycle + 1 - op.looked_up > LSU_DEPTH)
          op.looked_up = -1;
        if (op.looked_up < 0 && l1_holds(key)) begin
          local_load(op);
          void'(ld_queue.pop_front());
        end else begin
          if (op.looked_up < 0) begin
            op.looked_up = cycle;
            op.delay = urange(lsu_delay_max + 1);
          end
          ld_queue[0] = op;
          if (cycle >= op.looked_up + op.delay && !(st_busy && st_cur.line == op.line) &&
              (lsu_ld_ready || (line_quiet(op.line) && !l1_holds(key)))) begin
            ld_cur = op;
            ld_busy = 1;
            void'(ld_queue.pop_front());
            if ($test$plusargs("trace") && cycle >= trace_from && cycle <= trace_to)
              $display("TRACE   load %h presented in cycle %0d, looked up in cycle %0d, ready %b", op.tag, cycle, op.looked_up, lsu_ld_ready);
          end
        end
      end
    end
    lsu_ld_valid = ld_busy;
    if (ld_busy) begin
      lsu_ld_line = ld_cur.line;
      lsu_ld_sector = ld_cur.sector;
      lsu_ld_lane_valid = ld_cur.lane_valid;
      lsu_ld_offset = ld_cur.offset;
      lsu_ld_size = ld_cur.size;
      lsu_ld_signed = ld_cur.sign;
      lsu_ld_tag = ld_cur.tag;
      if (lsu_ld_ready) begin
        accept_load(ld_cur);
        ld_busy = 0;
      end
    end
  endfunction

  // L2: miss requests in, fills out
  function automatic void request_port();
    logic [47:0] payload = {l2_req_line, l2_req_sector, l2_req_id};
    bit ready;
    if (req_prev_valid && !req_prev_xfer && rst_at_edge) begin
      if (!l2_req_valid)
        fail("l2_req_valid fell without a transfer");
      else if (payload != req_prev_payload)
        fail("l2_req payload changed while waiting for ready");
    end
    ready = cycle + 1 >= req_blocked_until && chance(req_ready_pct);
    l2_req_ready = ready;
    req_prev_valid = l2_req_valid;
    req_prev_payload = payload;
    req_prev_xfer = l2_req_valid && ready;
    if (l2_req_valid && ready)
      on_request();
  endfunction

  function automatic void fill_port();
    if (!fill_busy) begin
      if (stray_queue.size() > 0) begin
        fill_cur = stray_queue.pop_front();
        fill_cur_stray = 1;
        fill_busy = 1;
        l2_fill_data = l2_initial(key_of(fill_cur.line, fill_cur.sector));
      end else if (!chance(fill_gap_pct)) begin
        int pick = -1;
        int eligible [$];
        foreach (l2_out[i])
          if (!l2_out[i].hold && !fill_hold_all && l2_out[i].release_at <= cycle + 1)
            eligible.push_back(i);
        if (eligible.size() > 0)
          pick = fill_newest_first ? eligible[eligible.size() - 1] : fill_in_order ? eligible[0] :
                 eligible[urange(eligible.size())];
        else if (fill_eager && !fill_hold_all && l2_out.size() >= 16)
          foreach (l2_out[i])
            if (!l2_out[i].hold && pick < 0)
              pick = i;
        if (pick >= 0) begin
          fill_cur = l2_out[pick];
          l2_out.delete(pick);
          fill_cur_stray = 0;
          fill_busy = 1;
          l2_fill_data = l2_data(key_of(fill_cur.line, fill_cur.sector));
        end
      end
    end
    l2_fill_valid = fill_busy;
    if (fill_busy) begin
      l2_fill_id = fill_cur.id;
      l2_fill_sector = fill_cur.sector;
      if (l2_fill_ready) begin
        count_fill++;
        if (fill_cur_stray)
          count_stray++;
        else begin
          fill_fifo.push_back('{edge_at: cycle + 1, key: key_of(fill_cur.line, fill_cur.sector)});
          key_fill_edge[key_of(fill_cur.line, fill_cur.sector)] = cycle + 1;
        end
        if (cycle + 1 >= window_start && cycle + 1 < window_end)
          window_fills++;
        fill_busy = 0;
        last_progress = cycle;
      end
    end
  endfunction

  // texture bus: two cycles, data held while the valid bit is low
  function automatic void tex_port();
    logic [575:0] next_word;
    if (tex_sent.size() == 2) begin
      logic [575:0] sent = tex_sent[0];
      if (sent[575]) begin
        tex_expect_data = sent[574:0];
        tex_data_known = 1;
      end
      if (tex_out[575] !== sent[575])
        fail($sformatf("tex_out valid %b, tex_in valid two cycles earlier %b", tex_out[575], sent[575]));
      else if (tex_data_known && tex_out[574:0] !== tex_expect_data)
        fail("tex_out data differs from tex_in two cycles earlier (or the held value)");
      void'(tex_sent.pop_front());
    end
    next_word = '0;
    for (int k = 0; k < 18; k++)
      next_word[32*k +: 32] = rand32();
    next_word[575] = chance(55);
    tex_in = next_word;
    tex_sent.push_back(next_word);
  endfunction

  // reset gating of the core ports
  function automatic void check_reset_gating();
    if (lsu_st_ready || lsu_ld_ready || l2_fill_ready || l2_req_valid || lsu_wb_valid || l1_wr_valid)
      fail($sformatf("core port active in reset: st_ready %b ld_ready %b fill_ready %b req_valid %b wb_valid %b l1_wr_valid %b",
                     lsu_st_ready, lsu_ld_ready, l2_fill_ready, l2_req_valid, lsu_wb_valid, l1_wr_valid));
    if (!rst_at_edge && !lsu_st_idle)
      fail("lsu_st_idle low after a clk edge in reset");
  endfunction

  // generators
  function automatic void generate_random();
    if (st_queue.size() < 3 && chance(gen_store_pct))
      void'(queue_store(gen_base + urange(gen_lines), 2'(urange(4)), random_mask()));
    if (ld_queue.size() < 3 && chance(gen_load_pct))
      void'(queue_load(gen_base + urange(gen_lines), 2'(urange(4)), random_lanes(), random_offsets(),
                       2'(urange(4)), chance(50)));
  endfunction

  // One store sector per cycle to fresh sectors. Loads read the upper half of sectors whose stores
  // have already been presented, so that they join live MSHRs instead of taking the one allocation
  // per cycle from the stores.
  function automatic void generate_workload();
    if (st_queue.size() < 2) begin
      logic [31:0] mask = {16'h0, 16'(rand32()) | 16'h1};
      void'(queue_store(workload_base + workload_index / 4, 2'(workload_index % 4), mask));
      workload_index++;
    end
    if (ld_queue.size() < 2 && workload_index > 12 && chance(workload_load_pct)) begin
      int unsigned target = workload_index - 4 - urange(6);
      logic [159:0] offset;
      for (int lane = 0; lane < 32; lane++)
        offset[5*lane +: 5] = 5'(16 + urange(13));
      void'(queue_load(workload_base + target / 4, 2'(target % 4), random_lanes(), offset, 2'(urange(3)), chance(50)));
    end
  endfunction

  // random evictions, plus the oldest lines whenever L1 holds more than its capacity
  function automatic void evict_random();
    key_t key;
    if (l1_capacity > 0 && l1_keys.size() > l1_capacity)
      for (int i = 0; i < 4 && i < l1_keys.size(); i++)
        if (may_evict(l1_keys[i])) begin
          l1_evict(l1_keys[i]);
          break;
        end
    if (evict_pct == 0 || l1_keys.size() == 0 || !chance(evict_pct))
      return;
    key = l1_keys[urange(l1_keys.size())];
    if (may_evict(key))
      l1_evict(key);
  endfunction

  // everything the bench forgets when the core and its partners are reset together
  function automatic void forget_core_state();
    foreach (st_pending[i])
      store_how[st_pending[i].seq] = LOST;
    foreach (ref_mem[key])
      if (l1_holds(key))
        ref_mem[key] = l1_data[key];
      else
        ref_mem[key] = l2_data(key);
    foreach (ld_out[tag])
      load_how[tag] = LOST;
    st_pending.delete();
    ld_out.delete();
    st_queue.delete();
    ld_queue.delete();
    st_unconfirmed.delete();
    st_busy = 0;
    ld_busy = 0;
    l2_out.delete();
    fill_busy = 0;
    stray_queue.delete();
    fill_fifo.delete();
    deferred.delete();
    zero_stores.delete();
    req_prev_valid = 0;
    lsu_st_valid = 0;
    lsu_ld_valid = 0;
    l2_fill_valid = 0;
    l2_req_ready = 0;
    count_store = 0;
    count_load = 0;
    count_fill = 0;
    count_stray = 0;
    count_request = 0;
    count_replay = 0;
    count_data = 0;
    count_late = 0;
    limit_enforced = num_mshr;
  endfunction

  // one bench step per clk cycle, at the falling edge: outputs of the cycle are stable
  task automatic step();
    cycle++;
    tex_port();
    march_step();

    // the netlist carries chain data on scan_out only in test_mode
    if (test_mode !== 1'b1 && scan_out !== 16'h0)
      fail($sformatf("scan_out is %h with test_mode at 0", scan_out));

    if (!rst_n) begin
      check_reset_gating();
      lsu_st_valid = 0;
      lsu_ld_valid = 0;
      l2_fill_valid = 0;
      l2_req_ready = 0;
      last_progress = cycle;
      return;
    end
    if (!rst_at_edge)
      check_reset_gating();

    // outputs presented in this cycle
    if (store_accepted_edge == cycle && lsu_st_idle)
      fail("lsu_st_idle high in the cycle after a store transfer");
    if (l1_wr_valid)
      on_l1_write();
    if (lsu_wb_valid)
      on_writeback();
    for (int i = deferred.size() - 1; i >= 0; i--)
      if (check_answer(deferred[i].load, deferred[i].data, cycle - deferred[i].at > 6))
        deferred.delete(i);
    if (lsu_st_idle) begin
      last_idle_high = cycle;
      foreach (st_pending[i])
        if (st_pending[i].idle_seen < 0)
          st_pending[i].idle_seen = cycle;
    end
    if (fill_fifo.size() > 0 && cycle - fill_fifo[0].edge_at > FILL_LIMIT) begin
      fail($sformatf("fill for %s accepted at edge %0d not written by cycle %0d",
                     key_text(fill_fifo[0].key), fill_fifo[0].edge_at, cycle));
      void'(fill_fifo.pop_front());
    end
    if (ld_out.size() > max_parked_seen)
      max_parked_seen = ld_out.size();

    // ready runs
    if (bist_watch) begin
      bist_low_run = (!lsu_st_ready && !lsu_ld_ready) ? bist_low_run + 1 : 0;
      if (bist_low_run > bist_low_max)
        bist_low_max = bist_low_run;
      // the hold is the run of low readys in which l2_fill_ready falls for the collars
      if (bist_low_run == 1) begin
        bist_run_start = cycle;
        bist_outstanding_requests = l2_out.size();
        bist_outstanding_stores = st_pending.size();
      end
      if (bist_sel_start < 0 && bist_low_run > 0 && !l2_fill_ready) begin
        bist_hold_start = bist_run_start;
        bist_sel_start = cycle;
      end
      if (bist_sel_start >= 0 && bist_sel_end < 0 && l2_fill_ready)
        bist_sel_end = cycle;
    end
    if (watch_ready_runs) begin
      ld_ready_low_run = lsu_ld_ready ? 0 : ld_ready_low_run + 1;
      if (ld_ready_low_run > ld_ready_low_max && ld_out.size() < PARK_ENTRIES - 8)
        ld_ready_low_max = ld_ready_low_run;
      fill_ready_low_run = l2_fill_ready ? 0 : fill_ready_low_run + 1;
      if (fill_ready_low_run > fill_ready_low_max)
        fill_ready_low_max = fill_ready_low_run;
      if (!l2_fill_ready)
        fill_ready_low_cycles.push_back(cycle);
      if (lsu_wb_valid)
        wb_run++;
      else if (wb_run > 0) begin
        wb_runs.push_back(wb_run);
        wb_run = 0;
      end
    end

    if ($test$plusargs("trace") && cycle == trace_from) begin
      $display("TRACE state: %0d stores queued, %0d loads queued, st_busy %b ld_busy %b, %0d unconfirmed, load waits %b",
               st_queue.size(), ld_queue.size(), st_busy, ld_busy, st_unconfirmed.size(), load_waits_idle);
      if (st_queue.size() > 0)
        $display("TRACE   store head %0d %s mask %h looked up %0d not before %0d", st_queue[0].seq,
                 key_text(key_of(st_queue[0].line, st_queue[0].sector)), st_queue[0].mask, st_queue[0].looked_up, st_queue[0].not_before);
      if (ld_queue.size() > 0)
        $display("TRACE   load head %0d %s looked up %0d", ld_queue[0].seq,
                 key_text(key_of(ld_queue[0].line, ld_queue[0].sector)), ld_queue[0].looked_up);
    end
    if ($test$plusargs("trace") && cycle >= trace_from && cycle <= trace_to)
      $display("TRACE cycle %0d: st_rdy %b ld_rdy %b idle %b | req %b id %0d %h.%0d | fill_rdy %b | l1 %b fill %b %h.%0d | wb %b replay %b tag %h",
               cycle, lsu_st_ready, lsu_ld_ready, lsu_st_idle, l2_req_valid, l2_req_id, l2_req_line, l2_req_sector,
               l2_fill_ready, l1_wr_valid, l1_wr_fill, l1_wr_line, l1_wr_sector, lsu_wb_valid, lsu_wb_replay, lsu_wb_tag);

    // traffic for the next edge
    if (gen_random)
      generate_random();
    if (gen_workload)
      generate_workload();
    request_port();
    fill_port();
    store_port();
    load_port();

    // lsu_st_idle seen in this cycle is sampled at the next edge, so loads waiting on it go from the next step
    if (lsu_st_idle && last_idle_high == cycle)
      for (int i = st_unconfirmed.size() - 1; i >= 0; i--)
        if (st_unconfirmed[i].accept <= cycle)
          st_unconfirmed.delete(i);
    if (cycle + 1 >= window_start && cycle + 1 < window_end) begin
      if (!lsu_st_ready)
        window_st_low++;
      if (!lsu_st_valid)
        window_st_idle++;
    end
    evict_random();

    if (cycle - last_progress > 3000 && (st_pending.size() > 0 || ld_out.size() > 0 || l2_out.size() > 0)) begin
      fail($sformatf("no progress for 3000 cycles: %0d stores, %0d loads and %0d requests outstanding",
                     st_pending.size(), ld_out.size(), l2_out.size()));
      last_progress = cycle;
    end
  endtask

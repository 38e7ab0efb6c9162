// Test sequences of the top-level bench

  // helpers for directed cases
  function automatic int request_index(key_t key);
    foreach (l2_out[i])
      if (key_of(l2_out[i].line, l2_out[i].sector) == key)
        return i;
    return -1;
  endfunction

  task automatic wait_request(key_t key, int limit = 2000);
    longint start = cycle;
    while (request_index(key) < 0 && cycle - start < limit)
      @(posedge clk);
    if (request_index(key) < 0)
      fail($sformatf("no request for %s within %0d cycles", key_text(key), limit));
  endtask

  function automatic void release_fill(key_t key, longint at);
    int index = request_index(key);
    if (index < 0) begin
      fail($sformatf("no request for %s to release", key_text(key)));
      return;
    end
    l2_out[index].hold = 0;
    l2_out[index].release_at = at;
  endfunction

  function automatic void hold_all_requests();
    foreach (l2_out[i])
      l2_out[i].hold = 1;
  endfunction

  task automatic wait_store(int unsigned seq, int limit = 3000);
    longint start = cycle;
    while (!store_how.exists(seq) && cycle - start < limit)
      @(posedge clk);
    if (!store_how.exists(seq))
      fail($sformatf("store %0d not delivered within %0d cycles", seq, limit));
  endtask

  task automatic wait_load(logic [31:0] tag, int limit = 3000);
    longint start = cycle;
    while (!load_how.exists(tag) && cycle - start < limit)
      @(posedge clk);
    if (!load_how.exists(tag))
      fail($sformatf("load tag %h not answered within %0d cycles", tag, limit));
  endtask

  task automatic wait_accepted_loads(int count, int limit = 3000);
    longint start = cycle;
    while (ld_out.size() < count && cycle - start < limit)
      @(posedge clk);
    if (ld_out.size() < count)
      fail($sformatf("only %0d of %0d loads accepted", ld_out.size(), count));
  endtask

  function automatic logic [159:0] same_offset(logic [4:0] offset);
    return {32{offset}};
  endfunction

  function automatic int unsigned queue_store_data(line_t line, logic [1:0] sector, sector_t data,
                                                   logic [31:0] mask);
    int unsigned seq = queue_store(line, sector, mask);
    st_queue[st_queue.size() - 1].data = data;
    st_queue[st_queue.size() - 1].given_data = 1;
    return seq;
  endfunction

  // a fresh line for each directed case
  line_t fresh_line = 41'h0_1000_0000;
  function automatic line_t new_line();
    fresh_line = fresh_line + 1;
    return fresh_line;
  endfunction

  // Lines whose only sector waits for a held fill keep MSHRs 0 to count - 1, so the next
  // allocation takes index count. Each is allocated by a store with mask 0.
  line_t fillers [$];

  task automatic hold_mshrs_below(int count);
    while (fillers.size() < count) begin
      line_t line = new_line();
      key_t key = key_of(line, 2'd3);
      int index;
      fill_hold_new = 1;
      void'(queue_store(line, 2'd3, 32'h0));
      wait_request(key, 200);
      fill_hold_new = 0;
      index = request_index(key);
      if (index >= 0 && l2_out[index].id != fillers.size())
        fail($sformatf("line for MSHR %0d got id %0d, not the lowest free index", fillers.size(), l2_out[index].id));
      fillers.push_back(line);
    end
  endtask

  task automatic release_fillers();
    foreach (fillers[i])
      release_fill(key_of(fillers[i], 2'd3), cycle + 2 + i);
    fillers.delete();
    drain();
  endtask

  // The lines of earlier cases retire first, so that the fillers take the lowest indices
  task automatic fill_mshrs_below(int count);
    clk_cycles(HOLD_RESET + 20);
    hold_mshrs_below(count);
  endtask

  // every access done and every request answered but the fillers', which stay held at L2
  task automatic settle_beside_fillers(int limit = 3000);
    longint start = cycle;
    while (!settled(fillers.size()) && cycle - start < limit)
      @(posedge clk);
    if (!settled(fillers.size()))
      fail($sformatf("settle: after %0d cycles %0d stores queued, %0d stores and %0d loads outstanding, %0d requests at L2 beside %0d fillers",
                     limit, st_queue.size(), st_pending.size(), ld_out.size(), l2_out.size(), fillers.size()));
  endtask

  task automatic restore_limits();
    set_limit(REG_RETIRE_HOLD, HOLD_RESET, HOLD_RESET);
    set_limit(REG_MSHR_LIMIT, num_mshr, num_mshr);
    set_limit(REG_LATE_WAIT, 4, 4);
    set_limit(REG_PARK_AGE, 4, 4);
    limit_enforced = num_mshr;
  endtask

  // workload run
  task automatic test_workload();
    int unsigned window;
    apb_expect(REG_ID, id_value(), "ID");
    fill_eager = 1;
    fill_delay_min = 16;
    fill_delay_span = 16;
    gen_workload = 1;
    window_start = cycle + 400;
    window_end = window_start + 2000;
    window = window_end - window_start;
    until_cycle(window_end + 4);
    gen_workload = 0;
    $display("FIGURE store_sectors_per_kcycle %0d", window_stores * 1000 / window);
    $display("FIGURE fill_sectors_per_kcycle %0d", window_fills * 1000 / window);
    $display("FIGURE workload_start_ns %0d", $rtoi(real'(window_start) * clk_period));
    $display("FIGURE workload_end_ns %0d", $rtoi(real'(window_end) * clk_period));
    $display("workload window: st_ready low %0d cycles, LSU idle %0d cycles", window_st_low, window_st_idle);
    $display("workload window: cycles %0d to %0d, %0d stores, %0d fills, %0d loads answered, %0d parked at most",
             window_start, window_end, window_stores, window_fills, count_data, max_parked_seen);
    if (window_stores < window || window_fills < window)
      fail($sformatf("workload below one store and one fill per cycle: %0d stores, %0d fills in %0d cycles",
                     window_stores, window_fills, window));
    if (count_data < window / 4)
      fail($sformatf("workload woke only %0d loads", count_data));
    drain();
    $display("FIGURE fill_latency_max %0d", fill_latency_max);
    check_counters("after the workload");
  endtask

  // random run
  task automatic test_random();
    check_register_map();
    lsu_delay_max = 7;
    evict_pct = 4;
    evict_margin = 4;
    l1_capacity = 40;
    req_ready_pct = 85;
    fill_gap_pct = 15;
    fill_delay_min = 2;
    fill_delay_span = 60;
    gen_random = 1;
    gen_store_pct = 40;
    gen_load_pct = 40;

    // many lines: allocation pressure on the 32 MSHRs
    gen_lines = 64;
    clk_cycles(2500);

    // few lines: collisions on sectors and bytes
    gen_base = 41'h0_0050_0000;
    gen_lines = 5;
    clk_cycles(1500);

    // short hold and a small MSHR file
    gen_random = 0;
    drain();
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    set_limit(REG_MSHR_LIMIT, 6, 6);
    limit_enforced = 6;
    gen_base = 41'h0_0060_0000;
    gen_lines = 10;
    gen_random = 1;
    clk_cycles(1500);
    evict_pct = 0;
    l1_capacity = 0;
    drain();
    restore_limits();
    check_counters("after random traffic");
  endtask

  // resets run
  task automatic check_readys_within(int limit, string what);
    longint start = cycle;
    while (!(lsu_st_ready && lsu_ld_ready && l2_fill_ready) && cycle - start <= limit + 1)
      @(posedge clk);
    if (!(lsu_st_ready && lsu_ld_ready && l2_fill_ready))
      fail($sformatf("%s: readys not up within %0d cycles of release", what, limit));
  endtask

  task automatic core_reset_case(int length, string what);
    line_t store_line = new_line();
    line_t load_line = new_line();
    int unsigned seq;
    logic [31:0] tag;
    request_t stray;
    bit generating = gen_random;
    gen_random = 0;
    core_reset(length);

    // accesses presented in the first cycle after release
    seq = queue_store(store_line, 2'd1, 32'h00FF_00F0);
    tag = queue_load(load_line, 2'd2, 32'hFFFF_FFFF, random_offsets(), 2'd2, 1'b0);
    stray.id = 5'd5;
    stray.line = new_line();
    stray.sector = 2'd0;
    stray_queue.push_back(stray);
    check_readys_within(4, what);
    gen_random = generating;
    wait_store(seq);
    wait_load(tag);
    if (load_how.exists(tag) && load_how[tag] != ANSWERED)
      fail($sformatf("%s: first load after release was not answered by the block", what));
  endtask

  // In test_mode the reset synchronizers pass the reset port straight through, so the readys
  // come up at the first clk edge after rst_n rises instead of two edges on.
  task automatic case_test_mode_reset();
    int unsigned seq;
    test_mode = 1'b1;
    core_reset(4);
    @(posedge clk);
    #(clk_period * 0.2);
    if (!lsu_st_ready || !lsu_ld_ready || !l2_fill_ready)
      fail($sformatf("test_mode: readys not up at the first clk edge after rst_n: st %b ld %b fill %b",
                     lsu_st_ready, lsu_ld_ready, l2_fill_ready));

    // leave test_mode only once the synchronizer has released too
    clk_cycles(4);
    test_mode = 1'b0;
    clk_cycles(4);
    if (!lsu_st_ready || !lsu_ld_ready || !l2_fill_ready)
      fail("readys fell when test_mode returned to 0");
    seq = queue_store(new_line(), 2'd2, 32'h00FF_0000);
    wait_store(seq);
    drain();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic slverr;
    longint progress_mark;
    lsu_delay_max = 7;
    gen_random = 1;
    gen_lines = 24;
    evict_pct = 2;
    l1_capacity = 32;
    fill_delay_min = 4;
    fill_delay_span = 30;
    clk_cycles(700);

    // rst_n alone, twice, at different points of the traffic
    core_reset_case(10, "rst_n");
    clk_cycles(500);
    core_reset_case(3, "short rst_n");
    clk_cycles(300);
    gen_random = 0;
    drain();
    check_counters("after rst_n");
    gen_random = 1;

    // presetn alone: registers return to reset values, a transfer begun in reset completes after
    set_limit(REG_LATE_WAIT, 6, 6);
    hold_max = 48;
    set_limit(REG_RETIRE_HOLD, 48, 48);
    progress_mark = count_store + count_load + count_fill;
    @(negedge pclk);
    #3.3;
    presetn = 0;
    hold_written(HOLD_RESET);
    fork
      begin
        apb_access(0, REG_ID, 0, value, slverr);
        if (value !== id_value() || slverr)
          fail($sformatf("APB read begun in presetn gave %h pslverr %b", value, slverr));
      end
      begin
        pclk_cycles(6);
        #2.1;
        presetn = 1;
      end
    join
    apb_expect(REG_RETIRE_HOLD, HOLD_RESET, "RETIRE_HOLD after presetn");
    apb_expect(REG_LATE_WAIT, 4, "LATE_WAIT after presetn");
    apb_expect(REG_ID, id_value(), "ID after presetn");
    pclk_cycles(24);
    if (count_store + count_load + count_fill == progress_mark)
      fail("core traffic stopped during presetn");
    clk_cycles(300);

    // trst_n alone: the TAP is back in Test-Logic-Reset with IDCODE selected
    tap_reset_tms();
    tap_ir(IR_BYPASS);
    progress_mark = count_store + count_load + count_fill;
    @(negedge tck);
    #7.0;
    trst_n = 0;
    repeat (3) @(negedge tck);
    #5.0;
    trst_n = 1;
    tap_idle();
    check_idcode("first scan after trst_n");
    if (count_store + count_load + count_fill == progress_mark)
      fail("core traffic stopped during trst_n");
    clk_cycles(300);
    gen_random = 0;
    drain();
    check_counters("after all resets");
    case_test_mode_reset();
  endtask

  // limits run
  task automatic case_all_mshrs();
    int unsigned seqs [$];
    bit [31:0] ids;
    fill_hold_all = 1;
    for (int i = 0; i < num_mshr + 6; i++)
      seqs.push_back(queue_store(new_line(), 2'(i % 4), 32'h1 << (i % 32)));
    clk_cycles(120);
    ids = '0;
    foreach (l2_out[i])
      ids[l2_out[i].id] = 1'b1;
    if (l2_out.size() != num_mshr || ids != (64'h1 << num_mshr) - 1)
      fail($sformatf("all MSHRs: %0d requests over ids %h with %0d lines waiting", l2_out.size(), ids, num_mshr + 6));
    if (lsu_st_ready)
      fail("lsu_st_ready high while stores wait for an MSHR");
    fill_hold_all = 0;
    drain();
  endtask

  task automatic case_all_parked();
    line_t lines [4];
    int accepted_max;
    longint start;
    fill_hold_all = 1;
    foreach (lines[i])
      lines[i] = new_line();
    for (int i = 0; i < PARK_ENTRIES + 12; i++)
      void'(queue_load(lines[i % 4], 2'((i / 4) % 4), random_lanes(), random_offsets(), 2'(urange(4)), 1'b1));
    wait_accepted_loads(PARK_ENTRIES);
    clk_cycles(60);
    accepted_max = ld_out.size();
    start = cycle;
    while (cycle - start < 100) begin
      @(posedge clk);
      if (lsu_ld_ready)
        fail("lsu_ld_ready high with every parked entry in use");
    end
    if (ld_out.size() != accepted_max)
      fail($sformatf("loads accepted while all %0d entries were in use", PARK_ENTRIES));
    $display("all parked: %0d loads accepted before lsu_ld_ready stayed low", accepted_max);
    fill_hold_all = 0;
    drain();
  endtask

  // fills with parked loads arrive back to back while new loads keep parking
  task automatic case_buffer_full(bit with_parking);
    line_t lines [2];
    line_t other = new_line();
    int unsigned replays_before = count_replay;
    longint first_fill;
    fill_hold_all = 1;
    lines[0] = new_line();
    lines[1] = new_line();
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 4; k++)
        void'(queue_load(lines[s / 4], 2'(s % 4), random_lanes(), random_offsets(), 2'(urange(4)), chance(50)));
    wait_accepted_loads(32);
    clk_cycles(10);
    hold_all_requests();
    fill_hold_all = 0;
    first_fill = cycle + 4;
    for (int s = 0; s < 8; s++)
      release_fill(key_of(lines[s / 4], 2'(s % 4)), first_fill + s);
    if (with_parking)
      for (int k = 0; k < 24; k++)
        void'(queue_load(other, 2'(k % 4), random_lanes(), random_offsets(), 2'd2, 1'b0));
    clk_cycles(150);
    if (count_replay == replays_before)
      fail("eight back-to-back fills with four parked loads each gave no replay (merged-sector buffer never full)");
    $display("buffer full: %0d replays", count_replay - replays_before);
    drain();
  endtask

  task automatic case_wakeup_burst(int unsigned age);
    line_t burst = new_line();
    line_t steady = new_line();
    longint first_fill;
    set_limit(REG_PARK_AGE, age, age);
    fill_hold_all = 1;
    for (int k = 0; k < 96; k++)
      void'(queue_load(burst, 2'(k % 2), random_lanes(), random_offsets(), 2'(urange(4)), 1'b0));
    wait_accepted_loads(96);
    clk_cycles(10);
    hold_all_requests();
    fill_hold_all = 0;
    fill_hold_new = 1;
    first_fill = cycle + 2;
    release_fill(key_of(burst, 2'd0), first_fill);
    release_fill(key_of(burst, 2'd1), first_fill + 1);
    for (int k = 0; k < 24; k++)
      void'(queue_load(steady, 2'(k % 4), random_lanes(), random_offsets(), 2'd1, 1'b1));
    ld_ready_low_max = 0;
    ld_ready_low_run = 0;
    wb_run = 0;
    wb_runs.delete();
    watch_ready_runs = 1;
    clk_cycles(140);
    watch_ready_runs = 0;
    $display("wakeup burst with PARK_AGE %0d: lsu_ld_ready low for at most %0d cycles", age, ld_ready_low_max);
    if (ld_ready_low_max > age + 2)
      fail($sformatf("park write held %0d cycles behind wakeups with PARK_AGE %0d", ld_ready_low_max, age));

    // A park write stops the picker only after losing the port PARK_AGE times in a row, so
    // every run of responses that a gap ends, bar the last of the burst, is that long.
    if (wb_runs.size() < 3)
      fail($sformatf("wakeup burst with PARK_AGE %0d: only %0d runs of responses, parking never took the port",
                     age, wb_runs.size()));
    for (int i = 0; i + 1 < wb_runs.size(); i++)
      if (wb_runs[i] < age)
        fail($sformatf("wakeup burst with PARK_AGE %0d: the picker stopped after %0d responses", age, wb_runs[i]));
    drain();
  endtask

  task automatic case_late_stores(int unsigned wait_limit);
    line_t lines [16];
    longint first_fill;
    int unsigned probes [$];
    int late_probes = 0;
    set_limit(REG_LATE_WAIT, wait_limit, wait_limit);
    fill_hold_all = 1;
    foreach (lines[i]) begin
      lines[i] = new_line();
      for (int s = 0; s < 4; s++)
        void'(queue_store(lines[i], 2'(s), 32'h0000_00FF));
    end
    clk_cycles(120);
    if (l2_out.size() != 64)
      fail($sformatf("late stores: %0d requests, expected 64", l2_out.size()));
    hold_all_requests();
    fill_hold_all = 0;
    first_fill = cycle + 3;
    for (int i = 0; i < 64; i++)
      release_fill(key_of(lines[i / 4], 2'(i % 4)), first_fill + i);
    fill_in_order = 1;

    // A store to a sector one edge after its fill: lookup before the L1 write, too late for the
    // merge. Each late store before it takes one fill slot, which delays the later fills by a cycle.
    for (int i = 1; i < 64; i += wait_limit + 9)
      probes.push_back(queue_store(lines[i / 4], 2'(i % 4), 32'hFF00_0000, first_fill + i + 1 + probes.size()));
    late_latency_max = 0;
    fill_ready_low_max = 0;
    fill_ready_low_run = 0;
    fill_ready_low_cycles.delete();
    watch_ready_runs = 1;
    clk_cycles(100);
    watch_ready_runs = 0;
    fill_in_order = 0;
    drain();
    $display("late stores with LATE_WAIT %0d: latency at most %0d cycles, l2_fill_ready low for at most %0d cycles",
             wait_limit, late_latency_max, fill_ready_low_max);
    if (late_latency_max > wait_limit + 10)
      fail($sformatf("late store took %0d cycles with LATE_WAIT %0d", late_latency_max, wait_limit));
    if (fill_ready_low_max > 1)
      fail($sformatf("l2_fill_ready low %0d cycles in a row for late stores", fill_ready_low_max));
    if (count_late == 0)
      fail("no late store write in the late-store case");

    // Under sustained fills a late store leaves S2 in cycle s (one after its transfer), waits
    // LATE_WAIT cycles in its register from cycle s + 1, and is written by cycle s + LATE_WAIT + 6.
    foreach (probes[i]) begin
      int unsigned seq = probes[i];
      longint left;
      longint landed;
      longint dropped = -1;
      if (!store_how.exists(seq) || store_how[seq] != LATE)
        continue;
      late_probes++;
      left = store_accept_at[seq] + 1;
      landed = store_done_at[seq];
      foreach (fill_ready_low_cycles[k])
        if (dropped < 0 && fill_ready_low_cycles[k] > left && fill_ready_low_cycles[k] <= landed)
          dropped = fill_ready_low_cycles[k];
      $display("late store %0d with LATE_WAIT %0d: S2 in cycle %0d, l2_fill_ready low in cycle %0d, written in cycle %0d",
               seq, wait_limit, left, dropped, landed);
      if (landed - left > longint'(wait_limit) + 6)
        fail($sformatf("late store %0d left S2 in cycle %0d and was written in cycle %0d, beyond LATE_WAIT %0d + 6",
                       seq, left, landed, wait_limit));
      if (dropped >= 0 && dropped - left < longint'(wait_limit) + 1)
        fail($sformatf("l2_fill_ready fell in cycle %0d for late store %0d, which entered its register in cycle %0d, before LATE_WAIT %0d cycles of waiting",
                       dropped, seq, left + 1, wait_limit));
    end
    if (late_probes == 0)
      fail("no store one edge after its fill became a late store");
  endtask

  task automatic test_limits();
    fill_delay_min = 4;
    fill_delay_span = 20;
    case_all_mshrs();
    case_all_parked();
    case_buffer_full(0);

    // long request and fill backpressure under random traffic, with lookups up to LSU_DEPTH old
    lsu_delay_max = 7;
    gen_random = 1;
    gen_lines = 24;
    clk_cycles(300);
    req_blocked_until = cycle + 500;
    clk_cycles(600);
    fill_gap_pct = 92;
    clk_cycles(500);
    fill_gap_pct = 0;
    gen_random = 0;
    drain();

    lsu_delay_max = 0;
    case_wakeup_burst(2);
    case_wakeup_burst(8);
    case_late_stores(3);
    case_late_stores(9);

    // limits written during traffic, with evictions honouring the largest hold written
    lsu_delay_max = 7;
    evict_pct = 3;
    gen_random = 1;
    gen_lines = 30;
    for (int k = 0; k < 8; k++) begin
      int unsigned hold = urange(70);
      int unsigned limit = urange(40);
      int unsigned late = urange(16);
      int unsigned age = urange(16);
      if (hold > hold_max)
        hold_max = hold;
      set_limit(REG_RETIRE_HOLD, hold, hold < HOLD_MIN ? HOLD_MIN : hold);
      set_limit(REG_MSHR_LIMIT, limit, mshr_limit_stored(limit));
      set_limit(REG_LATE_WAIT, late, late == 0 ? 1 : late);
      set_limit(REG_PARK_AGE, age, age == 0 ? 1 : age);
      clk_cycles(150);
    end
    set_limit(REG_RETIRE_HOLD, 3, HOLD_MIN);
    clk_cycles(200);
    gen_random = 0;
    drain();

    // MSHR_LIMIT at its minimum once idle: every index below it in use, none at or above it.
    // The lines are new, so that misses rather than L1 hits make up the traffic.
    set_limit(REG_MSHR_LIMIT, MSHR_LIMIT_MIN, MSHR_LIMIT_MIN);
    limit_enforced = MSHR_LIMIT_MIN;
    request_ids_seen = '0;
    gen_random = 1;
    gen_base = 41'h0_0070_0000;
    gen_lines = 12;
    clk_cycles(600);
    gen_random = 0;
    drain();
    if (request_ids_seen != (32'h1 << MSHR_LIMIT_MIN) - 1)
      fail($sformatf("MSHR_LIMIT %0d under traffic to %0d lines: requests used ids %b", MSHR_LIMIT_MIN, gen_lines,
                     request_ids_seen));
    restore_limits();
    check_counters("after the limits", 1);
  endtask

  // bist run
  int unsigned bist_figure = 0;

  task automatic check_bist_pass(logic [31:0] status, string what);
    if (!status[0] || status[1] || status[10:2] != 0 || status[11] || status[28] || status[31:29] != 0)
      fail($sformatf("%s: MBIST_STATUS %h (done %b fail %b map %h running %b aborted %b)",
                     what, status, status[0], status[1], status[10:2], status[11], status[28]));
    if (status[27:12] == 0 || status[27:12] >= BIST_LIMIT)
      fail($sformatf("%s: BIST took %0d cycles", what, status[27:12]));
  endtask

  task automatic run_bist(string what, output logic [31:0] status);
    bist_start();
    tap_ir(IR_MBIST_STATUS);
    bist_wait_done(status, 20);
    check_bist_pass(status, what);
    $display("%s: MBIST_STATUS %h, %0d cycles", what, status, status[27:12]);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [63:0] value;
    tap_reset_tms();
    check_idcode("after TMS reset");
    tap_ir(IR_IDCODE);
    check_idcode("IDCODE instruction");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0110);
    check_bypass(4'b0000);

    // Shifts broken by a stay in Pause continue where they stopped, and a scan without a shift
    // updates what Capture loaded: 0001 (IDCODE) for the instruction
    tap_ir_paused(IR_BYPASS, 2);
    tap_dr(41, 64'h0000_00A5_C3F0_0F96, value, 17);
    if (value[0] !== 1'b0 || value[40:1] !== 40'hA5_C3F0_0F96)
      fail($sformatf("BYPASS shifted through a pause gave %h", value[40:0]));
    tap_empty_scan(TAP_EMPTY_IR);
    tap_dr(32, 64'h0, value, 12);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE after an instruction scan without a shift, read through a pause: %h", value[31:0]));
    tap_empty_scan(TAP_EMPTY_DR);
    check_idcode("after a data scan without a shift");

    // MBIST_CTRL captures the request, low before any start
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("MBIST_CTRL captured a request before any start");

    // a run started under traffic drains the block first
    lsu_delay_max = 7;
    gen_random = 1;
    gen_lines = 48;
    evict_pct = 6;
    fill_delay_min = 10;
    fill_delay_span = 40;
    clk_cycles(300);
    bist_watch = 1;
    bist_low_max = 0;
    bist_hold_start = -1;
    bist_sel_start = -1;
    bist_sel_end = -1;
    run_bist("BIST under traffic", status);
    clk_cycles(40);
    bist_watch = 0;
    $display("BIST under traffic: readys low from cycle %0d, l2_fill_ready low from %0d to %0d, %0d requests and %0d stores were outstanding",
             bist_hold_start, bist_sel_start, bist_sel_end, bist_outstanding_requests, bist_outstanding_stores);
    if (bist_sel_start - bist_hold_start < 8)
      fail("BIST under traffic found the block idle, so the drain was not exercised");
    if (status[27:12] < bist_sel_start - bist_hold_start + 1792)
      fail($sformatf("MBIST_STATUS counts %0d cycles, but the drain alone took %0d cycles before the 1792-cycle march",
                     status[27:12], bist_sel_start - bist_hold_start));
    if (bist_low_max < status[27:12] / 2)
      fail($sformatf("LSU readys low for only %0d cycles around a %0d-cycle BIST run", bist_low_max, status[27:12]));
    clk_cycles(300);
    gen_random = 0;
    evict_pct = 0;
    drain();

    // a second run on an idle block gives the figure
    run_bist("BIST on an idle block", status);
    bist_figure = status[27:12];

    // the march is 1,792 operation cycles, and a run on an idle block takes 1,800 in all
    if (bist_figure != 1800)
      fail($sformatf("BIST on an idle block took %0d cycles, the interface gives 1,800", bist_figure));
    $display("FIGURE bist_cycles %0d", bist_figure);

    // the block works normally afterwards
    gen_random = 1;
    clk_cycles(400);
    gen_random = 0;
    drain();
    tap_reset_tms();
    check_idcode("after BIST");
    check_counters("after BIST");
  endtask

  // review run
  // O1: a store at every S2 - F1 offset from -2 to +4
  task automatic case_store_fill_offsets();
    for (int offset = -2; offset <= 4; offset++) begin
      line_t line = new_line();
      key_t key = key_of(line, 2'd0);
      int unsigned first;
      int unsigned probe;
      longint fill_edge;
      longint seen_offset;
      fill_hold_all = 1;
      first = queue_store(line, 2'd0, 32'h0000_0001);
      wait_request(key);
      clk_cycles(6);
      hold_all_requests();
      fill_hold_all = 0;
      fill_edge = cycle + 8;
      release_fill(key, fill_edge);
      probe = queue_store(line, 2'd0, 32'h0000_0F00, fill_edge + offset - 1);
      wait_store(probe);
      wait_store(first);
      seen_offset = store_accept_at[probe] - key_fill_edge[key] + 1;
      if (seen_offset != offset)
        fail($sformatf("O1: store meant for offset %0d reached offset %0d", offset, seen_offset));
      $display("O1: offset %0d, store accepted at edge %0d, fill at edge %0d, %s", offset, store_accept_at[probe],
               key_fill_edge[key], store_how[probe] == MERGED ? "merged" : "late store");
      if (seen_offset == offset && store_how[probe] != (offset <= 0 ? MERGED : LATE))
        fail($sformatf("O1: store at S2 - F1 = %0d was %s", offset, store_how[probe] == MERGED ? "merged" : "a late store"));
      drain();
    end
  endtask

  // O2: misses to a line in each cycle around its retirement, against a store that needs its MSHR.
  // Fillers hold every MSHR below the limit but one, which the two lines share in turn.
  task automatic case_misses_around_retire();
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    set_limit(REG_MSHR_LIMIT, MSHR_LIMIT_MIN, MSHR_LIMIT_MIN);
    limit_enforced = MSHR_LIMIT_MIN;
    fill_mshrs_below(MSHR_LIMIT_MIN - 1);
    for (int offset = -4; offset <= 4; offset++) begin
      line_t line = new_line();
      line_t other = new_line();
      key_t other_key = key_of(other, 2'd2);
      int unsigned seq;
      logic [31:0] tag;
      longint written;
      seq = queue_store(line, 2'd0, 32'h0000_FFFF);
      wait_store(seq);
      written = line_last_write[line];
      tag = queue_load(line, 2'd1, random_lanes(), random_offsets(), 2'd2, 1'b0, written + HOLD_MIN + offset);
      void'(queue_store(other, 2'd2, 32'hFFFF_0000, written + HOLD_MIN + offset));
      void'(queue_load(line, 2'd3, random_lanes(), random_offsets(), 2'd0, 1'b1, written + HOLD_MIN + 1 + offset));
      settle_beside_fillers();
      if (!load_how.exists(tag) || load_how[tag] != ANSWERED)
        fail($sformatf("O2: load at retire offset %0d not answered by the block", offset));
      if (!key_request_id.exists(other_key) || key_request_id[other_key] != MSHR_LIMIT_MIN - 1)
        fail($sformatf("O2: at retire offset %0d the other line did not take MSHR %0d, the one left beside the fillers",
                       offset, MSHR_LIMIT_MIN - 1));
    end
    release_fillers();
    restore_limits();
  endtask

  // O5: a load parks, a younger store to its bytes is staged before the fill
  task automatic case_younger_store();
    line_t line = new_line();
    key_t key = key_of(line, 2'd0);
    logic [31:0] tag;
    int unsigned seq;
    sector_t data;
    fill_hold_all = 1;
    tag = queue_load(line, 2'd0, 32'h1, '0, 2'd2, 1'b0);
    wait_accepted_loads(1);
    wait_request(key);
    seq = queue_store(line, 2'd0, 32'h0000_000F);
    wait_store_accepted(seq);
    clk_cycles(6);
    fill_hold_all = 0;
    wait_load(tag);
    data = store_pattern(seq);
    if (load_data_seen.exists(tag) && load_data_seen[tag][31:0] !== data[31:0])
      fail($sformatf("O5: parked load returned %h, the younger staged store wrote %h", load_data_seen[tag][31:0], data[31:0]));
    drain();
  endtask

  task automatic wait_store_accepted(int unsigned seq, int limit = 2000);
    longint start = cycle;
    while (!store_accept_at.exists(seq) && cycle - start < limit)
      @(posedge clk);
    if (!store_accept_at.exists(seq))
      fail($sformatf("store %0d not accepted within %0d cycles", seq, limit));
  endtask

  // L3, R1 and R4: a store waits in the block behind an MSHR wait while its line is written and
  // outlives RETIRE_HOLD, and a load of its bytes waits for lsu_st_idle. Fillers, X and Y take
  // every MSHR that the limit allows.
  task automatic case_store_behind_mshr_wait();
    line_t line_x = new_line();
    line_t line_y = new_line();
    line_t line_z = new_line();
    key_t key_x = key_of(line_x, 2'd0);
    int unsigned seq_q;
    int unsigned seq_p;
    logic [31:0] tag;
    longint idle_low_from;
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    set_limit(REG_MSHR_LIMIT, MSHR_LIMIT_MIN, MSHR_LIMIT_MIN);
    limit_enforced = MSHR_LIMIT_MIN;
    fill_mshrs_below(MSHR_LIMIT_MIN - 2);
    fill_hold_all = 1;
    void'(queue_store(line_x, 2'd0, 32'h0000_0001));
    void'(queue_store(line_y, 2'd0, 32'h0000_0001));
    wait_request(key_x);
    wait_request(key_of(line_y, 2'd0));
    hold_all_requests();
    fill_hold_all = 0;
    seq_p = queue_store(line_z, 2'd0, 32'h0000_0001);
    seq_q = queue_store(line_x, 2'd0, 32'h0000_0002);
    tag = queue_load(line_x, 2'd0, 32'h1, same_offset(5'd0), 2'd1, 1'b0);
    wait_store_accepted(seq_p);
    clk_cycles(4);
    if (!store_accept_at.exists(seq_q))
      fail("L3: store Q was not accepted behind the store waiting for an MSHR, so the case did not arise");
    release_fill(key_x, cycle + 2);
    clk_cycles(HOLD_MIN * 4 + 40);
    if (store_how.exists(seq_q))
      fail("L3: store Q finished while the store ahead of it still waited for an MSHR");
    if (load_how.exists(tag))
      fail("L3: load of Q's bytes answered before lsu_st_idle confirmed Q");
    release_fill(key_of(line_y, 2'd0), cycle + 2);
    wait_store(seq_q);
    wait_load(tag);
    release_fillers();
    restore_limits();
  endtask

  // M1: MSHR_LIMIT written as 1 is held at 5. Five lines take every MSHR allowed, then a store and
  // a load to two new lines wait for one, each with two misses to the held lines behind it that
  // looked up L1 before those lines' fills. The misses keep four lines from retiring, so the fifth
  // must retire for anything to move, and every access must then complete.
  task automatic case_limit_deadlock();
    line_t held [MSHR_LIMIT_MIN];
    line_t store_line = new_line();
    line_t load_line = new_line();
    key_t store_key = key_of(store_line, 2'd0);
    key_t load_key = key_of(load_line, 2'd0);
    int unsigned stores [$];
    logic [31:0] loads [$];
    int free_id = -1;
    int outstanding;
    longint start;
    longint first_at;
    longint free_written;
    logic [4:0] first_id;
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    set_limit(REG_MSHR_LIMIT, 1, MSHR_LIMIT_MIN);
    limit_enforced = MSHR_LIMIT_MIN;
    clk_cycles(HOLD_RESET + 20);

    // every MSHR allowed in use, fills held
    fill_hold_all = 1;
    foreach (held[i]) begin
      held[i] = new_line();
      void'(queue_store(held[i], 2'd0, 32'h0000_0001));
    end
    foreach (held[i])
      wait_request(key_of(held[i], 2'd0), 200);
    hold_all_requests();
    fill_hold_all = 0;
    if (request_index(key_of(held[MSHR_LIMIT_MIN - 1], 2'd0)) >= 0)
      free_id = l2_out[request_index(key_of(held[MSHR_LIMIT_MIN - 1], 2'd0))].id;

    // the waiting store and load, each with two stale misses behind it
    stores.push_back(queue_store(store_line, 2'd0, 32'h0000_00F0));
    stores.push_back(queue_store(held[0], 2'd0, 32'h0000_0F00));
    stores.push_back(queue_store(held[1], 2'd0, 32'h0000_0F00));
    loads.push_back(queue_load(load_line, 2'd0, 32'hFFFF_FFFF, random_offsets(), 2'd2, 1'b0));
    loads.push_back(queue_load(held[2], 2'd0, 32'h1, same_offset(5'd8), 2'd2, 1'b0));
    loads.push_back(queue_load(held[3], 2'd0, 32'h1, same_offset(5'd8), 2'd2, 1'b0));
    clk_cycles(40);
    foreach (stores[i])
      if (!store_accept_at.exists(stores[i]))
        fail($sformatf("M1: store %0d of 3 not accepted while an MSHR was awaited, so the case did not arise", i + 1));
    foreach (loads[i])
      if (!ld_accept_edge.exists(loads[i]))
        fail($sformatf("M1: load %0d of 3 not accepted while an MSHR was awaited, so the case did not arise", i + 1));
    if (key_request_at.exists(store_key) || key_request_at.exists(load_key))
      fail("M1: a new line was requested while every MSHR that the limit allows was in use");

    // the fills make every held line due, and only the last has no miss waiting for it
    foreach (held[i])
      release_fill(key_of(held[i], 2'd0), cycle + 2 + i);
    start = cycle;
    do begin
      @(posedge clk);
      outstanding = 0;
      foreach (stores[i])
        outstanding += !store_how.exists(stores[i]);
      foreach (loads[i])
        outstanding += !load_how.exists(loads[i]);
    end while (outstanding > 0 && cycle - start < 600);
    if (outstanding > 0)
      fail($sformatf("M1: with MSHR_LIMIT written as 1, %0d of 6 accesses still outstanding %0d cycles after the fills",
                     outstanding, cycle - start));
    else if (!key_request_at.exists(store_key) || !key_request_at.exists(load_key))
      fail("M1: the two new lines were never requested");
    else begin
      first_at = key_request_at[store_key] < key_request_at[load_key] ? key_request_at[store_key] : key_request_at[load_key];
      first_id = key_request_at[store_key] < key_request_at[load_key] ? key_request_id[store_key] : key_request_id[load_key];
      free_written = line_last_write[held[MSHR_LIMIT_MIN - 1]];
      $display("M1: line without stale misses written in cycle %0d, first new line requested in cycle %0d with id %0d",
               free_written, first_at, first_id);
      if (first_id != free_id)
        fail($sformatf("M1: the first new line took id %0d, but only MSHR %0d had no miss waiting for it", first_id, free_id));
      if (first_at <= free_written + HOLD_MIN)
        fail($sformatf("M1: a new line was requested in cycle %0d, before the free line's hold ran out after its write in cycle %0d",
                       first_at, free_written));
    end
    drain();
    restore_limits();
  endtask

  // R4a: a load held for lsu_st_idle while stores keep coming; the LSU presents no younger store
  task automatic case_idle_under_store_stream();
    line_t line = new_line();
    int unsigned seq;
    logic [31:0] tag;
    longint queued;
    gen_workload = 1;
    workload_load_pct = 0;
    clk_cycles(100);
    seq = queue_store(line, 2'd2, 32'h0000_0F0F);
    tag = queue_load(line, 2'd2, 32'h1, {32{5'd8}}, 2'd2, 1'b0);
    queued = cycle;
    wait_load(tag, 400);
    if (load_done_at.exists(tag) && load_done_at[tag] - queued > 120)
      fail($sformatf("R4a: load held for lsu_st_idle took %0d cycles under a store stream", load_done_at[tag] - queued));
    clk_cycles(50);
    gen_workload = 0;
    workload_load_pct = 45;
    drain();
  endtask

  // R2: a store and a load on one new line, together and while waiting for an MSHR
  task automatic case_shared_allocation();
    line_t line = new_line();
    line_t busy = new_line();
    logic [31:0] tag;
    int unsigned seq;
    longint edge_at = cycle + 6;
    seq = queue_store(line, 2'd0, 32'h0000_00F0, edge_at);
    tag = queue_load(line, 2'd0, 32'hFFFF_FFFF, same_offset(5'd20), 2'd2, 1'b0, edge_at);
    wait_store_accepted(seq);
    drain();
    if (store_accept_at[seq] != edge_at || !ld_accept_edge.exists(tag) || ld_accept_edge[tag] != edge_at)
      fail("R2: the store and the load on one new line were not accepted at the same edge");

    // the busy line takes the one MSHR left beside the fillers
    set_limit(REG_MSHR_LIMIT, MSHR_LIMIT_MIN, MSHR_LIMIT_MIN);
    limit_enforced = MSHR_LIMIT_MIN;
    fill_mshrs_below(MSHR_LIMIT_MIN - 1);
    fill_hold_all = 1;
    void'(queue_store(busy, 2'd0, 32'h1));
    wait_request(key_of(busy, 2'd0));
    hold_all_requests();
    fill_hold_all = 0;
    line = new_line();
    void'(queue_store(line, 2'd1, 32'hF));
    void'(queue_load(line, 2'd1, 32'h3, random_offsets(), 2'd1, 1'b1, cycle + 3));
    void'(queue_load(line, 2'd2, 32'h3, random_offsets(), 2'd1, 1'b1, cycle + 4));
    clk_cycles(30);
    if (key_request_at.exists(key_of(line, 2'd1)) || key_request_at.exists(key_of(line, 2'd2)))
      fail("R2: the waiting line was requested while every MSHR that the limit allows was in use");
    release_fill(key_of(busy, 2'd0), cycle + 2);
    settle_beside_fillers();
    if (!key_request_id.exists(key_of(line, 2'd1)) || !key_request_id.exists(key_of(line, 2'd2)) ||
        key_request_id[key_of(line, 2'd1)] != key_request_id[key_of(busy, 2'd0)] ||
        key_request_id[key_of(line, 2'd2)] != key_request_id[key_of(busy, 2'd0)])
      fail("R2: the store and loads that waited on one new line did not share the MSHR that the busy line freed");
    release_fillers();
    restore_limits();
  endtask

  // R3: L1 evicts A.0 once the hold has run while A.1 is still outstanding
  task automatic case_evicted_live_line();
    line_t line = new_line();
    key_t key0 = key_of(line, 2'd0);
    key_t key1 = key_of(line, 2'd1);
    int unsigned seq;
    logic [31:0] tag;
    longint written;
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    fill_hold_all = 1;
    void'(queue_store(line, 2'd0, 32'h0000_0003));
    void'(queue_store(line, 2'd1, 32'h0000_0003));
    wait_request(key0);
    wait_request(key1);
    hold_all_requests();
    fill_hold_all = 0;
    release_fill(key0, cycle + 2);
    while (!l1_holds(key0))
      @(posedge clk);
    written = line_last_write[line];
    until_cycle(written + HOLD_MIN + 1);
    l1_evict(key0);
    tag = queue_load(line, 2'd0, 32'hFFFF_FFFF, random_offsets(), 2'd2, 1'b0);
    seq = queue_store(line, 2'd0, 32'h0000_0F00, cycle + 6);
    wait_load(tag, 400);
    wait_store(seq, 400);
    if (load_done_at.exists(tag) && load_done_at[tag] > written + HOLD_MIN + 60)
      fail($sformatf("R3: load of the evicted sector answered %0d cycles after the line's last write",
                     load_done_at[tag] - written));
    release_fill(key1, cycle + 2);
    drain();
    restore_limits();
  endtask

  // A load parked on A.0 keeps line A's MSHR while L1, once the hold has run, evicts A.1; a store
  // that then misses on A.1 must fetch it again (interface, Eviction)
  task automatic case_eviction_with_parked_load();
    line_t line = new_line();
    key_t key0 = key_of(line, 2'd0);
    key_t key1 = key_of(line, 2'd1);
    int unsigned seq;
    logic [31:0] tag;
    longint written;
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    seq = queue_store(line, 2'd1, 32'h0000_0001);
    wait_store(seq);
    written = line_last_write[line];
    fill_hold_all = 1;
    tag = queue_load(line, 2'd0, 32'h1, '0, 2'd2, 1'b0);
    wait_accepted_loads(1);
    wait_request(key0);
    hold_all_requests();
    fill_hold_all = 0;
    until_cycle(written + HOLD_MIN + 2);
    if (line_last_write[line] != written)
      fail("eviction case: line written again before the eviction");
    l1_evict(key1);
    seq = queue_store(line, 2'd1, 32'h0000_0002);
    wait_store_accepted(seq);
    clk_cycles(20);
    release_fill(key0, cycle + 2);
    wait_load(tag);
    drain();
    if (store_how.exists(seq) && store_how[seq] != MERGED)
      fail("eviction case: the store after the eviction did not fetch its sector again");
    restore_limits();
  endtask

  // L4: rst_n alone with a stray fill presented at release
  task automatic case_reset_stray();
    gen_random = 1;
    gen_lines = 16;
    clk_cycles(200);
    core_reset_case(6, "L4 rst_n");
    gen_random = 0;
    drain();
    check_counters("after L4");
    if (count_stray != 1)
      fail($sformatf("L4: %0d stray fills counted", count_stray));
  endtask

  // L5 and R6: resets around BIST
  task automatic case_resets_around_bist();
    logic [31:0] status;
    int unsigned seq;

    // rst_n during a run: reported as aborted, and a new start works
    tap_reset_tms();
    bist_start();
    $display("L5: BIST start request raised by Update-DR before cycle %0d", cycle);
    clk_cycles(300);
    if (lsu_st_ready || l2_fill_ready)
      fail("L5: the BIST run had not started when rst_n was to be asserted");
    core_reset(8);
    check_readys_within(4, "rst_n during BIST");
    tap_ir(IR_MBIST_STATUS);
    bist_wait_done(status, 10);
    if (!status[0] || !status[1] || !status[28] || status[27:12] != 0) begin
      logic [63:0] request;
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 64'h1, request);
      fail($sformatf("L5: run cut by rst_n reads %h, expected done, fail and aborted with 0 cycles (start request captured as %b)",
                     status, request[0]));
    end
    run_bist("BIST after an aborted run", status);

    // trst_n drops any request left high, so the next part starts clean
    @(negedge tck);
    trst_n = 0;
    @(negedge tck);
    trst_n = 1;
    tap_idle();
    clk_cycles(3000);

    // trst_n during a run: it completes and its status stays readable
    bist_start();
    clk_cycles(200);
    if (lsu_st_ready || l2_fill_ready)
      fail("L5: the BIST run had not started when trst_n was to be asserted");
    @(negedge tck);
    trst_n = 0;
    @(negedge tck);
    trst_n = 1;
    tap_idle();
    clk_cycles(2000);
    tap_ir(IR_MBIST_STATUS);
    bist_status(status);
    check_bist_pass(status, "run through trst_n");

    // neither reset alone starts a run: the first access after first_fill is taken
    core_reset(5);
    seq = queue_store(new_line(), 2'd3, 32'hFFFF_FFFF);
    check_readys_within(4, "rst_n after BIST");
    clk_cycles(20);
    if (!lsu_st_ready || !lsu_ld_ready)
      fail("L5: readys low after rst_n alone following a BIST run");
    wait_store(seq);
    @(negedge tck);
    trst_n = 0;
    @(negedge tck);
    trst_n = 1;
    tap_idle();
    repeat (4) @(posedge tck);
    clk_cycles(20);
    if (!lsu_st_ready || !lsu_ld_ready)
      fail("L5: readys low after trst_n alone following a BIST run");
    drain();
  endtask

  // lane alignment cases computed by the reference model
  logic [1807:0] lane_cases [32];

  task automatic case_lane_alignment();
    $readmemh("tests/cases/lane_cases.hex", lane_cases);
    for (int i = 0; i < 32; i++) begin
      logic [1807:0] record = lane_cases[i];
      line_t line = record[1805:1765];
      logic [1:0] sector = record[1764:1763];
      key_t key = key_of(line, sector);
      int unsigned seq;
      logic [31:0] tag;
      if (line != 41'h1A000 + 41'(i)) begin
        fail($sformatf("lane case %0d not read from tests/cases/lane_cases.hex", i));
        return;
      end
      fill_hold_all = 1;
      seq = queue_store_data(line, sector, record[1730:1475], record[1762:1731]);
      tag = queue_load(line, sector, record[1474:1443], record[1442:1283], record[1282:1281], record[1280]);
      wait_store_accepted(seq);
      wait_accepted_loads(1);
      fill_hold_all = 0;
      wait_load(tag);
      if (load_how.exists(tag) && load_how[tag] != ANSWERED)
        fail($sformatf("lane case %0d: load not answered by the block", i));
      else if (load_data_seen.exists(tag) && load_data_seen[tag] !== record[1023:0])
        fail($sformatf("lane case %0d: answered %h, the reference model gives %h", i, load_data_seen[tag], record[1023:0]));
      if (l1_holds(key) && l1_data[key] !== record[1279:1024])
        fail($sformatf("lane case %0d: merged sector %h, the reference model gives %h", i, l1_data[key], record[1279:1024]));
      drain();
    end
  endtask

  task automatic test_review();
    fill_delay_min = 4;
    fill_delay_span = 12;
    case_lane_alignment();
    case_store_fill_offsets();
    case_misses_around_retire();
    case_buffer_full(1);
    case_younger_store();
    case_store_behind_mshr_wait();
    case_limit_deadlock();
    case_idle_under_store_stream();
    case_shared_allocation();
    case_evicted_live_line();
    case_eviction_with_parked_load();
    case_reset_stray();
    case_resets_around_bist();
    check_counters("after the review cases");
  endtask

  // timing run
  task automatic wait_new_request(key_t key, longint after, int limit, output longint at);
    longint start = cycle;
    while (!(key_request_at.exists(key) && key_request_at[key] > after) && cycle - start < limit)
      @(posedge clk);
    if (key_request_at.exists(key) && key_request_at[key] > after)
      at = key_request_at[key];
    else
      at = -1;
  endtask

  // With fillers on every other MSHR that the limit allows, a store to line B waits in S2 until
  // line A retires. A's MSHR cannot be free before the cycle after its counter reaches 0, and B's
  // request follows its allocation by three cycles as it follows S2 when nothing stalls, so the
  // request is due from four cycles after the counter's 0. The pick and the compare may take two
  // cycles more. The fillers' counters are 0 too, and lines at 0 are checked in turn, so each
  // filler may add a cycle. The cycles B waited are the delay of its request against the
  // unstalled four cycles from its transfer.
  task automatic check_retire_release(string what, line_t line_a, key_t key_b, int unsigned seq_b,
                                      int unsigned hold, output longint waited);
    longint written = line_last_write[line_a];
    longint request_at;
    wait_new_request(key_b, 0, hold + 200, request_at);
    waited = 0;
    if (request_at < 0) begin
      fail($sformatf("%s: no request for %s within %0d cycles of line %h's last L1 write in cycle %0d (RETIRE_HOLD %0d)",
                     what, key_text(key_b), hold + 200, line_a, written, hold));
      return;
    end
    $display("%s: line %h last written in cycle %0d, the waiting store's request in cycle %0d (RETIRE_HOLD %0d)",
             what, line_a, written, request_at, hold);
    if (request_at < written + hold + 4 || request_at > written + hold + 6 + fillers.size())
      fail($sformatf("%s: request for %s in cycle %0d, expected %0d to %0d after line %h's last L1 write in cycle %0d (RETIRE_HOLD %0d)",
                     what, key_text(key_b), request_at, hold + 4, hold + 6 + fillers.size(), line_a, written, hold));
    waited = request_at - (store_accept_at[seq_b] + 4);
  endtask

  // The stall counter over 1,024, counted exactly
  task automatic case_stall_count();
    line_t line_a = new_line();
    line_t line_b = new_line();
    key_t key_a = key_of(line_a, 2'd0);
    key_t key_b = key_of(line_b, 2'd1);
    int unsigned seq_b;
    logic [31:0] counts_before [10];
    logic [31:0] counts_after [10];
    longint waited;
    read_counters(counts_before);
    set_limit(REG_MSHR_LIMIT, MSHR_LIMIT_MIN, MSHR_LIMIT_MIN);
    limit_enforced = MSHR_LIMIT_MIN;
    fill_mshrs_below(MSHR_LIMIT_MIN - 1);
    fill_hold_all = 1;
    void'(queue_store(line_a, 2'd0, 32'h0000_0001));
    wait_request(key_a);
    hold_all_requests();
    fill_hold_all = 0;
    seq_b = queue_store(line_b, 2'd1, 32'h0000_0010);
    wait_store_accepted(seq_b);
    clk_cycles(1100);
    if (key_request_at.exists(key_b))
      fail("stall count: the second line was requested while every MSHR that the limit allows was held");
    release_fill(key_a, cycle + 2);
    while (!l1_holds(key_a))
      @(posedge clk);
    check_retire_release("stall count", line_a, key_b, seq_b, HOLD_RESET, waited);
    settle_beside_fillers();
    release_fillers();
    read_counters(counts_after);
    $display("stall count: a store waited %0d cycles for an MSHR, counter %0d before and %0d after", waited, counts_before[9], counts_after[9]);
    if (counts_after[9] - counts_before[9] != waited)
      fail($sformatf("stall counter went from %0d to %0d, the store waited %0d cycles for an MSHR",
                     counts_before[9], counts_after[9], waited));
    restore_limits();
  endtask

  // A late store keeps its line until RETIRE_HOLD has passed after the store's own L1 write
  task automatic case_retire_after_late_store(int unsigned hold);
    line_t line_a = new_line();
    line_t line_b = new_line();
    key_t key_a = key_of(line_a, 2'd0);
    key_t key_b = key_of(line_b, 2'd2);
    int unsigned late;
    int unsigned seq_b;
    longint fill_edge;
    longint waited;
    set_limit(REG_RETIRE_HOLD, hold, hold);
    set_limit(REG_MSHR_LIMIT, MSHR_LIMIT_MIN, MSHR_LIMIT_MIN);
    limit_enforced = MSHR_LIMIT_MIN;
    fill_mshrs_below(MSHR_LIMIT_MIN - 1);
    fill_hold_all = 1;
    void'(queue_store(line_a, 2'd0, 32'h0000_0001));
    wait_request(key_a);
    hold_all_requests();
    fill_hold_all = 0;
    fill_edge = cycle + 6;
    release_fill(key_a, fill_edge);
    late = queue_store(line_a, 2'd0, 32'h0000_0100, fill_edge + 1);
    seq_b = queue_store(line_b, 2'd2, 32'h0000_0001, fill_edge + 2);
    wait_store(late, 200);
    if (!store_how.exists(late) || store_how[late] != LATE)
      fail("retire after a late store: the store one edge after the fill was not a late store");
    check_retire_release("retire after a late store", line_a, key_b, seq_b, hold, waited);
    settle_beside_fillers();
    release_fillers();
    restore_limits();
  endtask

  // A merged sector that L1 drops after the hold is fetched again by the next load alone
  task automatic case_refetch_after_hold(int unsigned hold);
    line_t line = new_line();
    key_t key0 = key_of(line, 2'd0);
    key_t key1 = key_of(line, 2'd1);
    logic [31:0] tag;
    longint written;
    longint request_at;
    set_limit(REG_RETIRE_HOLD, hold, hold);
    fill_hold_all = 1;
    void'(queue_store(line, 2'd0, 32'h0000_0003));
    void'(queue_store(line, 2'd1, 32'h0000_0003));
    wait_request(key0);
    wait_request(key1);
    hold_all_requests();
    fill_hold_all = 0;
    release_fill(key0, cycle + 2);
    while (!l1_holds(key0))
      @(posedge clk);
    written = line_last_write[line];
    until_cycle(written + hold + 1);
    l1_evict(key0);
    tag = queue_load(line, 2'd0, 32'hFFFF_FFFF, random_offsets(), 2'd2, 1'b0);
    wait_new_request(key0, written, hold + 300, request_at);
    $display("refetch after the hold: line written in cycle %0d, sector requested again in cycle %0d (RETIRE_HOLD %0d)",
             written, request_at, hold);
    if (request_at < 0)
      fail($sformatf("refetch after the hold: %s not requested again within %0d cycles of its L1 write in cycle %0d",
                     key_text(key0), hold + 300, written));
    else if (request_at <= written + hold || request_at > written + hold + num_mshr + 12)
      fail($sformatf("refetch after the hold: %s requested again in cycle %0d, its line last written in cycle %0d (RETIRE_HOLD %0d)",
                     key_text(key0), request_at, written, hold));
    wait_load(tag, 400);
    release_fill(key1, cycle + 2);
    drain();
    restore_limits();
  endtask

  // Sector 0 merges and its line's counter runs out, but requests in the block hold the retire
  // check back until the fill of sector 1 loads the counter again. Sector 0 stays merged, yet
  // L1 may have dropped it, so a store to it must request it again rather than write it late.
  task automatic case_kept_after_hold(int unsigned hold);
    line_t line = new_line();
    key_t key0 = key_of(line, 2'd0);
    key_t key1 = key_of(line, 2'd1);
    key_t key2 = key_of(line, 2'd2);
    logic [31:0] probe;
    int unsigned seq;
    longint written;
    set_limit(REG_RETIRE_HOLD, hold, hold);
    fill_hold_all = 1;
    void'(queue_store(line, 2'd0, 32'h0000_0001));
    void'(queue_store(line, 2'd1, 32'h0000_0001));
    wait_request(key0);
    wait_request(key1);
    hold_all_requests();
    fill_hold_all = 0;
    fill_hold_new = 1;
    release_fill(key0, cycle + 2);
    while (!l1_holds(key0))
      @(posedge clk);
    written = line_last_write[line];

    // loads to sector 2 in the port register and L2 around the counter's 0, and the fill of
    // sector 1 written two cycles after it
    release_fill(key1, written + hold - 1);
    for (int k = 0; k < 5; k++)
      void'(queue_load(line, 2'd2, 32'h1, '0, 2'd0, 1'b0, written + hold - 1));
    until_cycle(written + hold + 1);
    l1_evict(key0);
    wait_request(key2, 40);
    fill_hold_new = 0;
    while (line_last_write[line] == written && cycle < written + hold + 40)
      @(posedge clk);
    if (line_last_write[line] != written + hold + 2)
      fail($sformatf("kept flag: sector 1 written in cycle %0d, meant for %0d", line_last_write[line], written + hold + 2));

    probe = queue_load(line, 2'd0, 32'h1, '0, 2'd0, 1'b0);
    seq = queue_store(line, 2'd0, 32'h0000_0F00, cycle + 4);
    wait_store(seq, 400);
    wait_load(probe, 400);
    if (!load_replays.exists(probe))
      fail("kept flag: sector 0 was no longer merged, so the case did not arise");
    if (store_how.exists(seq) && store_how[seq] != MERGED)
      fail("kept flag: a store to a merged sector whose hold had once run out was not requested again");
    drain();
    restore_limits();
  endtask

  // A load whose park write meets its sector's update. Two earlier fills each wake one load
  // through buffer entries 0 and 1, which leaves those references in parked entries 0 and 1. A
  // load parked by F1 gives the fill a buffer entry, and the probe load, accepted at the fill's
  // edge plus an offset, takes the next parked entry.
  task automatic case_park_in_update();
    for (int offset = -1; offset <= 3; offset++) begin
      line_t first = new_line();
      line_t second = new_line();
      line_t line = new_line();
      key_t key = key_of(line, 2'd0);
      logic [31:0] tag;
      longint fill_edge;
      longint start;
      longint accepted;
      fill_hold_all = 1;
      void'(queue_load(first, 2'd0, 32'h1, '0, 2'd2, 1'b0));
      void'(queue_load(second, 2'd0, 32'h1, '0, 2'd2, 1'b0));
      wait_request(key_of(first, 2'd0));
      wait_request(key_of(second, 2'd0));
      hold_all_requests();
      fill_hold_all = 0;
      release_fill(key_of(first, 2'd0), cycle + 2);
      release_fill(key_of(second, 2'd0), cycle + 3);
      drain();

      fill_hold_all = 1;
      void'(queue_load(line, 2'd0, 32'hFFFF_FFFF, random_offsets(), 2'd2, 1'b0));
      wait_request(key);
      hold_all_requests();
      fill_hold_all = 0;
      clk_cycles(4);
      fill_edge = cycle + 6;
      release_fill(key, fill_edge);
      tag = queue_load(line, 2'd0, 32'hFFFF_FFFF, random_offsets(), 2'd2, 1'b1, fill_edge + offset);
      start = cycle;
      while (!ld_accept_edge.exists(tag) && cycle - start < 100)
        @(posedge clk);
      accepted = ld_accept_edge.exists(tag) ? ld_accept_edge[tag] : -1;
      wait_load(tag, 400);
      $display("park at the update: load accepted at edge %0d, fill at edge %0d, %s", accepted, fill_edge,
               load_replays.exists(tag) ? "replayed" : "answered");
      if (accepted != fill_edge + offset)
        fail($sformatf("park at the update: probe accepted at edge %0d, meant for %0d", accepted, fill_edge + offset));
      else if (offset <= 1 && (load_replays.exists(tag) || !load_how.exists(tag) || load_how[tag] != ANSWERED))
        fail($sformatf("park at the update: load accepted %0d edges after its fill, parked by F3 behind a load that gave the fill a buffer entry, was not answered with data",
                       offset));
      else if (offset >= 2 && !load_replays.exists(tag))
        fail($sformatf("park at the update: load accepted %0d edges after its fill, after F3, was not replayed", offset));
      drain();
    end
  endtask

  // MSHR_LIMIT below NUM_MSHR: exactly that many lines are requested from an idle block
  task automatic case_mshr_limit(int unsigned written, int unsigned limit);
    bit [31:0] ids;
    set_limit(REG_MSHR_LIMIT, written, limit);
    limit_enforced = limit;
    fill_hold_all = 1;
    for (int i = 0; i < limit + 3; i++)
      void'(queue_store(new_line(), 2'(i % 4), 32'h1 << i));
    clk_cycles(80);
    ids = '0;
    foreach (l2_out[i])
      ids[l2_out[i].id] = 1'b1;
    if (l2_out.size() != limit || ids != (32'h1 << limit) - 1)
      fail($sformatf("MSHR_LIMIT written as %0d (%0d in force): %0d requests over ids %h", written, limit, l2_out.size(), ids));
    fill_hold_all = 0;
    drain();
    restore_limits();
  endtask

  // the requests of a new line at the index just above the fillers
  task automatic allocate_at_fillers(line_t line, bit [3:0] sectors);
    for (int s = 0; s < 4; s++)
      if (sectors[s])
        void'(queue_store(line, 2'(s), 32'h1 << (4 * s)));
    for (int s = 0; s < 4; s++)
      if (sectors[s]) begin
        int index;
        wait_request(key_of(line, 2'(s)), 200);
        index = request_index(key_of(line, 2'(s)));
        if (index >= 0 && l2_out[index].id != fillers.size())
          fail($sformatf("line %h got id %0d, expected MSHR %0d", line, l2_out[index].id, fillers.size()));
      end
  endtask

  // The merged sectors of a line on the MSHR above the fillers return to idle once its counter
  // has run out, with another sector still requested and a late store among its writes, so loads
  // after L1 has dropped them fetch them again.
  task automatic refetch_at_index(int unsigned hold, logic [1:0] busy);
    line_t line = new_line();
    key_t busy_key = key_of(line, busy);
    logic [1:0] merged [3];
    logic [31:0] tags [$];
    int unsigned late;
    longint fill_edge;
    longint written;
    for (int k = 0; k < 3; k++)
      merged[k] = busy + 2'(k + 1);
    fill_hold_new = 1;
    allocate_at_fillers(line, 4'hF);
    fill_hold_new = 0;
    fill_edge = cycle + 4;
    for (int k = 0; k < 3; k++)
      release_fill(key_of(line, merged[k]), fill_edge + k);
    late = queue_store(line, merged[0], 32'h0000_0100, fill_edge + 1);
    wait_store(late, 200);
    if (store_how.exists(late) && store_how[late] != LATE)
      fail($sformatf("MSHR %0d: a store one edge after its fill was not a late store", fillers.size()));
    for (int k = 0; k < 3; k++)
      while (!l1_holds(key_of(line, merged[k])) && cycle < fill_edge + 40)
        @(posedge clk);
    written = line_last_write[line];
    until_cycle(written + hold + 1);
    for (int k = 0; k < 3; k++) begin
      l1_evict(key_of(line, merged[k]));
      tags.push_back(queue_load(line, merged[k], 32'h3, random_offsets(), 2'd1, 1'b0));
    end
    for (int k = 0; k < 3; k++) begin
      key_t key = key_of(line, merged[k]);
      longint request_at;
      wait_new_request(key, written, hold + 100, request_at);
      if (request_at < 0 || request_at <= written + hold || request_at > written + hold + num_mshr + 12)
        fail($sformatf("MSHR %0d: %s, merged and dropped by L1 after its line's last write in cycle %0d, requested again in cycle %0d (RETIRE_HOLD %0d)",
                       fillers.size(), key_text(key), written, request_at, hold));
    end
    foreach (tags[k])
      wait_load(tags[k], 300);
    release_fill(busy_key, cycle + 2);
    while (!l1_holds(busy_key) && cycle < written + hold + 400)
      @(posedge clk);
    until_cycle(line_last_write[line] + hold + 12);
  endtask

  // Kept flags on the MSHR above the fillers: two merged sectors outlive the counter while loads
  // to a third sector hold the retire check back, and the fill of the fourth loads the counter
  // again. Stores to the two merged sectors must then request them again.
  task automatic kept_at_index(int unsigned hold, logic [1:0] touch);
    line_t line = new_line();
    logic [1:0] blocker = touch + 2'd1;
    logic [1:0] merged [2];
    logic [31:0] probes [$];
    int unsigned seqs [$];
    longint written;
    merged[0] = touch + 2'd2;
    merged[1] = touch + 2'd3;
    fill_hold_new = 1;
    allocate_at_fillers(line, (4'h1 << touch) | (4'h1 << merged[0]) | (4'h1 << merged[1]));
    release_fill(key_of(line, merged[0]), cycle + 3);
    release_fill(key_of(line, merged[1]), cycle + 4);
    while (!(l1_holds(key_of(line, merged[0])) && l1_holds(key_of(line, merged[1]))))
      @(posedge clk);
    written = line_last_write[line];
    release_fill(key_of(line, touch), written + hold - 1);
    for (int k = 0; k < 5; k++)
      void'(queue_load(line, blocker, 32'h1, '0, 2'd0, 1'b0, written + hold - 1));
    until_cycle(written + hold + 1);
    l1_evict(key_of(line, merged[0]));
    l1_evict(key_of(line, merged[1]));
    wait_request(key_of(line, blocker), 40);
    fill_hold_new = 0;
    while (line_last_write[line] == written && cycle < written + hold + 40)
      @(posedge clk);
    if (line_last_write[line] != written + hold + 2)
      fail($sformatf("MSHR %0d: sector %0d written in cycle %0d, meant for %0d", fillers.size(), touch,
                     line_last_write[line], written + hold + 2));
    for (int k = 0; k < 2; k++)
      probes.push_back(queue_load(line, merged[k], 32'h1, '0, 2'd0, 1'b0));
    for (int k = 0; k < 2; k++)
      seqs.push_back(queue_store(line, merged[k], 32'h0000_0F00, cycle + 4));
    for (int k = 0; k < 2; k++) begin
      wait_store(seqs[k], 400);
      wait_load(probes[k], 400);
      if (!load_replays.exists(probes[k]))
        fail($sformatf("MSHR %0d: sector %0d was no longer merged, so the kept-flag case did not arise",
                       fillers.size(), merged[k]));
      if (store_how.exists(seqs[k]) && store_how[seqs[k]] != MERGED)
        fail($sformatf("MSHR %0d: a store to sector %0d, merged and its hold once run out, was not requested again",
                       fillers.size(), merged[k]));
    end
    release_fill(key_of(line, blocker), cycle + 2);
    while (cycle < line_last_write[line] + 4 || st_pending.size() > 0 || ld_out.size() > 0)
      @(posedge clk);
    until_cycle(line_last_write[line] + hold + 12);
  endtask

  task automatic case_every_mshr();
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    clk_cycles(HOLD_RESET + 20);
    for (int index = 0; index < num_mshr; index++) begin
      hold_mshrs_below(index);
      refetch_at_index(HOLD_MIN, 2'd3);
      refetch_at_index(HOLD_MIN, 2'd0);
    end
    release_fillers();
    clk_cycles(HOLD_MIN + 20);
    for (int index = 0; index < num_mshr; index++) begin
      hold_mshrs_below(index);
      kept_at_index(HOLD_MIN, 2'd2);
      kept_at_index(HOLD_MIN, 2'd0);
    end
    release_fillers();
    restore_limits();
  endtask

  // A line with only a requested sector is not due to retire, so loads joining it one per cycle
  // after its counter has run out never close the LSU ports. Every MSHR holds such a line, and
  // eight loads go to each in turn, half the lines at a time for the parked entries.
  task automatic case_requested_lines_not_due();
    line_t lines [$];
    clk_cycles(HOLD_RESET + 20);
    fill_hold_new = 1;
    for (int i = 0; i < num_mshr; i++) begin
      lines.push_back(new_line());
      void'(queue_store(lines[i], 2'd0, 32'h0));
    end
    for (int i = 0; i < num_mshr; i++)
      wait_request(key_of(lines[i], 2'd0), 200);
    fill_hold_new = 0;
    clk_cycles(HOLD_RESET + 8);
    for (int half = 0; half < 2; half++) begin
      logic [31:0] tags [$];
      longint start = cycle;
      int first = half * num_mshr / 2;
      int last = (half + 1) * num_mshr / 2;
      for (int i = first; i < last; i++)
        for (int k = 0; k < 8; k++)
          tags.push_back(queue_load(lines[i], 2'd0, random_lanes(), random_offsets(), 2'(urange(4)), chance(50)));
      while (!ld_accept_edge.exists(tags[tags.size() - 1]) && cycle - start < 400)
        @(posedge clk);
      if (!ld_accept_edge.exists(tags[tags.size() - 1]) || !ld_accept_edge.exists(tags[0]))
        fail($sformatf("requested lines: %0d loads not accepted within 400 cycles", tags.size()));
      else if (ld_accept_edge[tags[tags.size() - 1]] - ld_accept_edge[tags[0]] != tags.size() - 1)
        fail($sformatf("requested lines: %0d loads that all park took %0d cycles to be accepted, lsu_ld_ready fell",
                       tags.size(), ld_accept_edge[tags[tags.size() - 1]] - ld_accept_edge[tags[0]] + 1));
      for (int i = first; i < last; i++)
        release_fill(key_of(lines[i], 2'd0), cycle + 2 + i - first);
      while (ld_out.size() > 0 && cycle - start < 1000)
        @(posedge clk);
    end
    drain();
  endtask

  // The probe load parks in the update cycle of its sector into every parked entry from 1 to 127
  // in turn, behind loads parked on a held sector below it and a helper load that gives the fill
  // a buffer entry. Entries above the probe are still unused, so a reference the park misses
  // shows as a replay.
  task automatic case_park_every_entry();
    line_t held = new_line();
    key_t held_key = key_of(held, 2'd0);
    int parked = 0;
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    for (int entry = 1; entry < PARK_ENTRIES; entry++) begin
      line_t line = new_line();
      key_t key = key_of(line, 2'd0);
      logic [31:0] helper;
      logic [31:0] probe;
      longint fill_edge;
      while (parked < entry - 1) begin
        fill_hold_new = 1;
        void'(queue_load(held, 2'd0, 32'h1, '0, 2'd0, 1'b0));
        parked++;
        wait_accepted_loads(parked);
        fill_hold_new = 0;
      end
      fill_hold_new = 1;
      helper = queue_load(line, 2'd0, 32'h1, '0, 2'd2, 1'b0);
      wait_request(key, 200);
      fill_hold_new = 0;
      fill_edge = cycle + 4;
      release_fill(key, fill_edge);
      probe = queue_load(line, 2'd0, 32'hFFFF_FFFF, random_offsets(), 2'd2, 1'b1, fill_edge + 1);
      wait_load(helper, 200);
      wait_load(probe, 200);
      if (!ld_accept_edge.exists(probe) || ld_accept_edge[probe] != fill_edge + 1)
        fail($sformatf("park in entry %0d: probe not accepted one edge after its fill at edge %0d", entry, fill_edge));
      else if (load_replays.exists(probe) || !load_how.exists(probe) || load_how[probe] != ANSWERED)
        fail($sformatf("park in entry %0d: a load parked in its sector's update cycle, behind a load that gave the fill a buffer entry, was not answered with data",
                       entry));
    end
    release_fill(held_key, cycle + 2);
    drain();
    restore_limits();
  endtask

  task automatic test_timing();
    fill_delay_min = 4;
    fill_delay_span = 12;
    case_park_every_entry();
    case_stall_count();
    case_retire_after_late_store(HOLD_RESET);
    case_retire_after_late_store(40);
    case_refetch_after_hold(HOLD_RESET);
    case_kept_after_hold(40);
    case_every_mshr();
    case_requested_lines_not_due();
    case_park_in_update();
    case_mshr_limit(4, MSHR_LIMIT_MIN);
    case_mshr_limit(6, 6);
    case_late_stores(2);
    case_late_stores(7);
    case_late_stores(15);
    case_wakeup_burst(15);
    restore_limits();
    check_counters("after the timing cases");
  endtask

  // hazards run
  // Registers: an address with bits [1:0] not zero is outside the map, so a write there gets
  // pslverr and changes no register. Each alias writes its own value, so a change shows which
  // alias made it. SNAPSHOT is checked by the counters keeping the copy taken before a store.
  task automatic case_unaligned_writes();
    logic [11:0] writable [4] = '{REG_RETIRE_HOLD, REG_MSHR_LIMIT, REG_LATE_WAIT, REG_PARK_AGE};
    logic [31:0] values [4] = '{200, 7, 11, 9};
    logic [31:0] expected [4];
    logic [31:0] counts [10];
    logic [31:0] value;
    logic slverr;
    string accepted = "";
    string changed = "";
    string copied = "";
    restore_limits();
    expected = '{HOLD_RESET, num_mshr, 4, 4};
    foreach (writable[r])
      for (int alias_offset = 1; alias_offset < 4; alias_offset++) begin
        logic [11:0] address = writable[r] + 12'(alias_offset);
        bit wrote = 0;
        apb_access(1, address, values[r] + alias_offset, value, slverr);
        if (!slverr)
          accepted = {accepted, $sformatf(" %h", address)};
        apb_access(0, address, 0, value, slverr);
        if (!slverr || value !== 0)
          fail($sformatf("read of unaligned %h gave pslverr %b data %h, outside the map it must give 0 with pslverr",
                         address, slverr, value));
        foreach (writable[k]) begin
          apb_read(writable[k], value);
          if (value !== expected[k]) begin
            changed = {changed, $sformatf(" %0d written to %h set %h to %0d,", values[r] + alias_offset, address,
                                          writable[k], value)};
            wrote = 1;
          end
        end
        if (wrote)
          restore_limits();
      end

    // SNAPSHOT through each alias, each time after a store that the snapshot in hand does not count
    for (int alias_offset = 1; alias_offset < 4; alias_offset++) begin
      logic [11:0] address = REG_SNAPSHOT + 12'(alias_offset);
      logic [31:0] stores_before;
      int unsigned seq;
      read_counters(counts);
      stores_before = counts[0];
      seq = queue_store(new_line(), 2'd0, 32'h0000_0001);
      wait_store(seq);
      apb_access(1, address, 32'h1, value, slverr);
      if (!slverr)
        accepted = {accepted, $sformatf(" %h", address)};
      pclk_cycles(12);
      apb_read(REG_STATUS, value);
      if (value[1])
        copied = {copied, $sformatf(" %h (STATUS %h),", address, value)};
      apb_read(REG_COUNTERS, value);
      if (value !== stores_before)
        copied = {copied, $sformatf(" %h (store count %0d, the snapshot in hand %0d),", address, value, stores_before)};
      read_counters(counts);
      if (counts[0] != stores_before + 1)
        fail($sformatf("snapshot after a store: store count %0d, before it %0d", counts[0], stores_before));
    end
    if (accepted != "")
      fail($sformatf("unaligned writes to%s gave no pslverr", accepted));
    if (changed != "")
      fail($sformatf("unaligned writes changed registers:%s a write outside the map must have no effect", changed));
    if (copied != "")
      fail($sformatf("unaligned writes of 1 took a snapshot:%s a write outside the map must have no effect", copied));
    drain();
  endtask

  // Park write and wakeup on the parked-load port: 40 loads woken by one fill leave one per cycle,
  // and a load to another requested sector, accepted twelve edges after the fill, parks in the
  // middle of the stream. Its park write loses the port PARK_AGE times, then the picker stops
  // for exactly one cycle. The load is in L2 from the cycle after its edge, and a pick reaches
  // lsu_wb_* three cycles after it is made.
  task automatic case_park_stop(int unsigned age);
    line_t line = new_line();
    line_t other = new_line();
    key_t key = key_of(line, 2'd0);
    key_t other_key = key_of(other, 2'd1);
    logic [31:0] tags [$];
    longint times [$];
    logic [31:0] probe;
    longint fill_edge;
    longint probe_edge;
    int gap_count = 0;
    int gap_cycles = 0;
    longint gap_at = -1;
    string gaps = "";
    set_limit(REG_PARK_AGE, age, age);
    fill_hold_new = 1;
    void'(queue_store(other, 2'd1, 32'h0));
    for (int k = 0; k < 40; k++)
      tags.push_back(queue_load(line, 2'd0, random_lanes(), random_offsets(), 2'(urange(4)), chance(50)));
    wait_request(other_key, 200);
    wait_accepted_loads(40);
    wait_request(key, 200);
    fill_hold_new = 0;
    clk_cycles(4);
    fill_edge = cycle + 4;
    probe_edge = fill_edge + 12;
    release_fill(key, fill_edge);
    probe = queue_load(other, 2'd1, 32'h0000_FFFF, random_offsets(), 2'd2, 1'b0, probe_edge);
    foreach (tags[k])
      wait_load(tags[k], 200);
    if (!key_fill_edge.exists(key) || key_fill_edge[key] != fill_edge ||
        !ld_accept_edge.exists(probe) || ld_accept_edge[probe] != probe_edge) begin
      fail($sformatf("park stop with PARK_AGE %0d: fill at edge %0d and probe load at edge %0d were meant for %0d and %0d, so the case did not arise",
                     age, key_fill_edge.exists(key) ? key_fill_edge[key] : -1,
                     ld_accept_edge.exists(probe) ? ld_accept_edge[probe] : -1, fill_edge, probe_edge));
      release_fill(other_key, cycle + 2);
      drain();
      return;
    end

    // gaps in the stream of the 40 wakeups
    foreach (tags[k])
      if (load_how.exists(tags[k]) && load_how[tags[k]] == ANSWERED && !load_replays.exists(tags[k]))
        times.push_back(load_done_at[tags[k]]);
    times.sort();
    if (times.size() != 40)
      fail($sformatf("park stop with PARK_AGE %0d: %0d of 40 loads woken by one fill answered with data", age, times.size()));
    for (int i = 0; i + 1 < times.size(); i++)
      if (times[i + 1] - times[i] > 1) begin
        gap_count++;
        gap_cycles += times[i + 1] - times[i] - 1;
        if (gap_at < 0)
          gap_at = times[i] + 1;
        gaps = {gaps, $sformatf(" %0d cycles from cycle %0d,", times[i + 1] - times[i] - 1, times[i] + 1)};
      end
    $display("park stop with PARK_AGE %0d: fill at edge %0d, probe load at edge %0d, wakeups from cycle %0d to %0d, gaps:%s",
             age, fill_edge, probe_edge, times.size() > 0 ? times[0] : -1, times.size() > 0 ? times[times.size() - 1] : -1,
             gaps == "" ? " none" : gaps);
    if (gap_count != 1 || gap_cycles != 1)
      fail($sformatf("park stop with PARK_AGE %0d: wakeup responses stopped%s a park write that has lost the port PARK_AGE times stops the picker for one cycle",
                     age, gaps == "" ? " never," : gaps));
    else if (gap_at < probe_edge + age + 3 || gap_at > probe_edge + age + 4)
      fail($sformatf("park stop with PARK_AGE %0d: the picker stopped for the load accepted at edge %0d in time for wakeup cycle %0d, expected %0d or %0d after %0d lost cycles",
                     age, probe_edge, gap_at, probe_edge + age + 3, probe_edge + age + 4, age));
    release_fill(other_key, cycle + 2);
    wait_load(probe, 200);
    if (!load_how.exists(probe) || load_how[probe] != ANSWERED || load_replays.exists(probe))
      fail($sformatf("park stop with PARK_AGE %0d: the load that parked during the wakeups was not answered with data", age));
    drain();
  endtask

  // Sectors requested and held at L2, four to a line, for a stream of back-to-back fills
  task automatic request_stream(int lines, output key_t keys [$]);
    keys.delete();
    fill_hold_new = 1;
    for (int k = 0; k < lines; k++) begin
      line_t line = new_line();
      for (int s = 0; s < 4; s++) begin
        keys.push_back(key_of(line, 2'(s)));
        void'(queue_store(line, 2'(s), 32'h0));
      end
    end
    foreach (keys[k])
      wait_request(keys[k], 300);
    fill_hold_new = 0;
  endtask

  function automatic string younger_how(int unsigned seq);
    if (store_how.exists(seq) && store_how[seq] == LATE)
      return "written late";
    return "merged into a fill";
  endfunction

  // Two stores of different warps to the same bytes of a merged sector, late in its line's hold.
  // A store that waits in S2 for an MSHR holds them back in S1 and the skid until line R retires,
  // and Q.0 is merged so that its counter is about LATE_WAIT + 6 + margin when A reaches S2.
  // A becomes a late store and waits in its register while fills take every L1 cycle, and the
  // younger store B waits in S2 behind it while the counter runs below LATE_WAIT + 6. B must win.
  task automatic case_younger_behind_late(int unsigned hold, int unsigned wait_limit, int margin);
    logic [31:0] mask = 32'h00FF_00FF;
    line_t retiring = new_line();
    line_t line = new_line();
    line_t waiting = new_line();
    key_t key = key_of(line, 2'd0);
    key_t retiring_key = key_of(retiring, 2'd0);
    key_t waiting_key = key_of(waiting, 2'd1);
    key_t stream [$];
    int unsigned reach = wait_limit + 6;
    int unsigned staller;
    int unsigned older;
    int unsigned younger;
    longint retire_edge;
    longint written;
    longint left;
    sector_t younger_data;
    int delay_min = fill_delay_min;
    int delay_span = fill_delay_span;
    string what = $sformatf("younger store behind a late store (RETIRE_HOLD %0d, LATE_WAIT %0d, margin %0d)",
                            hold, wait_limit, margin);

    // every MSHR that the limit allows: line R, line Q and eight lines for the fill stream
    clk_cycles(hold_max + 20);
    set_limit(REG_RETIRE_HOLD, hold, hold);
    set_limit(REG_LATE_WAIT, wait_limit, wait_limit);
    set_limit(REG_MSHR_LIMIT, 10, 10);
    limit_enforced = 10;
    fill_hold_new = 1;
    void'(queue_store(retiring, 2'd0, 32'h0));
    void'(queue_store(line, 2'd0, 32'h0));
    wait_request(retiring_key, 200);
    wait_request(key, 200);
    request_stream(8, stream);

    // later requests are answered at once
    fill_delay_min = 0;
    fill_delay_span = 0;
    fill_newest_first = 1;
    staller = queue_store(waiting, 2'd1, 32'h0000_0001);
    wait_store_accepted(staller);
    clk_cycles(4);
    if (key_request_at.exists(waiting_key))
      fail($sformatf("%s: a new line was requested with every MSHR that the limit allows in use, so the case did not arise", what));

    // R's counter reaches 0 in cycle retire_edge + 3 + hold, and A reaches S2 about three
    // cycles later. Q.0 is written so that its counter then reads about reach + margin.
    retire_edge = cycle + 4;
    release_fill(retiring_key, retire_edge);
    written = retire_edge + 3 + 3 + reach + margin;
    release_fill(key, written - 3);
    older = queue_store(line, 2'd0, mask, written - 1);

    // another warp, so the LSU does not hold it for lsu_st_idle
    younger = queue_store(line, 2'd0, mask, written, 1);
    foreach (stream[k])
      release_fill(stream[k], retire_edge + 3 + hold - 4);
    wait_store(older, hold + 200);
    wait_store(younger, hold + 200);
    drain();

    // A left S2 in the cycle after the staller was staged, three cycles before its request
    if (!key_request_at.exists(waiting_key))
      fail($sformatf("%s: the store that waited for an MSHR was never requested", what));
    else if (!store_accept_at.exists(older) || store_accept_at[older] != written - 1 ||
        !store_accept_at.exists(younger) || store_accept_at[younger] != written) begin
      fail($sformatf("%s: stores accepted at edges %0d and %0d, meant for %0d and %0d before the line's write in cycle %0d, so the case did not arise",
                     what, store_accept_at.exists(older) ? store_accept_at[older] : -1,
                     store_accept_at.exists(younger) ? store_accept_at[younger] : -1, written - 1, written, written));
    end else if (!store_how.exists(older) || store_how[older] != LATE) begin
      fail($sformatf("%s: store A was not a late store, so the case did not arise", what));
    end else begin
      left = key_request_at[waiting_key] - 2;
      $display("%s: Q.0 written in cycle %0d, A left S2 in cycle %0d (counter %0d) and was written in cycle %0d, B %s in cycle %0d",
               what, written, left, longint'(hold) - (left - written), store_done_at[older],
               younger_how(younger), store_done_at[younger]);
      if (store_done_at[older] > left + reach)
        fail($sformatf("%s: late store A left S2 in cycle %0d and was written in cycle %0d, beyond LATE_WAIT %0d + 6",
                       what, left, store_done_at[older], wait_limit));
      if (store_done_at[younger] <= store_done_at[older])
        fail($sformatf("%s: younger store B reached L1 in cycle %0d, before older late store A in cycle %0d: late stores are written in their order of acceptance and the younger store must win",
                       what, store_done_at[younger], store_done_at[older]));
      else if (store_how[younger] == LATE && store_done_at[younger] > store_done_at[older] + reach)
        fail($sformatf("%s: late store B, which could leave S2 only once A left its register in cycle %0d, was written in cycle %0d, beyond LATE_WAIT %0d + 6",
                       what, store_done_at[older], store_done_at[younger], wait_limit));
      younger_data = store_pattern(younger);
      if (!l1_holds(key))
        fail($sformatf("%s: L1 lost %s", what, key_text(key)));
      else if (overlay('0, l1_data[key], mask) != overlay('0, younger_data, mask))
        fail($sformatf("%s: L1 ends with %h under mask %h, younger store B wrote %h: of two stores to the same bytes the younger must win",
                       what, overlay('0, l1_data[key], mask), mask, overlay('0, younger_data, mask)));
    end
    fill_newest_first = 0;
    fill_delay_min = delay_min;
    fill_delay_span = delay_span;
    restore_limits();
  endtask

  // A late store that leaves S2 under LATE_WAIT 4 must land within 4 + 6 cycles, also when a
  // write of LATE_WAIT 15 reaches the core while it waits. Under back-to-back fills two late
  // stores ahead of it hold the victim in S2 until its line's counter is about 17, below
  // 15 + 6, so the victim is late only if it left S2 under the old value. The core takes the
  // new value at a limits transfer some pclk cycles after the write, so each step starts the
  // fills one cycle later against the write, across the window in which the victim waits.
  task automatic case_late_reach_change(int steps);
    int late_victims = 0;
    int renewed_victims = 0;
    int missed = 0;
    string first_miss = "";
    set_limit(REG_RETIRE_HOLD, HOLD_MIN, HOLD_MIN);
    set_limit(REG_LATE_WAIT, 4, 4);
    late_wait_max = 15;
    fill_in_order = 1;
    for (int step = 0; step < steps; step++) begin
      line_t first = new_line();
      line_t second = new_line();
      line_t line = new_line();
      key_t key = key_of(line, 2'd0);
      key_t stream [$];
      int unsigned pushers [2];
      int unsigned victim;
      longint fill_edge;
      longint write_at;
      longint written_at;
      fill_hold_new = 1;
      void'(queue_store(first, 2'd0, 32'h0));
      void'(queue_store(second, 2'd0, 32'h0));
      void'(queue_store(line, 2'd0, 32'h0));
      wait_request(key_of(first, 2'd0), 200);
      wait_request(key_of(second, 2'd0), 200);
      wait_request(key, 200);
      request_stream(11, stream);

      // fills from fill_edge on in every cycle, the three stores each looked up before its sector's write
      write_at = cycle + 10;
      fill_edge = write_at + 60 + step;
      release_fill(key_of(first, 2'd0), fill_edge);
      release_fill(key_of(second, 2'd0), fill_edge + 1);
      release_fill(key, fill_edge + 2);
      foreach (stream[k])
        release_fill(stream[k], fill_edge + 3);
      pushers[0] = queue_store(first, 2'd0, 32'h0000_00F0, fill_edge + 1);
      pushers[1] = queue_store(second, 2'd0, 32'h0000_00F0, fill_edge + 2);
      victim = queue_store(line, 2'd0, 32'h0000_00F0, fill_edge + 3);
      until_cycle(write_at);
      apb_write(REG_LATE_WAIT, 15);
      written_at = cycle;
      wait_store(victim, 300);
      wait_store(pushers[0], 300);
      wait_store(pushers[1], 300);

      if (!store_how.exists(pushers[0]) || store_how[pushers[0]] != LATE ||
          !store_how.exists(pushers[1]) || store_how[pushers[1]] != LATE)
        renewed_victims++;
      else if (store_how.exists(victim) && store_how[victim] == LATE) begin
        // The victim left S2 when the second store left the register, so no later than
        // that store's write. It was late only if its counter was at least LATE_WAIT + 6.
        longint left = store_done_at[pushers[1]];
        longint counter = longint'(HOLD_MIN) - (left - 1 - key_fills[key]);
        longint deadline = left + (counter < 15 + 6 || left < written_at ? 4 : 15) + 6;
        late_victims++;
        if (store_done_at[victim] > deadline) begin
          missed++;
          if (first_miss == "")
            first_miss = $sformatf("write of 15 at cycle %0d, victim left S2 by cycle %0d with its counter at most %0d, written in cycle %0d, due by cycle %0d",
                                   write_at, left, counter, store_done_at[victim], deadline);
        end
      end else
        renewed_victims++;
      apb_write(REG_LATE_WAIT, 4);
      pclk_cycles(16);
      drain();
    end
    fill_in_order = 0;
    $display("late reach: %0d steps, the victim late in %0d and requested again in %0d, %0d written after LATE_WAIT + 6 of the value it left S2 under",
             steps, late_victims, renewed_victims, missed);
    if (missed > 0)
      fail($sformatf("late reach: %0d of %0d victims written later than LATE_WAIT + 6 cycles after leaving S2, for the LATE_WAIT they left under, first %s",
                     missed, late_victims, first_miss));
    if (late_victims == 0 || renewed_victims == 0)
      fail($sformatf("late reach: the write of LATE_WAIT 15 never reached the core %s the victim left S2, so the steps did not cross the window",
                     late_victims == 0 ? "after" : "before"));
    restore_limits();
  endtask

  int unsigned park_ages [6] = '{1, 2, 3, 5, 8, 15};

  task automatic test_hazards();
    string only;
    fill_delay_min = 4;
    fill_delay_span = 12;
    if (!$value$plusargs("case=%s", only))
      only = "";
    if (only == "" || only == "younger")
      begin
        case_younger_behind_late(HOLD_MIN, 15, 3);
        case_younger_behind_late(HOLD_RESET, 15, 3);
        case_younger_behind_late(HOLD_MIN, 8, 3);
        case_younger_behind_late(48, 8, 3);
      end
    if (only == "" || only == "reach")
      case_late_reach_change(40);
    if (only == "" || only == "park")
      foreach (park_ages[i])
        case_park_stop(park_ages[i]);
    if (only == "" || only == "aliases")
      case_unaligned_writes();
    restore_limits();
    check_counters("after the hazard cases");
  endtask

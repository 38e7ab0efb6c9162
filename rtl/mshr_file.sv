// Miss status file. Each entry holds a line address, a state per sector (idle, requested, closed
// once its fill has read staging, merged), a staged flag per sector and a hold count that every L1
// write of the line reloads. Stores in S1 and loads in L1 compare their line with every entry and
// with the allocation made in the same cycle, and one allocation per cycle goes to the store or load
// waiting in S2 or L2, which the other joins when it wants the same line. Entries whose hold has run
// out are picked one per cycle, and in the cycle after the pick the line is compared with every
// accepted request still in the block. If none matches, the entry retires, or returns its merged
// sectors to idle while other sectors are still outstanding. A store takes a merged sector for a late
// store only while its L1 write can land inside the hold, and otherwise requests the sector again,
// but not while a late store of its line still waits for the L1 port.
module mshr_file #(
  parameter int NUM_MSHR = 32,
  localparam int INDEX_WIDTH = $clog2(NUM_MSHR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             retire_hold,
  input  logic [5:0]             mshr_limit,
  input  logic [3:0]             late_wait,

  // S1 and L1 lookups
  input  logic [40:0]            store_lookup_line,
  output logic                   store_lookup_hit,
  output logic [INDEX_WIDTH-1:0] store_lookup_index,
  output logic [NUM_MSHR-1:0]    store_lookup_select,
  input  logic [40:0]            load_lookup_line,
  output logic                   load_lookup_hit,
  output logic [INDEX_WIDTH-1:0] load_lookup_index,
  output logic [NUM_MSHR-1:0]    load_lookup_select,

  // store in S2
  input  logic                   store_wait_valid,
  input  logic                   store_wait_hit,
  input  logic [40:0]            store_wait_line,
  input  logic [NUM_MSHR-1:0]    store_wait_select,
  input  logic [1:0]             store_wait_sector,
  output logic                   store_sector_idle,
  output logic                   store_sector_requested,
  output logic                   store_sector_staged,
  output logic                   store_sector_blocked,
  output logic                   store_alloc,
  output logic                   store_join,
  input  logic                   store_request,
  input  logic                   store_stage,
  input  logic [INDEX_WIDTH-1:0] store_request_index,

  // load in L2
  input  logic                   load_wait_valid,
  input  logic                   load_wait_hit,
  input  logic [40:0]            load_wait_line,
  input  logic [NUM_MSHR-1:0]    load_wait_select,
  input  logic [1:0]             load_wait_sector,
  output logic                   load_sector_idle,
  output logic                   load_sector_merged,
  output logic                   load_alloc,
  output logic                   load_join,
  input  logic                   load_request,
  input  logic [INDEX_WIDTH-1:0] load_request_index,

  output logic [INDEX_WIDTH-1:0] alloc_index,
  output logic [NUM_MSHR-1:0]    alloc_select,

  // fill check (F1) and sector update (F3)
  input  logic [INDEX_WIDTH-1:0] check_id,
  input  logic [1:0]             check_sector,
  output logic                   check_requested,
  output logic                   check_staged,
  output logic [40:0]            check_line,
  input  logic                   check_valid,
  input  logic                   merge_valid,
  input  logic [INDEX_WIDTH-1:0] merge_id,
  input  logic [1:0]             merge_sector,

  // L1 writes
  input  logic                   touch_valid,
  input  logic [INDEX_WIDTH-1:0] touch_index,
  input  logic [NUM_MSHR-1:0]    late_busy,
  output logic [3:0]             window_wait,

  // miss request line
  input  logic [INDEX_WIDTH-1:0] request_read_index,
  output logic [40:0]            request_read_line,

  // retire
  input  logic [5:0]             inflight_valid,
  input  logic [6*41-1:0]        inflight_line,
  output logic                   retire_drain,

  output logic                   renew_pending,
  output logic                   empty,
  output logic                   alloc_event,
  output logic                   stall_event
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] CLOSED = 2'd2;
  localparam logic [1:0] MERGED = 2'd3;

  // Times a retire candidate may be found blocked before the LSU ports close for it.
  localparam int DRAIN_AFTER = 8;

  // A late store reaches l1_wr_* at most late_wait + 6 cycles after it leaves S2 (see
  // l1_write_arb: the wait, the fill bubble four cycles on, and the write register).
  localparam logic [4:0] LATE_LANDING = 5'd6;

  // Entry fields are flat vectors: entry i holds line bits [41i+40:41i], sector s state bits
  // [8i+2s+1:8i+2s], staged, renewed and kept bits 4i+s and hold bits [8i+7:8i].
  logic [NUM_MSHR-1:0]    entry_valid;
  logic [41*NUM_MSHR-1:0] entry_line;
  logic [8*NUM_MSHR-1:0]  entry_state;
  logic [4*NUM_MSHR-1:0]  entry_staged;
  logic [4*NUM_MSHR-1:0]  entry_renewed;
  logic [4*NUM_MSHR-1:0]  entry_kept;
  logic [8*NUM_MSHR-1:0]  entry_hold;
  logic [NUM_MSHR-1:0]    entry_window;
  logic [5:0]             valid_count;

  // allocation
  logic                     free_found;
  logic [NUM_MSHR-1:0]      free_onehot;
  logic                     alloc_room;
  logic                     store_first;
  logic                     store_want;
  logic                     load_want;
  logic                     store_grant;
  logic                     load_grant;
  logic                     alloc_fire;
  logic [40:0]              alloc_line;
  logic [NUM_MSHR-1:0]      alloc_onehot;

  first_one #(.WIDTH(NUM_MSHR)) free_select (
    .bits(~entry_valid),
    .found(free_found),
    .onehot(free_onehot),
    .index(alloc_index)
  );

  assign alloc_room = free_found & (valid_count < mshr_limit);
  assign store_want = store_wait_valid & ~store_wait_hit;
  assign load_want = load_wait_valid & ~load_wait_hit;
  assign store_grant = store_want & (~load_want | store_first);
  assign load_grant = load_want & ~store_grant;
  assign store_alloc = store_grant & alloc_room;
  assign load_alloc = load_grant & alloc_room;
  assign alloc_fire = store_alloc | load_alloc;
  assign alloc_line = store_grant ? store_wait_line : load_wait_line;
  assign alloc_onehot = free_onehot & {NUM_MSHR{alloc_fire}};
  assign alloc_select = free_onehot;

  // a store and a load waiting on the same new line share one MSHR
  logic waits_same_line;

  assign waits_same_line = store_wait_line == load_wait_line;
  assign store_join = store_want & load_alloc & waits_same_line;
  assign load_join = load_want & store_alloc & waits_same_line;

  assign alloc_event = alloc_fire;
  assign stall_event = (store_want | load_want) & ~alloc_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_first <= 1'b1;
    end else if (store_want && load_want && alloc_room) begin
      store_first <= ~store_first;
    end
  end

  // S1 and L1 lookups, against every line and the allocation in flight
  logic                store_meets_alloc;
  logic                load_meets_alloc;
  logic [NUM_MSHR-1:0] store_match;
  logic [NUM_MSHR-1:0] load_match;

  assign store_meets_alloc = (store_alloc & (store_lookup_line == store_wait_line)) | (load_alloc & (store_lookup_line == load_wait_line));
  assign load_meets_alloc = (store_alloc & (load_lookup_line == store_wait_line)) | (load_alloc & (load_lookup_line == load_wait_line));

  always_comb begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      store_match[i] = (entry_valid[i] & (entry_line[41*i +: 41] == store_lookup_line)) | (alloc_onehot[i] & store_meets_alloc);
      load_match[i] = (entry_valid[i] & (entry_line[41*i +: 41] == load_lookup_line)) | (alloc_onehot[i] & load_meets_alloc);
    end
  end

  assign store_lookup_hit = |store_match;
  assign load_lookup_hit = |load_match;
  assign store_lookup_select = store_match;
  assign load_lookup_select = load_match;

  always_comb begin
    store_lookup_index = '0;
    load_lookup_index = '0;
    for (int i = 0; i < NUM_MSHR; i++) begin
      store_lookup_index = store_lookup_index | (INDEX_WIDTH'(i) & {INDEX_WIDTH{store_match[i]}});
      load_lookup_index = load_lookup_index | (INDEX_WIDTH'(i) & {INDEX_WIDTH{load_match[i]}});
    end
  end

  // sector reads, selected by the one-hot match that S2 and L2 keep, to save a decode
  logic [7:0] store_entry_state;
  logic [3:0] store_entry_staged;
  logic [3:0] store_entry_kept;
  logic       store_entry_window;
  logic       store_entry_late;
  logic [7:0] load_entry_state;
  logic [3:0] load_entry_renewed;
  logic [1:0] store_state;
  logic [1:0] load_state;

  always_comb begin
    store_entry_state = '0;
    store_entry_staged = '0;
    store_entry_kept = '0;
    store_entry_window = 1'b0;
    store_entry_late = 1'b0;
    load_entry_state = '0;
    load_entry_renewed = '0;
    for (int i = 0; i < NUM_MSHR; i++) begin
      store_entry_state = store_entry_state | (entry_state[8*i +: 8] & {8{store_wait_select[i]}});
      store_entry_staged = store_entry_staged | (entry_staged[4*i +: 4] & {4{store_wait_select[i]}});
      store_entry_kept = store_entry_kept | (entry_kept[4*i +: 4] & {4{store_wait_select[i]}});
      store_entry_window = store_entry_window | (entry_window[i] & store_wait_select[i]);
      store_entry_late = store_entry_late | (late_busy[i] & store_wait_select[i]);
      load_entry_state = load_entry_state | (entry_state[8*i +: 8] & {8{load_wait_select[i]}});
      load_entry_renewed = load_entry_renewed | (entry_renewed[4*i +: 4] & {4{load_wait_select[i]}});
    end
  end

  // A merged sector whose late write could land after L1 may have dropped it counts as idle for a
  // store, so the store requests it again and is staged. While a late store of the line waits, the
  // store waits in S2 instead, because its fill would reach L1 ahead of that older store.
  logic store_renew;

  assign store_state = store_entry_state[2*store_wait_sector +: 2];
  assign store_renew = (store_state == MERGED) & ~(store_entry_window & store_entry_kept[store_wait_sector]);
  assign store_sector_idle = (store_state == IDLE) | (store_renew & ~store_entry_late);
  assign store_sector_blocked = store_renew & store_entry_late;
  assign store_sector_requested = store_state == REQUESTED;
  assign store_sector_staged = store_entry_staged[store_wait_sector];
  assign load_state = load_entry_state[2*load_wait_sector +: 2];
  assign load_sector_idle = load_state == IDLE;
  assign load_sector_merged = (load_state == MERGED) | load_entry_renewed[load_wait_sector];

  // Line reads are AND-OR selects, because the line width is not a power of two. The fill id
  // comes from the port, so an id beyond the file reads as not requested.
  always_comb begin
    check_requested = 1'b0;
    check_staged = 1'b0;
    check_line = '0;
    request_read_line = '0;
    for (int i = 0; i < NUM_MSHR; i++) begin
      check_requested = check_requested | (entry_valid[i] & (entry_state[8*i + 2*int'(check_sector) +: 2] == REQUESTED) & (check_id == INDEX_WIDTH'(i)));
      check_staged = check_staged | (entry_staged[4*i + int'(check_sector)] & (check_id == INDEX_WIDTH'(i)));
      check_line = check_line | (entry_line[41*i +: 41] & {41{check_id == INDEX_WIDTH'(i)}});
      request_read_line = request_read_line | (entry_line[41*i +: 41] & {41{request_read_index == INDEX_WIDTH'(i)}});
    end
  end

  // retire candidate
  logic [NUM_MSHR-1:0]    sector_busy;
  logic [NUM_MSHR-1:0]    sector_merged;
  logic [NUM_MSHR-1:0]    eligible;
  logic [NUM_MSHR-1:0]    eligible_q;
  logic                   candidate_valid;
  logic [INDEX_WIDTH-1:0] candidate_index;
  logic [NUM_MSHR-1:0]    candidate_onehot;
  logic                   next_found;
  logic [NUM_MSHR-1:0]    next_onehot;
  logic [INDEX_WIDTH-1:0] next_index;
  logic                   candidate_still;
  logic                   candidate_blocked;
  logic                   candidate_act;
  logic                   retire_fire;
  logic                   sweep_fire;
  logic [40:0]            candidate_line;
  logic [5:0]             inflight_match;

  // Parked loads need not hold an entry. A load parks only on a requested or closed sector, which
  // keeps the entry busy, and once that sector merges every load on it is woken and refers only to
  // its merged-buffer entry.
  always_comb begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      sector_busy[i] = 1'b0;
      sector_merged[i] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        sector_busy[i] = sector_busy[i] | (entry_state[8*i + 2*s +: 2] == REQUESTED) | (entry_state[8*i + 2*s +: 2] == CLOSED);
        sector_merged[i] = sector_merged[i] | (entry_state[8*i + 2*s +: 2] == MERGED);
      end
      eligible[i] = entry_valid[i] & (entry_hold[8*i +: 8] == 8'd0) & ~late_busy[i] & (sector_merged[i] | ~sector_busy[i]);
    end
  end

  // Eligibility is registered before the pick, because the hold and state decode, the pick and the
  // line read do not fit in one cycle together. A candidate picked from a stale flag does nothing,
  // because it must still be eligible when it acts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
  end

  // Candidates rotate, so a line held by a stalled request never keeps the others from retiring.
  round_robin_arbiter #(.WIDTH(NUM_MSHR)) candidate_select (
    .clk(clk),
    .rst_n(rst_n),
    .request(eligible_q),
    .advance(1'b1),
    .found(next_found),
    .grant(next_onehot),
    .grant_index(next_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= next_found;
    end
  end

  // The candidate's line is read in the pick cycle, so the next cycle holds only the compares.
  // An entry's line changes only when it is allocated, which cannot happen while it is valid.
  logic [40:0] next_line;

  always_comb begin
    next_line = '0;
    for (int i = 0; i < NUM_MSHR; i++) begin
      next_line = next_line | (entry_line[41*i +: 41] & {41{next_onehot[i]}});
    end
  end

  always_ff @(posedge clk) begin
    candidate_index <= next_index;
    candidate_onehot <= next_onehot;
    candidate_line <= next_line;
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      inflight_match[k] = inflight_valid[k] & (inflight_line[41*k +: 41] == candidate_line);
    end
  end

  assign candidate_still = candidate_valid & eligible[candidate_index];
  assign candidate_blocked = candidate_still & |inflight_match;
  assign candidate_act = candidate_still & ~|inflight_match;
  assign retire_fire = candidate_act & ~sector_busy[candidate_index];
  assign sweep_fire = candidate_act & sector_busy[candidate_index];

  // A line found blocked again and again by new requests closes the LSU ports until it acts.
  logic                   starved_valid;
  logic [INDEX_WIDTH-1:0] starved_index;
  logic [3:0]             starved_count;
  logic                   starved_again;
  logic                   starved_clear;

  assign starved_again = candidate_blocked & (candidate_index == starved_index);
  assign starved_clear = (candidate_act & (candidate_index == starved_index)) | ~eligible[starved_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starved_valid <= 1'b0;
      starved_count <= '0;
      retire_drain <= 1'b0;
    end else if (starved_valid && starved_clear) begin
      starved_valid <= 1'b0;
      starved_count <= '0;
      retire_drain <= 1'b0;
    end else if (!starved_valid && candidate_blocked) begin
      starved_valid <= 1'b1;
      starved_count <= 4'd1;
    end else if (starved_valid && starved_again) begin
      starved_count <= (starved_count == 4'(DRAIN_AFTER)) ? starved_count : starved_count + 4'd1;
      retire_drain <= starved_count == 4'(DRAIN_AFTER);
    end
  end

  always_ff @(posedge clk) begin
    if (!starved_valid && candidate_blocked) begin
      starved_index <= candidate_index;
    end
  end

  // entry update
  logic [NUM_MSHR-1:0] entry_alloc;
  logic [NUM_MSHR-1:0] entry_retire;
  logic [NUM_MSHR-1:0] entry_sweep;
  logic [NUM_MSHR-1:0] entry_touch;

  always_comb begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      entry_alloc[i] = alloc_onehot[i];
      entry_retire[i] = retire_fire & candidate_onehot[i];
      entry_sweep[i] = sweep_fire & candidate_onehot[i];
      entry_touch[i] = (touch_valid & (touch_index == INDEX_WIDTH'(i))) | entry_alloc[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      valid_count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_retire) | entry_alloc;
      valid_count <= valid_count + 6'(alloc_fire) - 6'(retire_fire);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      if (entry_alloc[i]) begin
        entry_line[41*i +: 41] <= alloc_line;
      end
    end
  end

  // The hold counts down the cycles left until RETIRE_HOLD have passed since the line's last L1
  // write, which lands in the cycle after its touch. A waiting late store does not reload it but
  // keeps the entry from retiring. The window flag is set while at least late_reach cycles are left.
  // The flags seen in a cycle were set with window_wait, which a late store takes along for its wait,
  // so a new LATE_WAIT never lengthens the wait of a store that decided under the old one.
  logic [4:0] late_reach;
  logic [3:0] reach_wait;
  logic       touch_window;

  always_ff @(posedge clk) begin
    late_reach <= 5'(late_wait) + LATE_LANDING;
    reach_wait <= late_wait;
    window_wait <= reach_wait;
  end

  assign touch_window = retire_hold >= 8'(late_reach);

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      if (!rst_n) begin
        entry_hold[8*i +: 8] <= '0;
        entry_window[i] <= 1'b0;
      end else if (entry_touch[i]) begin
        entry_hold[8*i +: 8] <= retire_hold;
        entry_window[i] <= touch_window;
      end else if (entry_hold[8*i +: 8] != 8'd0) begin
        entry_hold[8*i +: 8] <= entry_hold[8*i +: 8] - 8'd1;
        entry_window[i] <= entry_hold[8*i +: 8] > 8'(late_reach);
      end else begin
        entry_window[i] <= 1'b0;
      end
    end
  end

  logic [4*NUM_MSHR-1:0] requested_now;
  logic [4*NUM_MSHR-1:0] staged_now;
  logic [4*NUM_MSHR-1:0] close_now;
  logic [4*NUM_MSHR-1:0] merge_now;

  // A fill in F1 closes its sector only if it is requested. Each entry decides that itself, so the
  // close does not wait for the check read across every entry.
  always_comb begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      for (int s = 0; s < 4; s++) begin
        requested_now[4*i + s] = (store_request && store_request_index == INDEX_WIDTH'(i) && store_wait_sector == 2'(s)) || (load_request && load_request_index == INDEX_WIDTH'(i) && load_wait_sector == 2'(s));
        staged_now[4*i + s] = store_stage && store_request_index == INDEX_WIDTH'(i) && store_wait_sector == 2'(s);
        close_now[4*i + s] = check_valid && check_id == INDEX_WIDTH'(i) && check_sector == 2'(s) && entry_state[8*i + 2*s +: 2] == REQUESTED;
        merge_now[4*i + s] = merge_valid && merge_id == INDEX_WIDTH'(i) && merge_sector == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      for (int s = 0; s < 4; s++) begin
        if (!rst_n) begin
          entry_state[8*i + 2*s +: 2] <= IDLE;
          entry_staged[4*i + s] <= 1'b0;
          entry_renewed[4*i + s] <= 1'b0;
          entry_kept[4*i + s] <= 1'b0;
        end else begin
          if (entry_alloc[i]) begin
            entry_state[8*i + 2*s +: 2] <= requested_now[4*i + s] ? REQUESTED : IDLE;
          end else if (requested_now[4*i + s]) begin
            entry_state[8*i + 2*s +: 2] <= REQUESTED;
          end else if (close_now[4*i + s]) begin
            entry_state[8*i + 2*s +: 2] <= CLOSED;
          end else if (merge_now[4*i + s]) begin
            entry_state[8*i + 2*s +: 2] <= MERGED;
          end else if (entry_retire[i] || (entry_sweep[i] && entry_state[8*i + 2*s +: 2] == MERGED)) begin
            entry_state[8*i + 2*s +: 2] <= IDLE;
          end

          // the first store after a request rewrites the whole mask row
          if (staged_now[4*i + s]) begin
            entry_staged[4*i + s] <= 1'b1;
          end else if (requested_now[4*i + s]) begin
            entry_staged[4*i + s] <= 1'b0;
          end

          // A merged sector requested again by a store is marked until its fill merges. Loads of
          // it are replayed and lsu_st_idle stays low meanwhile, because L1 may hold newer bytes.
          if (requested_now[4*i + s] && !entry_alloc[i] && entry_state[8*i + 2*s +: 2] == MERGED) begin
            entry_renewed[4*i + s] <= 1'b1;
          end else if (merge_now[4*i + s]) begin
            entry_renewed[4*i + s] <= 1'b0;
          end

          // L1 keeps a merged sector only until the line's hold has once run out, and a later
          // write of another sector does not bring it back.
          if (merge_now[4*i + s]) begin
            entry_kept[4*i + s] <= 1'b1;
          end else if (entry_hold[8*i +: 8] == 8'd0 && !entry_touch[i]) begin
            entry_kept[4*i + s] <= 1'b0;
          end
        end
      end
    end
  end

  // The store that requests a merged sector again counts from its own S2 cycle.
  assign renew_pending = |entry_renewed | (store_request & ~store_alloc & (store_state == MERGED));
  assign empty = ~|entry_valid;

endmodule

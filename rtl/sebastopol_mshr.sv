// Sebastopol-MSHR, the sectored L1 miss coalescer of one GPU compute unit. Stores and loads that
// missed in L1 share NUM_MSHR MSHRs by line, stores are staged until their sector's fill arrives, and
// every fill is merged with its staged bytes, written to the L1 array and used to answer the loads
// parked on it. The top holds the reset synchronizers, the nine SRAM wrappers, the texture
// pass-through, the APB registers, the TAP and the memory BIST engine.
module sebastopol_mshr #(
  parameter int NUM_MSHR = 24
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          tck,
  input  logic          trst_n,

  input  logic          lsu_st_valid,
  output logic          lsu_st_ready,
  input  logic [40:0]   lsu_st_line,
  input  logic [1:0]    lsu_st_sector,
  input  logic [255:0]  lsu_st_data,
  input  logic [31:0]   lsu_st_mask,
  output logic          lsu_st_idle,

  input  logic          lsu_ld_valid,
  output logic          lsu_ld_ready,
  input  logic [40:0]   lsu_ld_line,
  input  logic [1:0]    lsu_ld_sector,
  input  logic [31:0]   lsu_ld_lane_valid,
  input  logic [159:0]  lsu_ld_offset,
  input  logic [1:0]    lsu_ld_size,
  input  logic          lsu_ld_signed,
  input  logic [31:0]   lsu_ld_tag,

  output logic          lsu_wb_valid,
  output logic          lsu_wb_replay,
  output logic [31:0]   lsu_wb_lane_valid,
  output logic [1023:0] lsu_wb_data,
  output logic [31:0]   lsu_wb_tag,

  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [40:0]   l2_req_line,
  output logic [1:0]    l2_req_sector,
  output logic [4:0]    l2_req_id,

  input  logic          l2_fill_valid,
  output logic          l2_fill_ready,
  input  logic [4:0]    l2_fill_id,
  input  logic [1:0]    l2_fill_sector,
  input  logic [255:0]  l2_fill_data,

  output logic          l1_wr_valid,
  output logic [40:0]   l1_wr_line,
  output logic [1:0]    l1_wr_sector,
  output logic [255:0]  l1_wr_data,
  output logic [31:0]   l1_wr_byte_en,
  output logic [31:0]   l1_wr_dirty,
  output logic          l1_wr_fill,

  input  logic [575:0]  tex_in,
  output logic [575:0]  tex_out,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int INDEX_WIDTH = $clog2(NUM_MSHR);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic rst_n_sync;
  logic presetn_sync;
  logic trst_n_sync;

  reset_sync core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_sync)
  );

  reset_sync apb_reset (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(presetn_sync)
  );

  reset_sync tap_reset (
    .clk(tck),
    .rst_n_in(trst_n),
    .test_mode(test_mode),
    .rst_n_out(trst_n_sync)
  );

  // texture pass-through
  tex_pipe texture (
    .clk(clk),
    .scan_en(scan_en),
    .tex_in(tex_in),
    .tex_out(tex_out)
  );

  // limits and event counters
  logic [7:0] retire_hold;
  logic [5:0] mshr_limit;
  logic [3:0] late_wait;
  logic [3:0] park_age;
  logic [9:0] event_pulse;

  apb_regs #(.NUM_MSHR(NUM_MSHR)) registers (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .retire_hold(retire_hold),
    .mshr_limit(mshr_limit),
    .late_wait(late_wait),
    .park_age(park_age),
    .event_pulse(event_pulse)
  );

  // TAP and memory BIST
  logic             bist_request;
  logic             bist_ack;
  logic             bist_done;
  logic             bist_running;
  logic             bist_fail;
  logic [8:0]       bist_fail_map;
  logic [15:0]      bist_cycles;
  logic             bist_hold;
  logic             core_idle;
  logic             bist_sel;
  logic [6:0]       bist_addr;
  logic [63:0]      bist_wdata;
  logic [63:0]      bist_wmask;
  logic             bist_rd_en;
  logic             bist_wr_en;
  logic             bist_en;
  logic             bist_we;
  logic [8:0][63:0] bist_rdata;

  jtag_tap tap (
    .tck(tck),
    .trst_n(trst_n),
    .trst_n_sync(trst_n_sync),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map),
    .bist_cycles(bist_cycles)
  );

  mbist_ctrl bist (
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .bist_request(bist_request),
    .bist_ack(bist_ack),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_fail(bist_fail),
    .bist_fail_map(bist_fail_map),
    .bist_cycles(bist_cycles),
    .bist_hold(bist_hold),
    .core_idle(core_idle),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .bist_rd_en(bist_rd_en),
    .bist_wr_en(bist_wr_en),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_rdata(bist_rdata)
  );

  // core nets
  logic                   retire_drain;
  logic                   port_hold;

  logic [40:0]            store_lookup_line;
  logic                   store_lookup_hit;
  logic [INDEX_WIDTH-1:0] store_lookup_index;
  logic [NUM_MSHR-1:0]    store_lookup_select;
  logic                   store_wait_valid;
  logic                   store_wait_hit;
  logic [40:0]            store_wait_line;
  logic [NUM_MSHR-1:0]    store_wait_select;
  logic [1:0]             store_wait_sector;
  logic                   store_sector_idle;
  logic                   store_sector_requested;
  logic                   store_sector_staged;
  logic                   store_sector_blocked;
  logic                   store_alloc;
  logic                   store_join;
  logic                   store_request;
  logic [INDEX_WIDTH-1:0] store_request_index;
  logic                   stage_valid;
  logic [6:0]             stage_row;
  logic                   store_hit_valid;
  logic [6:0]             store_hit_row;
  logic [255:0]           stage_data;
  logic [31:0]            stage_mask;
  logic [255:0]           stage_data_mask;
  logic [63:0]            stage_flag_data;
  logic [63:0]            stage_flag_mask;
  logic                   late_valid;
  logic                   late_ready;
  logic [2:0]             store_inflight_valid;
  logic [3*41-1:0]        store_inflight_line;
  logic                   store_idle_next;

  logic [40:0]            load_lookup_line;
  logic                   load_lookup_hit;
  logic [INDEX_WIDTH-1:0] load_lookup_index;
  logic [NUM_MSHR-1:0]    load_lookup_select;
  logic                   load_wait_valid;
  logic                   load_wait_hit;
  logic [40:0]            load_wait_line;
  logic [INDEX_WIDTH-1:0] load_wait_index;
  logic [NUM_MSHR-1:0]    load_wait_select;
  logic [1:0]             load_wait_sector;
  logic                   load_sector_idle;
  logic                   load_sector_merged;
  logic                   load_alloc;
  logic                   load_join;
  logic                   load_request;
  logic [INDEX_WIDTH-1:0] load_request_index;
  logic                   park_valid;
  logic [255:0]           park_record;
  logic                   park_done;
  logic                   replay_valid;
  logic [31:0]            replay_tag;
  logic [2:0]             load_inflight_valid;
  logic [3*41-1:0]        load_inflight_line;
  logic                   load_idle;

  logic [INDEX_WIDTH-1:0] alloc_index;
  logic [NUM_MSHR-1:0]    alloc_select;
  logic [INDEX_WIDTH-1:0] check_id;
  logic [1:0]             check_sector;
  logic                   check_requested;
  logic                   check_staged;
  logic [40:0]            check_line;
  logic                   check_valid;
  logic                   staging_read_enable;
  logic [6:0]             staging_read_address;
  logic [255:0]           staging_read_data;
  logic [63:0]            mask_read_data;
  logic                   update_valid;
  logic [INDEX_WIDTH-1:0] update_id;
  logic [1:0]             update_sector;
  logic                   update_buffer_valid;
  logic [1:0]             update_buffer_index;
  logic [40:0]            update_line;
  logic [255:0]           update_data;
  logic [31:0]            update_dirty;
  logic [1023:0]          buffer_data;
  logic                   fill_idle;
  logic                   slot_request;

  logic                   touch_valid;
  logic [INDEX_WIDTH-1:0] touch_index;
  logic [NUM_MSHR-1:0]    late_busy;
  logic [3:0]             window_wait;
  logic                   late_idle_next;
  logic [INDEX_WIDTH-1:0] request_read_index;
  logic [40:0]            request_read_line;
  logic [NUM_MSHR-1:0]    parked_busy;
  logic [3:0]             buffer_busy;
  logic                   mshr_empty;
  logic                   renew_pending;
  logic                   park_idle;

  logic                   ram_enable;
  logic                   ram_write;
  logic [6:0]             ram_address;
  logic [255:0]           ram_write_data;
  logic [255:0]           ram_read_data;
  logic                   align_valid;
  logic                   align_replay;
  logic [1:0]             align_buffer_index;

  logic                   store_accept_event;
  logic                   load_accept_event;
  logic                   fill_accept_event;
  logic                   stray_event;
  logic                   send_event;
  logic                   alloc_event;
  logic                   late_event;
  logic                   stall_event;

  assign port_hold = bist_hold | retire_drain;

  // Fills stop in the cycle bist_sel rises: BIST takes the core once it has seen it idle, and
  // nothing can need a fill then because every MSHR is free.
  logic fill_block;

  assign fill_block = bist_sel | (bist_hold & core_idle);

  store_path #(.NUM_MSHR(NUM_MSHR)) stores (
    .clk(clk),
    .rst_n(rst_n_sync),
    .hold(port_hold),
    .lsu_st_valid(lsu_st_valid),
    .lsu_st_ready(lsu_st_ready),
    .lsu_st_line(lsu_st_line),
    .lsu_st_sector(lsu_st_sector),
    .lsu_st_data(lsu_st_data),
    .lsu_st_mask(lsu_st_mask),
    .lookup_line(store_lookup_line),
    .lookup_hit(store_lookup_hit),
    .lookup_index(store_lookup_index),
    .lookup_select(store_lookup_select),
    .wait_valid(store_wait_valid),
    .wait_hit(store_wait_hit),
    .wait_line(store_wait_line),
    .wait_select(store_wait_select),
    .wait_sector(store_wait_sector),
    .sector_idle(store_sector_idle),
    .sector_requested(store_sector_requested),
    .sector_staged(store_sector_staged),
    .sector_blocked(store_sector_blocked),
    .alloc(store_alloc),
    .join_alloc(store_join),
    .alloc_index(alloc_index),
    .alloc_select(alloc_select),
    .request_valid(store_request),
    .request_index(store_request_index),
    .stage_valid(stage_valid),
    .stage_row(stage_row),
    .stage_data(stage_data),
    .stage_mask(stage_mask),
    .stage_data_mask(stage_data_mask),
    .hit_valid(store_hit_valid),
    .hit_row(store_hit_row),
    .stage_flag_data(stage_flag_data),
    .stage_flag_mask(stage_flag_mask),
    .late_valid(late_valid),
    .late_ready(late_ready),
    .inflight_valid(store_inflight_valid),
    .inflight_line(store_inflight_line),
    .idle_next(store_idle_next),
    .accept_event(store_accept_event)
  );

  load_path #(.NUM_MSHR(NUM_MSHR)) loads (
    .clk(clk),
    .rst_n(rst_n_sync),
    .hold(port_hold),
    .lsu_ld_valid(lsu_ld_valid),
    .lsu_ld_ready(lsu_ld_ready),
    .lsu_ld_line(lsu_ld_line),
    .lsu_ld_sector(lsu_ld_sector),
    .lsu_ld_lane_valid(lsu_ld_lane_valid),
    .lsu_ld_offset(lsu_ld_offset),
    .lsu_ld_size(lsu_ld_size),
    .lsu_ld_signed(lsu_ld_signed),
    .lsu_ld_tag(lsu_ld_tag),
    .lookup_line(load_lookup_line),
    .lookup_hit(load_lookup_hit),
    .lookup_index(load_lookup_index),
    .lookup_select(load_lookup_select),
    .wait_valid(load_wait_valid),
    .wait_hit(load_wait_hit),
    .wait_line(load_wait_line),
    .wait_index(load_wait_index),
    .wait_select(load_wait_select),
    .wait_sector(load_wait_sector),
    .sector_idle(load_sector_idle),
    .sector_merged(load_sector_merged),
    .alloc(load_alloc),
    .join_alloc(load_join),
    .alloc_index(alloc_index),
    .alloc_select(alloc_select),
    .request_valid(load_request),
    .request_index(load_request_index),
    .park_valid(park_valid),
    .park_record(park_record),
    .park_done(park_done),
    .replay_valid(replay_valid),
    .replay_tag(replay_tag),
    .replay_slot_free(~align_valid),
    .inflight_valid(load_inflight_valid),
    .inflight_line(load_inflight_line),
    .idle(load_idle),
    .accept_event(load_accept_event)
  );

  mshr_file #(.NUM_MSHR(NUM_MSHR)) mshrs (
    .clk(clk),
    .rst_n(rst_n_sync),
    .retire_hold(retire_hold),
    .mshr_limit(mshr_limit),
    .late_wait(late_wait),
    .store_lookup_line(store_lookup_line),
    .store_lookup_hit(store_lookup_hit),
    .store_lookup_index(store_lookup_index),
    .store_lookup_select(store_lookup_select),
    .load_lookup_line(load_lookup_line),
    .load_lookup_hit(load_lookup_hit),
    .load_lookup_index(load_lookup_index),
    .load_lookup_select(load_lookup_select),
    .store_wait_valid(store_wait_valid),
    .store_wait_hit(store_wait_hit),
    .store_wait_line(store_wait_line),
    .store_wait_select(store_wait_select),
    .store_wait_sector(store_wait_sector),
    .store_sector_idle(store_sector_idle),
    .store_sector_requested(store_sector_requested),
    .store_sector_staged(store_sector_staged),
    .store_sector_blocked(store_sector_blocked),
    .store_alloc(store_alloc),
    .store_join(store_join),
    .store_request(store_request),
    .store_stage(stage_valid),
    .store_request_index(store_request_index),
    .load_wait_valid(load_wait_valid),
    .load_wait_hit(load_wait_hit),
    .load_wait_line(load_wait_line),
    .load_wait_select(load_wait_select),
    .load_wait_sector(load_wait_sector),
    .load_sector_idle(load_sector_idle),
    .load_sector_merged(load_sector_merged),
    .load_alloc(load_alloc),
    .load_join(load_join),
    .load_request(load_request),
    .load_request_index(load_request_index),
    .alloc_index(alloc_index),
    .alloc_select(alloc_select),
    .check_id(check_id),
    .check_sector(check_sector),
    .check_requested(check_requested),
    .check_staged(check_staged),
    .check_line(check_line),
    .check_valid(check_valid),
    .merge_valid(update_valid),
    .merge_id(update_id),
    .merge_sector(update_sector),
    .touch_valid(touch_valid),
    .touch_index(touch_index),
    .late_busy(late_busy),
    .window_wait(window_wait),
    .request_read_index(request_read_index),
    .request_read_line(request_read_line),
    .inflight_valid({load_inflight_valid, store_inflight_valid}),
    .inflight_line({load_inflight_line, store_inflight_line}),
    .retire_drain(retire_drain),
    .renew_pending(renew_pending),
    .empty(mshr_empty),
    .alloc_event(alloc_event),
    .stall_event(stall_event)
  );

  miss_request #(.NUM_MSHR(NUM_MSHR)) requests (
    .clk(clk),
    .rst_n(rst_n_sync),
    .store_request(store_request),
    .store_index(store_request_index),
    .store_sector(store_wait_sector),
    .load_request(load_request),
    .load_index(load_request_index),
    .load_sector(load_wait_sector),
    .read_index(request_read_index),
    .read_line(request_read_line),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_line(l2_req_line),
    .l2_req_sector(l2_req_sector),
    .l2_req_id(l2_req_id),
    .send_event(send_event)
  );

  fill_merge #(.NUM_MSHR(NUM_MSHR)) fills (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .fill_block(fill_block),
    .slot_request(slot_request),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_id(l2_fill_id),
    .l2_fill_sector(l2_fill_sector),
    .l2_fill_data(l2_fill_data),
    .check_id(check_id),
    .check_sector(check_sector),
    .check_requested(check_requested),
    .check_staged(check_staged),
    .check_line(check_line),
    .check_valid(check_valid),
    .staging_read_enable(staging_read_enable),
    .staging_read_address(staging_read_address),
    .staging_read_data(staging_read_data),
    .mask_read_data(mask_read_data),
    .store_hit_valid(store_hit_valid),
    .store_hit_row(store_hit_row),
    .stage_data(stage_data),
    .stage_mask(stage_mask),
    .parked_busy(parked_busy),
    .buffer_busy(buffer_busy),
    .update_valid(update_valid),
    .update_id(update_id),
    .update_sector(update_sector),
    .update_buffer_valid(update_buffer_valid),
    .update_buffer_index(update_buffer_index),
    .update_line(update_line),
    .update_data(update_data),
    .update_dirty(update_dirty),
    .buffer_data(buffer_data),
    .idle(fill_idle),
    .accept_event(fill_accept_event),
    .stray_event(stray_event)
  );

  park_table #(.NUM_MSHR(NUM_MSHR)) park_entries (
    .clk(clk),
    .rst_n(rst_n_sync),
    .park_age(park_age),
    .park_valid(park_valid),
    .park_mshr(load_wait_index),
    .park_sector(load_wait_sector),
    .park_record(park_record),
    .park_done(park_done),
    .update_valid(update_valid),
    .update_mshr(update_id),
    .update_sector(update_sector),
    .update_buffer_valid(update_buffer_valid),
    .update_buffer_index(update_buffer_index),
    .ram_enable(ram_enable),
    .ram_write(ram_write),
    .ram_address(ram_address),
    .ram_write_data(ram_write_data),
    .align_valid(align_valid),
    .align_replay(align_replay),
    .align_buffer_index(align_buffer_index),
    .parked_busy(parked_busy),
    .buffer_busy(buffer_busy),
    .idle(park_idle)
  );

  writeback_align writeback (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .align_valid(align_valid),
    .align_replay(align_replay),
    .align_buffer_index(align_buffer_index),
    .buffer_data(buffer_data),
    .record(ram_read_data),
    .replay_valid(replay_valid),
    .replay_tag(replay_tag),
    .lsu_wb_valid(lsu_wb_valid),
    .lsu_wb_replay(lsu_wb_replay),
    .lsu_wb_lane_valid(lsu_wb_lane_valid),
    .lsu_wb_data(lsu_wb_data),
    .lsu_wb_tag(lsu_wb_tag)
  );

  l1_write_arb #(.NUM_MSHR(NUM_MSHR)) l1_writes (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .window_wait(window_wait),
    .fill_valid(update_valid),
    .fill_index(update_id),
    .fill_line(update_line),
    .fill_sector(update_sector),
    .fill_data(update_data),
    .fill_dirty(update_dirty),
    .late_valid(late_valid),
    .late_ready(late_ready),
    .late_index(store_request_index),
    .late_line(store_wait_line),
    .late_sector(store_wait_sector),
    .late_data(stage_data),
    .late_mask(stage_mask),
    .slot_request(slot_request),
    .touch_valid(touch_valid),
    .touch_index(touch_index),
    .late_busy(late_busy),
    .late_idle_next(late_idle_next),
    .late_event(late_event),
    .l1_wr_valid(l1_wr_valid),
    .l1_wr_line(l1_wr_line),
    .l1_wr_sector(l1_wr_sector),
    .l1_wr_data(l1_wr_data),
    .l1_wr_byte_en(l1_wr_byte_en),
    .l1_wr_dirty(l1_wr_dirty),
    .l1_wr_fill(l1_wr_fill)
  );

  // staging SRAMs: data bytes 8k to 8k+7 in macro k, valid and dirty flags in macro 4
  for (genvar k = 0; k < 4; k++) begin : g_staging
    sram_1r1w_128x64 data_ram (
      .clk(clk),
      .rd_en(staging_read_enable),
      .rd_addr(staging_read_address),
      .rd_data(staging_read_data[64*k +: 64]),
      .wr_en(stage_valid),
      .wr_addr(stage_row),
      .wr_data(stage_data[64*k +: 64]),
      .wr_mask(stage_data_mask[64*k +: 64]),
      .bist_sel(bist_sel),
      .bist_rd_en(bist_rd_en),
      .bist_wr_en(bist_wr_en),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_wmask(bist_wmask),
      .bist_rdata(bist_rdata[k])
    );
  end

  sram_1r1w_128x64 mask_ram (
    .clk(clk),
    .rd_en(staging_read_enable),
    .rd_addr(staging_read_address),
    .rd_data(mask_read_data),
    .wr_en(stage_valid),
    .wr_addr(stage_row),
    .wr_data(stage_flag_data),
    .wr_mask(stage_flag_mask),
    .bist_sel(bist_sel),
    .bist_rd_en(bist_rd_en),
    .bist_wr_en(bist_wr_en),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .bist_rdata(bist_rdata[4])
  );

  // parked-load SRAMs: lanes 8k to 8k+7 in macro k
  for (genvar k = 0; k < 4; k++) begin : g_parked
    sram_1rw_128x64 record_ram (
      .clk(clk),
      .en(ram_enable),
      .we(ram_write),
      .addr(ram_address),
      .wdata(ram_write_data[64*k +: 64]),
      .rdata(ram_read_data[64*k +: 64]),
      .bist_sel(bist_sel),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_wdata(bist_wdata),
      .bist_rdata(bist_rdata[5 + k])
    );
  end

  // store idle, BIST drain and event pulses
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      lsu_st_idle <= 1'b1;
      core_idle <= 1'b0;
      event_pulse <= '0;
    end else begin
      lsu_st_idle <= store_idle_next & late_idle_next & ~renew_pending;
      core_idle <= lsu_st_idle & load_idle & fill_idle & park_idle & mshr_empty & ~l1_wr_valid & ~lsu_wb_valid;
      event_pulse <= {stall_event, late_event, align_valid, (align_valid & align_replay) | replay_valid, alloc_event, send_event, stray_event, fill_accept_event, load_accept_event, store_accept_event};
    end
  end

endmodule

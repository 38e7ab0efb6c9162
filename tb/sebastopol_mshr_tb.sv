// Self-checking top-level testbench of sebastopol_mshr
`timescale 1ns/1ps

module sebastopol_mshr_tb;

  typedef logic [40:0]  line_t;
  typedef logic [42:0]  key_t;
  typedef logic [255:0] sector_t;

  localparam int PARK_ENTRIES = 128;
  localparam int LSU_DEPTH = 8;
  localparam int HOLD_RESET = 64;
  localparam int HOLD_MIN = 32;
  localparam int MSHR_LIMIT_MIN = 5;
  localparam int FILL_LIMIT = 5;
  localparam int BIST_LIMIT = 5000;
  localparam logic [31:0] IDCODE = 32'h15EB_0001;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  real  clk_period = 0.943;

  // stimulus
  logic          lsu_st_valid = 1'b0;
  logic [40:0]   lsu_st_line = '0;
  logic [1:0]    lsu_st_sector = '0;
  logic [255:0]  lsu_st_data = '0;
  logic [31:0]   lsu_st_mask = '0;
  logic          lsu_ld_valid = 1'b0;
  logic [40:0]   lsu_ld_line = '0;
  logic [1:0]    lsu_ld_sector = '0;
  logic [31:0]   lsu_ld_lane_valid = '0;
  logic [159:0]  lsu_ld_offset = '0;
  logic [1:0]    lsu_ld_size = '0;
  logic          lsu_ld_signed = 1'b0;
  logic [31:0]   lsu_ld_tag = '0;
  logic          l2_req_ready = 1'b0;
  logic          l2_fill_valid = 1'b0;
  logic [4:0]    l2_fill_id = '0;
  logic [1:0]    l2_fill_sector = '0;
  logic [255:0]  l2_fill_data = '0;
  logic [575:0]  tex_in = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;

  // responses
  wire           lsu_st_ready;
  wire           lsu_st_idle;
  wire           lsu_ld_ready;
  wire           lsu_wb_valid;
  wire           lsu_wb_replay;
  wire [31:0]    lsu_wb_lane_valid;
  wire [1023:0]  lsu_wb_data;
  wire [31:0]    lsu_wb_tag;
  wire           l2_req_valid;
  wire [40:0]    l2_req_line;
  wire [1:0]     l2_req_sector;
  wire [4:0]     l2_req_id;
  wire           l2_fill_ready;
  wire           l1_wr_valid;
  wire [40:0]    l1_wr_line;
  wire [1:0]     l1_wr_sector;
  wire [255:0]   l1_wr_data;
  wire [31:0]    l1_wr_byte_en;
  wire [31:0]    l1_wr_dirty;
  wire           l1_wr_fill;
  wire [575:0]   tex_out;
  wire [31:0]    apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           tap_tdo;
  wire [15:0]    scan_out;

  sebastopol_mshr dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .tck               (tck),
    .trst_n            (trst_n),
    .lsu_st_valid      (lsu_st_valid),
    .lsu_st_ready      (lsu_st_ready),
    .lsu_st_line       (lsu_st_line),
    .lsu_st_sector     (lsu_st_sector),
    .lsu_st_data       (lsu_st_data),
    .lsu_st_mask       (lsu_st_mask),
    .lsu_st_idle       (lsu_st_idle),
    .lsu_ld_valid      (lsu_ld_valid),
    .lsu_ld_ready      (lsu_ld_ready),
    .lsu_ld_line       (lsu_ld_line),
    .lsu_ld_sector     (lsu_ld_sector),
    .lsu_ld_lane_valid (lsu_ld_lane_valid),
    .lsu_ld_offset     (lsu_ld_offset),
    .lsu_ld_size       (lsu_ld_size),
    .lsu_ld_signed     (lsu_ld_signed),
    .lsu_ld_tag        (lsu_ld_tag),
    .lsu_wb_valid      (lsu_wb_valid),
    .lsu_wb_replay     (lsu_wb_replay),
    .lsu_wb_lane_valid (lsu_wb_lane_valid),
    .lsu_wb_data       (lsu_wb_data),
    .lsu_wb_tag        (lsu_wb_tag),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_line       (l2_req_line),
    .l2_req_sector     (l2_req_sector),
    .l2_req_id         (l2_req_id),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_ready     (l2_fill_ready),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_sector    (l2_fill_sector),
    .l2_fill_data      (l2_fill_data),
    .l1_wr_valid       (l1_wr_valid),
    .l1_wr_line        (l1_wr_line),
    .l1_wr_sector      (l1_wr_sector),
    .l1_wr_data        (l1_wr_data),
    .l1_wr_byte_en     (l1_wr_byte_en),
    .l1_wr_dirty       (l1_wr_dirty),
    .l1_wr_fill        (l1_wr_fill),
    .tex_in            (tex_in),
    .tex_out           (tex_out),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  `include "bench_models.svh"
  `include "bench_access.svh"
  `include "bench_tests.svh"

  // clock generation
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.943;
    high = $rtoi(clk_period * 500.0) / 1000.0;
    low = clk_period - high;
    forever begin
      #(high) clk = 1'b1;
      #(low) clk = 1'b0;
    end
  end

  // pclk and tck start off the clk grid so that no edges coincide
  initial begin
    #1.37;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    #3.11;
    forever #20.0 tck = ~tck;
  end

  always @(negedge clk) step();

  always @(posedge clk) rst_at_edge <= rst_n;

  // Every clk output comes from a flop on the rising edge, so it must hold from just after one
  // rising edge until the next. The step samples at the falling edge, where a flop clocked on
  // the wrong edge would race it, so a copy taken after the rising edge is compared with the
  // outputs just after the falling edge.
  typedef struct packed {
    logic [1023:0] wb_data;
    logic [575:0]  tex;
    logic [364:0]  l1_wr;
    logic [49:0]   l2;
    logic [68:0]   lsu;
  } clk_outputs_t;

  function automatic clk_outputs_t clk_outputs();
    clk_outputs_t now;
    now.wb_data = lsu_wb_data;
    now.tex = tex_out;
    now.l1_wr = {l1_wr_valid, l1_wr_line, l1_wr_sector, l1_wr_data, l1_wr_byte_en, l1_wr_dirty, l1_wr_fill};
    now.l2 = {l2_req_valid, l2_req_line, l2_req_sector, l2_req_id, l2_fill_ready};
    now.lsu = {lsu_st_ready, lsu_st_idle, lsu_ld_ready, lsu_wb_valid, lsu_wb_replay, lsu_wb_lane_valid, lsu_wb_tag};
    return now;
  endfunction

  initial begin
    clk_outputs_t early;
    clk_outputs_t late;
    bit in_reset;
    forever begin
      @(posedge clk);
      #(clk_period * 0.1);
      early = clk_outputs();
      in_reset = !rst_n;
      @(negedge clk);
      #(clk_period * 0.1);
      late = clk_outputs();
      if (!in_reset && rst_n && late !== early)
        fail($sformatf("clk outputs changed between rising edges:%s%s%s%s%s",
                       late.wb_data !== early.wb_data ? " lsu_wb_data" : "", late.tex !== early.tex ? " tex_out" : "",
                       late.l1_wr !== early.l1_wr ? " l1_wr_*" : "", late.l2 !== early.l2 ? " l2_*" : "",
                       late.lsu !== early.lsu ? " lsu_*" : ""));
    end
  end

  always @(negedge pclk) apb_step();

  // run selection
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0)
      rng_state = 1;
    run_name = test;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    $display("run %s seed %0d clk period %0.3f ns", test, seed, clk_period);
    power_up();
    case (test)
      "workload": test_workload();
      "random":   test_random();
      "resets":   test_resets();
      "limits":   test_limits();
      "bist":     test_bist();
      "review":   test_review();
      "timing":   test_timing();
      "hazards":  test_hazards();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 400000;
    #(real'(limit_ns));
    fail($sformatf("watchdog: run still going after %0d ns (cycle %0d)", limit_ns, cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// APB master, TAP driver, resets, drain and the end-of-run checks

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_RETIRE_HOLD = 12'h004;
  localparam logic [11:0] REG_MSHR_LIMIT = 12'h008;
  localparam logic [11:0] REG_LATE_WAIT = 12'h00C;
  localparam logic [11:0] REG_PARK_AGE = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_SNAPSHOT = 12'h018;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // APB
  int unsigned presetn_high_steps = 0;

  task automatic apb_step();
    if (!presetn) begin
      presetn_high_steps = 0;
      if (apb_pready !== 1'b0)
        fail("apb_pready high while presetn is asserted");
    end else begin
      presetn_high_steps++;
      if (presetn_high_steps > 4 && apb_pready !== 1'b1)
        fail("apb_pready low outside reset");
    end
  endtask

  // One process drives the bus; callers queue an access and wait for it, which keeps each
  // access's code in one place instead of inlined at every call.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
  } apb_command_t;

  apb_command_t apb_commands [$];
  int unsigned  apb_issued = 0;
  int unsigned  apb_completed = 0;
  logic [31:0]  apb_last_rdata = '0;
  logic         apb_last_slverr = 1'b0;

  initial begin
    apb_command_t command;
    forever begin
      while (apb_commands.size() == 0)
        @(negedge pclk);
      command = apb_commands.pop_front();
        apb_psel = 1;
      apb_penable = 0;
      apb_pwrite = command.write;
      apb_paddr = command.address;
      apb_pwdata = command.wdata;
      @(negedge pclk);
      apb_penable = 1;
      #1.0;
      for (int waits = 0; apb_pready !== 1'b1; waits++) begin
        if (waits > 400) begin
          fail($sformatf("APB access to %h never completed", command.address));
          break;
        end
        @(negedge pclk);
        #1.0;
      end
      apb_last_rdata = apb_prdata;
      apb_last_slverr = apb_pslverr;
      @(negedge pclk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
        apb_completed++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int unsigned ticket;
    apb_commands.push_back('{write: write, address: address, wdata: wdata});
    ticket = ++apb_issued;
    while (apb_completed != ticket)
      @(posedge pclk);
    rdata = apb_last_rdata;
    slverr = apb_last_slverr;
    if (write && address == REG_RETIRE_HOLD && !slverr)
      hold_written(wdata[7:0] < HOLD_MIN ? HOLD_MIN : wdata[7:0]);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1, address, value, rdata, slverr);
    if (slverr)
      fail($sformatf("APB write to %h answered with pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    logic slverr;
    apb_access(0, address, 0, value, slverr);
    if (slverr)
      fail($sformatf("APB read of %h answered with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  // Limits reach the core within 16 pclk cycles; the bench waits 24 before relying on one.
  task automatic set_limit(input logic [11:0] address, input int unsigned value, input int unsigned readback);
    apb_write(address, value);
    apb_expect(address, readback, "limit read back");
    pclk_cycles(24);
    case (address)
      REG_RETIRE_HOLD: begin
        if (readback > hold_max)
          hold_max = readback;
        if (readback < hold_min)
          hold_min = readback;
      end
      REG_LATE_WAIT:
        if (readback > late_wait_max)
          late_wait_max = readback;
      default: ;
    endcase
  endtask

  function automatic int unsigned mshr_limit_stored(int unsigned value);
    int unsigned field = value % 64;
    if (field < MSHR_LIMIT_MIN)
      return MSHR_LIMIT_MIN;
    return field > num_mshr ? num_mshr : field;
  endfunction

  task automatic check_register_map();
    logic [31:0] value;
    logic slverr;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h0FC, 12'h128, 12'h200, 12'hFFC};
    int unsigned limit_writes [9] = '{0, 1, 4, 5, 6, num_mshr, num_mshr + 1, 40, 32'h43};
    int unsigned limit_stored [9] = '{5, 5, 5, 5, 6, num_mshr, num_mshr, num_mshr, 5};
    apb_expect(REG_ID, id_value(), "ID");
    for (int k = 0; k < 10; k++)
      apb_expect(REG_COUNTERS + 12'(4 * k), 0, "counter before the first snapshot");
    apb_expect(REG_RETIRE_HOLD, HOLD_RESET, "RETIRE_HOLD reset value");
    apb_expect(REG_MSHR_LIMIT, num_mshr, "MSHR_LIMIT reset value");
    apb_expect(REG_LATE_WAIT, 4, "LATE_WAIT reset value");
    apb_expect(REG_PARK_AGE, 4, "PARK_AGE reset value");

    // read-only and unmapped addresses
    apb_access(1, REG_ID, 32'h1234_5678, value, slverr);
    if (slverr)
      fail("write to ID answered with pslverr");
    apb_expect(REG_ID, id_value(), "ID after a write");
    foreach (unmapped[i]) begin
      logic [11:0] address = unmapped[i];
      apb_access(0, address, 0, value, slverr);
      if (!slverr || value !== 0)
        fail($sformatf("read of unmapped %h gave pslverr %b data %h", address, slverr, value));
      apb_access(1, address, 32'hFFFF_FFFF, value, slverr);
      if (!slverr)
        fail($sformatf("write to unmapped %h gave no pslverr", address));
    end
    apb_expect(REG_RETIRE_HOLD, HOLD_RESET, "RETIRE_HOLD after unmapped writes");

    // clamps
    hold_min = HOLD_MIN;
    apb_write(REG_RETIRE_HOLD, 5);
    apb_expect(REG_RETIRE_HOLD, HOLD_MIN, "RETIRE_HOLD below its minimum");
    apb_write(REG_RETIRE_HOLD, 32'h1FF);
    apb_expect(REG_RETIRE_HOLD, 32'hFF, "RETIRE_HOLD field");
    foreach (limit_writes[i]) begin
      apb_write(REG_MSHR_LIMIT, limit_writes[i]);
      apb_expect(REG_MSHR_LIMIT, limit_stored[i], $sformatf("MSHR_LIMIT written as %0d", limit_writes[i]));
    end
    apb_write(REG_LATE_WAIT, 0);
    apb_expect(REG_LATE_WAIT, 1, "LATE_WAIT of 0");
    late_wait_max = 15;
    apb_write(REG_LATE_WAIT, 32'h1C);
    apb_expect(REG_LATE_WAIT, 12, "LATE_WAIT field");
    apb_write(REG_PARK_AGE, 0);
    apb_expect(REG_PARK_AGE, 1, "PARK_AGE of 0");
    if (hold_max < 255)
      hold_max = 255;

    // back to the reset values
    apb_write(REG_RETIRE_HOLD, HOLD_RESET);
    apb_write(REG_MSHR_LIMIT, num_mshr);
    apb_write(REG_LATE_WAIT, 4);
    apb_write(REG_PARK_AGE, 4);
    apb_expect(REG_PARK_AGE, 4, "PARK_AGE restored");
    pclk_cycles(24);

    // the core held 255 for a while, so lines written then keep that hold
    clk_cycles(300);
    hold_max = HOLD_RESET;
  endtask

  // counters: snapshot, wait for STATUS[1] to clear, compare what the bench counted exactly
  task automatic read_counters(output logic [31:0] counts [10]);
    logic [31:0] status;
    int polls = 0;
    apb_write(REG_SNAPSHOT, 1);
    do begin
      apb_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < 50);
    if (status[1])
      fail("STATUS[1] stayed high after a snapshot");
    for (int k = 0; k < 10; k++)
      apb_read(REG_COUNTERS + 12'(4 * k), counts[k]);
  endtask

  task automatic check_counters(string when, bit expect_stalls = 0);
    logic [31:0] counts [10];
    read_counters(counts);
    $display("counters %s: stores %0d loads %0d fills %0d stray %0d requests %0d allocations %0d replays %0d data %0d late %0d stalls %0d",
             when, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7], counts[8], counts[9]);
    if (counts[0] != count_store)
      fail($sformatf("%s: store counter %0d, bench saw %0d", when, counts[0], count_store));
    if (counts[1] != count_load)
      fail($sformatf("%s: load counter %0d, bench saw %0d", when, counts[1], count_load));
    if (counts[2] != count_fill)
      fail($sformatf("%s: fill counter %0d, bench saw %0d", when, counts[2], count_fill));
    if (counts[3] != count_stray)
      fail($sformatf("%s: stray fill counter %0d, bench saw %0d", when, counts[3], count_stray));
    if (counts[4] != count_request)
      fail($sformatf("%s: request counter %0d, bench saw %0d", when, counts[4], count_request));
    if (counts[5] > count_request || (count_request > 0 && counts[5] == 0))
      fail($sformatf("%s: allocation counter %0d against %0d requests", when, counts[5], count_request));
    if (counts[6] != count_replay)
      fail($sformatf("%s: replay counter %0d, bench saw %0d", when, counts[6], count_replay));
    if (counts[7] < count_data || counts[7] > count_data + count_replay)
      fail($sformatf("%s: picked-load counter %0d, bench saw %0d answered with data and %0d replays",
                     when, counts[7], count_data, count_replay));
    if (counts[8] != count_late)
      fail($sformatf("%s: late store counter %0d, bench saw %0d", when, counts[8], count_late));
    if (expect_stalls && counts[9] == 0)
      fail($sformatf("%s: no cycle counted as waiting for an MSHR", when));
  endtask

  // TAP: TMS and TDI change on the falling edge, TDO is sampled on the rising edge
  // TAP commands run in one process for the same reason as APB accesses
  localparam int TAP_RESET = 0;
  localparam int TAP_IR = 1;
  localparam int TAP_DR = 2;
  localparam int TAP_IDLE = 3;
  localparam int TAP_EMPTY_IR = 4;
  localparam int TAP_EMPTY_DR = 5;

  // split > 0 breaks the shift after that many bits with a stay in Pause
  typedef struct {
    int          kind;
    int          length;
    int          split;
    logic [63:0] data;
  } tap_command_t;

  tap_command_t tap_commands [$];
  int unsigned  tap_issued = 0;
  int unsigned  tap_completed = 0;
  logic [63:0]  tap_last_out = '0;

  initial begin
    tap_command_t command;
    logic [63:0] shifted;
    int moves [$];
    int pause_moves [$] = '{0, 0, 1, 0};
    forever begin
      while (tap_commands.size() == 0)
        @(posedge tck);
      command = tap_commands.pop_front();
      moves.delete();
      case (command.kind)
        TAP_RESET: moves = '{1, 1, 1, 1, 1, 0};
        TAP_IR: moves = '{1, 1, 0, 0};
        TAP_DR: moves = '{1, 0, 0};
        TAP_EMPTY_IR: moves = '{1, 1, 0, 1, 0, 0, 1, 1, 0};
        TAP_EMPTY_DR: moves = '{1, 0, 1, 0, 0, 1, 1, 0};
        default: moves = '{0};
      endcase

      // every move starts outside Shift-IR and Shift-DR, where TDO must be 0
      foreach (moves[i]) begin
        @(negedge tck);
        tap_tms = moves[i][0];
        @(posedge tck);
        if (tap_tdo !== 1'b0 && trst_n)
          fail("tap_tdo not 0 outside Shift-IR and Shift-DR");
      end

      // shift, least significant bit first, then Update and Run-Test/Idle
      shifted = '0;
      if (command.kind == TAP_IR || command.kind == TAP_DR) begin
        for (int i = 0; i < command.length; i++) begin
          @(negedge tck);
          tap_tdi = command.data[i];
          tap_tms = (i == command.length - 1) || (i == command.split - 1);
          @(posedge tck);
          shifted[i] = tap_tdo;

          // Exit1, Pause twice, Exit2, back to Shift
          if (i == command.split - 1)
            foreach (pause_moves[k]) begin
              @(negedge tck);
              tap_tms = pause_moves[k][0];
              @(posedge tck);
              if (tap_tdo !== 1'b0 && trst_n)
                fail("tap_tdo not 0 outside Shift-IR and Shift-DR");
            end
        end
        for (int i = 0; i < 2; i++) begin
          @(negedge tck);
          tap_tms = (i == 0);
          @(posedge tck);
          if (tap_tdo !== 1'b0 && trst_n)
            fail("tap_tdo not 0 outside Shift-IR and Shift-DR");
        end
      end
      tap_last_out = shifted;
      tap_completed++;
    end
  end

  task automatic tap_command(input int kind, input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out, input int split = 0);
    int unsigned ticket;
    tap_commands.push_back('{kind: kind, length: length, split: split, data: data_in});
    ticket = ++tap_issued;
    while (tap_completed != ticket)
      @(negedge tck);
    data_out = tap_last_out;
  endtask

  task automatic tap_reset_tms();
    logic [63:0] ignored;
    tap_command(TAP_RESET, 0, 0, ignored);
  endtask

  task automatic tap_idle();
    logic [63:0] ignored;
    tap_command(TAP_IDLE, 0, 0, ignored);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [63:0] captured;
    tap_command(TAP_IR, 4, 64'(instruction), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR loaded %b", captured[3:0]));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                        input int split = 0);
    tap_command(TAP_DR, length, data_in, data_out, split);
  endtask

  task automatic tap_ir_paused(input logic [3:0] instruction, input int split);
    logic [63:0] captured;
    tap_command(TAP_IR, 4, 64'(instruction), captured, split);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("Capture-IR loaded %b", captured[3:0]));
  endtask

  task automatic tap_empty_scan(input int kind);
    logic [63:0] ignored;
    tap_command(kind, 0, 0, ignored);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE reads %h", when, value[31:0]));
  endtask

  task automatic check_bypass(input logic [3:0] instruction);
    logic [63:0] value;
    logic [63:0] pattern = 64'h0000_00A5_C3F0_0F96;
    tap_ir(instruction);
    tap_dr(41, pattern, value);
    if (value[0] !== 1'b0 || value[40:1] !== pattern[39:0])
      fail($sformatf("instruction %b does not bypass: shifted out %h", instruction, value[40:0]));
  endtask

  task automatic bist_start();
    logic [63:0] value;
    march_arm();
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, value);
  endtask

  // BIST march at the macros' own ports, seen by the monitors in the macro models
  int unsigned march_starts = 0;
  int unsigned march_checks = 0;
  bit          march_armed = 0;
  bit          march_window = 0;
  bit          march_cut = 0;
  bit          march_closed_before = 0;
  int unsigned march_closed_cycles = 0;

  function automatic void march_arm();
    march_starts++;
    march_armed = 1;
    march_window = 0;
    march_cut = 0;
    march_closed_before = 0;
    march_closed_cycles = 0;
  endfunction

  // Within the LSU hold, l2_fill_ready is low for single cycles given to late stores and,
  // for longer, from the cycle the drained block is idle until the start request falls.
  // That stretch is the run. The engine has the collars for all of it, so every access
  // in it must be the march's. A core reset cuts the run, and only a prefix is due then.
  function automatic void march_step();
    bit closed = !lsu_st_ready && !lsu_ld_ready && !l2_fill_ready;

    if (!march_armed)
      return;

    // a reset before the engine took the collars leaves no march, and finish_run reports the start
    if (!rst_n) begin
      march_cut = march_window;
      march_armed = march_window;
      march_closed_before = 1;
      bist_march::recording = 0;
      return;
    end

    if (closed && !march_closed_before) begin
      bist_march::open();
      march_closed_cycles = 0;
    end
    if (closed)
      march_closed_cycles++;
    if (march_closed_cycles > 1)
      march_window = 1;
    march_closed_before = closed;

    if (l2_fill_ready)
      bist_march::recording = 0;
    if (march_window && (lsu_st_ready || lsu_ld_ready || l2_fill_ready)) begin
      bist_march::recording = 0;
      march_armed = 0;
      march_check();
    end
  endfunction

  function automatic void march_check();
    int masked = 0;
    int errors_before = errors;
    march_checks++;
    foreach (bist_march::macro_name[i]) begin
      string name = bist_march::macro_name[i];
      int seen = bist_march::position[i];
      int due = bist_march::expected_length[i];
      masked += int'(bist_march::macro_masked[i]);
      if (bist_march::mismatch[i] != "")
        fail($sformatf("BIST at %s: %s", name, bist_march::mismatch[i]));
      else if (seen == 0)
        fail($sformatf("BIST at %s: no operation while the engine held the collars", name));
      else if (!march_cut && seen != due)
        fail($sformatf("BIST at %s: %0d operations, the march has %0d", name, seen, due));
    end
    if (bist_march::macro_name.size() != 9 || masked != 5)
      fail($sformatf("march monitors in %0d macro models, %0d of them register files; expected nine and five",
                     bist_march::macro_name.size(), masked));
    if (errors > errors_before)
      return;
    if (march_cut)
      $display("BIST march at the macro ports: a prefix up to the core reset, in %0d closed cycles", march_closed_cycles);
    else
      $display("BIST march at the macro ports: %0d macros, %0d of them with the mask element, in %0d closed cycles",
               bist_march::macro_name.size(), masked, march_closed_cycles);
  endfunction

  task automatic bist_status(output logic [31:0] status);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    status = value[31:0];
  endtask

  // polls MBIST_STATUS finish_at done; the instruction must already be MBIST_STATUS
  task automatic bist_wait_done(output logic [31:0] status, input int polls_max);
    int polls = 0;
    do begin
      bist_status(status);
      polls++;
      if (!status[0] && (status[10:1] != 0 || status[28:12] != 0))
        fail($sformatf("MBIST_STATUS %h shows results while not done", status));
    end while (!status[0] && polls < polls_max);
    if (!status[0])
      fail($sformatf("BIST not done after %0d status reads: %h", polls, status));
  endtask

  // clk cycles, counted by the step
  task automatic clk_cycles(int count);
    longint finish_at = cycle + count;
    while (cycle < finish_at)
      @(posedge clk);
  endtask

  task automatic until_cycle(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    hold_settings.delete();
    hold_written(HOLD_RESET);
    repeat (4) @(posedge pclk);
    repeat (2) @(posedge tck);
    #0.3;
    rst_n = 1;
    presetn = 1;
    trst_n = 1;
    repeat (8) @(posedge pclk);
    clk_cycles(8);
    if (!lsu_st_ready || !lsu_ld_ready || !l2_fill_ready)
      fail($sformatf("readys not up after reset: st %b ld %b fill %b", lsu_st_ready, lsu_ld_ready, l2_fill_ready));
    identify();
  endtask

  task automatic identify();
    logic [31:0] value;
    apb_read(REG_ID, value);
    if (value[31:8] !== 24'h5EB001 || value[7:0] < 24 || value[7:0] > 32)
      fail($sformatf("ID reads %h, expected 5EB001 and NUM_MSHR from 24 to 32", value));
    else
      num_mshr = value[7:0];
    limit_enforced = num_mshr;
    $display("ID %h: NUM_MSHR %0d", value, num_mshr);
  endtask

  // core reset with the LSU and L2 partners, asserted just after a rising edge
  task automatic core_reset(int length);
    int unsigned hold = hold_register;
    @(posedge clk);
    #(clk_period * 0.2);
    rst_n = 0;
    forget_core_state();

    // the core holds the reset limits until the next limits transfer lands
    hold_written(HOLD_RESET);
    hold_written(hold);
    #(clk_period * 0.05);
    check_reset_gating();
    clk_cycles(length);
    #(clk_period * 0.3);
    rst_n = 1;
    $display("rst_n asserted in cycle %0d for %0d cycles, released in cycle %0d", cycle - length, length, cycle);
  endtask

  // every request answered, every store delivered, nothing left in the models
  function automatic bit settled(int held = 0);
    return st_queue.size() == 0 && ld_queue.size() == 0 && !st_busy && !ld_busy && st_pending.size() == 0 &&
           ld_out.size() == 0 && l2_out.size() == held && !fill_busy && stray_queue.size() == 0 &&
           fill_fifo.size() == 0 && deferred.size() == 0;
  endfunction

  task automatic drain(int limit = 20000);
    longint start = cycle;
    gen_random = 0;
    gen_workload = 0;
    fill_hold_all = 0;
    fill_hold_new = 0;
    foreach (l2_out[i])
      l2_out[i].hold = 0;
    req_ready_pct = 100;
    fill_gap_pct = 0;
    while (!settled() && cycle - start < limit)
      @(posedge clk);
    if (!settled())
      fail($sformatf("drain: after %0d cycles %0d stores queued, %0d stores and %0d loads outstanding, %0d requests at L2",
                     limit, st_queue.size(), st_pending.size(), ld_out.size(), l2_out.size()));
    clk_cycles(8);
  endtask

  // L1 over L2 holds every store, and every changed byte is dirty
  task automatic check_final_image();
    int checked = 0;
    foreach (ref_mem[key]) begin
      sector_t held;
      if (l1_holds(key))
        held = l1_data[key];
      else
        held = l2_data(key);
      checked++;
      if (held !== ref_mem[key])
        fail($sformatf("final image of %s is %h, the stores give %h", key_text(key), held, ref_mem[key]));
    end
    foreach (l1_data[key]) begin
      sector_t below = l2_data(key);
      for (int index = 0; index < 32; index++) begin
        bit changed = l1_data[key][8*index +: 8] != below[8*index +: 8];
        if (changed && !l1_dirty[key][index])
          fail($sformatf("byte %0d of %s differs from L2 but is not dirty", index, key_text(key)));
      end
    end
    $display("final image: %0d sectors stored to, %0d held in L1, %0d evicted, %0d fills to sectors L1 held", checked, l1_data.size(), stat_evict, refills);
  endtask

  task automatic finish_run();
    drain();
    check_final_image();
    if (march_checks != march_starts)
      fail($sformatf("%0d BIST starts, but the march was checked at the macros for %0d", march_starts, march_checks));
    $display("stores: %0d to the block, %0d L1 hits; loads: %0d answered with data, %0d replays, %0d L1 hits",
             count_store, stat_local_store, count_data, count_replay, stat_local_load);
    $display("fill latency max %0d cycles, late store latency max %0d cycles", fill_latency_max, late_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

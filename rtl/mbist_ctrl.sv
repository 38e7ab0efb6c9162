// Memory BIST engine in the core domain.
// A rising start request from the TAP makes us hold the LSU ports, wait for the
// core to drain, take the nine macros through their collars and run March C-
// on all of them at once, followed by one element that checks the bit masks of
// the five register files. Results are latched when we finish, and the
// acknowledge is held until the request falls. After a reset we wait to see the
// request low, so a request left high from before never starts a run. Such a
// request is answered at once as an aborted run (fail with an empty macro map
// and no cycles), which lets the TAP complete the handshake.
module mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             bist_request,
  output logic             bist_ack,
  output logic             bist_done,
  output logic             bist_running,
  output logic             bist_fail,
  output logic [8:0]       bist_fail_map,
  output logic [15:0]      bist_cycles,
  output logic             bist_hold,
  input  logic             core_idle,
  output logic             bist_sel,
  output logic [6:0]       bist_addr,
  output logic [63:0]      bist_wdata,
  output logic [63:0]      bist_wmask,
  output logic             bist_rd_en,
  output logic             bist_wr_en,
  output logic             bist_en,
  output logic             bist_we,
  input  logic [8:0][63:0] bist_rdata
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    DRAIN = 3'd1,
    MARCH = 3'd2,
    FLUSH = 3'd3,
    ACK   = 3'd4
  } phase_t;

  // data patterns
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] EVEN_BITS = 2'd2;
  localparam logic [1:0] ODD_BITS = 2'd3;

  localparam logic [2:0] LAST_ELEMENT = 3'd6;
  localparam int REGFILES = 5;
  localparam logic [2:0] DRAIN_WAIT = 3'd3;
  localparam logic [2:0] FLUSH_WAIT = 3'd3;

  phase_t phase;
  logic   request_seen;
  logic   armed;
  logic   start;
  logic [1:0] settle;
  logic   abort;
  logic [15:0] cycle_count;
  logic [2:0]  wait_count;
  logic        finish;

  logic [2:0] element;
  logic [1:0] operation;
  logic [6:0] address;
  logic       last_operation;
  logic       last_address;
  logic       descending;
  logic [6:0] next_start;

  logic       op_read;
  logic       op_write;
  logic       op_ram;
  logic [1:0] op_data;
  logic [1:0] op_mask;

  logic [2:0] check_valid;
  logic [2:0] check_ram;
  logic [2:0][1:0] check_expect;
  logic [63:0] expected;
  logic [8:0]  mismatch;
  logic [8:0]  fail_map_run;

  function automatic logic [63:0] pattern(input logic [1:0] code);
    case (code)
      ZEROS: pattern = {64{1'b0}};
      ONES: pattern = {64{1'b1}};
      EVEN_BITS: pattern = {32{2'b01}};
      default: pattern = {32{2'b10}};
    endcase
  endfunction

  // Start request from the TAP. The synchronizer resets to 1 so that only a
  // low level actually seen after our reset arms the engine.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) request_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(bist_request),
    .q(request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  assign start = (phase == IDLE) && armed && request_seen;

  // The synchronizer shows the TAP's real level from the second edge after our
  // reset. A request still high then, never seen low, is one from before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign abort = (phase == IDLE) && settle[1] && !armed && request_seen;

  // phases
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      phase <= IDLE;
      bist_hold <= 1'b0;
      bist_sel <= 1'b0;
      bist_running <= 1'b0;
      bist_ack <= 1'b0;
      bist_done <= 1'b0;
      wait_count <= 3'd0;
    end else begin
      case (phase)
        IDLE: begin
          wait_count <= 3'd0;
          if (start) begin
            phase <= DRAIN;
            bist_hold <= 1'b1;
            bist_running <= 1'b1;
            bist_done <= 1'b0;
          end else if (abort) begin
            phase <= ACK;
            bist_ack <= 1'b1;
            bist_done <= 1'b1;
          end
        end
        // The readys fall a cycle or two after bist_hold and transfers accepted
        // meanwhile take time to show in core_idle, so we look at it late.
        DRAIN: begin
          if (wait_count != DRAIN_WAIT) begin
            wait_count <= wait_count + 3'd1;
          end else if (core_idle) begin
            phase <= MARCH;
            bist_sel <= 1'b1;
            wait_count <= 3'd0;
          end
        end
        MARCH: begin
          if (element == LAST_ELEMENT && last_operation && last_address) begin
            phase <= FLUSH;
          end
        end
        // the last read is compared three cycles after it leaves
        FLUSH: begin
          wait_count <= wait_count + 3'd1;
          if (finish) begin
            phase <= ACK;
            bist_sel <= 1'b0;
            bist_running <= 1'b0;
            bist_ack <= 1'b1;
            bist_done <= 1'b1;
          end
        end
        ACK: begin
          if (!request_seen) begin
            phase <= IDLE;
            bist_hold <= 1'b0;
            bist_ack <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign finish = (phase == FLUSH) && (wait_count == FLUSH_WAIT);

  // cycle count, from the synchronized request to done
  always_ff @(posedge clk) begin
    if (start) begin
      cycle_count <= 16'd1;
    end else if (bist_running && cycle_count != 16'hFFFF) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // March C- is up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0). The mask
  // element that follows runs on the register files alone. It writes ones under the
  // even-bit mask, reads, writes the odd-bit pattern under the odd-bit mask and
  // reads again, so every mask bit is seen both letting a write through and
  // blocking one that would change the cell.
  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    op_ram = 1'b1;
    op_data = ZEROS;
    op_mask = ONES;
    last_operation = 1'b1;
    case (element)
      3'd0: begin
        op_write = 1'b1;
      end
      3'd1, 3'd3: begin
        op_read = (operation == 2'd0);
        op_write = (operation == 2'd1);
        op_data = (operation == 2'd0) ? ZEROS : ONES;
        last_operation = (operation == 2'd1);
      end
      3'd2, 3'd4: begin
        op_read = (operation == 2'd0);
        op_write = (operation == 2'd1);
        op_data = (operation == 2'd0) ? ONES : ZEROS;
        last_operation = (operation == 2'd1);
      end
      3'd5: begin
        op_read = 1'b1;
      end
      default: begin
        op_ram = 1'b0;
        op_read = operation[0];
        op_write = !operation[0];
        last_operation = (operation == 2'd3);
        case (operation)
          2'd0: begin
            op_data = ONES;
            op_mask = EVEN_BITS;
          end
          2'd1: begin
            op_data = EVEN_BITS;
          end
          2'd2: begin
            op_data = ODD_BITS;
            op_mask = ODD_BITS;
          end
          default: begin
            op_data = ONES;
          end
        endcase
      end
    endcase
  end

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 7'd0) : (address == 7'd127);
  assign next_start = (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;

  // sequencer
  always_ff @(posedge clk) begin
    if (phase != MARCH) begin
      element <= 3'd0;
      operation <= 2'd0;
      address <= 7'd0;
    end else if (!last_operation) begin
      operation <= operation + 2'd1;
    end else begin
      operation <= 2'd0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= next_start;
      end else if (descending) begin
        address <= address - 7'd1;
      end else begin
        address <= address + 7'd1;
      end
    end
  end

  // Macro ports, registered here and once more in each wrapper. A read's data
  // therefore comes back three cycles after it leaves this block's registers.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      bist_rd_en <= 1'b0;
      bist_wr_en <= 1'b0;
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      check_valid <= 3'd0;
    end else begin
      bist_rd_en <= (phase == MARCH) && op_read;
      bist_wr_en <= (phase == MARCH) && op_write;
      bist_en <= (phase == MARCH) && op_ram;
      bist_we <= (phase == MARCH) && op_ram && op_write;
      check_valid <= {check_valid[1:0], (phase == MARCH) && op_read};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == MARCH) begin
      bist_addr <= address;
      bist_wdata <= pattern(op_data);
      bist_wmask <= pattern(op_mask);
    end
    check_ram <= {check_ram[1:0], op_ram};
    check_expect <= {check_expect[1:0], op_data};
  end

  // compare
  assign expected = pattern(check_expect[2]);

  always_comb begin
    for (int m = 0; m < 9; m++) begin
      mismatch[m] = check_valid[2] && (m < REGFILES || check_ram[2]) && (bist_rdata[m] != expected);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fail_map_run <= 9'd0;
    end else begin
      fail_map_run <= fail_map_run | mismatch;
    end
  end

  // Results change only on the edge that raises done, so the TAP can read them
  // whenever its synchronized copy of done is high. Fail with an empty map marks
  // an aborted run, because a run that finds a fault always names its macro.
  always_ff @(posedge clk) begin
    if (abort) begin
      bist_fail_map <= 9'd0;
      bist_fail <= 1'b1;
      bist_cycles <= 16'd0;
    end else if (finish) begin
      bist_fail_map <= fail_map_run;
      bist_fail <= |fail_map_run;
      bist_cycles <= cycle_count;
    end
  end

endmodule

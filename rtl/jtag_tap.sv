// IEEE 1149.1 TAP with IDCODE, BYPASS and the two memory BIST registers.
// The state machine, the instruction and the BIST start request are reset
// asynchronously by trst_n, so the TAP works without a running clk. The start
// request is a four-phase handshake with mbist_ctrl. It stays high until the
// synchronized acknowledge comes back, and the status word is read only while the
// synchronized done is high, which keeps its multi-bit fields still. The engine
// reports an aborted run as a fail with an empty macro map, and we show it as
// its own status bit.
module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        trst_n_sync,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_request,
  input  logic        bist_ack,
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic        bist_fail,
  input  logic [8:0]  bist_fail_map,
  input  logic [15:0] bist_cycles
);

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] ID_VALUE = 32'h15EB_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        dr_long;
  logic [31:0] status_word;
  logic        ack_seen;
  logic        done_seen;
  logic        running_seen;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction is taken on the rising edge that leaves Update-IR.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // BIST handshake, tck side
  sync_2ff ack_sync (
    .clk(tck),
    .rst_n(trst_n_sync),
    .d(bist_ack),
    .q(ack_seen)
  );

  sync_2ff done_sync (
    .clk(tck),
    .rst_n(trst_n_sync),
    .d(bist_done),
    .q(done_seen)
  );

  sync_2ff running_sync (
    .clk(tck),
    .rst_n(trst_n_sync),
    .d(bist_running),
    .q(running_seen)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (ack_seen) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      bist_request <= dr_shift[0];
    end
  end

  always_comb begin
    status_word = 32'd0;
    status_word[11] = running_seen;
    if (done_seen) begin
      status_word[0] = 1'b1;
      status_word[1] = bist_fail;
      status_word[10:2] = bist_fail_map;
      status_word[27:12] = bist_cycles;
      status_word[28] = bist_fail && (bist_fail_map == 9'd0);
    end
  end

  // Data registers share one shift register, of which BYPASS and MBIST_CTRL use bit 0 alone.
  assign dr_long = (instruction == IR_IDCODE) || (instruction == IR_MBIST_STATUS);

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= ID_VALUE;
        IR_MBIST_STATUS: dr_shift <= status_word;
        IR_MBIST_CTRL: dr_shift <= {31'd0, bist_request};
        default: dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (dr_long) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // TDO changes on the falling edge and is low outside the shift states.
  always_ff @(negedge tck) begin
    if (!trst_n_sync) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule

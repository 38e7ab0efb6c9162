// L1 array write arbiter. Merged fills always take the write register, and a late store waits in
// its own register for a cycle without a fill. When the late store has waited the LATE_WAIT
// under which it left S2 we drop l2_fill_ready for one cycle, which leaves a free slot here four
// cycles later, and ask again only after that slot has passed.
module l1_write_arb #(
  parameter int NUM_MSHR = 32,
  localparam int INDEX_WIDTH = $clog2(NUM_MSHR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [3:0]             window_wait,

  // merged fill (F3)
  input  logic                   fill_valid,
  input  logic [INDEX_WIDTH-1:0] fill_index,
  input  logic [40:0]            fill_line,
  input  logic [1:0]             fill_sector,
  input  logic [255:0]           fill_data,
  input  logic [31:0]            fill_dirty,

  // late store from S2
  input  logic                   late_valid,
  output logic                   late_ready,
  input  logic [INDEX_WIDTH-1:0] late_index,
  input  logic [40:0]            late_line,
  input  logic [1:0]             late_sector,
  input  logic [255:0]           late_data,
  input  logic [31:0]            late_mask,

  output logic                   slot_request,
  output logic                   touch_valid,
  output logic [INDEX_WIDTH-1:0] touch_index,
  output logic [NUM_MSHR-1:0]    late_busy,
  output logic                   late_idle_next,
  output logic                   late_event,

  // L1 array write port
  output logic                   l1_wr_valid,
  output logic [40:0]            l1_wr_line,
  output logic [1:0]             l1_wr_sector,
  output logic [255:0]           l1_wr_data,
  output logic [31:0]            l1_wr_byte_en,
  output logic [31:0]            l1_wr_dirty,
  output logic                   l1_wr_fill
);

  // Cycles from dropping l2_fill_ready to the empty F3 slot it makes here.
  localparam logic [2:0] SLOT_DELAY = 3'd4;

  typedef struct packed {
    logic [INDEX_WIDTH-1:0] index;
    logic [40:0]            line;
    logic [1:0]             sector;
    logic [255:0]           data;
    logic [31:0]            mask;
    logic [3:0]             wait_limit;
  } late_t;

  late_t late_in;
  late_t late_q;
  logic  late_held;
  logic  push;
  logic  pop;

  assign late_in = {late_index, late_line, late_sector, late_data, late_mask, window_wait};
  assign pop = late_held & ~fill_valid;
  assign late_ready = ~late_held | pop;
  assign push = late_valid & late_ready;
  assign late_event = push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_held <= 1'b0;
    end else begin
      late_held <= push | (late_held & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      late_q <= late_in;
    end
  end

  // The held store's MSHR, one-hot in flops, because a store in S2 waits on it and the decode
  // from late_q.index would lengthen that decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_MSHR; i++) begin
      if (!rst_n) begin
        late_busy[i] <= 1'b0;
      end else if (push) begin
        late_busy[i] <= late_index == INDEX_WIDTH'(i);
      end else if (pop) begin
        late_busy[i] <= 1'b0;
      end
    end
  end

  assign touch_valid = fill_valid | pop;
  assign touch_index = fill_valid ? fill_index : late_q.index;
  assign late_idle_next = ~late_held & ~push;

  // fill slot request
  logic [3:0] held_wait;
  logic [2:0] slot_wait;

  assign slot_request = late_held & ~pop & (held_wait >= late_q.wait_limit) & (slot_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_wait <= '0;
      slot_wait <= '0;
    end else begin
      held_wait <= (!late_held || pop) ? 4'd0 : (held_wait == 4'hf) ? held_wait : held_wait + 4'd1;
      slot_wait <= slot_request ? SLOT_DELAY : (slot_wait != 3'd0) ? slot_wait - 3'd1 : 3'd0;
    end
  end

  // write register
  logic valid_q;
  logic write_clock;

  assign l1_wr_valid = valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      l1_wr_fill <= 1'b0;
    end else begin
      valid_q <= fill_valid | pop;
      l1_wr_fill <= fill_valid;
    end
  end

  clock_gate write_gate (
    .clk(clk),
    .enable(fill_valid | late_held),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (fill_valid) begin
      l1_wr_line <= fill_line;
      l1_wr_sector <= fill_sector;
      l1_wr_data <= fill_data;
      l1_wr_byte_en <= '1;
      l1_wr_dirty <= fill_dirty;
    end else begin
      l1_wr_line <= late_q.line;
      l1_wr_sector <= late_q.sector;
      l1_wr_data <= late_q.data;
      l1_wr_byte_en <= late_q.mask;
      l1_wr_dirty <= late_q.mask;
    end
  end

endmodule

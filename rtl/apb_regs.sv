// APB registers for the limits, the status and the event counter snapshot.
// The limit registers live in pclk and are sent to the core domain over and over
// through a four-phase handshake, so a reset of either side is repaired by the next
// transfer. Counters run in clk and are copied to snapshot registers on request,
// and APB reads a snapshot only while no copy is under way.
module apb_regs #(
  parameter int NUM_MSHR = 32
) (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_n_sync,
  output logic [7:0]  retire_hold,
  output logic [5:0]  mshr_limit,
  output logic [3:0]  late_wait,
  output logic [3:0]  park_age,
  input  logic [9:0]  event_pulse
);

  localparam logic [31:0] BLOCK_ID = 32'h5EB0_0100 | 32'(NUM_MSHR);
  // The hold must cover the longest late-store wait (LATE_WAIT of 15 and 6 cycles of pipeline).
  localparam logic [7:0] RETIRE_HOLD_MIN = 8'd32;
  localparam logic [5:0] MSHR_MAX = 6'(NUM_MSHR);
  // Four accepted requests can wait ahead of the compare (two skid slots, two port registers), each
  // holding the MSHR of a stale line; with MSHR_LIMIT at 4 or less nothing can then retire
  // (Design review, finding M1). Writes below 5 read back as 5.
  localparam logic [5:0] MSHR_LIMIT_MIN = 6'd5;
  localparam logic [21:0] LIMITS_RESET = {8'd64, MSHR_MAX, 4'd4, 4'd4};

  // word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_RETIRE_HOLD = 10'h001;
  localparam logic [9:0] ADDR_MSHR_LIMIT = 10'h002;
  localparam logic [9:0] ADDR_LATE_WAIT = 10'h003;
  localparam logic [9:0] ADDR_PARK_AGE = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_SNAPSHOT = 10'h006;
  localparam logic [9:0] ADDR_COUNTER = 10'h040;

  logic [9:0] word;
  logic       counter_hit;
  logic       mapped;
  logic       write;

  logic [7:0] retire_hold_reg;
  logic [5:0] mshr_limit_reg;
  logic [3:0] late_wait_reg;
  logic [3:0] park_age_reg;
  logic [7:0] retire_hold_next;
  logic [5:0] mshr_limit_next;
  logic [3:0] late_wait_next;
  logic [3:0] park_age_next;
  logic       limits_write;

  logic       limits_busy;
  logic       limits_changed;
  logic       limits_sending_change;
  logic       limits_pending;

  logic       snapshot_pending;
  logic       snapshot_busy;
  logic       snapshot_taken;
  logic       snapshot_launch;
  logic       snapshot_load;
  logic       snapshot_readable;
  logic [9:0][31:0] snapshot_count;

  logic [31:0] read_value;

  // address decode
  assign word = paddr[11:2];
  assign counter_hit = (word >= ADDR_COUNTER) && (word < ADDR_COUNTER + 10'd10);
  assign mapped = (paddr[1:0] == 2'd0) && ((word <= ADDR_SNAPSHOT) || counter_hit);
  assign write = psel && penable && pwrite && presetn_sync && (paddr[1:0] == 2'd0);

  assign pready = presetn_sync;

  // clamped write values
  assign retire_hold_next = (pwdata[7:0] < RETIRE_HOLD_MIN) ? RETIRE_HOLD_MIN : pwdata[7:0];
  assign mshr_limit_next = (pwdata[5:0] < MSHR_LIMIT_MIN) ? MSHR_LIMIT_MIN :
                           (pwdata[5:0] > MSHR_MAX) ? MSHR_MAX : pwdata[5:0];
  assign late_wait_next = (pwdata[3:0] == 4'd0) ? 4'd1 : pwdata[3:0];
  assign park_age_next = (pwdata[3:0] == 4'd0) ? 4'd1 : pwdata[3:0];

  // limit registers
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      retire_hold_reg <= LIMITS_RESET[21:14];
      mshr_limit_reg <= LIMITS_RESET[13:8];
      late_wait_reg <= LIMITS_RESET[7:4];
      park_age_reg <= LIMITS_RESET[3:0];
    end else if (write) begin
      if (word == ADDR_RETIRE_HOLD) begin
        retire_hold_reg <= retire_hold_next;
      end
      if (word == ADDR_MSHR_LIMIT) begin
        mshr_limit_reg <= mshr_limit_next;
      end
      if (word == ADDR_LATE_WAIT) begin
        late_wait_reg <= late_wait_next;
      end
      if (word == ADDR_PARK_AGE) begin
        park_age_reg <= park_age_next;
      end
    end
  end

  assign limits_write = write && (word >= ADDR_RETIRE_HOLD) && (word <= ADDR_PARK_AGE);

  // Limits transfer to clk. It restarts as soon as the last one is over,
  // which also brings the core's copy back after a reset of either side.
  cdc_handshake #(
    .WIDTH(22),
    .RESET_VALUE(LIMITS_RESET)
  ) limits_crossing (
    .src_clk(pclk),
    .src_rst_n(presetn_sync),
    .src_start(1'b1),
    .src_data({retire_hold_reg, mshr_limit_reg, late_wait_reg, park_age_reg}),
    .src_busy(limits_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n_sync),
    .dst_data({retire_hold, mshr_limit, late_wait, park_age}),
    .dst_load()
  );

  // STATUS[0] stays set until every value written so far has reached the core.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      limits_changed <= 1'b1;
      limits_sending_change <= 1'b0;
    end else if (!limits_busy) begin
      limits_changed <= limits_write;
      limits_sending_change <= limits_changed;
    end else if (limits_write) begin
      limits_changed <= 1'b1;
    end
  end

  assign limits_pending = limits_changed || (limits_sending_change && limits_busy);

  // snapshot request
  assign snapshot_launch = snapshot_pending && !snapshot_busy;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      snapshot_pending <= 1'b0;
      snapshot_taken <= 1'b0;
    end else begin
      if (write && word == ADDR_SNAPSHOT && pwdata[0]) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_launch) begin
        snapshot_pending <= 1'b0;
      end
      if (snapshot_launch) begin
        snapshot_taken <= 1'b1;
      end
    end
  end

  cdc_handshake #(
    .WIDTH(1)
  ) snapshot_crossing (
    .src_clk(pclk),
    .src_rst_n(presetn_sync),
    .src_start(snapshot_pending),
    .src_data(1'b0),
    .src_busy(snapshot_busy),
    .dst_clk(clk),
    .dst_rst_n(rst_n_sync),
    .dst_data(),
    .dst_load(snapshot_load)
  );

  event_counters counters (
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .event_pulse(event_pulse),
    .snapshot(snapshot_load),
    .snapshot_count(snapshot_count)
  );

  // Snapshot registers change only while a copy is under way, so reads are
  // qualified by the synchronized handshake state and return 0 meanwhile.
  assign snapshot_readable = snapshot_taken && !snapshot_busy;

  // read data
  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (word)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_RETIRE_HOLD: read_value = {24'd0, retire_hold_reg};
        ADDR_MSHR_LIMIT: read_value = {26'd0, mshr_limit_reg};
        ADDR_LATE_WAIT: read_value = {28'd0, late_wait_reg};
        ADDR_PARK_AGE: read_value = {28'd0, park_age_reg};
        ADDR_STATUS: read_value = {30'd0, snapshot_pending || snapshot_busy, limits_pending};
        default: read_value = 32'd0;
      endcase
      for (int k = 0; k < 10; k++) begin
        if (snapshot_readable && word == ADDR_COUNTER + 10'(k)) begin
          read_value = snapshot_count[k];
        end
      end
    end
  end

  // Read data and the error are registered in every cycle of a transfer but its
  // last, so they are ready when pready rises, also for a transfer begun while
  // presetn was asserted. The error is cleared after the last cycle, so it is
  // high only in the access phase of an unmapped transfer.
  always_ff @(posedge pclk) begin
    if (psel && !(penable && pready)) begin
      prdata <= read_value;
      pslverr <= !mapped;
    end else begin
      if (!presetn_sync) begin
        prdata <= 32'd0;
      end
      pslverr <= 1'b0;
    end
  end

endmodule

// Load pipeline. A load is taken into the port register (with a one-entry skid behind it),
// compares its line with the MSHR file from there (L1), and waits in the L2 holding register until
// it can act: allocate or join an MSHR, request an idle sector, and park, or take the writeback
// port for a replay when the sector is already merged. L2 reads the sector state every cycle it waits, so a load whose
// fill merges while it waits is replayed rather than parked.
//
// Parked record, one 64-bit word per SRAM k (lanes 8k to 8k+7): [7:0] lane valid, [47:8] the
// eight 5-bit lane offsets, [55:48] tag byte k, [57:56] size, [58] signed, [63:59] zero. Size and
// sign are kept in every word so that each lane group decodes its own lanes.
module load_path #(
  parameter int NUM_MSHR = 32,
  localparam int INDEX_WIDTH = $clog2(NUM_MSHR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,

  // LSU load port
  input  logic                   lsu_ld_valid,
  output logic                   lsu_ld_ready,
  input  logic [40:0]            lsu_ld_line,
  input  logic [1:0]             lsu_ld_sector,
  input  logic [31:0]            lsu_ld_lane_valid,
  input  logic [159:0]           lsu_ld_offset,
  input  logic [1:0]             lsu_ld_size,
  input  logic                   lsu_ld_signed,
  input  logic [31:0]            lsu_ld_tag,

  // L1 lookup
  output logic [40:0]            lookup_line,
  input  logic                   lookup_hit,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic [NUM_MSHR-1:0]    lookup_select,

  // L2 and the MSHR file
  output logic                   wait_valid,
  output logic                   wait_hit,
  output logic [40:0]            wait_line,
  output logic [INDEX_WIDTH-1:0] wait_index,
  output logic [NUM_MSHR-1:0]    wait_select,
  output logic [1:0]             wait_sector,
  input  logic                   sector_idle,
  input  logic                   sector_merged,
  input  logic                   alloc,
  input  logic                   join_alloc,
  input  logic [INDEX_WIDTH-1:0] alloc_index,
  input  logic [NUM_MSHR-1:0]    alloc_select,
  output logic                   request_valid,
  output logic [INDEX_WIDTH-1:0] request_index,

  // park port
  output logic                   park_valid,
  output logic [255:0]           park_record,
  input  logic                   park_done,

  // replay of a load whose sector is already merged
  output logic                   replay_valid,
  output logic [31:0]            replay_tag,
  input  logic                   replay_slot_free,

  output logic [2:0]             inflight_valid,
  output logic [3*41-1:0]        inflight_line,

  output logic                   idle,
  output logic                   accept_event
);

  typedef struct packed {
    logic [40:0]  line;
    logic [1:0]   sector;
    logic [31:0]  lane_valid;
    logic [159:0] offset;
    logic [1:0]   size;
    logic         sign;
    logic [31:0]  tag;
  } load_t;

  load_t port_in;
  load_t head;
  load_t skid;
  load_t l2;

  logic ready_q;
  logic head_valid;
  logic skid_valid;
  logic l2_valid;
  logic l2_hit;
  logic [INDEX_WIDTH-1:0] l2_index;
  logic [NUM_MSHR-1:0]    l2_select;

  logic accept;
  logic head_open;
  logic l2_open;
  logic l2_done;
  logic skid_valid_next;

  assign port_in = {lsu_ld_line, lsu_ld_sector, lsu_ld_lane_valid, lsu_ld_offset, lsu_ld_size, lsu_ld_signed, lsu_ld_tag};
  assign lsu_ld_ready = ready_q & rst_n;
  assign accept = lsu_ld_valid & lsu_ld_ready;
  assign accept_event = accept;

  // stage movement
  assign l2_open = ~l2_valid | l2_done;
  assign head_open = ~head_valid | l2_open;
  assign skid_valid_next = (skid_valid & ~head_open) | (accept & ~head_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next & ~hold;
      head_valid <= (head_valid & ~head_open) | (head_open & (skid_valid | accept));
      skid_valid <= skid_valid_next;
      l2_valid <= (l2_valid & ~l2_done) | (head_valid & l2_open);
    end
  end

  // port register, skid and L2
  always_ff @(posedge clk) begin
    if (head_open) begin
      head <= skid_valid ? skid : port_in;
    end
    if (!skid_valid) begin
      skid <= port_in;
    end
    if (l2_open) begin
      l2 <= head;
    end
  end

  // L1 lookup from the port register, registered into L2, and an allocation made or joined by L2
  assign lookup_line = head.line;

  always_ff @(posedge clk) begin
    if (l2_open) begin
      l2_hit <= lookup_hit;
      l2_index <= lookup_index;
      l2_select <= lookup_select;
    end else if (alloc || join_alloc) begin
      l2_hit <= 1'b1;
      l2_index <= alloc_index;
      l2_select <= alloc_select;
    end
  end

  assign wait_valid = l2_valid;
  assign wait_hit = l2_hit;
  assign wait_line = l2.line;
  assign wait_index = l2_index;
  assign wait_select = l2_select;
  assign wait_sector = l2.sector;

  // L2 action
  // An allocating load parks from the next cycle on, once its entry exists.
  assign request_valid = l2_valid & (alloc | (l2_hit & sector_idle));
  assign request_index = alloc ? alloc_index : l2_index;
  assign park_valid = l2_valid & l2_hit & ~sector_merged;
  assign replay_valid = l2_valid & l2_hit & sector_merged & replay_slot_free;
  assign replay_tag = l2.tag;
  assign l2_done = park_done | replay_valid;

  // parked record
  for (genvar k = 0; k < 4; k++) begin : g_record
    assign park_record[64*k +: 64] = {5'd0, l2.sign, l2.size, l2.tag[8*k +: 8], l2.offset[40*k +: 40], l2.lane_valid[8*k +: 8]};
  end

  assign inflight_valid = {l2_valid, skid_valid, head_valid};
  assign inflight_line = {l2.line, skid.line, head.line};

  assign idle = ~head_valid & ~skid_valid & ~l2_valid;

endmodule

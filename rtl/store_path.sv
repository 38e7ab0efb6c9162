// Store pipeline. A store is taken into the port register (a one-entry skid behind it catches the
// store that arrives while the port register waits), compares its line with the MSHR file from
// there (S1), and in S2 allocates or joins an MSHR, requests an idle sector and writes the staging
// SRAMs under its byte mask. A store whose sector is already closed, or merged recently enough
// for its L1 write to land inside the line's hold, leaves S2 for the late-store queue of the L1
// write arbiter instead. The MSHR file shows an older merged sector as idle, or as blocked while
// a late store of its line waits, and a blocked store stays in S2. The sector state is
// read in S2, so a store staged in the F1 cycle of its sector's fill is the only one the fill must
// forward.
module store_path #(
  parameter int NUM_MSHR = 32,
  localparam int INDEX_WIDTH = $clog2(NUM_MSHR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hold,

  // LSU store port
  input  logic                   lsu_st_valid,
  output logic                   lsu_st_ready,
  input  logic [40:0]            lsu_st_line,
  input  logic [1:0]             lsu_st_sector,
  input  logic [255:0]           lsu_st_data,
  input  logic [31:0]            lsu_st_mask,

  // S1 lookup
  output logic [40:0]            lookup_line,
  input  logic                   lookup_hit,
  input  logic [INDEX_WIDTH-1:0] lookup_index,
  input  logic [NUM_MSHR-1:0]    lookup_select,

  // S2 and the MSHR file
  output logic                   wait_valid,
  output logic                   wait_hit,
  output logic [40:0]            wait_line,
  output logic [NUM_MSHR-1:0]    wait_select,
  output logic [1:0]             wait_sector,
  input  logic                   sector_idle,
  input  logic                   sector_requested,
  input  logic                   sector_staged,
  input  logic                   sector_blocked,
  input  logic                   alloc,
  input  logic                   join_alloc,
  input  logic [INDEX_WIDTH-1:0] alloc_index,
  input  logic [NUM_MSHR-1:0]    alloc_select,
  output logic                   request_valid,
  output logic [INDEX_WIDTH-1:0] request_index,

  // staging write, also forwarded to the fill pipeline
  output logic                   stage_valid,
  output logic [6:0]             stage_row,
  output logic [255:0]           stage_data,
  output logic [31:0]            stage_mask,
  output logic [255:0]           stage_data_mask,
  output logic                   hit_valid,
  output logic [6:0]             hit_row,
  output logic [63:0]            stage_flag_data,
  output logic [63:0]            stage_flag_mask,

  // late store
  output logic                   late_valid,
  input  logic                   late_ready,

  // accepted stores still ahead of staging, for the retire check
  output logic [2:0]             inflight_valid,
  output logic [3*41-1:0]        inflight_line,

  output logic                   idle_next,
  output logic                   accept_event
);

  typedef struct packed {
    logic [40:0]  line;
    logic [1:0]   sector;
    logic [255:0] data;
    logic [31:0]  mask;
  } store_t;

  store_t port_in;
  store_t head;
  store_t skid;
  store_t s2;

  logic ready_q;
  logic head_valid;
  logic skid_valid;
  logic s2_valid;
  logic s2_hit;
  logic [INDEX_WIDTH-1:0] s2_index;
  logic [NUM_MSHR-1:0]    s2_select;

  logic accept;
  logic head_open;
  logic s2_open;
  logic s2_done;
  logic head_valid_next;
  logic skid_valid_next;
  logic s2_valid_next;

  assign port_in = {lsu_st_line, lsu_st_sector, lsu_st_data, lsu_st_mask};
  assign lsu_st_ready = ready_q & rst_n;
  assign accept = lsu_st_valid & lsu_st_ready;
  assign accept_event = accept;

  // stage movement
  assign s2_open = ~s2_valid | s2_done;
  assign head_open = ~head_valid | s2_open;

  assign head_valid_next = (head_valid & ~head_open) | (head_open & (skid_valid | accept));
  assign skid_valid_next = (skid_valid & ~head_open) | (accept & ~head_open);
  assign s2_valid_next = (s2_valid & ~s2_done) | (head_valid & s2_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next & ~hold;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      s2_valid <= s2_valid_next;
    end
  end

  // port register, skid and S2
  always_ff @(posedge clk) begin
    if (head_open) begin
      head <= skid_valid ? skid : port_in;
    end
    if (!skid_valid) begin
      skid <= port_in;
    end
    if (s2_open) begin
      s2 <= head;
    end
  end

  // S1 lookup from the port register, registered into S2, and a joined allocation
  assign lookup_line = head.line;

  always_ff @(posedge clk) begin
    if (s2_open) begin
      s2_hit <= lookup_hit;
      s2_index <= lookup_index;
      s2_select <= lookup_select;
    end else if (join_alloc) begin
      s2_hit <= 1'b1;
      s2_index <= alloc_index;
      s2_select <= alloc_select;
    end
  end

  assign wait_valid = s2_valid;
  assign wait_hit = s2_hit;
  assign wait_line = s2.line;
  assign wait_select = s2_select;
  assign wait_sector = s2.sector;

  // S2 action
  logic first_store;

  assign stage_valid = s2_valid & (alloc | (s2_hit & (sector_idle | sector_requested)));
  assign request_valid = s2_valid & (alloc | (s2_hit & sector_idle));
  assign late_valid = s2_valid & s2_hit & ~sector_idle & ~sector_requested & ~sector_blocked;
  assign s2_done = stage_valid | (late_valid & late_ready);
  assign request_index = alloc ? alloc_index : s2_index;
  assign first_store = alloc | sector_idle | ~sector_staged;

  // staging write: data under the byte mask, then valid and dirty flags
  assign stage_row = {request_index, s2.sector};

  // A fill can only be merging the row of a store that hit, and such a store stages in the same
  // cycle, so the fill compares with this row straight from the S2 flops.
  assign hit_valid = s2_valid & s2_hit;
  assign hit_row = {s2_index, s2.sector};
  assign stage_data = s2.data;
  assign stage_mask = s2.mask;

  for (genvar k = 0; k < 32; k++) begin : g_byte_mask
    assign stage_data_mask[8*k +: 8] = {8{s2.mask[k]}};
  end

  assign stage_flag_data = {s2.mask, s2.mask};
  assign stage_flag_mask = first_store ? '1 : {s2.mask, s2.mask};

  assign inflight_valid = {s2_valid, skid_valid, head_valid};
  assign inflight_line = {s2.line, skid.line, head.line};

  assign idle_next = ~head_valid_next & ~skid_valid_next & ~s2_valid_next;

endmodule

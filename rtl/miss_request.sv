// Miss requests to L2. One pending bit per (MSHR, sector) is set when the sector leaves idle. A
// round-robin picker moves one bit per cycle into a pick register, which reads the MSHR's line
// and feeds the l2_req register. A skid register beside it takes the request when L2 stalls, so
// l2_req_ready steers only the output register and the picker never waits on the port.
module miss_request #(
  parameter int NUM_MSHR = 32,
  localparam int INDEX_WIDTH = $clog2(NUM_MSHR)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // sectors leaving idle, from S2 and L2
  input  logic                   store_request,
  input  logic [INDEX_WIDTH-1:0] store_index,
  input  logic [1:0]             store_sector,
  input  logic                   load_request,
  input  logic [INDEX_WIDTH-1:0] load_index,
  input  logic [1:0]             load_sector,

  output logic [INDEX_WIDTH-1:0] read_index,
  input  logic [40:0]            read_line,

  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [40:0]            l2_req_line,
  output logic [1:0]             l2_req_sector,
  output logic [INDEX_WIDTH-1:0] l2_req_id,

  output logic                   send_event
);

  localparam int ROWS = 4 * NUM_MSHR;
  localparam int ROW_WIDTH = $clog2(ROWS);

  logic [ROWS-1:0]      pending;
  logic                 pick_found;
  logic [ROWS-1:0]      pick_grant;
  logic [ROW_WIDTH-1:0] pick_index;
  logic                 pick;
  logic                 held_valid;
  logic [ROW_WIDTH-1:0] held_row;
  logic                 request_q;
  logic                 send;
  logic                 request_open;
  logic                 held_open;
  logic                 skid_valid;
  logic [ROW_WIDTH-1:0] skid_row;
  logic [40:0]          skid_line;

  // rows leaving idle this cycle
  logic [ROWS-1:0] pending_set;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      pending_set[r] = (store_request & ({store_index, store_sector} == ROW_WIDTH'(r))) | (load_request & ({load_index, load_sector} == ROW_WIDTH'(r)));
    end
  end

  assign l2_req_valid = request_q & rst_n;
  assign send = l2_req_valid & l2_req_ready;
  assign send_event = send;
  assign request_open = ~request_q | send;
  assign held_open = ~held_valid | ~skid_valid;

  round_robin_arbiter #(.WIDTH(ROWS)) picker (
    .clk(clk),
    .rst_n(rst_n),
    .request(pending),
    .advance(held_open),
    .found(pick_found),
    .grant(pick_grant),
    .grant_index(pick_index)
  );

  assign pick = pick_found & held_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
      request_q <= 1'b0;
    end else begin
      pending <= (pending & ~(pick_grant & {ROWS{pick}})) | pending_set;
      held_valid <= (held_valid & skid_valid) | pick;
      skid_valid <= (skid_valid | held_valid) & ~request_open;
      request_q <= (request_q & ~send) | ((skid_valid | held_valid) & request_open);
    end
  end

  // the skid register holds the older request, so it goes out first
  always_ff @(posedge clk) begin
    if (held_open) begin
      held_row <= pick_index;
    end
    if (!skid_valid) begin
      skid_row <= held_row;
      skid_line <= read_line;
    end
    if (request_open) begin
      l2_req_line <= skid_valid ? skid_line : read_line;
      l2_req_sector <= skid_valid ? skid_row[1:0] : held_row[1:0];
      l2_req_id <= skid_valid ? skid_row[ROW_WIDTH-1:2] : held_row[ROW_WIDTH-1:2];
    end
  end

  assign read_index = held_row[ROW_WIDTH-1:2];

endmodule

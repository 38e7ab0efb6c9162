// Round-robin arbiter. A mask flop marks the positions after the last grant, and requests there
// are served before the lowest request from the bottom. The index comes from one binary tree over
// both views, the masked view in its low half, which builds the index one bit per level instead
// of encoding the one-hot grant. The grant and the next mask come from prefix ORs of the views.
module round_robin_arbiter #(
  parameter int WIDTH = 128,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [WIDTH-1:0]       request,
  input  logic                   advance,
  output logic                   found,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  localparam int LEAVES = 1 << INDEX_WIDTH;

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic             masked_found;

  // Lowest set position of the leaves. Each node takes its low half's index when that half has a
  // request, else its high half's with the new top bit set. An empty subtree yields index zero,
  // so grant_index is zero when nothing is found. The root's top bit only tells the two views
  // apart and is dropped.
  function automatic logic [INDEX_WIDTH-1:0] lowest(input logic [2*LEAVES-1:0] leaves);
    logic [2*LEAVES-1:0]  any;
    logic [INDEX_WIDTH:0] index [2*LEAVES];
    any = leaves;
    for (int n = 0; n < 2 * LEAVES; n++) begin
      index[n] = '0;
    end
    for (int level = 0; level <= INDEX_WIDTH; level++) begin
      for (int n = 0; n < (LEAVES >> level); n++) begin
        index[n] = any[2*n] ? index[2*n] : (index[2*n+1] | ((INDEX_WIDTH+1)'(any[2*n+1]) << level));
        any[n] = any[2*n] | any[2*n+1];
      end
    end
    return index[0][INDEX_WIDTH-1:0];
  endfunction

  assign masked = request & after_last;
  assign masked_found = |masked;
  assign found = |request;

  // index tree
  assign grant_index = lowest({LEAVES'(request), LEAVES'(masked)});

  // prefix OR of the requests below each position, for both views
  always_comb begin
    masked_below = masked << 1;
    plain_below = request << 1;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      masked_below = masked_below | (masked_below << (1 << level));
      plain_below = plain_below | (plain_below << (1 << level));
    end
  end

  assign grant = masked_found ? (masked & ~masked_below) : (request & ~plain_below);

  // the positions above the grant are exactly the prefix of the chosen view
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && found) begin
      after_last <= masked_found ? masked_below : plain_below;
    end
  end

endmodule

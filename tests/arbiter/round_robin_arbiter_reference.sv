// Round-robin arbiter that encodes its one-hot grant into the index, the reference of the
// equivalence proof
module round_robin_arbiter_reference #(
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

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] plain_below;
  logic             masked_found;

  assign masked = request & after_last;

  // prefix OR of the requests below each position, for both views
  always_comb begin
    masked_below = masked << 1;
    plain_below = request << 1;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      masked_below = masked_below | (masked_below << (1 << level));
      plain_below = plain_below | (plain_below << (1 << level));
    end
  end

  assign masked_found = |masked;
  assign found = |request;
  assign grant = masked_found ? (masked & ~masked_below) : (request & ~plain_below);

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      grant_index = grant_index | (INDEX_WIDTH'(i) & {INDEX_WIDTH{grant[i]}});
    end
  end

  // the positions above the grant are exactly the prefix of the chosen view
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && found) begin
      after_last <= masked_found ? masked_below : plain_below;
    end
  end

endmodule

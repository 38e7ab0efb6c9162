// Both arbiters on the same inputs, with their outputs compared every cycle
module arbiter_equivalence #(
  parameter int WIDTH = 128,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] request,
  input logic             advance
);

  logic                   found;
  logic [WIDTH-1:0]       grant;
  logic [INDEX_WIDTH-1:0] grant_index;
  logic                   reference_found;
  logic [WIDTH-1:0]       reference_grant;
  logic [INDEX_WIDTH-1:0] reference_grant_index;

  round_robin_arbiter #(.WIDTH(WIDTH)) design_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(advance),
    .found(found),
    .grant(grant),
    .grant_index(grant_index)
  );

  round_robin_arbiter_reference #(.WIDTH(WIDTH)) reference_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(advance),
    .found(reference_found),
    .grant(reference_grant),
    .grant_index(reference_grant_index)
  );

  // Reset is held in the first cycle and free after it. The masks power up unknown, so the
  // outputs are compared from the cycle after that first reset edge.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (found == reference_found);
      assert (grant == reference_grant);
      assert (grant_index == reference_grant_index);
    end
  end

endmodule

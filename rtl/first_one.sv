// Lowest set bit as a one-hot vector and an index
module first_one #(
  parameter int WIDTH = 32,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [WIDTH-1:0]       onehot,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0] below;

  // log-depth prefix OR of the bits below each position
  always_comb begin
    below = bits << 1;
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      below = below | (below << (1 << level));
    end
  end

  assign found = |bits;
  assign onehot = bits & ~below;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | (INDEX_WIDTH'(i) & {INDEX_WIDTH{onehot[i]}});
    end
  end

endmodule

// Reset synchronizer with asynchronous assertion and a two-edge release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first;
  logic released;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first <= 1'b0;
      released <= 1'b0;
    end else begin
      first <= 1'b1;
      released <= first;
    end
  end

  // In scan the reset comes straight from the port, so the tester controls it.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule

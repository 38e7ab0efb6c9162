// Texture bus pass-through in two clk stages (bit 575 is the valid bit)
module tex_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [575:0] tex_in,
  output logic [575:0] tex_out
);

  logic [575:0] stage1;
  logic [574:0] stage2_data;
  logic         stage2_valid;
  logic         stage2_clk;

  // stage 1, east edge
  always_ff @(posedge clk) begin
    stage1 <= tex_in;
  end

  // The payload of stage 2 is clocked only for a valid beat. The gate's enable
  // comes from stage 1, never from the port, to leave it a full cycle of setup.
  clock_gate stage2_gate (
    .clk(clk),
    .enable(stage1[575]),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1[574:0];
  end

  always_ff @(posedge clk) begin
    stage2_valid <= stage1[575];
  end

  assign tex_out = {stage2_valid, stage2_data};

endmodule

// Simulation model of the 128x64 register file macro (1R1W, bit mask), never synthesized
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [128];

  // A read of the row written on the same edge returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule

// Staging SRAM wrapper: register file macro with the BIST collar
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_sel,
  input  logic        bist_rd_en,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  output logic [63:0] bist_rdata
);

  logic        test_rd_en;
  logic        test_wr_en;
  logic [6:0]  test_addr;
  logic [63:0] test_wdata;
  logic [63:0] test_wmask;

  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic [63:0] macro_rdata;

  // BIST pipeline register, placed beside the macro
  always_ff @(posedge clk) begin
    test_rd_en <= bist_rd_en;
    test_wr_en <= bist_wr_en;
    test_addr <= bist_addr;
    test_wdata <= bist_wdata;
    test_wmask <= bist_wmask;
  end

  // collar
  assign macro_ren = bist_sel ? test_rd_en : rd_en;
  assign macro_raddr = bist_sel ? test_addr : rd_addr;
  assign macro_wen = bist_sel ? test_wr_en : wr_en;
  assign macro_waddr = bist_sel ? test_addr : wr_addr;
  assign macro_wdata = bist_sel ? test_wdata : wr_data;
  assign macro_wmask = bist_sel ? test_wmask : wr_mask;

  fakeregfile_128x64 macro (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .rdata_out(macro_rdata),
    .waddr_in(macro_waddr),
    .wen_in(macro_wen),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask)
  );

  assign rd_data = macro_rdata;
  assign bist_rdata = macro_rdata;

endmodule

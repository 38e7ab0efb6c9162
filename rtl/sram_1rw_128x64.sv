// Parked-load SRAM wrapper: single-port macro with the BIST collar
module sram_1rw_128x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        test_en;
  logic        test_we;
  logic [6:0]  test_addr;
  logic [63:0] test_wdata;

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wd;
  logic [63:0] macro_rd;

  // BIST pipeline register, placed beside the macro
  always_ff @(posedge clk) begin
    test_en <= bist_en;
    test_we <= bist_we;
    test_addr <= bist_addr;
    test_wdata <= bist_wdata;
  end

  // collar
  assign macro_ce = bist_sel ? test_en : en;
  assign macro_we = bist_sel ? test_we : we;
  assign macro_addr = bist_sel ? test_addr : addr;
  assign macro_wd = bist_sel ? test_wdata : wdata;

  fakeram7_128x64 macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wd),
    .rd_out(macro_rd)
  );

  assign rdata = macro_rd;
  assign bist_rdata = macro_rd;

endmodule

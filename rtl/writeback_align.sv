// Load writeback. Each lane takes its bytes from the merged sector with a five-stage byte rotator
// (by 16, 8, 4, 2 and 1 bytes, keeping only the bytes later stages still need), extends them by
// size and sign, and is registered for lsu_wb_*. Lanes 8k to 8k+7 are decoded from parked-load
// SRAM k. Immediate replays from the load pipeline use the register when no wakeup read does.
module writeback_align (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // wakeup read
  input  logic          align_valid,
  input  logic          align_replay,
  input  logic [1:0]    align_buffer_index,
  input  logic [1023:0] buffer_data,
  input  logic [255:0]  record,

  // replay from the load pipeline
  input  logic          replay_valid,
  input  logic [31:0]   replay_tag,

  output logic          lsu_wb_valid,
  output logic          lsu_wb_replay,
  output logic [31:0]   lsu_wb_lane_valid,
  output logic [1023:0] lsu_wb_data,
  output logic [31:0]   lsu_wb_tag
);

  logic         answer;
  logic [255:0] sector;
  logic [31:0]  record_lane_valid;
  logic [31:0]  record_tag;
  logic [1023:0] lane_word;

  assign answer = align_valid & ~align_replay;
  assign sector = buffer_data[256*align_buffer_index +: 256];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      record_lane_valid[8*k +: 8] = record[64*k +: 8];
      record_tag[8*k +: 8] = record[64*k+48 +: 8];
    end
  end

  // per-lane byte select and extension
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    localparam int GROUP = lane / 8;
    localparam int SLOT = lane % 8;

    logic [4:0]  offset;
    logic [1:0]  size;
    logic        sign;
    logic [7:0]  by16 [19];
    logic [7:0]  by8 [11];
    logic [7:0]  by4 [7];
    logic [7:0]  by2 [5];
    logic [7:0]  by1 [4];
    logic [31:0] word;

    assign offset = record[64*GROUP + 8 + 5*SLOT +: 5];
    assign size = record[64*GROUP + 56 +: 2];
    assign sign = record[64*GROUP + 58];

    // bytes offset to offset+3, wrapping within the sector
    always_comb begin
      for (int j = 0; j < 19; j++) begin
        by16[j] = offset[4] ? sector[8*((j+16)%32) +: 8] : sector[8*j +: 8];
      end
      for (int j = 0; j < 11; j++) begin
        by8[j] = offset[3] ? by16[j+8] : by16[j];
      end
      for (int j = 0; j < 7; j++) begin
        by4[j] = offset[2] ? by8[j+4] : by8[j];
      end
      for (int j = 0; j < 5; j++) begin
        by2[j] = offset[1] ? by4[j+2] : by4[j];
      end
      for (int j = 0; j < 4; j++) begin
        by1[j] = offset[0] ? by2[j+1] : by2[j];
      end
    end

    // size 3 is taken as 4 bytes
    always_comb begin
      case (size)
        2'd0: word = {{24{sign & by1[0][7]}}, by1[0]};
        2'd1: word = {{16{sign & by1[1][7]}}, by1[1], by1[0]};
        default: word = {by1[3], by1[2], by1[1], by1[0]};
      endcase
    end

    assign lane_word[32*lane +: 32] = word & {32{answer & record_lane_valid[lane]}};
  end

  // output register
  logic valid_q;
  logic data_live;

  assign lsu_wb_valid = valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      lsu_wb_replay <= 1'b0;
      lsu_wb_lane_valid <= '0;
      data_live <= 1'b1;
    end else begin
      valid_q <= align_valid | replay_valid;
      lsu_wb_replay <= align_valid ? align_replay : replay_valid;
      lsu_wb_lane_valid <= record_lane_valid & {32{answer}};
      data_live <= answer;
    end
  end

  always_ff @(posedge clk) begin
    lsu_wb_tag <= align_valid ? record_tag : replay_tag;
  end

  // The data register loads an answer and clears itself in the next cycle, so lanes read zero
  // outside answers. data_live is set in reset so that the register also starts at zero.
  for (genvar k = 0; k < 4; k++) begin : g_group
    logic         group_clock;
    logic [255:0] group_data;

    clock_gate group_gate (
      .clk(clk),
      .enable(align_valid | data_live),
      .scan_en(scan_en),
      .gated_clk(group_clock)
    );

    always_ff @(posedge group_clock) begin
      group_data <= lane_word[256*k +: 256];
    end

    assign lsu_wb_data[256*k +: 256] = group_data;
  end

endmodule

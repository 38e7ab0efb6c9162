// Fill pipeline. A fill is registered at the port (F0), checks its sector and reads the staging
// SRAMs (F1), merges the staged bytes over the fill under the valid mask (F2), and from the merged
// register (F3) updates the sector, wakes its parked loads and goes to the L1 write arbiter. A
// store staged in the F1 cycle of the same row is read too late from the SRAMs, so we lay its
// bytes over the fill data at once and let them win over the staged bytes in F2.
// The merged sector is also copied into a free entry of the four-entry merged-sector buffer when
// its MSHR has parked loads. Fills never wait for that buffer.
module fill_merge #(
  parameter int NUM_MSHR = 32,
  localparam int INDEX_WIDTH = $clog2(NUM_MSHR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   fill_block,
  input  logic                   slot_request,

  // L2 fill port
  input  logic                   l2_fill_valid,
  output logic                   l2_fill_ready,
  input  logic [INDEX_WIDTH-1:0] l2_fill_id,
  input  logic [1:0]             l2_fill_sector,
  input  logic [255:0]           l2_fill_data,

  // sector check and close
  output logic [INDEX_WIDTH-1:0] check_id,
  output logic [1:0]             check_sector,
  input  logic                   check_requested,
  input  logic                   check_staged,
  input  logic [40:0]            check_line,
  output logic                   check_valid,

  // staging SRAM read
  output logic                   staging_read_enable,
  output logic [6:0]             staging_read_address,
  input  logic [255:0]           staging_read_data,
  input  logic [63:0]            mask_read_data,

  // store in S2 and its data
  input  logic                   store_hit_valid,
  input  logic [6:0]             store_hit_row,
  input  logic [255:0]           stage_data,
  input  logic [31:0]            stage_mask,

  input  logic [NUM_MSHR-1:0]    parked_busy,
  input  logic [3:0]             buffer_busy,

  // merged sector
  output logic                   update_valid,
  output logic [INDEX_WIDTH-1:0] update_id,
  output logic [1:0]             update_sector,
  output logic                   update_buffer_valid,
  output logic [1:0]             update_buffer_index,
  output logic [40:0]            update_line,
  output logic [255:0]           update_data,
  output logic [31:0]            update_dirty,
  output logic [1023:0]          buffer_data,

  output logic                   idle,
  output logic                   accept_event,
  output logic                   stray_event
);

  // F0 port register
  logic                   fill_ready_q;
  logic                   port_valid;
  logic [INDEX_WIDTH-1:0] port_id;
  logic [1:0]             port_sector;
  logic [255:0]           port_data;
  logic                   accept;

  assign l2_fill_ready = fill_ready_q & rst_n;
  assign accept = l2_fill_valid & l2_fill_ready;
  assign accept_event = accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      fill_ready_q <= ~fill_block & ~slot_request;
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_id <= l2_fill_id;
    port_sector <= l2_fill_sector;
    port_data <= l2_fill_data;
  end

  // F1 check, close and staging read
  logic good;
  logic forward;

  assign check_id = port_id;
  assign check_sector = port_sector;
  assign good = port_valid & check_requested;
  assign check_valid = port_valid;
  assign stray_event = port_valid & ~check_requested;
  assign staging_read_enable = port_valid;
  assign staging_read_address = {port_id, port_sector};
  assign forward = store_hit_valid & (store_hit_row == {port_id, port_sector});

  logic                   read_valid;
  logic [INDEX_WIDTH-1:0] read_id;
  logic [1:0]             read_sector;
  logic [40:0]            read_line;
  logic                   read_staged;
  logic [255:0]           read_fill_data;
  logic [31:0]            forward_mask;
  logic                   read_clock;
  logic [255:0]           forwarded_data;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      forwarded_data[8*k +: 8] = (forward && stage_mask[k]) ? stage_data[8*k +: 8] : port_data[8*k +: 8];
    end
  end

  clock_gate read_gate (
    .clk(clk),
    .enable(port_valid),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= good;
    end
  end

  always_ff @(posedge read_clock) begin
    read_id <= port_id;
    read_sector <= port_sector;
    read_line <= check_line;
    read_staged <= check_staged;
    read_fill_data <= forwarded_data;
    forward_mask <= stage_mask & {32{forward}};
  end

  // F2 byte merge: staged bytes over the fill, except where a forwarded store already is
  logic [31:0]  take_staged;
  logic [31:0]  merge_dirty;
  logic [255:0] merge_data;

  assign take_staged = mask_read_data[31:0] & {32{read_staged}} & ~forward_mask;
  assign merge_dirty = (mask_read_data[63:32] & {32{read_staged}}) | forward_mask;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      merge_data[8*k +: 8] = take_staged[k] ? staging_read_data[8*k +: 8] : read_fill_data[8*k +: 8];
    end
  end

  // merged-sector buffer allocation
  logic       buffer_want;
  logic [3:0] buffer_free;
  logic       buffer_found;
  logic [3:0] buffer_onehot;
  logic [1:0] buffer_index;
  logic [3:0] buffer_written;
  logic [3:0] buffer_written_last;

  assign buffer_want = read_valid & parked_busy[read_id];

  // An entry written in F3 is seen in the park table's busy flags only two cycles later.
  assign buffer_free = ~buffer_busy & ~buffer_written & ~buffer_written_last;

  first_one #(.WIDTH(4)) buffer_select (
    .bits(buffer_free),
    .found(buffer_found),
    .onehot(buffer_onehot),
    .index(buffer_index)
  );

  // F3 merged register
  logic       merged_clock;
  logic [3:0] merged_buffer_onehot;

  clock_gate merged_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(merged_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_buffer_valid <= 1'b0;
      buffer_written_last <= '0;
    end else begin
      update_valid <= read_valid;
      update_buffer_valid <= buffer_want & buffer_found;
      buffer_written_last <= buffer_written;
    end
  end

  always_ff @(posedge merged_clock) begin
    update_id <= read_id;
    update_sector <= read_sector;
    update_line <= read_line;
    update_data <= merge_data;
    update_dirty <= merge_dirty;
    update_buffer_index <= buffer_index;
    merged_buffer_onehot <= buffer_onehot;
  end

  assign buffer_written = merged_buffer_onehot & {4{update_buffer_valid}};

  // merged-sector buffer
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic         buffer_clock;
    logic [255:0] entry_data;

    clock_gate entry_gate (
      .clk(clk),
      .enable(buffer_written[b]),
      .scan_en(scan_en),
      .gated_clk(buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      entry_data <= update_data;
    end

    assign buffer_data[256*b +: 256] = entry_data;
  end

  assign idle = ~port_valid & ~read_valid & ~update_valid;

endmodule

// Parked-load table. Each of the 128 entries is a load waiting for its sector. The MSHR index,
// sector and merged-buffer reference sit in flops here, and the rest of the load in the four
// parked-load SRAMs at the entry's index. A sector update sets the ready flop of every entry
// waiting on it, and a load parking in that same cycle is bypassed into its ready flop. In the
// next cycle a round-robin picker takes one ready entry, frees it and registers its index, which
// reads the SRAMs in the cycle after. Parking writes use the SRAM port whenever no read has it.
module park_table #(
  parameter int NUM_MSHR = 32,
  localparam int INDEX_WIDTH = $clog2(NUM_MSHR)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0]             park_age,

  // park request from the load pipeline
  input  logic                   park_valid,
  input  logic [INDEX_WIDTH-1:0] park_mshr,
  input  logic [1:0]             park_sector,
  input  logic [255:0]           park_record,
  output logic                   park_done,

  // sector update from the fill pipeline
  input  logic                   update_valid,
  input  logic [INDEX_WIDTH-1:0] update_mshr,
  input  logic [1:0]             update_sector,
  input  logic                   update_buffer_valid,
  input  logic [1:0]             update_buffer_index,

  // parked-load SRAMs, one port shared by all four
  output logic                   ram_enable,
  output logic                   ram_write,
  output logic [6:0]             ram_address,
  output logic [255:0]           ram_write_data,

  // wakeup read, valid in the cycle the SRAM data is out
  output logic                   align_valid,
  output logic                   align_replay,
  output logic [1:0]             align_buffer_index,

  output logic [NUM_MSHR-1:0]    parked_busy,
  output logic [3:0]             buffer_busy,
  output logic                   idle
);

  localparam int ENTRIES = 128;

  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0]                  entry_ready;
  logic [ENTRIES*INDEX_WIDTH-1:0]      entry_mshr;
  logic [2*ENTRIES-1:0]                entry_sector;
  logic [ENTRIES-1:0]                  entry_buffer_valid;
  logic [2*ENTRIES-1:0]                entry_buffer_index;

  logic                   free_found;
  logic [ENTRIES-1:0]     free_onehot;
  logic [6:0]             free_index;

  logic                   read_port_q;
  logic [6:0]             picked_index_q;
  logic                   pick_hold_q;
  logic [3:0]             park_wait_q;

  logic [ENTRIES-1:0]     wake;
  logic                   park_bypass;
  logic [ENTRIES-1:0]     parked;
  logic                   pick_found;
  logic [ENTRIES-1:0]     pick_grant;
  logic [6:0]             pick_index;
  logic                   pick;
  logic [ENTRIES-1:0]     picked;

  // free entry for the next park
  first_one #(.WIDTH(ENTRIES)) free_select (
    .bits(~entry_valid),
    .found(free_found),
    .onehot(free_onehot),
    .index(free_index)
  );

  // The park decision stalls the whole load pipeline, so it uses a registered room flag instead
  // of the 128-entry free search. The flag promises a free entry in this cycle: last cycle had two
  // free, or one free and no park, or a pick that frees one.
  logic room;
  logic free_two;

  assign free_two = |(~entry_valid & ~free_onehot);

  // A park writes the SRAMs, so it waits while the picked index reads them.
  assign park_done = park_valid & room & ~read_port_q;
  assign parked = free_onehot & {ENTRIES{park_done}};

  // wakeup compare
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wake[e] = update_valid & entry_valid[e] & ~entry_ready[e] & (entry_mshr[INDEX_WIDTH*e +: INDEX_WIDTH] == update_mshr) & (entry_sector[2*e +: 2] == update_sector);
    end
  end

  assign park_bypass = update_valid & (park_mshr == update_mshr) & (park_sector == update_sector);

  // pick one ready entry
  round_robin_arbiter #(.WIDTH(ENTRIES)) picker (
    .clk(clk),
    .rst_n(rst_n),
    .request(entry_ready),
    .advance(~pick_hold_q),
    .found(pick_found),
    .grant(pick_grant),
    .grant_index(pick_index)
  );

  assign pick = pick_found & ~pick_hold_q;
  assign picked = pick_grant & {ENTRIES{pick}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      read_port_q <= 1'b0;
      align_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      room <= free_two | (free_found & ~park_done) | pick;
      entry_valid <= (entry_valid & ~picked) | parked;
      entry_ready <= (entry_ready & ~picked) | wake | (parked & {ENTRIES{park_bypass}});
      read_port_q <= pick;
      align_valid <= read_port_q;
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (parked[e]) begin
        entry_mshr[INDEX_WIDTH*e +: INDEX_WIDTH] <= park_mshr;
        entry_sector[2*e +: 2] <= park_sector;
      end
      if (wake[e] || (parked[e] && park_bypass)) begin
        entry_buffer_valid[e] <= update_buffer_valid;
        entry_buffer_index[2*e +: 2] <= update_buffer_index;
      end
    end
  end

  // The entry was freed at the pick, but its fields stay until the read has used them,
  // because no park can write in the cycle the read holds the port.
  always_ff @(posedge clk) begin
    if (pick) begin
      picked_index_q <= pick_index;
    end
    align_replay <= ~entry_buffer_valid[picked_index_q];
    align_buffer_index <= entry_buffer_index[2*picked_index_q +: 2];
  end

  // SRAM port
  assign ram_enable = read_port_q | park_done;
  assign ram_write = ~read_port_q;
  assign ram_address = read_port_q ? picked_index_q : free_index;
  assign ram_write_data = park_record;

  // A park write that has lost the port to wakeups for park_age cycles in a row stops the
  // picker for one cycle, so it waits at most park_age + 1 cycles. In the stopped cycle the read
  // of the last pick still holds the port, and that loss must not stop the picker again.
  logic       park_blocked;
  logic [3:0] park_wait_next;

  assign park_blocked = park_valid & room & read_port_q;
  assign park_wait_next = !park_blocked ? 4'd0 : (park_wait_q == 4'hf) ? park_wait_q : park_wait_q + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_wait_q <= '0;
      pick_hold_q <= 1'b0;
    end else begin
      park_wait_q <= park_wait_next;
      pick_hold_q <= park_blocked & (park_wait_next >= park_age) & ~pick_hold_q;
    end
  end

  // parked loads per MSHR, for merged-buffer allocation
  logic [INDEX_WIDTH-1:0]    read_mshr;
  logic [INDEX_WIDTH-1:0]    read_mshr_q;
  logic                      read_done_q;
  logic [8*NUM_MSHR-1:0]     parked_count;

  always_comb begin
    read_mshr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_mshr = read_mshr | (entry_mshr[INDEX_WIDTH*e +: INDEX_WIDTH] & {INDEX_WIDTH{picked_index_q == 7'(e)}});
    end
  end

  // The 128-way select of the read entry's MSHR and the count update do not fit in one cycle,
  // so the count drops one cycle after the read. The MSHR then looks busy a cycle longer,
  // which can only give a fill a merged-buffer entry that no load uses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_port_q;
    end
    read_mshr_q <= read_mshr;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < NUM_MSHR; m++) begin
      if (!rst_n) begin
        parked_count[8*m +: 8] <= '0;
      end else begin
        parked_count[8*m +: 8] <= parked_count[8*m +: 8] + 8'(park_done && park_mshr == INDEX_WIDTH'(m)) - 8'(read_done_q && read_mshr_q == INDEX_WIDTH'(m));
      end
    end
  end

  always_comb begin
    for (int m = 0; m < NUM_MSHR; m++) begin
      parked_busy[m] = |parked_count[8*m +: 8];
    end
  end

  // merged-buffer entries still referenced by a woken load
  logic [3:0] buffer_referenced;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_referenced[b] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        buffer_referenced[b] = buffer_referenced[b] | (entry_ready[e] & entry_buffer_valid[e] & (entry_buffer_index[2*e +: 2] == 2'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      buffer_busy <= buffer_referenced;
    end
  end

  assign idle = ~|entry_valid & ~read_port_q & ~align_valid;

endmodule

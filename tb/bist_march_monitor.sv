// BIST march monitor, bound into every SRAM macro model

// The bench may not reach into the design, but the macro models stand in for
// the hard macros in RTL and netlists alike. A monitor bound to each model sees
// exactly what its macro sees, and the bench reads the outcome from this package.
package bist_march;

  localparam int WORDS = 128;
  localparam logic [63:0] ZEROS = 64'h0;
  localparam logic [63:0] ONES = ~64'h0;

  // 0101... and 1010... of the BIST table, most significant bit first
  localparam logic [63:0] EVEN_BITS = {32{2'b01}};
  localparam logic [63:0] ODD_BITS = {32{2'b10}};

  typedef struct {
    bit          write;
    int          address;
    logic [63:0] data;
    logic [63:0] mask;
  } operation_t;

  // M0 to M5 are March C- on every macro, M6 the mask element on the register files
  operation_t march [$];
  int         element_end [$];
  int         march_c_length = 0;

  // one entry per macro model
  string      macro_name [$];
  bit         macro_masked [$];
  int         expected_length [$];
  int         position [$];
  string      mismatch [$];

  // set by the bench while the engine holds the collars
  bit         recording = 0;

  function automatic operation_t read(logic [63:0] data);
    operation_t operation;
    operation.write = 1'b0;
    operation.address = 0;
    operation.data = data;
    operation.mask = ONES;
    return operation;
  endfunction

  function automatic operation_t write(logic [63:0] data, logic [63:0] mask = ONES);
    operation_t operation;
    operation.write = 1'b1;
    operation.address = 0;
    operation.data = data;
    operation.mask = mask;
    return operation;
  endfunction

  function automatic void add_element(bit down, operation_t operations [$]);
    for (int step = 0; step < WORDS; step++)
      foreach (operations[i]) begin
        operation_t next = operations[i];
        next.address = down ? WORDS - 1 - step : step;
        march.push_back(next);
      end
    element_end.push_back(march.size());
  endfunction

  function automatic void build_march();
    operation_t operations [$];

    operations = {write(ZEROS)};
    add_element(0, operations);
    operations = {read(ZEROS), write(ONES)};
    add_element(0, operations);
    operations = {read(ONES), write(ZEROS)};
    add_element(0, operations);
    operations = {read(ZEROS), write(ONES)};
    add_element(1, operations);
    operations = {read(ONES), write(ZEROS)};
    add_element(1, operations);
    operations = {read(ZEROS)};
    add_element(0, operations);
    march_c_length = march.size();

    operations = {write(ONES, EVEN_BITS), read(EVEN_BITS), write(ODD_BITS, ODD_BITS), read(ONES)};
    add_element(0, operations);
  endfunction

  function automatic int register(string name, bit masked);
    if (march.size() == 0)
      build_march();
    macro_name.push_back(name);
    macro_masked.push_back(masked);
    expected_length.push_back(masked ? march.size() : march_c_length);
    position.push_back(0);
    mismatch.push_back("");
    return macro_name.size() - 1;
  endfunction

  function automatic void open();
    foreach (position[i]) begin
      position[i] = 0;
      mismatch[i] = "";
    end
    recording = 1;
  endfunction

  function automatic string where(int at);
    int element = 0;
    while (element < element_end.size() - 1 && at >= element_end[element])
      element++;
    return $sformatf("operation %0d (M%0d)", at, element);
  endfunction

  function automatic string text(bit is_write, int address, logic [63:0] data, logic [63:0] mask);
    if (!is_write)
      return $sformatf("read of word %0d", address);
    return $sformatf("write of %h under mask %h to word %0d", data, mask, address);
  endfunction

  // Only the bits under the write mask reach the array, so only those of the data are compared.
  function automatic void access(int macro, bit is_write, int address, logic [63:0] data, logic [63:0] mask);
    int at = position[macro];
    operation_t expected;

    position[macro]++;
    if (mismatch[macro] != "")
      return;
    if (at >= expected_length[macro]) begin
      mismatch[macro] = $sformatf("%s after the last of %0d operations", text(is_write, address, data, mask),
                                  expected_length[macro]);
      return;
    end

    expected = march[at];
    if (is_write != expected.write || address != expected.address ||
        is_write && (mask !== expected.mask || (data & mask) !== (expected.data & mask)))
      mismatch[macro] = $sformatf("%s is a %s, expected a %s", where(at), text(is_write, address, data, mask),
                                  text(expected.write, expected.address, expected.data, expected.mask));
  endfunction

  function automatic void read_back(int macro, int at, logic [63:0] data);
    if (mismatch[macro] == "" && data !== march[at].data)
      mismatch[macro] = $sformatf("%s read %h, expected %h", where(at), data, march[at].data);
  endfunction

endpackage

module bist_march_ram_monitor (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [6:0]  addr_in,
  input logic [63:0] wd_in,
  input logic [63:0] rd_out
);

  int macro;
  int read_at;
  bit read_pending = 0;

  initial macro = bist_march::register($sformatf("%m"), 0);

  // read data leaves the macro one edge after the read
  always @(posedge clk) begin
    if (read_pending)
      bist_march::read_back(macro, read_at, rd_out);
    read_pending = 0;

    if (bist_march::recording && ce_in) begin
      read_at = bist_march::position[macro];
      read_pending = !we_in;
      bist_march::access(macro, we_in, int'(addr_in), wd_in, bist_march::ONES);
    end
  end

endmodule

module bist_march_regfile_monitor (
  input logic        rclk,
  input logic [6:0]  raddr_in,
  input logic        ren_in,
  input logic [63:0] rdata_out,
  input logic [6:0]  waddr_in,
  input logic        wen_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in
);

  int macro;
  int read_at;
  bit read_pending = 0;

  initial macro = bist_march::register($sformatf("%m"), 1);

  // The collar ties both clock pins to clk, so the read clock samples both ports. A
  // read is taken ahead of a write on the same edge, because the macro returns the old word.
  always @(posedge rclk) begin
    if (read_pending)
      bist_march::read_back(macro, read_at, rdata_out);
    read_pending = 0;

    if (bist_march::recording && ren_in) begin
      read_at = bist_march::position[macro];
      read_pending = 1;
      bist_march::access(macro, 0, int'(raddr_in), '0, '0);
    end
    if (bist_march::recording && wen_in)
      bist_march::access(macro, 1, int'(waddr_in), wdata_in, wmask_in);
  end

endmodule

bind fakeram7_128x64 bist_march_ram_monitor march_monitor (
  .clk(clk),
  .ce_in(ce_in),
  .we_in(we_in),
  .addr_in(addr_in),
  .wd_in(wd_in),
  .rd_out(rd_out)
);

bind fakeregfile_128x64 bist_march_regfile_monitor march_monitor (
  .rclk(rclk),
  .raddr_in(raddr_in),
  .ren_in(ren_in),
  .rdata_out(rdata_out),
  .waddr_in(waddr_in),
  .wen_in(wen_in),
  .wdata_in(wdata_in),
  .wmask_in(wmask_in)
);

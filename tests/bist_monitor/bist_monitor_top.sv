// March C- at the single-port monitor alone, with one fault chosen by plusarg
module bist_monitor_top;

  logic        clk = 0;
  logic        ce_in = 0;
  logic        we_in = 0;
  logic [6:0]  addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] rd_out = '0;

  logic [63:0] memory [128];

  string       fault = "none";
  int          fault_at = -1;
  int          stuck_word = -1;
  int          stuck_bit = 0;

  bist_march_ram_monitor monitor (
    .clk(clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

  always #1 clk = ~clk;

  // Good macro, read word one edge later, unless a bit is stuck at 1
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (int'(addr_in) == stuck_word) begin
        rd_out <= memory[addr_in] | (64'h1 << stuck_bit);
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  task automatic issue(bit write, int address, logic [63:0] data);
    @(negedge clk);
    ce_in = 1;
    we_in = write;
    addr_in = 7'(address);
    wd_in = data;
  endtask

  task automatic idle();
    @(negedge clk);
    ce_in = 0;
    we_in = 0;
  endtask

  initial begin
    int length;

    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("at=%d", fault_at));
    void'($value$plusargs("word=%d", stuck_word));
    void'($value$plusargs("bit=%d", stuck_bit));

    // monitor registers at time 0
    @(negedge clk);
    bist_march::open();

    length = bist_march::march_c_length;
    if (fault == "short")
      length--;

    for (int i = 0; i < length; i++) begin
      bist_march::operation_t operation;
      bit write;
      int address;
      logic [63:0] data;

      operation = bist_march::march[i];
      write = operation.write;
      address = operation.address;
      data = operation.data;

      if (i == fault_at) begin
        case (fault)
          "address": address = (address + 1) % bist_march::WORDS;
          "write_for_read": write = 1;
          "write_data": data = data ^ 64'h1;
          default: ;
        endcase
      end

      // a gap of one to three cycles before every fifth operation
      if (fault == "idle" && i % 5 == 0)
        repeat (1 + i % 3) idle();

      issue(write, address, data);
    end

    if (fault == "extra")
      issue(0, 0, '0);

    // last read-back lands one edge after the last read
    idle();
    idle();
    bist_march::recording = 0;

    $display("MONITOR march_c_length %0d", bist_march::march_c_length);
    $display("MONITOR expected_length %0d", bist_march::expected_length[monitor.macro]);
    $display("MONITOR position %0d", bist_march::position[monitor.macro]);
    $display("MONITOR mismatch [%s]", bist_march::mismatch[monitor.macro]);
    $finish;
  end

endmodule

// Event counters in the core domain, copied to snapshot registers on request
module event_counters (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic [9:0]       event_pulse,
  input  logic             snapshot,
  output logic [9:0][31:0] snapshot_count
);

  logic [9:0][31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= '0;
    end else begin
      for (int k = 0; k < 10; k++) begin
        count[k] <= count[k] + 32'(event_pulse[k]);
      end
    end
  end

  // The snapshot keeps its value through a core reset, because the APB side
  // may read it at any time between two snapshots.
  always_ff @(posedge clk) begin
    if (snapshot) begin
      snapshot_count <= count;
    end
  end

endmodule

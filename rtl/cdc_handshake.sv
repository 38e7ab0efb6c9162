// Four-phase request/acknowledge crossing with held data.
// The source loads its data register and raises request only when the
// handshake is idle, so the data stays still until the acknowledge has come back.
// The destination loads the data when it first sees request and answers with
// acknowledge, which it drops once request is gone.
module cdc_handshake #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_load
);

  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             launch;

  // Source side. The acknowledge synchronizer resets to 1, so after a source
  // reset we launch only once an old acknowledge is seen gone.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) acknowledge_sync (
    .clk(src_clk),
    .rst_n(src_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign launch = src_start && !request && !acknowledge_seen;
  assign src_busy = request || acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (launch) begin
      held <= src_data;
    end
  end

  // destination side
  sync_2ff request_sync (
    .clk(dst_clk),
    .rst_n(dst_rst_n),
    .d(request),
    .q(request_seen)
  );

  assign dst_load = dst_rst_n && request_seen && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_data <= RESET_VALUE;
    end else if (dst_load) begin
      dst_data <= held;
    end
  end

endmodule

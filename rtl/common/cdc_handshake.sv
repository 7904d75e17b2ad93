module cdc_handshake #(
  parameter int WIDTH = 1,
  parameter bit HELD_READY = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             ack_seen;
  logic [WIDTH-1:0] hold_data;
  logic             request_seen;
  logic             ack;
  (* keep *) logic [WIDTH-1:0] dst_xdata;

  // four-phase levels rather than toggles, because a reset drives a level to 0 and a
  // falling request never starts a transfer. Either side can then be reset while the
  // other runs without a false transfer.
  //
  // source side
  logic src_resetting;

  // A wide source whose ready is its own capture enable takes the reset term from a local
  // flop rather than from the far-routed reset net, which otherwise sets the clock's worst
  // path. Ready then rises one cycle after the reset ends.
  if (HELD_READY) begin : g_held
    logic held;

    always_ff @(posedge src_clk or posedge src_rst) begin
      if (src_rst)
        held <= 1'b1;
      else
        held <= 1'b0;
    end

    assign src_resetting = held;
  end else begin : g_direct
    assign src_resetting = src_rst;
  end

  assign src_ready = !src_resetting && !request && !ack_seen;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)
      request <= 1'b0;
    else if (src_valid && src_ready)
      request <= 1'b1;
    else if (ack_seen)
      request <= 1'b0;
  end

  // no reset on the held data, so a source reset cannot change it under a capture
  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready)
      hold_data <= src_data;
  end

  cdc_sync #(.WIDTH(1)) ack_sync (
    .clk(src_clk), .rst(src_rst), .d(ack), .q(ack_seen)
  );

  // destination side
  cdc_sync #(.WIDTH(1)) request_sync (
    .clk(dst_clk), .rst(dst_rst), .d(request), .q(request_seen)
  );

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      ack       <= 1'b0;
      dst_valid <= 1'b0;
      dst_xdata <= '0;
    end else begin
      dst_valid <= request_seen && !ack;
      if (request_seen && !ack)
        dst_xdata <= hold_data;
      ack <= request_seen;
    end
  end

  assign dst_data = dst_xdata;

endmodule

// Ring bridge, ring_clk half.
// A request from the node is held in ring_clk registers and announced by
// flipping the request toggle. The clk half answers by flipping the acknowledge
// toggle, which comes back through a two-flop synchronizer and marks the read
// data as stable. This half is held in reset while either port reset is seen.
module caprx_ring_bridge_ring
  import caprx_pkg::*;
(
  input  logic ring_clk,
  input  logic scan_en,
  input  logic reset,
  input  logic request_valid,
  input  logic request_write,
  input  logic [3:0] request_target,
  input  logic [CFG_ADDR_BITS-1:0] request_addr,
  input  logic [CFG_DATA_BITS-1:0] request_wdata,
  output logic held_write,
  output logic [3:0] held_target,
  output logic [CFG_ADDR_BITS-1:0] held_addr,
  output logic [CFG_DATA_BITS-1:0] held_wdata,
  output logic request_toggle,
  input  logic ack_toggle,
  output logic ack
);

  // Held request
  logic held_clk;

  caprx_clock_gate u_held_gate (
    .clk(ring_clk),
    .enable(request_valid | reset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (reset) begin
      held_write <= 1'b0;
      held_target <= '0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      held_write <= request_write;
      held_target <= request_target;
      held_addr <= request_addr;
      held_wdata <= request_wdata;
    end
  end

  // Request toggle
  logic request_toggle_q;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      request_toggle_q <= 1'b0;
    end else if (request_valid) begin
      request_toggle_q <= !request_toggle_q;
    end
  end

  assign request_toggle = request_toggle_q;

  // Acknowledge toggle
  logic ack_toggle_sync;
  logic ack_seen_q;

  caprx_sync2 u_ack_sync (
    .clk(ring_clk),
    .data_in(ack_toggle),
    .data_out(ack_toggle_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      ack_seen_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_toggle_sync;
    end
  end

  assign ack = !reset && (ack_toggle_sync != ack_seen_q);

  // One request in flight, and the acknowledge only answers one
  assert property (@(posedge ring_clk) disable iff (reset) !request_valid || request_toggle_q == ack_seen_q);
  assert property (@(posedge ring_clk) disable iff (reset) !ack || request_toggle_q != ack_seen_q);
  assert property (@(posedge ring_clk) disable iff (reset) request_toggle_q == $past(request_toggle_q) || $past(request_valid) || $past(reset));
  assert property (@(posedge ring_clk) disable iff (reset) !ack || ack_toggle_sync == request_toggle_q);

endmodule

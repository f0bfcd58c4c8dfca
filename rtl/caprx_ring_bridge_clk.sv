// Ring bridge, clk half.
// A change of the synchronized request toggle loads the held request words into
// the request register and starts one access on the configuration bus, which
// reaches the read-back register four cycles later whatever its target (bus
// register, boundary register, read data, read-back). The acknowledge toggle
// flips with the read-back load and qualifies the read data for the ring half.
// While freeze is set the half starts no access, flips no acknowledge and keeps
// its read data, and only the later reset clears it.
module caprx_ring_bridge_clk
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic freeze,
  input  logic reset,
  input  logic request_toggle,
  input  logic held_write,
  input  logic [3:0] held_target,
  input  logic [CFG_ADDR_BITS-1:0] held_addr,
  input  logic [CFG_DATA_BITS-1:0] held_wdata,
  output logic access,
  output logic access_write,
  output logic [3:0] access_target,
  output logic [CFG_ADDR_BITS-1:0] access_addr,
  output logic [CFG_DATA_BITS-1:0] access_wdata,
  input  logic [CFG_DATA_BITS-1:0] readback_data,
  output logic ack_toggle,
  output logic [CFG_DATA_BITS-1:0] ack_rdata
);

  // Request toggle
  logic request_toggle_sync;
  logic request_seen_q;
  logic request_event;
  logic request_start;

  caprx_sync2 u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_toggle_sync)
  );

  assign request_event = request_toggle_sync != request_seen_q;
  assign request_start = request_event && !freeze;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen_q <= 1'b0;
    end else if (!freeze) begin
      request_seen_q <= request_toggle_sync;
    end
  end

  // Request register
  // The held words have been stable for at least one clk cycle when the
  // synchronized toggle shows the change, so they are captured without
  // synchronizers.
  logic request_clk;

  caprx_clock_gate u_request_gate (
    .clk(clk),
    .enable(request_start | reset),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_target <= '0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= held_write;
      access_target <= held_target;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // Access progress
  // Bit 0 marks the cycle in which the request register is new. The read-back
  // register loads three cycles after the bus register. An access keeps moving
  // while frozen but does not complete: freeze starts at the edge where the bus
  // register clears, so the access may not reach its target and its read data
  // may be stale or cleared.
  logic [3:0] progress_q;
  logic complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      progress_q <= '0;
    end else begin
      progress_q <= {progress_q[2:0], request_start};
    end
  end

  assign access = progress_q[0];
  assign complete = progress_q[3] && !freeze;

  // Read-back register and acknowledge
  logic readback_clk;
  logic [CFG_DATA_BITS-1:0] readback_q;
  logic ack_toggle_q;

  caprx_clock_gate u_readback_gate (
    .clk(clk),
    .enable((complete && !access_write) | reset),
    .test_enable(scan_en),
    .gated_clk(readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (reset) begin
      readback_q <= '0;
    end else begin
      readback_q <= readback_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_toggle_q <= 1'b0;
    end else if (complete) begin
      ack_toggle_q <= !ack_toggle_q;
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign ack_rdata = readback_q;

  // One request in flight, and the acknowledge flips once per request
  assert property (@(posedge clk) disable iff (reset || freeze) !request_event || (progress_q == 4'd0 && ack_toggle_q == request_seen_q));
  assert property (@(posedge clk) disable iff (reset) (progress_q & (progress_q - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (reset) ack_toggle_q == $past(ack_toggle_q) || $past(complete) || $past(reset));

  // Nothing that the ring half reads moves while frozen
  assert property (@(posedge clk) disable iff (reset) !$past(freeze) || $past(reset) || (ack_toggle_q == $past(ack_toggle_q) && readback_q == $past(readback_q)));

endmodule

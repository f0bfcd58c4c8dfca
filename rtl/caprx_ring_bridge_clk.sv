// Ring bridge, clk half.
// A change of the synchronized request toggle captures the held request words
// into the bridge's request register, which starts one access on the
// configuration bus. Every access takes the same four cycles from there to the
// read-back register, whatever its target: bus register, boundary register,
// read data, read-back. The acknowledge toggle flips together with the
// read-back load, and the ring half uses it to qualify the read data.
module caprx_ring_bridge_clk
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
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

  caprx_sync2 u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_toggle_sync)
  );

  assign request_event = request_toggle_sync != request_seen_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen_q <= 1'b0;
    end else begin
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
    .enable(request_event | reset),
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
  // register loads three cycles after the bus register.
  logic [3:0] progress_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      progress_q <= '0;
    end else begin
      progress_q <= {progress_q[2:0], request_event};
    end
  end

  assign access = progress_q[0];

  // Read-back register and acknowledge
  logic readback_clk;
  logic [CFG_DATA_BITS-1:0] readback_q;
  logic ack_toggle_q;

  caprx_clock_gate u_readback_gate (
    .clk(clk),
    .enable((progress_q[3] && !access_write) | reset),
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
    end else if (progress_q[3]) begin
      ack_toggle_q <= !ack_toggle_q;
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign ack_rdata = readback_q;

  // One request in flight, and the acknowledge flips once per request
  assert property (@(posedge clk) disable iff (reset) !request_event || (progress_q == 4'd0 && ack_toggle_q == request_seen_q));
  assert property (@(posedge clk) disable iff (reset) (progress_q & (progress_q - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (reset) ack_toggle_q == $past(ack_toggle_q) || $past(progress_q[3]) || $past(reset));

endmodule

// Reset synchronizers and distribution registers of both clock domains.
// Each port reset is sampled by a two-flop synchronizer in its own domain and
// by a second one in the other domain, which holds the ring bridge. On the clk
// side the synchronized reset then passes one distribution register per lane
// column and one for the rest of the top, so it reaches the top at edge j+4
// and the tiles at edge j+5 for a port reset low in cycle j. A late copy of the
// top reset, which clears the bridge's clk half, starts at edge j+13 and ends
// together with the top reset.
module caprx_reset_sync
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic top_reset,
  output logic top_reset_late,
  output logic ring_reset_clk,
  output logic ring_reset,
  output logic clk_reset_ring
);

  logic clk_rst_n_sync;
  logic ring_rst_n_sync_clk;
  logic ring_rst_n_sync;
  logic clk_rst_n_sync_ring;

  // clk domain
  caprx_sync2 u_clk_reset_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(clk_rst_n_sync)
  );

  caprx_sync2 u_ring_reset_clk_sync (
    .clk(clk),
    .data_in(ring_rst_n),
    .data_out(ring_rst_n_sync_clk)
  );

  // The bridge's clk half leaves a ring reset one cycle after this synchronizer.
  // That cycle lets a request toggle cleared at the very end of a minimum-length
  // ring reset settle in the request synchronizer while the half is still held.
  logic ring_reset_clk_q;

  always_ff @(posedge clk) begin
    ring_reset_clk_q <= !ring_rst_n_sync_clk;
  end

  assign ring_reset_clk = ring_reset_clk_q;

  // Distribution registers
  // The five copies share their input, so each carries keep to stop synthesis
  // from merging them. The placer puts one under each lane column.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_rst_n_q;

    (* keep *)
    always_ff @(posedge clk) begin
      lane_rst_n_q <= clk_rst_n_sync;
    end

    assign lane_rst_n[lane] = lane_rst_n_q;
  end

  logic top_reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    top_reset_q <= !clk_rst_n_sync;
  end

  assign top_reset = top_reset_q;

  // Late top reset
  // The bridge's clk half freezes on top_reset and is cleared by this copy.
  // The clear must come after the ring half masks the acknowledge, up to two
  // ring_clk cycles after rst_n falls, and before a minimum-length rst_n is
  // released, so that the cleared acknowledge toggle reaches the ring half
  // while it is still held. Nine stages put it 12 to 13 ns after the fall at
  // the nominal clocks, 4 ns after the first bound and 3 ns before the second.
  localparam int TOP_RESET_DELAY = 9;

  logic [TOP_RESET_DELAY-1:0] top_reset_delay_q;

  always_ff @(posedge clk) begin
    if (clk_rst_n_sync) begin
      top_reset_delay_q <= '0;
    end else begin
      top_reset_delay_q <= {top_reset_delay_q[TOP_RESET_DELAY-2:0], top_reset_q};
    end
  end

  assign top_reset_late = top_reset_delay_q[TOP_RESET_DELAY-1];

  // ring_clk domain
  caprx_sync2 u_ring_reset_sync (
    .clk(ring_clk),
    .data_in(ring_rst_n),
    .data_out(ring_rst_n_sync)
  );

  // The ring side samples the port itself, not the clk side's synchronizer, so
  // that it sees a clk reset no later than any toggle that the reset clears.
  caprx_sync2 u_clk_reset_ring_sync (
    .clk(ring_clk),
    .data_in(rst_n),
    .data_out(clk_rst_n_sync_ring)
  );

  assign ring_reset = !ring_rst_n_sync;
  assign clk_reset_ring = !clk_rst_n_sync_ring;

endmodule

// Almandine-CAPRX receive equalizer, top level.
// The lane input registers feed the twelve band tiles, each lane's tiles
// sharing one pipe_en register, and the PRBS generator gives every tile the
// same training reference. The register ring reaches the tiles and the top
// registers through the ring node, the two halves of the bridge and the
// configuration bus. The decisions are packed into one output register, each
// tile's errors feed its MSE monitor, and the DAC bus passes through two stages.
module caprx
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [LANES*VECTOR_BITS-1:0] adc_data,
  input  logic adc_valid,
  output logic [4*TILES-1:0] dec_data,
  output logic dec_valid,
  input  logic [255:0] dac_in_data,
  input  logic dac_in_valid,
  output logic [255:0] dac_out_data,
  output logic dac_out_valid,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic [LANES-1:0] lane_rst_n;
  logic top_reset;
  logic top_reset_late;
  logic ring_reset_clk;
  logic ring_reset;
  logic clk_reset_ring;

  caprx_reset_sync u_reset_sync (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .lane_rst_n(lane_rst_n),
    .top_reset(top_reset),
    .top_reset_late(top_reset_late),
    .ring_reset_clk(ring_reset_clk),
    .ring_reset(ring_reset),
    .clk_reset_ring(clk_reset_ring)
  );

  // Bridge resets
  // The clk half freezes on top_reset and clears on its late copy, so that the
  // ring half has seen rst_n before the acknowledge toggle and read data are
  // cleared. A ring reset clears the clk half at once: the ring node is reset
  // along with the ring half, before a response with cleared data could leave.
  logic bridge_reset_clk;
  logic bridge_reset_ring;

  assign bridge_reset_clk = top_reset_late | ring_reset_clk;
  assign bridge_reset_ring = ring_reset | clk_reset_ring;

  // Reference generator
  logic [LANES-1:0] pipe_en;
  logic [3:0] ref_sym;
  logic prbs_control_write;
  logic prbs_state_write;
  logic [CFG_DATA_BITS-1:0] top_write_data;
  logic prbs_enable;
  logic prbs_arm;
  logic [14:0] prbs_state;

  caprx_prbs u_prbs (
    .clk(clk),
    .reset(top_reset),
    .pipe_en(pipe_en[0]),
    .control_write(prbs_control_write),
    .state_write(prbs_state_write),
    .write_data(top_write_data),
    .enable(prbs_enable),
    .arm(prbs_arm),
    .state(prbs_state),
    .ref_sym(ref_sym)
  );

  // Configuration bus
  logic [TILES-1:0] cfg_sel;
  logic top_sel;
  logic cfg_we;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_wdata;
  logic [TILES-1:0][CFG_DATA_BITS-1:0] tile_rdata;
  logic [CFG_DATA_BITS-1:0] top_rdata;

  // Tile array
  // Lane L is column L from the west, band B is row B from the south, and a
  // lane's scan chains run from band 0 to band 2.
  logic [TILES-1:0][3:0] tile_dec_sym;
  logic [TILES-1:0] tile_dec_valid;
  logic [TILES-1:0][ERROR_PORT_BITS-1:0] tile_err_i;
  logic [TILES-1:0][ERROR_PORT_BITS-1:0] tile_err_q;
  logic [TILES-1:0] tile_err_valid;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [VECTOR_BITS-1:0] smp_data;

    caprx_lane_input u_lane_input (
      .clk(clk),
      .scan_en(scan_en),
      .top_reset(top_reset),
      .lane_rst_n(lane_rst_n[lane]),
      .adc_valid(adc_valid),
      .adc_data(adc_data[VECTOR_BITS*lane +: VECTOR_BITS]),
      .smp_data(smp_data),
      .pipe_en(pipe_en[lane])
    );

    for (genvar band = 0; band < BANDS; band++) begin : g_band
      localparam int TILE = BANDS * lane + band;

      logic [TILE_CHAINS-1:0] tile_scan_in;

      if (band == 0) begin : g_chain_start
        assign tile_scan_in = scan_in[TILE_CHAINS*lane +: TILE_CHAINS];
      end else begin : g_chain_link
        assign tile_scan_in = tile_scan_out[TILE-1];
      end

      caprx_tile u_tile (
        .clk(clk),
        .rst_n(lane_rst_n[lane]),
        .pipe_en(pipe_en[lane]),
        .smp_data(smp_data),
        .ref_sym(ref_sym),
        .cfg_sel(cfg_sel[TILE]),
        .cfg_we(cfg_we),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_rdata(tile_rdata[TILE]),
        .dec_sym(tile_dec_sym[TILE]),
        .dec_valid(tile_dec_valid[TILE]),
        .err_i(tile_err_i[TILE]),
        .err_q(tile_err_q[TILE]),
        .err_valid(tile_err_valid[TILE]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in),
        .scan_out(tile_scan_out[TILE])
      );
    end

    assign scan_out[TILE_CHAINS*lane +: TILE_CHAINS] = tile_scan_out[BANDS*lane + BANDS - 1];
  end

  // The top's own chains are stitched by scan insertion
  assign scan_out[SCAN_CHAINS-1:LANES*TILE_CHAINS] = '0;

  // Register ring
  logic request_valid;
  logic request_write;
  logic [3:0] request_target;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [CFG_DATA_BITS-1:0] request_wdata;
  logic ack;
  logic [CFG_DATA_BITS-1:0] ack_rdata;

  caprx_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .reset(ring_reset),
    .clk_reset(clk_reset_ring),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_target(request_target),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata)
  );

  // Ring bridge
  logic held_write;
  logic [3:0] held_target;
  logic [CFG_ADDR_BITS-1:0] held_addr;
  logic [CFG_DATA_BITS-1:0] held_wdata;
  logic request_toggle;
  logic ack_toggle;

  caprx_ring_bridge_ring u_bridge_ring (
    .ring_clk(ring_clk),
    .scan_en(scan_en),
    .reset(bridge_reset_ring),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_target(request_target),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .held_write(held_write),
    .held_target(held_target),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .request_toggle(request_toggle),
    .ack_toggle(ack_toggle),
    .ack(ack)
  );

  logic access;
  logic access_write;
  logic [3:0] access_target;
  logic [CFG_ADDR_BITS-1:0] access_addr;
  logic [CFG_DATA_BITS-1:0] access_wdata;
  logic [CFG_DATA_BITS-1:0] readback_data;

  caprx_ring_bridge_clk u_bridge_clk (
    .clk(clk),
    .scan_en(scan_en),
    .freeze(top_reset),
    .reset(bridge_reset_clk),
    .request_toggle(request_toggle),
    .held_write(held_write),
    .held_target(held_target),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .access(access),
    .access_write(access_write),
    .access_target(access_target),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .readback_data(readback_data),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata)
  );

  caprx_config_bus u_config_bus (
    .clk(clk),
    .scan_en(scan_en),
    .reset(top_reset),
    .access(access),
    .access_write(access_write),
    .access_target(access_target),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .cfg_sel(cfg_sel),
    .top_sel(top_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .tile_rdata(tile_rdata),
    .top_rdata(top_rdata),
    .readback_data(readback_data)
  );

  // Top registers and MSE monitors
  logic [14:0] window_mask;
  logic mse_restart;
  logic [TILES-1:0] mse_snapshot;
  logic [TILES-1:0][31:0] mse_result;
  logic [TILES-1:0][15:0] mse_high;
  logic [TILES-1:0][15:0] mse_count;

  caprx_top_registers u_top_registers (
    .clk(clk),
    .scan_en(scan_en),
    .reset(top_reset),
    .cfg_sel(top_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .top_rdata(top_rdata),
    .prbs_control_write(prbs_control_write),
    .prbs_state_write(prbs_state_write),
    .write_data(top_write_data),
    .prbs_enable(prbs_enable),
    .prbs_arm(prbs_arm),
    .prbs_state(prbs_state),
    .window_mask(window_mask),
    .mse_restart(mse_restart),
    .mse_snapshot(mse_snapshot),
    .mse_result(mse_result),
    .mse_high(mse_high),
    .mse_count(mse_count)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_monitor
    caprx_mse_monitor u_mse_monitor (
      .clk(clk),
      .scan_en(scan_en),
      .reset(top_reset),
      .restart(mse_restart),
      .window_mask(window_mask),
      .snapshot(mse_snapshot[tile]),
      .err_valid(tile_err_valid[tile]),
      .err_i(tile_err_i[tile]),
      .err_q(tile_err_q[tile]),
      .result(mse_result[tile]),
      .snapshot_high(mse_high[tile]),
      .snapshot_count(mse_count[tile])
    );
  end

  // Decision output
  caprx_output_pack u_output_pack (
    .clk(clk),
    .reset(top_reset),
    .dec_sym(tile_dec_sym),
    .tile_dec_valid(tile_dec_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid)
  );

  // DAC bus
  // Stage 1 is placed in the channel between lanes 0 and 1, stage 2 in the
  // channel between lanes 2 and 3.
  logic [255:0] dac_stage1_data;
  logic dac_stage1_valid;

  caprx_dac_stage u_dac_stage1 (
    .clk(clk),
    .reset(top_reset),
    .data_in(dac_in_data),
    .valid_in(dac_in_valid),
    .data_out(dac_stage1_data),
    .valid_out(dac_stage1_valid)
  );

  caprx_dac_stage u_dac_stage2 (
    .clk(clk),
    .reset(top_reset),
    .data_in(dac_stage1_data),
    .valid_in(dac_stage1_valid),
    .data_out(dac_out_data),
    .valid_out(dac_out_valid)
  );

  // Stall and DAC bus timing, checked once the port reset is released
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pipe_en_check
    assert property (@(posedge clk) disable iff (!rst_n) pipe_en[lane] == pipe_en[0]);
    assert property (@(posedge clk) disable iff (!rst_n) pipe_en[lane] == ($past(lane_rst_n[lane]) && $past(adc_valid)));
  end

  assert property (@(posedge clk) disable iff (!rst_n) dac_out_data == $past(dac_in_data, 2));
  assert property (@(posedge clk) disable iff (!rst_n) dac_out_valid == ($past(dac_in_valid, 2) && !$past(top_reset) && !$past(top_reset, 2)));

endmodule

// Configuration bus register and read-back multiplexer
module caprx_config_bus
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic access,
  input  logic access_write,
  input  logic [3:0] access_target,
  input  logic [CFG_ADDR_BITS-1:0] access_addr,
  input  logic [CFG_DATA_BITS-1:0] access_wdata,
  output logic [TILES-1:0] cfg_sel,
  output logic top_sel,
  output logic cfg_we,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [CFG_DATA_BITS-1:0] cfg_wdata,
  input  logic [TILES-1:0][CFG_DATA_BITS-1:0] tile_rdata,
  input  logic [CFG_DATA_BITS-1:0] top_rdata,
  output logic [CFG_DATA_BITS-1:0] readback_data
);

  // Target decode
  logic broadcast;
  logic [TILES-1:0] tile_hit;

  assign broadcast = access_write && access_target == 4'(BROADCAST_TARGET);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_hit
    assign tile_hit[tile] = broadcast || access_target == 4'(tile);
  end

  // Selects load every cycle, so each is set for exactly one cycle per access
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_sel <= '0;
      top_sel <= 1'b0;
    end else begin
      cfg_sel <= {TILES{access}} & tile_hit;
      top_sel <= access && access_target == 4'(TOP_TARGET);
    end
  end

  // Command and data
  logic command_clk;

  caprx_clock_gate u_command_gate (
    .clk(clk),
    .enable(access | reset),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (reset) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_we <= access_write;
      cfg_addr <= access_addr;
      cfg_wdata <= access_wdata;
    end
  end

  // Read-back multiplexer
  // The target stays in the bridge's request register until the access has
  // been acknowledged, so the select is static while the data passes.
  always_comb begin
    readback_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (access_target == 4'(tile)) begin
        readback_data = readback_data | tile_rdata[tile];
      end
    end
    if (access_target == 4'(TOP_TARGET)) begin
      readback_data = readback_data | top_rdata;
    end
  end

  // At most one select, or every tile select for a broadcast write
  assert property (@(posedge clk) disable iff (reset) (cfg_sel & (cfg_sel - 1'b1)) == '0 || (cfg_sel == '1 && cfg_we));
  assert property (@(posedge clk) disable iff (reset) !(top_sel && cfg_sel != '0));

endmodule

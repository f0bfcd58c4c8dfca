// Top registers (ring target 12).
// The bus is captured in boundary registers like a tile's, so an access
// presented in cycle n acts at edge n+2 and its read data is in top_rdata from
// then on. The generator's own registers live in the generator, and each MSE
// monitor keeps its result, window count and snapshot.
module caprx_top_registers
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic cfg_sel,
  input  logic cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic [CFG_DATA_BITS-1:0] top_rdata,
  output logic prbs_control_write,
  output logic prbs_state_write,
  output logic [CFG_DATA_BITS-1:0] write_data,
  input  logic prbs_enable,
  input  logic prbs_arm,
  input  logic [14:0] prbs_state,
  output logic [14:0] window_mask,
  output logic mse_restart,
  output logic [TILES-1:0] mse_snapshot,
  input  logic [TILES-1:0][31:0] mse_result,
  input  logic [TILES-1:0][15:0] mse_high,
  input  logic [TILES-1:0][15:0] mse_count
);

  localparam logic [CFG_ADDR_BITS-1:0] PRBS_CONTROL_ADDR = 8'h00;
  localparam logic [CFG_ADDR_BITS-1:0] PRBS_STATE_ADDR = 8'h01;
  localparam logic [CFG_ADDR_BITS-1:0] MSE_WINDOW_ADDR = 8'h02;
  localparam logic [CFG_ADDR_BITS-1:0] MSE_FIRST_ADDR = 8'h10;
  localparam logic [CFG_ADDR_BITS-1:0] MSE_LAST_ADDR = 8'h3f;
  localparam logic [3:0] MSE_WINDOW_RESET = 4'd10;

  // Boundary registers
  logic sel_q;
  logic we_q;
  logic [CFG_ADDR_BITS-1:0] addr_q;
  logic [CFG_DATA_BITS-1:0] wdata_q;
  logic boundary_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      sel_q <= 1'b0;
    end else begin
      sel_q <= cfg_sel;
    end
  end

  caprx_clock_gate u_boundary_gate (
    .clk(clk),
    .enable(cfg_sel | reset),
    .test_enable(scan_en),
    .gated_clk(boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    if (reset) begin
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      we_q <= cfg_we;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // Address decode
  logic write;
  logic read;
  logic mse_hit;
  logic [3:0] mse_tile;
  logic [1:0] mse_word;

  assign write = sel_q && we_q;
  assign read = sel_q && !we_q;
  assign mse_hit = addr_q >= MSE_FIRST_ADDR && addr_q <= MSE_LAST_ADDR;
  assign mse_tile = addr_q[5:2] - 4'd4;
  assign mse_word = addr_q[1:0];

  assign prbs_control_write = write && addr_q == PRBS_CONTROL_ADDR;
  assign prbs_state_write = write && addr_q == PRBS_STATE_ADDR;
  assign write_data = wdata_q;

  // MSE window
  logic [3:0] mse_window_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      mse_window_q <= MSE_WINDOW_RESET;
    end else if (write && addr_q == MSE_WINDOW_ADDR) begin
      mse_window_q <= wdata_q[3:0];
    end
  end

  // The restart reaches every monitor, so it leaves from a register and acts
  // one edge after the window register has loaded.
  logic mse_restart_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      mse_restart_q <= 1'b0;
    end else begin
      mse_restart_q <= write && addr_q == MSE_WINDOW_ADDR;
    end
  end

  assign mse_restart = mse_restart_q;

  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_mask
    assign window_mask[bit_index] = mse_window_q > 4'(bit_index);
  end

  // A read of mse_low takes the snapshot of that monitor's other two words
  for (genvar tile = 0; tile < TILES; tile++) begin : g_snapshot
    assign mse_snapshot[tile] = read && mse_hit && mse_tile == 4'(tile) && mse_word == 2'd0;
  end

  // Read data
  logic [TILES-1:0][15:0] mse_low;
  logic [CFG_DATA_BITS-1:0] read_value;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_low
    assign mse_low[tile] = mse_result[tile][15:0];
  end

  always_comb begin
    read_value = '0;
    if (mse_hit) begin
      for (int tile = 0; tile < TILES; tile++) begin
        if (mse_tile == 4'(tile)) begin
          case (mse_word)
            2'd0: read_value = mse_low[tile];
            2'd1: read_value = mse_high[tile];
            2'd2: read_value = mse_count[tile];
            default: read_value = '0;
          endcase
        end
      end
    end else begin
      case (addr_q)
        PRBS_CONTROL_ADDR: read_value = {14'd0, prbs_arm, prbs_enable};
        PRBS_STATE_ADDR: read_value = {1'b0, prbs_state};
        MSE_WINDOW_ADDR: read_value = {12'd0, mse_window_q};
        default: read_value = '0;
      endcase
    end
  end

  logic rdata_clk;

  caprx_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read | reset),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      top_rdata <= '0;
    end else begin
      top_rdata <= read_value;
    end
  end

  // One snapshot at a time
  assert property (@(posedge clk) disable iff (reset) (mse_snapshot & (mse_snapshot - 1'b1)) == '0);

endmodule

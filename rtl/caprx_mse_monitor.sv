// MSE monitor of one tile.
// The tile's errors are registered, squared in the next stage and added to a
// 32-bit sum for every valid error. When the window's last symbol is added,
// the total goes to the result, the window count increments and the sum
// restarts. A read of mse_low copies the high half and the count to the
// snapshot, so the three words of one read sequence come from one window.
module caprx_mse_monitor
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic restart,
  input  logic [14:0] window_mask,
  input  logic snapshot,
  input  logic err_valid,
  input  logic [ERROR_PORT_BITS-1:0] err_i,
  input  logic [ERROR_PORT_BITS-1:0] err_q,
  output logic [31:0] result,
  output logic [15:0] snapshot_high,
  output logic [15:0] snapshot_count
);

  // Error registers
  logic valid_q;
  logic signed [ERROR_PORT_BITS-1:0] err_i_q;
  logic signed [ERROR_PORT_BITS-1:0] err_q_q;
  logic error_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= err_valid;
    end
  end

  caprx_clock_gate u_error_gate (
    .clk(clk),
    .enable(err_valid | reset),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (reset) begin
      err_i_q <= '0;
      err_q_q <= '0;
    end else begin
      err_i_q <= err_i;
      err_q_q <= err_q;
    end
  end

  // Squared error
  // Each square is at most 128^2, so the sum of both fits 16 bits unsigned.
  logic signed [15:0] square_i;
  logic signed [15:0] square_q;
  logic energy_valid_q;
  logic [15:0] energy_q;
  logic energy_clk;

  assign square_i = err_i_q * err_i_q;
  assign square_q = err_q_q * err_q_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      energy_valid_q <= 1'b0;
    end else begin
      energy_valid_q <= valid_q;
    end
  end

  caprx_clock_gate u_energy_gate (
    .clk(clk),
    .enable(valid_q | reset),
    .test_enable(scan_en),
    .gated_clk(energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (reset) begin
      energy_q <= '0;
    end else begin
      energy_q <= {1'b0, square_i[14:0]} + {1'b0, square_q[14:0]};
    end
  end

  // Window sum
  logic [31:0] sum_q;
  logic [14:0] symbols_q;
  logic [31:0] total;
  logic window_done;
  logic sum_clk;

  assign total = sum_q + 32'(energy_q);
  assign window_done = energy_valid_q && !restart && symbols_q == window_mask;

  caprx_clock_gate u_sum_gate (
    .clk(clk),
    .enable(energy_valid_q | restart | reset),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (reset || restart || window_done) begin
      sum_q <= '0;
      symbols_q <= '0;
    end else begin
      sum_q <= total;
      symbols_q <= symbols_q + 15'd1;
    end
  end

  // Result and window count
  logic [31:0] result_q;
  logic [15:0] windows_q;
  logic result_clk;

  caprx_clock_gate u_result_gate (
    .clk(clk),
    .enable(window_done | reset),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_q <= '0;
      windows_q <= '0;
    end else begin
      result_q <= total;
      windows_q <= windows_q + 16'd1;
    end
  end

  assign result = result_q;

  // Snapshot
  logic snapshot_clk;

  caprx_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot | reset),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (reset) begin
      snapshot_high <= '0;
      snapshot_count <= '0;
    end else begin
      snapshot_high <= result_q[31:16];
      snapshot_count <= windows_q;
    end
  end

  // The count never passes the window, and the sum never overflows. A new
  // window length arrives together with its restart, so that cycle is skipped.
  assert property (@(posedge clk) disable iff (reset) restart || (symbols_q & ~window_mask) == 15'd0);
  assert property (@(posedge clk) disable iff (reset) sum_q[31] == 1'b0);

endmodule

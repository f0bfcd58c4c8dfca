// Register behind its own clock gate, with synchronous clear
module caprx_gated_register #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic clear,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  caprx_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

  // A clear only acts through an open gate, so every caller folds its clear into the enable.
  assert property (@(posedge clk) !clear || enable);

endmodule

// Reference delay line and its pipeline from S0 to E3
module caprx_tile_reference
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic pipe_en,
  input  logic [3:0] ref_sym,
  input  logic [REF_DELAY_BITS-1:0] ref_delay,
  output logic [3:0] reference
);

  // S0, S1, S2, S3, E0, E1, E2 and E3
  localparam int STAGES = 8;

  // R0 and D1 to D31 move at every edge, stall or not, because the far end
  // keeps sending through a gap and the symbols lost there must be skipped.
  logic [REF_DELAY_ENTRIES-1:0][3:0] line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_q <= '0;
    end else begin
      line_q <= {line_q[REF_DELAY_ENTRIES-2:0], ref_sym};
    end
  end

  // Stage pipeline
  logic pipe_gate_enable;
  logic [STAGES-1:0][3:0] stage_q;

  assign pipe_gate_enable = pipe_en | reset;

  caprx_gated_register #(
    .WIDTH(4 * STAGES)
  ) u_stage (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pipe_gate_enable),
    .clear(reset),
    .d({stage_q[STAGES-2:0], line_q[ref_delay]}),
    .q(stage_q)
  );

  assign reference = stage_q[STAGES-1];

  assert property (@(posedge clk) pipe_gate_enable == (pipe_en | reset));

endmodule

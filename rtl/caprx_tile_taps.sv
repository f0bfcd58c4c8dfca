// Equalizer taps and their sign-error LMS update (E5), skipped for a symbol
// that is not whole. Each part takes w - sgn(e) x (u >> step) terms, with the
// negation done as an inversion and a carry into the same sum, and then
// saturates to 14 bits. A register write to a part replaces that edge's
// update of the part.
module caprx_tile_taps
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic pipe_en,
  input  logic freeze,
  input  logic whole,
  input  logic [STEP_BITS-1:0] step,
  input  logic error_negative_i,
  input  logic error_negative_q,
  input  logic [EQ_TAPS-1:0][MF_OUT_BITS-1:0] window_i,
  input  logic [EQ_TAPS-1:0][MF_OUT_BITS-1:0] window_q,
  input  logic [EQ_TAPS-1:0] write_i,
  input  logic [EQ_TAPS-1:0] write_q,
  input  logic [EQ_TAP_BITS-1:0] write_data,
  output logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_i,
  output logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_q
);

  localparam int SUM_BITS = EQ_TAP_BITS + 1;
  localparam int CENTRE = (EQ_TAPS - 1) / 2;
  localparam logic [EQ_TAP_BITS-1:0] UNITY = EQ_TAP_BITS'(1 << EQ_FRACTION_BITS);

  logic update;
  logic positive_i;
  logic positive_q;
  logic [SUM_BITS-1:0] keep_i;
  logic [SUM_BITS-1:0] keep_q;

  assign update = pipe_en & ~freeze & whole;
  assign positive_i = ~error_negative_i;
  assign positive_q = ~error_negative_q;

  // w_I - sgn(e_I) a - sgn(e_Q) b and w_Q - sgn(e_Q) a + sgn(e_I) b, where a
  // positive sign means subtract: invert and carry in one.
  assign keep_i = {SUM_BITS{error_negative_i}};
  assign keep_q = {SUM_BITS{error_negative_q}};

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_tap
    logic [SUM_BITS-1:0] scaled_i;
    logic [SUM_BITS-1:0] scaled_q;
    logic [SUM_BITS-1:0] next_i;
    logic [SUM_BITS-1:0] next_q;
    logic [EQ_TAP_BITS-1:0] saturated_i;
    logic [EQ_TAP_BITS-1:0] saturated_q;

    assign scaled_i = SUM_BITS'(signed'(window_i[tap]) >>> step);
    assign scaled_q = SUM_BITS'(signed'(window_q[tap]) >>> step);

    assign next_i = SUM_BITS'(signed'(tap_i[tap]))
                  + (scaled_i ^ ~keep_i)
                  + (scaled_q ^ ~keep_q)
                  + SUM_BITS'(positive_i)
                  + SUM_BITS'(positive_q);

    assign next_q = SUM_BITS'(signed'(tap_q[tap]))
                  + (scaled_i ^ ~keep_q)
                  + (scaled_q ^ keep_i)
                  + SUM_BITS'(positive_q)
                  + SUM_BITS'(error_negative_i);

    caprx_saturate #(
      .IN_BITS(SUM_BITS),
      .OUT_BITS(EQ_TAP_BITS)
    ) u_saturate_i (
      .value(next_i),
      .saturated(saturated_i)
    );

    caprx_saturate #(
      .IN_BITS(SUM_BITS),
      .OUT_BITS(EQ_TAP_BITS)
    ) u_saturate_q (
      .value(next_q),
      .saturated(saturated_q)
    );

    // Tap registers
    caprx_gated_register #(
      .WIDTH(EQ_TAP_BITS),
      .RESET_VALUE((tap == CENTRE) ? UNITY : '0)
    ) u_tap_i (
      .clk(clk),
      .scan_en(scan_en),
      .enable(update | write_i[tap] | reset),
      .clear(reset),
      .d(write_i[tap] ? write_data : saturated_i),
      .q(tap_i[tap])
    );

    caprx_gated_register #(
      .WIDTH(EQ_TAP_BITS)
    ) u_tap_q (
      .clk(clk),
      .scan_en(scan_en),
      .enable(update | write_q[tap] | reset),
      .clear(reset),
      .d(write_q[tap] ? write_data : saturated_q),
      .q(tap_q[tap])
    );
  end

endmodule

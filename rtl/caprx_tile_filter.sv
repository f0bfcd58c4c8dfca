// Matched filter pair. S0 takes the lane vector, and the history keeps the
// vector before it and the upper half of the one before that, which is all the
// 16-tap span reaches. S1 forms the 16 products of each filter at the points
// 8c+3 (early) and 8c+7 (late) as a sum row and a carry row per filter output,
// S2 adds the rows and S3 rounds half up and saturates to 8 bits.
module caprx_tile_filter
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic pipe_en,
  input  logic [VECTOR_BITS-1:0] smp_data,
  input  logic [MF_TAPS-1:0][MF_TAP_BITS-1:0] tap_i,
  input  logic [MF_TAPS-1:0][MF_TAP_BITS-1:0] tap_q,
  output logic [MF_OUT_BITS-1:0] early_i,
  output logic [MF_OUT_BITS-1:0] early_q,
  output logic [MF_OUT_BITS-1:0] late_i,
  output logic [MF_OUT_BITS-1:0] late_q
);

  localparam int HALF_BITS = VECTOR_BITS / 2;
  localparam int SPAN = SAMPLES_PER_VECTOR / 2 + 2 * SAMPLES_PER_VECTOR;
  localparam int EARLY_POINT = SPAN - 1 - SAMPLES_PER_VECTOR / 2;
  localparam int LATE_POINT = SPAN - 1;
  localparam int ROUNDED_BITS = MF_SUM_BITS - MF_SHIFT;
  localparam int ROUNDING = 1 << (MF_SHIFT - 1);
  localparam int OUTPUTS = 4;

  logic pipe_gate_enable;

  assign pipe_gate_enable = pipe_en | reset;

  // S0 and history
  logic [VECTOR_BITS-1:0] vector_q;
  logic [VECTOR_BITS-1:0] previous_q;
  logic [HALF_BITS-1:0] older_q;

  for (genvar half = 0; half < 2; half++) begin : g_vector
    caprx_gated_register #(
      .WIDTH(HALF_BITS)
    ) u_vector (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_gate_enable),
      .clear(reset),
      .d(smp_data[half*HALF_BITS +: HALF_BITS]),
      .q(vector_q[half*HALF_BITS +: HALF_BITS])
    );

    caprx_gated_register #(
      .WIDTH(HALF_BITS)
    ) u_previous (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_gate_enable),
      .clear(reset),
      .d(vector_q[half*HALF_BITS +: HALF_BITS]),
      .q(previous_q[half*HALF_BITS +: HALF_BITS])
    );
  end

  caprx_gated_register #(
    .WIDTH(HALF_BITS)
  ) u_older (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pipe_gate_enable),
    .clear(reset),
    .d(previous_q[VECTOR_BITS-1:HALF_BITS]),
    .q(older_q)
  );

  // Samples x[8c-12] to x[8c+7], oldest first
  logic [SPAN-1:0][SAMPLE_BITS-1:0] span;
  logic [1:0][MF_TAPS-1:0][MF_TAP_BITS-1:0] taps;

  assign span = {vector_q, previous_q, older_q};
  assign taps = {tap_q, tap_i};

  // S1 to S3 for each output, numbered 2 * point + filter
  logic [OUTPUTS-1:0][MF_OUT_BITS-1:0] filtered_q;

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_output
    localparam int FILTER = output_index % 2;
    localparam int POINT = (output_index / 2 == 0) ? EARLY_POINT : LATE_POINT;

    logic [MF_TAPS-1:0][SAMPLE_BITS-1:0] samples;
    logic [MF_SUM_BITS-1:0] row_sum;
    logic [MF_SUM_BITS-1:0] row_carry;
    logic [MF_SUM_BITS-1:0] row_sum_q;
    logic [MF_SUM_BITS-1:0] row_carry_q;
    logic [MF_SUM_BITS-1:0] total;
    logic [ROUNDED_BITS-1:0] rounded_q;
    logic [MF_OUT_BITS-1:0] saturated;

    for (genvar tap = 0; tap < MF_TAPS; tap++) begin : g_sample
      assign samples[tap] = span[POINT-tap];
    end

    // The rounding offset rides in the constant row of the tree.
    caprx_product_sum #(
      .TERMS(MF_TAPS),
      .MULTIPLICAND_BITS(MF_TAP_BITS),
      .MULTIPLIER_BITS(SAMPLE_BITS),
      .WIDTH(MF_SUM_BITS),
      .OFFSET(ROUNDING)
    ) u_products (
      .multiplicands(taps[FILTER]),
      .multipliers(samples),
      .sum(row_sum),
      .carry(row_carry)
    );

    caprx_gated_register #(
      .WIDTH(MF_SUM_BITS)
    ) u_row_sum (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_gate_enable),
      .clear(reset),
      .d(row_sum),
      .q(row_sum_q)
    );

    caprx_gated_register #(
      .WIDTH(MF_SUM_BITS)
    ) u_row_carry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_gate_enable),
      .clear(reset),
      .d(row_carry),
      .q(row_carry_q)
    );

    // S2 keeps the bits above the rounding point only
    assign total = row_sum_q + row_carry_q;

    caprx_gated_register #(
      .WIDTH(ROUNDED_BITS)
    ) u_rounded (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_gate_enable),
      .clear(reset),
      .d(total[MF_SUM_BITS-1:MF_SHIFT]),
      .q(rounded_q)
    );

    // S3
    caprx_saturate #(
      .IN_BITS(ROUNDED_BITS),
      .OUT_BITS(MF_OUT_BITS)
    ) u_saturate (
      .value(rounded_q),
      .saturated(saturated)
    );

    caprx_gated_register #(
      .WIDTH(MF_OUT_BITS)
    ) u_filtered (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_gate_enable),
      .clear(reset),
      .d(saturated),
      .q(filtered_q[output_index])
    );

    // Tree check against the plain sum of products
    logic signed [MF_SUM_BITS-1:0] exact;

    always_comb begin
      exact = MF_SUM_BITS'(ROUNDING);
      for (int tap = 0; tap < MF_TAPS; tap++) begin
        exact = exact + MF_SUM_BITS'(signed'(taps[FILTER][tap])) * MF_SUM_BITS'(signed'(samples[tap]));
      end
    end

    assert property (@(posedge clk) MF_SUM_BITS'(row_sum + row_carry) == exact);
  end

  assign early_i = filtered_q[0];
  assign early_q = filtered_q[1];
  assign late_i = filtered_q[2];
  assign late_q = filtered_q[3];

  assert property (@(posedge clk) pipe_gate_enable == (pipe_en | reset));

endmodule

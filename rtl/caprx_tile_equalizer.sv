// T/2-spaced complex equalizer, E0 to E3. E0 shifts the two new filter outputs
// into a window line that is eight entries longer than the window, so the
// window of each symbol has moved to entry 8 and up, and is still there, when
// its error updates the taps. E1 keeps each real product as the upper ten
// bits of a sum and carry pair plus the carry out of the twelve fraction bits,
// E2 completes and rounds each product and E3 adds the tap terms.
module caprx_tile_equalizer
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic pipe_en,
  input  logic [MF_OUT_BITS-1:0] early_i,
  input  logic [MF_OUT_BITS-1:0] early_q,
  input  logic [MF_OUT_BITS-1:0] late_i,
  input  logic [MF_OUT_BITS-1:0] late_q,
  input  logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_i,
  input  logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_q,
  input  logic [2:0] loop_tag,
  output logic [EQ_OUT_BITS-1:0] equalized_i,
  output logic [EQ_OUT_BITS-1:0] equalized_q,
  output logic [2:0] equalized_tag,
  output logic [EQ_TAPS-1:0][MF_OUT_BITS-1:0] update_window_i,
  output logic [EQ_TAPS-1:0][MF_OUT_BITS-1:0] update_window_q,
  output logic [2:0] update_window_tag
);

  // The tag fields are read by assertions only and vanish in synthesis.
  localparam int TAG_BITS = 3;
  localparam int LINE_ENTRIES = EQ_TAPS + 8;
  localparam int UPDATE_ENTRY = 8;
  localparam int ENTRY_BITS = TAG_BITS + 2 * MF_OUT_BITS;
  localparam int HIGH_BITS = EQ_PRODUCT_BITS - EQ_FRACTION_BITS;
  localparam int PAIR_BITS = TAG_BITS + 2 * HIGH_BITS + 1;
  localparam int PRODUCTS = 4;
  localparam int ROUNDING = 1 << (EQ_FRACTION_BITS - 1);

  logic pipe_gate_enable;

  assign pipe_gate_enable = pipe_en | reset;

  // E0 window line, entry 0 newest
  logic [LINE_ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [LINE_ENTRIES-1:0][MF_OUT_BITS-1:0] window_i;
  logic [LINE_ENTRIES-1:0][MF_OUT_BITS-1:0] window_q;

  for (genvar entry = 0; entry < LINE_ENTRIES; entry++) begin : g_entry
    logic [ENTRY_BITS-1:0] entry_d;

    if (entry == 0) begin : g_late
      assign entry_d = {loop_tag, late_i, late_q};
    end else if (entry == 1) begin : g_early
      assign entry_d = {loop_tag, early_i, early_q};
    end else begin : g_shift
      assign entry_d = {entry_tag[entry-2], window_i[entry-2], window_q[entry-2]};
    end

    caprx_gated_register #(
      .WIDTH(ENTRY_BITS)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(pipe_gate_enable),
      .clear(reset),
      .d(entry_d),
      .q({entry_tag[entry], window_i[entry], window_q[entry]})
    );
  end

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_update_window
    assign update_window_i[tap] = window_i[UPDATE_ENTRY+tap];
    assign update_window_q[tap] = window_q[UPDATE_ENTRY+tap];
  end

  assign update_window_tag = entry_tag[UPDATE_ENTRY];

  // E1 and E2, products numbered ii, qq, iq, qi
  logic [EQ_TAPS-1:0][PRODUCTS-1:0][TAG_BITS-1:0] product_tag;
  logic [EQ_TAPS-1:0][PRODUCTS-1:0][EQ_ROUNDED_BITS-1:0] product;

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_tap
    for (genvar index = 0; index < PRODUCTS; index++) begin : g_product
      logic [MF_OUT_BITS-1:0] sample;
      logic [EQ_TAP_BITS-1:0] weight;
      logic [EQ_PRODUCT_BITS-1:0] row_sum;
      logic [EQ_PRODUCT_BITS-1:0] row_carry;
      logic [EQ_FRACTION_BITS:0] fraction;
      logic [TAG_BITS-1:0] pair_tag;
      logic [HIGH_BITS-1:0] high_sum;
      logic [HIGH_BITS-1:0] high_carry;
      logic fraction_carry;
      logic [EQ_ROUNDED_BITS-1:0] rounded;

      assign sample = (index == 0 || index == 2) ? window_i[tap] : window_q[tap];
      assign weight = (index == 0 || index == 3) ? tap_i[tap] : tap_q[tap];

      caprx_product_sum #(
        .TERMS(1),
        .MULTIPLICAND_BITS(EQ_TAP_BITS),
        .MULTIPLIER_BITS(MF_OUT_BITS),
        .WIDTH(EQ_PRODUCT_BITS),
        .OFFSET(ROUNDING)
      ) u_product (
        .multiplicands(weight),
        .multipliers(sample),
        .sum(row_sum),
        .carry(row_carry)
      );

      // Only the carry out of the fraction is kept, which halves the E1 register.
      assign fraction = {1'b0, row_sum[EQ_FRACTION_BITS-1:0]} + {1'b0, row_carry[EQ_FRACTION_BITS-1:0]};

      caprx_gated_register #(
        .WIDTH(PAIR_BITS)
      ) u_pair (
        .clk(clk),
        .scan_en(scan_en),
        .enable(pipe_gate_enable),
        .clear(reset),
        .d({entry_tag[0], row_sum[EQ_PRODUCT_BITS-1:EQ_FRACTION_BITS], row_carry[EQ_PRODUCT_BITS-1:EQ_FRACTION_BITS], fraction[EQ_FRACTION_BITS]}),
        .q({pair_tag, high_sum, high_carry, fraction_carry})
      );

      assign rounded = high_sum + high_carry + EQ_ROUNDED_BITS'(fraction_carry);

      caprx_gated_register #(
        .WIDTH(TAG_BITS + EQ_ROUNDED_BITS)
      ) u_rounded (
        .clk(clk),
        .scan_en(scan_en),
        .enable(pipe_gate_enable),
        .clear(reset),
        .d({pair_tag, rounded}),
        .q({product_tag[tap][index], product[tap][index]})
      );

      // Tree check against the plain product
      logic signed [EQ_PRODUCT_BITS-1:0] exact;

      assign exact = EQ_PRODUCT_BITS'(signed'(sample)) * EQ_PRODUCT_BITS'(signed'(weight)) + EQ_PRODUCT_BITS'(ROUNDING);

      assert property (@(posedge clk) EQ_PRODUCT_BITS'(row_sum + row_carry) == exact);

      // Every product register of a stage holds the same symbol.
      assert property (@(posedge clk) !(pipe_en && !reset) || (product_tag[tap][index] == product_tag[0][0]));
    end
  end

  // E3, tap terms of 11 bits and their sum
  logic [EQ_TAPS-1:0][EQ_TERM_BITS-1:0] term_i;
  logic [EQ_TAPS-1:0][EQ_TERM_BITS-1:0] term_q;
  logic [EQ_OUT_BITS-1:0] sum_i;
  logic [EQ_OUT_BITS-1:0] sum_q;

  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_term
    assign term_i[tap] = EQ_TERM_BITS'(signed'(product[tap][0])) - EQ_TERM_BITS'(signed'(product[tap][1]));
    assign term_q[tap] = EQ_TERM_BITS'(signed'(product[tap][2])) + EQ_TERM_BITS'(signed'(product[tap][3]));
  end

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      sum_i = sum_i + EQ_OUT_BITS'(signed'(term_i[tap]));
      sum_q = sum_q + EQ_OUT_BITS'(signed'(term_q[tap]));
    end
  end

  caprx_gated_register #(
    .WIDTH(TAG_BITS + 2 * EQ_OUT_BITS)
  ) u_equalized (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pipe_gate_enable),
    .clear(reset),
    .d({product_tag[0][0], sum_i, sum_q}),
    .q({equalized_tag, equalized_i, equalized_q})
  );

  assert property (@(posedge clk) pipe_gate_enable == (pipe_en | reset));

endmodule

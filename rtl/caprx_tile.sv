// Band tile of the receive equalizer. The lane vector passes the matched
// filter pair (S0 to S3) and the complex equalizer (E0 to E3), is sliced at E4
// and leaves through the output registers one edge later, while the E4 error
// updates the taps. Every pipeline register loads through a clock gate opened
// by pipe_en, and the registered reset opens every gate.
module caprx_tile
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pipe_en,
  input  logic [VECTOR_BITS-1:0] smp_data,
  input  logic [3:0] ref_sym,
  input  logic cfg_sel,
  input  logic cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata,
  output logic [3:0] dec_sym,
  output logic dec_valid,
  output logic [ERROR_PORT_BITS-1:0] err_i,
  output logic [ERROR_PORT_BITS-1:0] err_q,
  output logic err_valid,
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int TAG_BITS = 3;
  localparam int LOOP_EDGES = 5;

  // Reset boundary register
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // Configuration
  logic [MF_TAPS-1:0][MF_TAP_BITS-1:0] mf_tap_i;
  logic [MF_TAPS-1:0][MF_TAP_BITS-1:0] mf_tap_q;
  logic freeze;
  logic decision;
  logic [STEP_BITS-1:0] step;
  logic [REF_DELAY_BITS-1:0] ref_delay;
  logic [EQ_TAPS-1:0] tap_write_i;
  logic [EQ_TAPS-1:0] tap_write_q;
  logic [EQ_TAP_BITS-1:0] tap_write_data;
  logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_i;
  logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_q;

  caprx_tile_config u_config (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .cfg_sel(cfg_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .mf_tap_i(mf_tap_i),
    .mf_tap_q(mf_tap_q),
    .freeze(freeze),
    .decision(decision),
    .step(step),
    .ref_delay(ref_delay),
    .tap_write_i(tap_write_i),
    .tap_write_q(tap_write_q),
    .tap_write_data(tap_write_data),
    .cfg_rdata(cfg_rdata)
  );

  // Reference
  logic [3:0] reference;

  caprx_tile_reference u_reference (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .pipe_en(pipe_en),
    .ref_sym(ref_sym),
    .ref_delay(ref_delay),
    .reference(reference)
  );

  // Matched filters
  logic [MF_OUT_BITS-1:0] early_i;
  logic [MF_OUT_BITS-1:0] early_q;
  logic [MF_OUT_BITS-1:0] late_i;
  logic [MF_OUT_BITS-1:0] late_q;

  caprx_tile_filter u_filter (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .pipe_en(pipe_en),
    .smp_data(smp_data),
    .tap_i(mf_tap_i),
    .tap_q(mf_tap_q),
    .early_i(early_i),
    .early_q(early_q),
    .late_i(late_i),
    .late_q(late_q)
  );

  // Equalizer
  logic [TAG_BITS-1:0] loop_tag;
  logic [EQ_OUT_BITS-1:0] equalized_i;
  logic [EQ_OUT_BITS-1:0] equalized_q;
  logic [TAG_BITS-1:0] equalized_tag;
  logic [EQ_TAPS-1:0][MF_OUT_BITS-1:0] update_window_i;
  logic [EQ_TAPS-1:0][MF_OUT_BITS-1:0] update_window_q;
  logic [TAG_BITS-1:0] update_window_tag;

  caprx_tile_equalizer u_equalizer (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .pipe_en(pipe_en),
    .early_i(early_i),
    .early_q(early_q),
    .late_i(late_i),
    .late_q(late_q),
    .tap_i(tap_i),
    .tap_q(tap_q),
    .loop_tag(loop_tag),
    .equalized_i(equalized_i),
    .equalized_q(equalized_q),
    .equalized_tag(equalized_tag),
    .update_window_i(update_window_i),
    .update_window_q(update_window_q),
    .update_window_tag(update_window_tag)
  );

  // Slicer and outputs
  logic error_negative_i;
  logic error_negative_q;
  logic [TAG_BITS-1:0] error_tag;

  caprx_tile_slicer u_slicer (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .pipe_en(pipe_en),
    .decision(decision),
    .equalized_i(equalized_i),
    .equalized_q(equalized_q),
    .equalized_tag(equalized_tag),
    .reference(reference),
    .error_negative_i(error_negative_i),
    .error_negative_q(error_negative_q),
    .error_tag(error_tag),
    .dec_sym(dec_sym),
    .err_i(err_i),
    .err_q(err_q)
  );

  // Valid, fill and whole flags
  logic [3:0] fill_count;
  logic whole;

  caprx_tile_valid u_valid (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .pipe_en(pipe_en),
    .fill_count(fill_count),
    .whole(whole),
    .dec_valid(dec_valid),
    .err_valid(err_valid)
  );

  // Tap update
  caprx_tile_taps u_taps (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .pipe_en(pipe_en),
    .freeze(freeze),
    .whole(whole),
    .step(step),
    .error_negative_i(error_negative_i),
    .error_negative_q(error_negative_q),
    .window_i(update_window_i),
    .window_q(update_window_q),
    .write_i(tap_write_i),
    .write_q(tap_write_q),
    .write_data(tap_write_data),
    .tap_i(tap_i),
    .tap_q(tap_q)
  );

  assign scan_out = '0;

  // Loop check. The tag counts enabled edges and enters E0 with each window;
  // it rides in the E1 to E4 registers and in the window line, and is read by
  // this assertion only, so synthesis removes it. At every enabled edge once
  // the pipeline has filled, the error and the window that reach the taps must
  // both come from the window loaded LOOP_EDGES enabled edges earlier.
  always_ff @(posedge clk) begin
    if (reset) begin
      loop_tag <= '0;
    end else if (pipe_en) begin
      loop_tag <= loop_tag + TAG_BITS'(1);
    end
  end

  assert property (@(posedge clk) !(pipe_en && !reset && (fill_count >= 4'(LOOP_EDGES)))
                   || ((error_tag == update_window_tag) && (TAG_BITS'(loop_tag - error_tag) == TAG_BITS'(LOOP_EDGES))));

endmodule

// Fill counter, gap flags, whole flags and the output valids. A symbol is
// whole when its vector and the two before it entered S0 at three consecutive
// edges after reset. Its whole flag enters with the vector at S0 and moves with
// it to E4, so that a symbol whose window spans a gap or a reset trains no tap
// and marks no error valid.
module caprx_tile_valid
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic pipe_en,
  output logic [3:0] fill_count,
  output logic whole,
  output logic dec_valid,
  output logic err_valid
);

  localparam logic [3:0] FULL = 4'(TILE_DEPTH);

  // Fill counter
  logic [3:0] fill_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= '0;
    end else if (pipe_en && (fill_q != FULL)) begin
      fill_q <= fill_q + 4'd1;
    end
  end

  // Gap flags
  // G1 is 1 after an enabled edge and G2 one edge later, both ungated.
  logic [1:0] gap_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_q <= '0;
    end else begin
      gap_q <= {gap_q[0], pipe_en};
    end
  end

  // Whole flags from S0 to E4
  logic [TILE_DEPTH-1:0] whole_q;

  caprx_gated_register #(
    .WIDTH(TILE_DEPTH)
  ) u_whole (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pipe_en | reset),
    .clear(reset),
    .d({whole_q[TILE_DEPTH-2:0], &gap_q}),
    .q(whole_q)
  );

  // Output valids
  logic dec_valid_q;
  logic err_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid_q <= 1'b0;
      err_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= pipe_en && (fill_q == FULL);
      err_valid_q <= pipe_en && (fill_q == FULL) && whole_q[TILE_DEPTH-1];
    end
  end

  assign fill_count = fill_q;
  assign whole = whole_q[TILE_DEPTH-1];
  assign dec_valid = dec_valid_q;
  assign err_valid = err_valid_q;

endmodule

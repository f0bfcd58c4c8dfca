// Fill counter and decision valid, both ungated
module caprx_tile_valid
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic pipe_en,
  output logic [3:0] fill_count,
  output logic dec_valid
);

  localparam logic [3:0] FULL = 4'(TILE_DEPTH);

  logic [3:0] fill_q;
  logic dec_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= '0;
    end else if (pipe_en && (fill_q != FULL)) begin
      fill_q <= fill_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid_q <= 1'b0;
    end else begin
      dec_valid_q <= pipe_en && (fill_q == FULL);
    end
  end

  assign fill_count = fill_q;
  assign dec_valid = dec_valid_q;

endmodule

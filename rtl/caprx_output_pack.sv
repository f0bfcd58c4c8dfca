// Decision output register
module caprx_output_pack
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [TILES-1:0][3:0] dec_sym,
  input  logic [TILES-1:0] tile_dec_valid,
  output logic [4*TILES-1:0] dec_data,
  output logic dec_valid
);

  // Tile t = 3L + b lands in bits [4t+3:4t], which is [12L+4b+3:12L+4b]
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_data <= '0;
      dec_valid <= 1'b0;
    end else begin
      dec_data <= dec_sym;
      dec_valid <= &tile_dec_valid;
    end
  end

endmodule

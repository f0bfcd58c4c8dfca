// Sum of signed products in carry-save form. Each multiplier is recoded into
// radix-4 Booth digits, and each digit selects 0, +-m or +-2m of its multiplicand,
// with -m formed once per multiplicand so that no row needs a separate +1.
// Rows carry their sign bit inverted instead of extended, and one constant row
// takes back the inversions and adds OFFSET. A 3:2 tree reduces all rows to two.
module caprx_product_sum #(
  parameter int TERMS = 1,
  parameter int MULTIPLICAND_BITS = 14,
  parameter int MULTIPLIER_BITS = 8,
  parameter int WIDTH = 22,
  parameter int OFFSET = 0
) (
  input  logic [TERMS-1:0][MULTIPLICAND_BITS-1:0] multiplicands,
  input  logic [TERMS-1:0][MULTIPLIER_BITS-1:0] multipliers,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int DIGITS = (MULTIPLIER_BITS + 1) / 2;
  localparam int ROW_BITS = MULTIPLICAND_BITS + 2;
  localparam int ROWS = DIGITS * TERMS + 1;

  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = WIDTH'(OFFSET);
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (ROW_BITS - 1 + 2 * digit < WIDTH) begin
        total = total - WIDTH'(TERMS) * (WIDTH'(1) << (ROW_BITS - 1 + 2 * digit));
      end
    end
    return total;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // Booth rows, ordered by digit so that aligned rows are compressed together
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic [ROW_BITS-1:0] single;
    logic [ROW_BITS-1:0] negated;
    logic [2*DIGITS:0] recoded;

    assign single = ROW_BITS'(signed'(multiplicands[term]));
    assign negated = -single;
    assign recoded = {(2 * DIGITS)'(signed'(multipliers[term])), 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0] bits;
      logic one;
      logic two;
      logic negative;
      logic [ROW_BITS-1:0] partial;
      logic [ROW_BITS-1:0] row;

      assign bits = recoded[2*digit+2:2*digit];
      assign one = bits[1] ^ bits[0];
      assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      assign negative = bits[2];
      assign partial = ({ROW_BITS{one & ~negative}} & single)
                     | ({ROW_BITS{two & ~negative}} & (single << 1))
                     | ({ROW_BITS{one & negative}} & negated)
                     | ({ROW_BITS{two & negative}} & (negated << 1));
      assign row = {~partial[ROW_BITS-1], partial[ROW_BITS-2:0]};
      assign rows[digit * TERMS + term] = WIDTH'(row) << (2 * digit);
    end
  end

  assign rows[ROWS-1] = constant_row();

  caprx_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule

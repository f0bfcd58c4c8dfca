// Carry-save adder tree: reduces any number of rows to a sum row and a carry row
module caprx_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFTOVER = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFTOVER;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // 3:2 compressors, sums first and carries after, so that rows of
    // equal alignment meet again at the next level
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows[3 * group];
      assign b = rows[3 * group + 1];
      assign c = rows[3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign next_rows[group] = a ^ b ^ c;
      assign next_rows[GROUPS + group] = {majority[WIDTH-2:0], 1'b0};
    end

    // rows left over skip this level
    for (genvar row = 0; row < LEFTOVER; row++) begin : g_pass
      assign next_rows[2 * GROUPS + row] = rows[3 * GROUPS + row];
    end

    caprx_csa_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(next_rows),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule

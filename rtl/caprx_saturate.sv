// Signed saturation to a narrower width
module caprx_saturate #(
  parameter int IN_BITS = 10,
  parameter int OUT_BITS = 8
) (
  input  logic [IN_BITS-1:0] value,
  output logic [OUT_BITS-1:0] saturated
);

  logic [IN_BITS-OUT_BITS:0] top;
  logic fits;

  assign top = value[IN_BITS-1:OUT_BITS-1];
  assign fits = (top == '0) || (top == '1);

  always_comb begin
    if (fits) begin
      saturated = value[OUT_BITS-1:0];
    end else if (value[IN_BITS-1]) begin
      saturated = {1'b1, {(OUT_BITS - 1){1'b0}}};
    end else begin
      saturated = {1'b0, {(OUT_BITS - 1){1'b1}}};
    end
  end

endmodule

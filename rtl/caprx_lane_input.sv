// Lane input register and the lane's pipe_en register
module caprx_lane_input
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic top_reset,
  input  logic lane_rst_n,
  input  logic adc_valid,
  input  logic [VECTOR_BITS-1:0] adc_data,
  output logic [VECTOR_BITS-1:0] smp_data,
  output logic pipe_en
);

  // Sample vector
  logic vector_clk;

  caprx_clock_gate u_vector_gate (
    .clk(clk),
    .enable(adc_valid | top_reset),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (top_reset) begin
      smp_data <= '0;
    end else begin
      smp_data <= adc_data;
    end
  end

  // Pipeline enable
  // The four lanes' copies have the same input. keep holds them apart so that
  // each stays under its own lane column.
  logic pipe_en_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      pipe_en_q <= 1'b0;
    end else begin
      pipe_en_q <= adc_valid;
    end
  end

  assign pipe_en = pipe_en_q;

endmodule

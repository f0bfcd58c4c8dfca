// One register stage of the DAC bus
module caprx_dac_stage (
  input  logic clk,
  input  logic reset,
  input  logic [255:0] data_in,
  input  logic valid_in,
  output logic [255:0] data_out,
  output logic valid_out
);

  // The data has no reset, so dac_out_data follows dac_in_data through a reset too
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule

// Logic that the stall counter ECO adds to the routed top
module caprx_stall_patch (
  input  logic clk,
  input  logic reset_qn,
  input  logic adc_valid,
  input  logic sel_qn,
  input  logic we_qn,
  input  logic [7:0] addr_qn,
  input  logic [15:0] rdata_d,
  output logic [15:0] rdata_d_new
);

  // The released registers are DFFHQN cells, so the patch reads their QN
  // nets and inverts them.
  logic reset;
  logic clear;
  logic run;
  logic [15:0] count;

  assign reset = !reset_qn;
  assign clear = !sel_qn && we_qn && ~addr_qn == 8'h03;

  caprx_stall_counter u_stall_counter (
    .clk(clk),
    .reset(reset),
    .adc_valid(adc_valid),
    .clear(clear),
    .run(run),
    .count(count)
  );

  assign rdata_d_new = rdata_d | ({16{clear && !reset}} & count);

endmodule

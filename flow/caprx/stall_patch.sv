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

  // The term joins each old D net through one OR2x2 beside its flop, the
  // fastest join on that path (an AO21x1 there cost 34 ps, stall-eco-1).
  logic [15:0] term;

  assign term = {16{clear && !reset}} & count;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_join
    OR2x2_ASAP7_75t_L u_join (
      .A(rdata_d[bit_index]),
      .B(term[bit_index]),
      .Y(rdata_d_new[bit_index])
    );
  end

endmodule

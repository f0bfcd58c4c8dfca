// Two-flop synchronizer
module caprx_sync2 (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The first stage is kept out of the scan chains by its name (sync_stage1_q).
  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk) begin
    sync_stage1_q <= data_in;
    sync_stage2_q <= sync_stage1_q;
  end

  assign data_out = sync_stage2_q;

endmodule

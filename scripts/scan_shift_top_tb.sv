// Scan shift through the top's chains, tiles included, at gate level
`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 19;
  localparam int SETTLE_CYCLES = 128;

  // Each pattern bit is held for HOLD_CYCLES cycles. The datapath behind
  // the flops then toggles far less, which makes Icarus about 2.5 times
  // faster, and every flop still sees at least 16 bits of the sequence.
  localparam int HOLD_CYCLES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [31:0] pattern [CHAINS];
  int known_cycles = 0;
  int cycle = 0;
  int cycle_limit = 4096;

  // Shift mode, with the resets inactive and the functional inputs quiet.
  // Both clocks run at 10 ns, ring_clk 2 ns behind clk.
  caprx dut (
    .clk(clk),
    .rst_n(1'b1),
    .adc_data('0),
    .adc_valid(1'b0),
    .dac_in_data('0),
    .dac_in_valid(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  initial begin
    #2;
    forever #5 ring_clk = ~ring_clk;
  end

  // Each cycle drives scan_in 4 ns before the rising edge of clk and samples
  // scan_out 1 ns before it. The run ends once every output has been known
  // for SETTLE_CYCLES cycles, or at +cycle_limit=N.
  initial begin
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
    #1;
    while (cycle < cycle_limit && known_cycles < SETTLE_CYCLES) begin
      // Galois LFSR x^32 + x^22 + x^2 + x + 1, one seed a chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        if (cycle % HOLD_CYCLES == HOLD_CYCLES - 1)
          pattern[chain] = (pattern[chain] >> 1) ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #3;
      $display("cycle %0d %b %b", cycle, scan_in, scan_out);
      if (^scan_out === 1'bx)
        known_cycles = 0;
      else
        known_cycles++;
      cycle++;
      #7;
    end
    $display("end %0d", cycle);
    $finish;
  end

endmodule

// ASAP7 clock gate model for gate-level simulation (Liberty has only its state table)

module scan_shift_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

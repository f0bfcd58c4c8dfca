// Four-state reset check of caprx at its ports
`timescale 1ns / 1ps

module four_state_tb;

  // Both resets low for the minimum length, 16 clk and 4 ring_clk cycles
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 200;
  localparam int RING_IDLE_CYCLES = 8;
  localparam int RESPONSE_LIMIT = 40;
  localparam int REPORT_LIMIT = 20;

  // Edges after the resets fall from which the outputs must be known: the
  // top's clk registers clear at edge j+4 for rst_n low in cycle j, and the
  // ring node one edge after the two synchronizer flops.
  localparam int CLK_KNOWN_EDGE = 4;
  localparam int RING_KNOWN_EDGE = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [191:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [255:0] dac_in_data = '0;
  logic dac_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [47:0] dec_data;
  wire dec_valid;
  wire [255:0] dac_out_data;
  wire dac_out_valid;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [18:0] scan_out;

  // Read request of target 12 (top registers), address 0x00
  logic [7:0] ring_request [4] = '{8'h0c, 8'h00, 8'h00, 8'h00};

  caprx dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dac_in_data(dac_in_data),
    .dac_in_valid(dac_in_valid),
    .dac_out_data(dac_out_data),
    .dac_out_valid(dac_out_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .scan_in(19'b0),
    .scan_out(scan_out)
  );

  // Nominal clocks, ring_clk offset so that no edges meet
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2 ring_clk = ~ring_clk;
  end

  int clk_edges = 0;
  int ring_edges = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge ring_clk)
    ring_edges++;

  // Checks at the falling edges, where everything has settled
  int clk_checked = 0;
  int ring_checked = 0;
  int unknown = 0;
  int dec_valid_cycles = 0;
  int dac_valid_cycles = 0;
  int frame_cycles = 0;

  task automatic report(string signal, string domain, int edge_count);
    unknown++;
    if (unknown <= REPORT_LIMIT)
      $display("unknown %s after %s edge %0d (%0t)", signal, domain, edge_count, $realtime);
  endtask

  // Controls still unknown before that edge show that the registers start
  // unknown
  int early_unknown = 0;

  always @(negedge clk) begin
    if (clk_edges < CLK_KNOWN_EDGE && $isunknown({dec_valid, dac_out_valid}))
      early_unknown++;
    if (clk_edges >= CLK_KNOWN_EDGE) begin
      clk_checked++;
      if ($isunknown(dec_valid))
        report("dec_valid", "clk", clk_edges);
      if ($isunknown(dac_out_valid))
        report("dac_out_valid", "clk", clk_edges);
      if (dec_valid === 1'b1) begin
        dec_valid_cycles++;
        if ($isunknown(dec_data))
          report("dec_data", "clk", clk_edges);
      end
      if (dac_out_valid === 1'b1) begin
        dac_valid_cycles++;
        if ($isunknown(dac_out_data))
          report("dac_out_data", "clk", clk_edges);
      end
    end
  end

  // ring_out_data is 0 between frames, so it is checked in every cycle
  always @(negedge ring_clk) begin
    if (ring_edges >= RING_KNOWN_EDGE) begin
      ring_checked++;
      if ($isunknown(ring_out_frame))
        report("ring_out_frame", "ring_clk", ring_edges);
      if ($isunknown(ring_out_data))
        report("ring_out_data", "ring_clk", ring_edges);
      if (ring_out_frame === 1'b1)
        frame_cycles++;
    end
  end

  // Stimulus, changed at falling edges
  initial begin
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    repeat (IDLE_CYCLES)
      @(negedge clk);

    repeat (TRAFFIC_CYCLES) begin
      adc_valid = 1'b1;
      for (int word = 0; word < 6; word++)
        adc_data[32*word +: 32] = $urandom;
      for (int word = 0; word < 8; word++)
        dac_in_data[32*word +: 32] = $urandom;
      dac_in_valid = 1'b1;
      @(negedge clk);
    end
    adc_valid = 1'b0;
    dac_in_valid = 1'b0;

    // Idle ring cycles, then a read of prbs_control and its response
    repeat (RING_IDLE_CYCLES)
      @(negedge ring_clk);
    foreach (ring_request[index]) begin
      ring_in_frame = 1'b1;
      ring_in_data = ring_request[index];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    for (int cycle = 0; cycle < RESPONSE_LIMIT; cycle++)
      @(negedge ring_clk);

    $display("summary early_unknown %0d clk_checked %0d ring_checked %0d unknown %0d dec_valid %0d dac_out_valid %0d ring_out_frame %0d",
             early_unknown, clk_checked, ring_checked, unknown, dec_valid_cycles, dac_valid_cycles, frame_cycles);
    $finish;
  end

endmodule

// Self-checking testbench of caprx, one run per +test=<name>
module caprx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import caprx_pkg::*;

  localparam int MAX_STIM = 65536;
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_GAPS = 1024;
  localparam int MAX_DECISIONS = 65536;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int MIN_RESET_CYCLES = 16;
  localparam int TILE_LATENCY = 9;
  localparam int TOP_LATENCY = 12;
  localparam int CENTRE_TAP = (EQ_TAPS - 1) / 2;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [LANES*VECTOR_BITS-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [TILES*4-1:0] dec_data;
  logic dec_valid;
  logic [255:0] dac_in_data = '0;
  logic dac_in_valid = 1'b0;
  logic [255:0] dac_out_data;
  logic dac_out_valid;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  int clk_cycle = 0;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  caprx_tb_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clk_cycle(clk_cycle),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real period_ns = 1.0;
  real ring_phase_ns = 0.0;
  int watchdog_cycles = 20000;
  int errors = 0;
  bit read_back = 1'b0;
  bit dac_traffic = 1'b1;

  // Inputs change a tenth of a period after the clock edge. A change made at
  // the edge itself can reach the flops of that same edge in Verilator.
  real input_delay_ns = 0.1;

  task automatic clk_edge();
    @(posedge clk);
    #(input_delay_ns);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors + u_ring.errors == 1)
      $display("BENCH FAIL");
    $error("%s: %s (clk cycle %0d)", test_name, message, clk_cycle);
  endtask

  // Clocks
  // ring_clk rises between 0.2 and 0.8 of a clk period after a clk edge, but
  // not near the clk's falling edge, so no ring edge meets a clk edge, an
  // input change or a sample. The seed moves it, so the crossings are
  // exercised at other offsets.
  task automatic start_clocks();
    real fraction;
    input_delay_ns = 0.1 * period_ns;
    fraction = 0.2 + 0.6 * real'((seed * 37) % 100) / 100.0;
    if (fraction > 0.45 && fraction < 0.55)
      fraction += 0.1;
    ring_phase_ns = period_ns * (real'(seed % 4) + fraction);
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns / 2.0 + ring_phase_ns);
        forever begin
          ring_clk = ~ring_clk;
          #(RING_PERIOD_NS / 2.0);
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (clk_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", clk_cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Random DAC traffic in every run
  function automatic logic [255:0] random_bus();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [LANES*VECTOR_BITS-1:0] random_vector();
    logic [255:0] value;
    value = random_bus();
    return value[LANES*VECTOR_BITS-1:0];
  endfunction

  always @(posedge clk) begin
    #(input_delay_ns);
    if (dac_traffic) begin
      dac_in_data <= random_bus();
      dac_in_valid <= ($urandom % 4) != 0;
    end
  end

  // Top case contents
  logic [31:0] case_lengths [4];
  logic [27:0] case_config [MAX_CONFIG];
  logic [195:0] case_stim [MAX_STIM];
  logic [47:0] case_gaps [MAX_GAPS];
  logic [47:0] case_mse [TILES];
  int config_count = 0;
  int stim_count = 0;
  int gap_count = 0;
  int expected_decision_count = 0;
  bit case_loaded = 1'b0;

  logic [15:0] ref_delay_now [TILES] = '{default: 16'h0000};

  // Port model and checks
  // The model follows the register-level rules: rst_n low in cycle j clears
  // the top's clk registers at edge j+4 and the tiles at edge j+5, pipe_en is
  // adc_valid of the cycle before, the fill counter counts enabled edges up
  // to the tile depth, and the top registers the tiles' dec_valid once more.
  logic [7:0] rst_history = '1;
  bit judge = 1'b0;
  bit model_pipe_en = 1'b0;
  int model_fill = 0;
  bit model_tile_valid = 1'b0;
  bit model_dec_valid = 1'b0;
  bit model_dac_valid_1 = 1'b0;
  bit model_dac_valid_2 = 1'b0;
  logic previous_adc_valid = 1'b0;
  logic previous_dac_valid = 1'b0;
  logic [255:0] dac_history_1 = '0;
  logic [255:0] dac_history_2 = '0;
  logic [TILES*4-1:0] previous_dec_data = '0;
  int fill_history_1 = 0;
  int fill_history_2 = 0;
  int held_cycles = 0;

  // Decision handling: 0 counts, 1 compares with the case, 2 records
  int decision_mode = 0;
  logic [47:0] case_decisions [MAX_DECISIONS];
  int decision_index = 0;
  logic [47:0] recorded_decisions [$];
  int accepted_vectors = 0;
  int emitted_decisions = 0;
  int dac_checked = 0;
  int window_start = -1;
  int window_end = -1;
  int window_cycles = 0;
  int window_decisions = 0;

  always @(negedge clk) begin
    bit top_reset_edge;
    bit tile_reset_edge;
    bit next_pipe_en;
    bit next_tile_valid;
    int next_fill;
    bit next_dec_valid;
    bit next_dac_valid_1;
    bit next_dac_valid_2;

    rst_history = {rst_history[6:0], rst_n};
    top_reset_edge = !rst_history[4];
    tile_reset_edge = !rst_history[5];

    next_pipe_en = top_reset_edge ? 1'b0 : previous_adc_valid;
    next_tile_valid = tile_reset_edge ? 1'b0 : (model_pipe_en && model_fill == TILE_LATENCY);
    if (tile_reset_edge)
      next_fill = 0;
    else if (model_pipe_en && model_fill < TILE_LATENCY)
      next_fill = model_fill + 1;
    else
      next_fill = model_fill;
    next_dec_valid = top_reset_edge ? 1'b0 : model_tile_valid;
    next_dac_valid_1 = top_reset_edge ? 1'b0 : previous_dac_valid;
    next_dac_valid_2 = top_reset_edge ? 1'b0 : model_dac_valid_1;

    if (model_pipe_en && !tile_reset_edge)
      accepted_vectors++;
    model_pipe_en = next_pipe_en;
    model_tile_valid = next_tile_valid;
    model_fill = next_fill;
    model_dec_valid = next_dec_valid;
    model_dac_valid_1 = next_dac_valid_1;
    model_dac_valid_2 = next_dac_valid_2;

    if (rst_history[6:0] == 7'd0)
      judge = 1'b1;

    if (judge) begin
      if ($isunknown(dec_valid) || $isunknown(dac_out_valid)) begin
        fail($sformatf("control output unknown: dec_valid %b dac_out_valid %b", dec_valid, dac_out_valid));
      end else begin
        if (dec_valid !== model_dec_valid)
          fail($sformatf("dec_valid %b, expected %b", dec_valid, model_dec_valid));
        if (dac_out_valid !== model_dac_valid_2)
          fail($sformatf("dac_out_valid %b, expected %b", dac_out_valid, model_dac_valid_2));
      end

      // The top's output register clears in reset. Once the tiles are full,
      // a cycle without dec_valid follows an edge without an enabled edge in
      // the tiles, so dec_data holds.
      if (top_reset_edge) begin
        if (dec_data !== '0)
          fail($sformatf("dec_data %h in reset", dec_data));
      end else if (rst_history[5] && rst_history[6] && fill_history_2 == TILE_LATENCY && !model_dec_valid) begin
        held_cycles++;
        if (dec_data !== previous_dec_data)
          fail($sformatf("dec_data changed from %h to %h without dec_valid", previous_dec_data, dec_data));
      end

      // The DAC data registers may clear in reset, so only cycles clear of a
      // reset edge are compared.
      if (rst_history[4] && rst_history[5]) begin
        dac_checked++;
        if (dac_out_data !== dac_history_2)
          fail("dac_out_data is not dac_in_data of two cycles before");
      end

      if (clk_cycle >= window_start && clk_cycle < window_end) begin
        window_cycles++;
        if (dec_valid)
          window_decisions++;
      end

      if (dec_valid === 1'b1) begin
        emitted_decisions++;
        if (decision_mode == 1) begin
          if (decision_index >= expected_decision_count)
            fail($sformatf("decision %0d beyond the %0d expected", decision_index, expected_decision_count));
          else if (dec_data !== case_decisions[decision_index])
            fail($sformatf("decision %0d is %h, expected %h", decision_index, dec_data,
                           case_decisions[decision_index]));
          decision_index++;
        end else if (decision_mode == 2) begin
          recorded_decisions.push_back(dec_data);
        end
      end
    end

    previous_dec_data = dec_data;
    fill_history_2 = fill_history_1;
    fill_history_1 = model_fill;
    dac_history_2 = dac_history_1;
    dac_history_1 = dac_in_data;
    previous_adc_valid = adc_valid;
    previous_dac_valid = dac_in_valid;
  end

  // Resets
  realtime reset_fall_time = 0.0;
  realtime reset_release_time = 0.0;
  int reset_release_cycle = 0;

  // Both edges follow a clk edge by the input delay and no ring_clk edge is
  // that close to a clk edge, so 16 clk cycles hold exactly four ring_clk
  // edges.
  task automatic hold_reset(input bit main_side, input bit ring_side, input int cycles);
    clk_edge();
    reset_fall_time = $realtime;
    if (main_side)
      rst_n <= 1'b0;
    if (ring_side)
      ring_rst_n <= 1'b0;
    repeat (cycles) clk_edge();
    reset_release_time = $realtime;
    reset_release_cycle = clk_cycle;
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
  endtask

  // Power-up from an unknown state: a few cycles out of reset, then both
  // resets together with adc_valid at 0
  task automatic power_up();
    adc_valid <= 1'b0;
    repeat (1 + $urandom % 6) @(posedge clk);
    hold_reset(1'b1, 1'b1, MIN_RESET_CYCLES + $urandom % 24);
    repeat (12) @(posedge ring_clk);
  endtask

  // Register access
  task automatic access(input bit write, input logic [3:0] target, input logic [7:0] address,
                        input logic [15:0] wdata, output logic [1:0] status, output logic [15:0] rdata);
    bit answered;
    realtime first_time;
    int end_clk;
    u_ring.access(write, target, address, wdata, 4, 1'b0, answered, status, rdata, first_time, end_clk);
  endtask

  task automatic write_reg(input logic [3:0] target, input logic [7:0] address, input logic [15:0] data);
    logic [1:0] status;
    logic [15:0] rdata;
    access(1'b1, target, address, data, status, rdata);
    if (status != 2'd0)
      fail($sformatf("write of target %0d address %h: status %0d", target, address, status));
  endtask

  task automatic read_reg(input logic [3:0] target, input logic [7:0] address, output logic [15:0] data);
    logic [1:0] status;
    access(1'b0, target, address, 16'h0000, status, data);
    if (status != 2'd0)
      fail($sformatf("read of target %0d address %h: status %0d", target, address, status));
  endtask

  task automatic expect_reg(input logic [3:0] target, input logic [7:0] address, input logic [15:0] expected,
                            input string what);
    logic [15:0] data;
    read_reg(target, address, data);
    if (data !== expected)
      fail($sformatf("%s: target %0d address %h reads %h, expected %h", what, target, address, data, expected));
  endtask

  // Register maps
  function automatic bit tile_listed(input logic [7:0] address);
    return address < 8'h20 || (address >= 8'h20 && address < 8'h20 + 2 * EQ_TAPS) ||
           (address >= 8'h30 && address <= 8'h32);
  endfunction

  function automatic logic [15:0] tile_reset_value(input logic [7:0] address);
    if (address == 8'h20 + 2 * CENTRE_TAP)
      return 16'd4096;
    if (address == 8'h30)
      return 16'h0041;
    if (address == 8'h32)
      return 16'(EQ_TAPS);
    return 16'h0000;
  endfunction

  // Value read back after a write of data
  function automatic logic [15:0] tile_written(input logic [7:0] address, input logic [15:0] data);
    if (address < 8'h20)
      return {{10{data[5]}}, data[5:0]};
    if (address < 8'h20 + 2 * EQ_TAPS)
      return {{2{data[13]}}, data[13:0]};
    if (address == 8'h30)
      return data & 16'h0073;
    if (address == 8'h31)
      return data & 16'h001f;
    if (address == 8'h32)
      return 16'(EQ_TAPS);
    return 16'h0000;
  endfunction

  // Odd values, so none is a reset value, spread over the tap range
  function automatic logic [15:0] tap_test_value(input int tile, input int part);
    int index;
    index = 2 * EQ_TAPS * tile + part;
    return 16'(2 * index * (8191 / (2 * EQ_TAPS * TILES)) - 8191);
  endfunction

  // Reference generator
  function automatic logic [14:0] prbs_advance(input logic [14:0] state, input int cycles);
    for (int c = 0; c < cycles; c++)
      for (int s = 0; s < 4; s++)
        state = {state[13:0], state[14] ^ state[13]};
    return state;
  endfunction

  // Cycles from one state to another, or -1 past the limit
  function automatic int prbs_distance(input logic [14:0] from, input logic [14:0] to, input int limit);
    logic [14:0] state = from;
    for (int c = 0; c <= limit; c++) begin
      if (state == to)
        return c;
      state = prbs_advance(state, 1);
    end
    return -1;
  endfunction

  // Top cases

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    string files [6];
    folder = {"tests/cases/", name, "/"};
    files = '{"length.hex", "config.hex", "stim.hex", "gaps.hex", "decisions.hex", "mse.hex"};
    case_loaded = 1'b0;
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fail($sformatf("case file %s%s is missing", folder, files[i]));
        return;
      end
    end

    case_lengths = '{default: '0};
    $readmemh({folder, "length.hex"}, case_lengths);
    config_count = case_lengths[0];
    stim_count = case_lengths[1];
    gap_count = case_lengths[2];
    expected_decision_count = case_lengths[3];
    if (config_count > MAX_CONFIG || stim_count > MAX_STIM || gap_count > MAX_GAPS ||
        expected_decision_count > MAX_DECISIONS || stim_count == 0) begin
      fail($sformatf("case %s: lengths %0d %0d %0d %0d out of range", name, config_count, stim_count,
                     gap_count, expected_decision_count));
      return;
    end

    $readmemh({folder, "config.hex"}, case_config, 0, config_count == 0 ? 0 : config_count - 1);
    $readmemh({folder, "stim.hex"}, case_stim, 0, stim_count - 1);
    $readmemh({folder, "gaps.hex"}, case_gaps, 0, gap_count == 0 ? 0 : gap_count - 1);
    $readmemh({folder, "decisions.hex"}, case_decisions, 0,
              expected_decision_count == 0 ? 0 : expected_decision_count - 1);
    $readmemh({folder, "mse.hex"}, case_mse);
    case_loaded = 1'b1;
    $display("case %s: %0d configuration writes, %0d stim cycles, %0d gap writes, %0d decisions",
             name, config_count, stim_count, gap_count, expected_decision_count);
  endtask

  task automatic configure();
    for (int i = 0; i < config_count; i++)
      write_reg(case_config[i][27:24], case_config[i][23:16], case_config[i][15:0]);
    repeat (64) @(posedge clk);
  endtask

  // Stim driver
  int stim_base = 0;
  int stim_index = -1;
  bit measure_window = 1'b0;
  int steady_first = 0;
  int steady_end = 0;

  task automatic drive_stim(input int count);
    stim_index = -1;
    for (int n = 0; n < count; n++) begin
      clk_edge();
      if (n == 0) begin
        stim_base = clk_cycle;
        if (measure_window) begin
          window_start = stim_base + steady_first + TOP_LATENCY;
          window_end = stim_base + steady_end + 3;
        end
      end
      stim_index = n;
      adc_valid <= case_stim[n][192];
      adc_data <= case_stim[n][191:0];
    end
    clk_edge();
    stim_index = count;
    adc_valid <= 1'b0;
  endtask

  // Longest run of adc_valid at 1 in the stim
  task automatic find_steady_window();
    int first = 0;
    int length = 0;
    steady_first = 0;
    steady_end = 0;
    for (int n = 0; n <= stim_count; n++) begin
      if (n < stim_count && case_stim[n][192]) begin
        if (length == 0)
          first = n;
        length++;
      end else begin
        if (length > steady_end - steady_first) begin
          steady_first = first;
          steady_end = first + length;
        end
        length = 0;
      end
    end
  endtask

  // Gap writes, each started at its stim cycle and answered before the
  // stall run ends
  task automatic gap_writes();
    for (int g = 0; g < gap_count; g++) begin
      int start;
      int run_end;
      bit answered;
      logic [1:0] status;
      logic [15:0] rdata;
      realtime first_time;
      int end_clk;
      start = case_gaps[g][47:28];
      run_end = start;
      while (run_end < stim_count && !case_stim[run_end][192])
        run_end++;
      if (run_end - start < 256)
        fail($sformatf("gap write %0d: the stall at stim cycle %0d lasts %0d cycles", g, start, run_end - start));
      wait (stim_index >= start);
      u_ring.access(1'b1, case_gaps[g][27:24], case_gaps[g][23:16], case_gaps[g][15:0], 4, 1'b0,
                    answered, status, rdata, first_time, end_clk);
      if (status != 2'd0)
        fail($sformatf("gap write %0d: status %0d", g, status));
      if (end_clk - stim_base >= run_end)
        fail($sformatf("gap write %0d answered at stim cycle %0d, after the stall ended at %0d", g,
                       end_clk - stim_base, run_end));
    end
  endtask

  task automatic check_mse();
    for (int t = 0; t < TILES; t++) begin
      logic [15:0] low;
      logic [15:0] high;
      logic [15:0] count;
      read_reg(4'(TOP_TARGET), 8'(8'h10 + 4 * t), low);
      read_reg(4'(TOP_TARGET), 8'(8'h11 + 4 * t), high);
      read_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * t), count);
      if ({count, high, low} !== case_mse[t])
        fail($sformatf("MSE of tile %0d: count %h sum %h, expected count %h sum %h", t, count, {high, low},
                       case_mse[t][47:32], case_mse[t][31:0]));
    end
  endtask

  task automatic check_decision_count(input string what);
    if (decision_index != expected_decision_count)
      fail($sformatf("%s: %0d decisions, expected %0d", what, decision_index, expected_decision_count));
  endtask

  // Workload and training runs
  task automatic run_case(input string name, input bit figures);
    load_case(name);
    if (!case_loaded)
      return;
    watchdog_cycles = clk_cycle + 2 * stim_count + 100 * config_count + 400 * gap_count + 20000;
    power_up();
    configure();

    find_steady_window();
    measure_window = figures;
    decision_index = 0;
    decision_mode = 1;
    fork
      drive_stim(stim_count);
      gap_writes();
    join
    repeat (80) @(posedge clk);
    check_decision_count(name);
    check_mse();
    decision_mode = 0;

    if (figures) begin
      if (window_cycles <= 0) begin
        fail("no steady window with adc_valid held at 1");
      end else begin
        $display("FIGURE symbols_per_cycle %0.3f", 12.0 * real'(window_decisions) / real'(window_cycles));
      end
    end
    $display("%s: %0d decisions compared, %0d gap writes, MSE of %0d tiles compared", name,
             decision_index, gap_count, TILES);
  endtask

  // Replay the first cycles of the loaded case after a reset, with the
  // case configuration written again, and compare the decisions
  task automatic replay_check(input int cycles, input string what);
    adc_valid <= 1'b0;
    repeat (12) @(posedge ring_clk);
    configure();
    decision_index = 0;
    decision_mode = 1;
    drive_stim(cycles);
    repeat (16) @(posedge clk);
    decision_mode = 0;
    if (decision_index < 16)
      fail($sformatf("%s: only %0d decisions after the reset", what, decision_index));
    $display("%s: %0d decisions compared after the reset", what, decision_index);
  endtask

  // Access started in the first ring cycle after a reset ends. After rst_n
  // the node may still answer status 1, and after ring_rst_n it may still
  // ignore the frame, but the register must then be untouched.
  task automatic first_access(input logic [3:0] target, input logic [15:0] value, input bit node_may_ignore,
                              input logic [15:0] old_value, input string what);
    bit answered;
    logic [1:0] status;
    logic [15:0] rdata;
    realtime first_time;
    int end_clk;
    logic [15:0] expected;
    u_ring.access(1'b1, target, 8'h31, value, 4, node_may_ignore, answered, status, rdata, first_time, end_clk);
    if (answered && status != 2'd0 && status != 2'd1)
      fail($sformatf("%s: first access answered with status %0d", what, status));
    expected = (answered && status == 2'd0) ? value : old_value;
    expect_reg(target, 8'h31, expected, {what, ": first access after the reset"});
    write_reg(target, 8'h31, old_value);
  endtask

  // Read started in the first ring cycle after a ring reset ends, harmless
  // to traffic. The node may ignore it, but a second read must be answered.
  task automatic first_read(input logic [3:0] target, input string what);
    bit answered;
    logic [1:0] status;
    logic [15:0] rdata;
    realtime first_time;
    int end_clk;
    u_ring.access(1'b0, target, 8'h32, 16'h0000, 4, 1'b1, answered, status, rdata, first_time, end_clk);
    if (answered && (status != 2'd0 || rdata !== 16'(EQ_TAPS)))
      fail($sformatf("%s: first read answered with status %0d data %h", what, status, rdata));
    expect_reg(target, 8'h32, 16'(EQ_TAPS), {what, ": read after the reset"});
  endtask

  // Resets in traffic
  task automatic run_resets();
    int replay_cycles;
    int reset_cycle;

    load_case("top_workload");
    if (!case_loaded)
      return;
    replay_cycles = stim_count < 320 ? stim_count : 320;
    watchdog_cycles = 2 * stim_count + 4 * replay_cycles + 400 * config_count + 50000;
    power_up();
    configure();

    // ring_rst_n alone in traffic: decisions and MSE carry on, and the last
    // request before the reset, a prbs_state write, is not made again. The
    // case decides against its own decisions, so the generator is free.
    decision_index = 0;
    decision_mode = 1;
    fork
      drive_stim(stim_count);
      begin
        logic [15:0] data;
        realtime written;
        int cycles;
        int distance;
        wait (stim_index >= stim_count / 3);

        // A ring half that missed the reset would repeat its last request
        // only with its request toggle left at 1, after an odd number of
        // requests. An extra read makes the write the odd one.
        if (u_ring.status_count[0] % 2 == 1)
          read_reg(4'(TOP_TARGET), 8'h02, data);
        write_reg(4'(TOP_TARGET), 8'h01, 16'h2d4b);
        written = u_ring.frame_sample_time;

        hold_reset(1'b0, 1'b1, MIN_RESET_CYCLES);
        first_read(4'd4, "ring reset in traffic");

        read_reg(4'(TOP_TARGET), 8'h01, data);
        cycles = $rtoi((u_ring.frame_sample_time - written) / period_ns + 0.5);
        distance = prbs_distance(15'h2d4b, data[14:0], cycles + 4);
        if (distance < cycles - 3)
          fail($sformatf("prbs_state %h is %0d steps from the state written %0d cycles before the read", data,
                         distance, cycles));
        $display("ring reset in traffic: prbs_state %0d steps on from the state written %0d cycles before the read",
                 distance, cycles);
      end
    join
    repeat (80) @(posedge clk);
    check_decision_count("ring reset in traffic");
    check_mse();
    decision_mode = 0;

    // rst_n alone in traffic. The stim stops just after the release, so the
    // replay starts from the state that the reset left.
    reset_cycle = 40 + $urandom % 100;
    fork
      drive_stim(reset_cycle + MIN_RESET_CYCLES + 3);
      begin
        wait (stim_index >= reset_cycle);
        hold_reset(1'b1, 1'b0, MIN_RESET_CYCLES);
        first_access(4'd7, 16'h0015, 1'b0, 16'h0000, "main reset in traffic");
      end
    join
    replay_check(replay_cycles, "main reset in traffic");

    // Both resets together in traffic
    fork
      drive_stim(reset_cycle + 50 + MIN_RESET_CYCLES + 3);
      begin
        wait (stim_index >= reset_cycle + 50);
        hold_reset(1'b1, 1'b1, MIN_RESET_CYCLES);
        first_access(4'd10, 16'h0009, 1'b1, 16'h0000, "both resets in traffic");
      end
    join
    replay_check(replay_cycles, "both resets in traffic");

    // rst_n with adc_valid held at 0, long enough for status 1 requests
    drive_stim(reset_cycle);
    repeat (4) @(posedge clk);
    fork
      hold_reset(1'b1, 1'b0, 160);
      begin
        logic [1:0] status;
        logic [15:0] rdata;
        repeat (40) @(posedge clk);
        access(1'b1, 4'd2, 8'h31, 16'h0007, status, rdata);
        if (status != 2'd1)
          fail($sformatf("write in reset: status %0d", status));
        access(1'b0, 4'(TOP_TARGET), 8'h02, 16'h0000, status, rdata);
        if (status != 2'd1)
          fail($sformatf("read in reset: status %0d", status));
      end
    join
    first_access(4'd2, 16'h0011, 1'b0, 16'h0000, "main reset with adc_valid at 0");
    expect_reg(4'(TOP_TARGET), 8'h02, 16'd10, "mse_window after reset");
    replay_check(replay_cycles, "main reset with adc_valid at 0");

    // First MSE window after a reset, with the generator held
    adc_valid <= 1'b0;
    hold_reset(1'b1, 1'b0, MIN_RESET_CYCLES);
    repeat (12) @(posedge ring_clk);
    held_reference_window();

    held_frame_sweep();
  endtask

  // With only the first filter taps set and every sample at 5, each tile's
  // output is 10 + 3j from the first vector after a reset on, and its error
  // shows the reference: every one of the 16 symbols gives its own energy.
  function automatic int reference_energy(input logic [3:0] symbol);
    int level [4] = '{-3, -1, 3, 1};
    int error_i;
    int error_q;
    error_i = 10 - 32 * level[symbol[3:2]];
    error_q = 3 - 32 * level[symbol[1:0]];
    return error_i * error_i + error_q * error_q;
  endfunction

  // With no mse_window write after a reset, the first training window is 2^10
  // valid errors and needs two decisions more, because the first two symbols are
  // not whole. The generator is held, and the state written meanwhile is chosen
  // with a different next symbol, because that write must not move the held one.
  task automatic held_reference_window();
    localparam int WINDOW = 1 << 10;
    logic [LANES*VECTOR_BITS-1:0] level_vector;
    logic [15:0] data;
    logic [3:0] held;
    logic [14:0] load;
    logic [31:0] expected_sum;
    int emitted_before;

    level_vector = {(LANES * SAMPLES_PER_VECTOR){6'd5}};
    write_reg(4'(BROADCAST_TARGET), 8'h00, 16'd31);
    write_reg(4'(BROADCAST_TARGET), 8'h10, 16'd10);

    // Held symbol, taken nonzero so that a cleared reference cannot pass
    do begin
      write_reg(4'(TOP_TARGET), 8'h00, 16'h0001);
      write_reg(4'(TOP_TARGET), 8'h00, 16'h0000);
      read_reg(4'(TOP_TARGET), 8'h01, data);
      held = data[3:0];
    end while (held == 4'd0);
    load = 15'h4a5b;
    while (prbs_advance(load, 1) % 16 == held)
      load++;
    write_reg(4'(TOP_TARGET), 8'h01, 16'(load));
    expected_sum = 32'(WINDOW * reference_energy(held));

    // One valid error short of the window
    emitted_before = emitted_decisions;
    repeat (WINDOW + 1 + TILE_LATENCY) drive_vector(level_vector);
    drive_gap(16);
    if (emitted_decisions - emitted_before != WINDOW + 1)
      fail($sformatf("%0d decisions after the reset, expected %0d", emitted_decisions - emitted_before,
                     WINDOW + 1));
    for (int t = 0; t < TILES; t++) begin
      read_reg(4'(TOP_TARGET), 8'(8'h10 + 4 * t), data);
      expect_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * t), 16'h0000, "mse_count one error before the first window ends");
    end

    // The last error of the window, from a vector that came before the gap
    drive_vector(level_vector);
    drive_gap(16);
    for (int t = 0; t < TILES; t++) begin
      expect_reg(4'(TOP_TARGET), 8'(8'h10 + 4 * t), expected_sum[15:0], "mse_low of the first window");
      expect_reg(4'(TOP_TARGET), 8'(8'h11 + 4 * t), expected_sum[31:16], "mse_high of the first window");
      expect_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * t), 16'h0001, "mse_count of the first window");
    end
    expect_reg(4'(TOP_TARGET), 8'h01, 16'(load), "prbs_state held with enable at 0");
    $display("held reference %h: first window of %0d errors summed to %0d in every tile", held, WINDOW,
             expected_sum);
  endtask

  // ring_rst_n released inside a long frame that began while the node was
  // held, so that the node comes back at each byte of it, at the idle cycle
  // after it and at the first byte of the next frame. A frame already running
  // when the node comes back is ignored as a whole, and one whose first byte
  // is sampled at that edge or later is taken. The long frame repeats a
  // ref_delay write with a new value in each copy, and one copy starts where
  // the node comes back, so a pick-up there writes and one elsewhere reads.
  localparam int HELD_FRAME_BYTES = 32;
  localparam int HELD_FRAME_LEAD = 5;

  task automatic held_frame_sweep();
    logic [15:0] delay [TILES];
    int ignored = 0;
    int taken = 0;

    for (int t = 0; t < TILES; t++)
      read_reg(4'(t), 8'h31, delay[t]);

    for (int position = 0; position <= HELD_FRAME_BYTES + 1; position++) begin
      int tile;
      int other;
      logic [7:0] frame_bytes [$];
      logic [15:0] first_value;
      logic [31:0] next_request;
      logic [15:0] next_value;
      logic [15:0] expected;
      int first_edge;
      int frame_fourth;
      bit answered;
      logic [1:0] status;
      logic [15:0] rdata;
      logic [15:0] data;
      realtime first_time;
      int end_clk;
      string what;

      tile = position % TILES;
      other = (tile + 1 + position % (TILES - 1)) % TILES;
      what = $sformatf("%0d-byte frame, node back from ring reset at byte %0d", HELD_FRAME_BYTES, position);

      // Copies aligned on the byte where the node comes back. The bias keeps
      // phase positive for bytes before that one.
      frame_bytes.delete();
      for (int i = 0; i < HELD_FRAME_BYTES; i++) begin
        int phase;
        logic [15:0] value;
        phase = i - position + 4 * (HELD_FRAME_BYTES / 4 + 1);
        value = (delay[tile] + 16'(1 + phase / 4)) % 16'd32;
        if (i == 0)
          first_value = value;
        case (phase % 4)
          0: frame_bytes.push_back(8'h80 | 8'(tile));
          1: frame_bytes.push_back(8'h31);
          2: frame_bytes.push_back(value[15:8]);
          default: frame_bytes.push_back(value[7:0]);
        endcase
      end

      // Next frame after one idle cycle: a write elsewhere or a read of the
      // frame's register
      next_value = (delay[other] + 16'(1 + position % 31)) % 16'd32;
      if (position % 2 == 0)
        next_request = u_ring.request_word(1'b1, 4'(other), 8'h31, next_value);
      else
        next_request = u_ring.request_word(1'b0, 4'(tile), 8'h31, 16'h0000);

      // Byte 0 is sampled at ring edge HELD_FRAME_LEAD + 2 from here. A hold
      // of 4n clk cycles ends less than a clk period after edge n, and the
      // node comes back at edge n + 3.
      @(posedge ring_clk);
      fork
        begin
          repeat (HELD_FRAME_LEAD) @(posedge ring_clk);
          u_ring.send_bytes(frame_bytes);
          frame_fourth = u_ring.frame_fourth_cycle;
          u_ring.send_frame(next_request, 4);
        end
        hold_reset(1'b0, 1'b1, 4 * (HELD_FRAME_LEAD - 1 + position));
      join
      first_edge = frame_fourth - 2;
      if (u_ring.resume_cycle != first_edge + position)
        fail($sformatf("%s: node back at byte %0d", what, u_ring.resume_cycle - first_edge));

      // Only a frame that starts as the node comes back is taken
      if (position == 0) begin
        u_ring.collect(1'b1, 4'(tile), 8'h31, first_value, frame_fourth, 1'b0, answered, status, rdata, first_time,
                       end_clk);
        if (answered && status != 2'd0)
          fail($sformatf("%s: status %0d", what, status));
        expected = tile_written(8'h31, first_value);
        taken += answered;
      end else begin
        u_ring.drop_others(next_request, u_ring.MAX_LATENCY + 12, what);
        expected = delay[tile];
        ignored++;
      end

      // Next frame
      u_ring.collect(next_request[31], next_request[27:24], 8'h31, next_request[15:0], u_ring.frame_fourth_cycle,
                     1'b0, answered, status, rdata, first_time, end_clk);
      if (answered && status != 2'd0)
        fail($sformatf("%s: next frame answered with status %0d", what, status));
      else if (answered && !next_request[31] && rdata !== expected)
        fail($sformatf("%s: next frame read ref_delay %h of tile %0d, expected %h", what, rdata, tile, expected));
      u_ring.expect_silence(8, what);
      taken += answered;

      // Registers, with the images following what was read
      read_reg(4'(tile), 8'h31, data);
      if (data !== expected)
        fail($sformatf("%s: ref_delay of tile %0d reads %h, expected %h", what, tile, data, expected));
      delay[tile] = data;
      if (next_request[31]) begin
        read_reg(4'(other), 8'h31, data);
        if (data !== tile_written(8'h31, next_value))
          fail($sformatf("%s: ref_delay of tile %0d reads %h after the next frame wrote %h", what, other, data,
                         next_value));
        delay[other] = data;
      end
    end
    $display("held frame sweep: node back from ring reset at bytes 0 to %0d of a %0d-byte frame and the next, %0d frames ignored, %0d taken",
             HELD_FRAME_BYTES + 1, HELD_FRAME_BYTES, ignored, taken);
  endtask

  // Register images of the tiles, for read-back of whole tiles
  logic [15:0] tile_image [TILES][64];

  function automatic void reset_tile_images();
    for (int t = 0; t < TILES; t++)
      for (int a = 0; a < 64; a++)
        tile_image[t][a] = tile_listed(8'(a)) ? tile_reset_value(8'(a)) : 16'h0000;
  endfunction

  function automatic bit tile_writable(input int address);
    return tile_listed(8'(address)) && address != 8'h32;
  endfunction

  // A value for a register that differs from its image. The control word
  // keeps freeze at 1, so the taps hold whatever the traffic does.
  function automatic logic [15:0] new_tile_value(input int tile, input int address, input int round);
    logic [15:0] value;
    for (int k = 0; k < 8; k++) begin
      value = 16'((tile * 64 + address) * 7919 + (round + k) * 104729);
      if (address == 8'h30)
        value = value | 16'h0001;
      if (tile_written(8'(address), value) !== tile_image[tile][address])
        break;
    end
    return value;
  endfunction

  // Read every listed register of a tile. The one at loose_address may hold
  // its image or the alternative value, and every other one its image.
  task automatic check_tile_image(input int tile, input int loose_address, input logic [15:0] alternative,
                                  input string what);
    for (int a = 0; a < 8'h34; a++) begin
      logic [15:0] data;
      if (!tile_listed(8'(a)))
        continue;
      read_reg(4'(tile), 8'(a), data);
      if (a == loose_address && data === alternative) begin
        tile_image[tile][a] = data;
      end else if (data !== tile_image[tile][a]) begin
        fail($sformatf("%s: tile %0d address %h reads %h, expected %h%s", what, tile, a, data, tile_image[tile][a],
                       a == loose_address ? $sformatf(" or %h", alternative) : ""));
        tile_image[tile][a] = data;
      end
    end
  endtask

  // ring_rst_n alone while the clk half of the bridge carries a tile write,
  // at every clk offset from the last request byte to the response, each
  // followed by a read-back of the whole tile and of both its neighbours.
  // The written register holds the old or the new value, and no other one
  // changes. The register is then written again, so that a later repeat of
  // the interrupted write would show at the next read-back.
  task automatic ring_reset_read_back();
    int centre;
    int latency;
    int first_offset;
    int last_offset;
    int writable [$];
    int made = 0;
    int kept = 0;

    centre = 1 + seed % (TILES - 2);
    reset_tile_images();
    for (int a = 0; a < 8'h34; a++)
      if (tile_writable(a))
        writable.push_back(a);

    // Every register of the three tiles away from its reset value
    for (int t = centre - 1; t <= centre + 1; t++) begin
      foreach (writable[i]) begin
        logic [15:0] value;
        value = new_tile_value(t, writable[i], 0);
        write_reg(4'(t), 8'(writable[i]), value);
        tile_image[t][writable[i]] = tile_written(8'(writable[i]), value);
      end
    end
    for (int t = centre - 1; t <= centre + 1; t++)
      check_tile_image(t, -1, 16'h0000, "image before the sweep");
    write_reg(4'(centre), 8'h31, tile_image[centre][8'h31]);
    latency = u_ring.last_latency;

    // The fourth request byte is sampled 4 ring cycles after the frame starts,
    // which flips the request toggle, and the response starts latency ring
    // cycles later, once the acknowledge is back.
    first_offset = 4 * 4 - 2;
    last_offset = 4 * (4 + latency) + 2;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int address;
      logic [15:0] value;
      logic [15:0] written;
      bit answered;
      logic [1:0] status;
      logic [15:0] rdata;
      realtime first_time;
      int end_clk;
      bit cut;

      address = writable[(offset * 7) % writable.size()];
      value = new_tile_value(centre, address, offset);
      written = tile_written(8'(address), value);
      u_ring.allow_truncated = 1'b1;
      @(posedge ring_clk);
      fork
        u_ring.access(1'b1, 4'(centre), 8'(address), value, 4, 1'b1, answered, status, rdata, first_time, end_clk);
        begin
          repeat (offset) @(posedge clk);
          hold_reset(1'b0, 1'b1, MIN_RESET_CYCLES);
        end
      join
      cut = reset_fall_time < u_ring.frame_sample_time;
      u_ring.allow_truncated = 1'b0;
      repeat (8) @(posedge ring_clk);
      u_ring.expect_silence(4, $sformatf("read-back offset %0d", offset));
      if (answered && status != 2'd0)
        fail($sformatf("read-back offset %0d: status %0d with rst_n high", offset, status));
      if (answered && cut)
        fail($sformatf("read-back offset %0d: answered, although ring_rst_n fell before the last byte", offset));
      if (answered)
        tile_image[centre][address] = written;

      // A frame cut by the fall of ring_rst_n leaves its register as it was
      for (int t = centre - 1; t <= centre + 1; t++)
        check_tile_image(t, t == centre && !cut ? address : -1, written, $sformatf("read-back offset %0d%s", offset,
                         cut ? ", frame cut by the reset" : ""));
      if (tile_image[centre][address] === written)
        made++;
      else
        kept++;

      value = new_tile_value(centre, address, offset + 1000);
      write_reg(4'(centre), 8'(address), value);
      tile_image[centre][address] = tile_written(8'(address), value);
    end
    for (int t = centre - 1; t <= centre + 1; t++)
      check_tile_image(t, -1, 16'h0000, "read-back after the sweep");
    $display("ring reset read-back: tiles %0d to %0d, offsets %0d to %0d clk cycles, latency %0d, %0d writes made, %0d kept the old value",
             centre - 1, centre + 1, first_offset, last_offset, latency, made, kept);
    if (made == 0 || kept == 0)
      fail("the read-back sweep did not give both outcomes of the interrupted write");
  endtask

  // rst_n alone is pulsed during back-to-back ring requests to three tiles and
  // the top, and every request is answered with status 0 before the reset acts,
  // 3 for the one in flight, 1 until the release reaches the ring side, then 0.
  // Every register of the three tiles ends with its reset value or a write taken
  // after the release, and only a long pulse must give status 1 because a short
  // one can fall wholly between two decisions.
  task automatic main_reset_in_traffic(input int reset_cycles, input int delay_cycles);
    int centre;
    bit reset_done = 1'b0;
    int after_release = 0;
    int count = 0;
    int seen [4] = '{0, 0, 0, 0};
    int phase = 0;
    realtime fall;
    realtime released;
    logic [15:0] window_image;
    bit record_write [$];
    int record_target [$];
    int record_address [$];
    logic [15:0] record_value [$];
    realtime record_sample [$];
    realtime record_first [$];
    logic [1:0] record_status [$];

    centre = 1 + (seed + 5) % (TILES - 2);
    fork
      while (!reset_done || after_release < 6) begin
        bit write;
        int target;
        int address;
        logic [15:0] value;
        bit answered;
        logic [1:0] status;
        logic [15:0] rdata;
        realtime first_time;
        int end_clk;

        write = count % 5 != 4;
        target = count % 4 == 3 ? TOP_TARGET : centre - 1 + count % 3;
        if (target == TOP_TARGET)
          address = write ? 8'h02 : 8'h00;
        else
          address = write ? (count * 11) % 8'h32 : 8'h32;
        if (target != TOP_TARGET && !tile_writable(address))
          address = 8'h31;
        value = target == TOP_TARGET ? 16'(1 + count % 9) : new_tile_value(target, address, count);
        u_ring.access(write, 4'(target), 8'(address), value, 4, 1'b0, answered, status, rdata, first_time, end_clk);
        record_write.push_back(write);
        record_target.push_back(target);
        record_address.push_back(address);
        record_value.push_back(value);
        record_sample.push_back(u_ring.frame_sample_time);
        record_first.push_back(first_time);
        record_status.push_back(status);
        if (reset_done && answered && status == 2'd0)
          after_release++;
        count++;
      end
      begin
        repeat (delay_cycles) @(posedge clk);
        hold_reset(1'b1, 1'b0, reset_cycles);
        reset_done = 1'b1;
      end
    join
    fall = reset_fall_time;
    released = reset_release_time;

    // Statuses in time order: 0, at most one 3, then 1, then 0
    reset_tile_images();
    window_image = 16'd10;
    foreach (record_status[i]) begin
      logic [1:0] status;
      string what;
      status = record_status[i];
      seen[status]++;
      what = $sformatf("rst_n of %0d cycles in traffic, request %0d (%s target %0d address %h)", reset_cycles, i,
                       record_write[i] ? "write" : "read", record_target[i], record_address[i]);
      case (status)
        2'd0: begin
          if (phase == 1 || phase == 2)
            phase = 3;
          if (record_first[i] > fall + 6.0 * period_ns + 4.0 * RING_PERIOD_NS && record_sample[i] < released)
            fail($sformatf("%s: status 0 for a request taken in reset", what));
        end
        2'd1: begin
          if (phase == 3)
            fail($sformatf("%s: status 1 after a status 0 that followed the reset", what));
          phase = 2;
          if (record_sample[i] < fall)
            fail($sformatf("%s: status 1 for a request taken before the reset", what));
          if (record_sample[i] > released + 4.0 * RING_PERIOD_NS + 8.0 * period_ns)
            fail($sformatf("%s: status 1 long after the release", what));
        end
        2'd3: begin
          if (phase != 0)
            fail($sformatf("%s: status 3 after another reset status", what));
          phase = 1;
          if (record_first[i] < fall)
            fail($sformatf("%s: status 3 before the reset", what));
        end
        default: fail($sformatf("%s: status 2", what));
      endcase

      // Only writes taken after the release outlive the reset
      if (record_write[i] && status == 2'd0 && record_sample[i] > released) begin
        if (record_target[i] == TOP_TARGET)
          window_image = record_value[i] & 16'h000f;
        else
          tile_image[record_target[i]][record_address[i]] = tile_written(8'(record_address[i]), record_value[i]);
      end
    end
    if (phase == 1 || phase == 2)
      fail($sformatf("rst_n of %0d cycles in traffic: no status 0 after the reset", reset_cycles));
    if (reset_cycles > 4 * 16 && seen[1] == 0)
      fail($sformatf("rst_n of %0d cycles in traffic: no status 1", reset_cycles));

    for (int t = centre - 1; t <= centre + 1; t++)
      check_tile_image(t, -1, 16'h0000, $sformatf("rst_n of %0d cycles in traffic", reset_cycles));
    expect_reg(4'(TOP_TARGET), 8'h02, window_image, "mse_window after rst_n in traffic");
    expect_reg(4'(TOP_TARGET), 8'h00, 16'h0001, "prbs_control after rst_n in traffic");
    $display("rst_n of %0d cycles in traffic: %0d requests, statuses 0/1/2/3 = %0d/%0d/%0d/%0d", reset_cycles, count,
             seen[0], seen[1], seen[2], seen[3]);
  endtask

  // Ring and clk edges. ring_clk first rises half a clk period plus the ring
  // phase after time 0, and clk rises at every half period plus a whole one.
  function automatic realtime ring_edge_after(input realtime moment);
    realtime first_edge;
    first_edge = period_ns / 2.0 + ring_phase_ns;
    return first_edge + RING_PERIOD_NS * $ceil((moment - first_edge) / RING_PERIOD_NS);
  endfunction

  function automatic realtime clk_edge_after(input realtime moment);
    return period_ns / 2.0 + period_ns * $ceil((moment - period_ns / 2.0) / period_ns);
  endfunction

  // The node decides a request in the cycle after the ring edge that samples
  // its last byte, on rst_n as its two-flop synchronizer took it one ring edge
  // earlier. Neither edge of rst_n comes near a ring edge, so the decision
  // edge lies clearly before, inside or after the pulse.
  function automatic realtime decision_edge(input realtime sample_time);
    return sample_time - RING_PERIOD_NS;
  endfunction

  // A minimum-length rst_n swept over every clk offset against a request and the
  // one after its response gives status 1 if rst_n was low at the decision edge,
  // 0 if decided after the release and 0 or 3 if decided before the fall, and
  // only a write decided after the release outlives the reset. The node sees the
  // fall two ring edges late, so status 3 is answered on ring_out 2.5 to 3.5 ring
  // cycles after the fall and status 0 before that.
  localparam int SWEEP_LEAD_RING_CYCLES = 6;

  task automatic main_reset_sweep();
    int latency;
    int last_offset;
    int seen [4] = '{0, 0, 0, 0};
    int untouched = 0;
    int tiles_used [2];
    logic [15:0] window_image = 16'd10;

    write_reg(4'd1, 8'h31, 16'h0000);
    latency = u_ring.last_latency;
    last_offset = 4 * (SWEEP_LEAD_RING_CYCLES + 1) + 4 * (4 + latency + 6);

    for (int offset = 0; offset <= last_offset; offset++) begin
      bit write [2];
      int target [2];
      logic [7:0] address [2];
      logic [15:0] value [2];
      logic [1:0] status [2];
      realtime sample [2];
      realtime first [2];
      bit kept [2];
      bit met = 1'b0;
      realtime fall;
      realtime released;

      // A tile write, a top write or a params read, a different kind second
      for (int i = 0; i < 2; i++) begin
        int tile;
        tile = 1 + (offset + i) % (TILES - 2);
        tiles_used[i] = tile;
        case ((offset + i) % 3)
          0: begin
            write[i] = 1'b1;
            target[i] = tile;
            address[i] = 8'h31;
            value[i] = 16'(1 + offset % 31);
          end
          1: begin
            write[i] = 1'b1;
            target[i] = TOP_TARGET;
            address[i] = 8'h02;
            value[i] = 16'(1 + offset % 9);
          end
          default: begin
            write[i] = 1'b0;
            target[i] = tile;
            address[i] = 8'h32;
            value[i] = 16'h0000;
          end
        endcase
      end

      @(posedge ring_clk);
      fork
        begin
          repeat (SWEEP_LEAD_RING_CYCLES) @(posedge ring_clk);
          for (int i = 0; i < 2; i++) begin
            bit answered;
            logic [15:0] rdata;
            int end_clk;
            u_ring.access(write[i], 4'(target[i]), address[i], value[i], 4, 1'b0, answered, status[i], rdata, first[i],
                          end_clk);
            sample[i] = u_ring.frame_sample_time;
            if (!write[i] && status[i] == 2'd0 && rdata !== 16'(EQ_TAPS))
              fail($sformatf("pulse offset %0d, request %0d: params read %h with status 0", offset, i, rdata));
          end
        end
        begin
          repeat (offset) @(posedge clk);
          hold_reset(1'b1, 1'b0, MIN_RESET_CYCLES);
        end
      join
      fall = reset_fall_time;
      released = reset_release_time;

      for (int i = 0; i < 2; i++) begin
        realtime decision;
        string what;
        decision = decision_edge(sample[i]);
        what = $sformatf("pulse offset %0d clk cycles, request %0d (%s target %0d address %h), decided %0.1f ns after the fall",
                         offset, i, write[i] ? "write" : "read", target[i], address[i], decision - fall);
        seen[status[i]]++;
        kept[i] = 1'b0;
        if (decision > fall && decision < released) begin
          met = 1'b1;
          if (status[i] != 2'd1)
            fail($sformatf("%s: status %0d, expected 1 with rst_n low at the decision", what, status[i]));
        end else if (decision > released) begin
          kept[i] = write[i] && status[i] == 2'd0;
          if (status[i] != 2'd0)
            fail($sformatf("%s: status %0d, expected 0 after the release", what, status[i]));
        end else begin
          if (status[i] == 2'd3) begin
            met = 1'b1;
            if (first[i] < fall + 2.5 * RING_PERIOD_NS || first[i] > fall + 3.5 * RING_PERIOD_NS)
              fail($sformatf("%s: status 3 answered %0.1f ns after the fall", what, first[i] - fall));
          end else if (status[i] == 2'd0) begin
            if (first[i] > fall + 2.5 * RING_PERIOD_NS)
              fail($sformatf("%s: status 0 answered %0.1f ns after the fall", what, first[i] - fall));
          end else begin
            fail($sformatf("%s: status %0d, expected 0 or 3 before the fall", what, status[i]));
          end
        end
      end
      if (!met)
        untouched++;

      // Written registers after the release
      repeat (4) @(posedge ring_clk);
      window_image = 16'd10;
      for (int i = 0; i < 2; i++) begin
        if (!write[i])
          continue;
        if (target[i] == TOP_TARGET) begin
          window_image = kept[i] ? value[i] & 16'h000f : 16'd10;
          expect_reg(4'(TOP_TARGET), 8'h02, window_image, $sformatf("pulse offset %0d: mse_window", offset));
        end else begin
          expect_reg(4'(target[i]), 8'h31, kept[i] ? tile_written(8'h31, value[i]) : 16'h0000,
                     $sformatf("pulse offset %0d: ref_delay of tile %0d", offset, target[i]));
        end
      end
    end

    // The last pulse cleared every tile, and since then only its own writes
    // have been made, whose values were read back above.
    reset_tile_images();
    for (int i = 0; i < 2; i++) begin
      logic [15:0] data;
      read_reg(4'(tiles_used[i]), 8'h31, data);
      tile_image[tiles_used[i]][8'h31] = data;
    end
    check_tile_image(0, -1, 16'h0000, "rst_n sweep");
    for (int i = 0; i < 2; i++)
      check_tile_image(tiles_used[i], -1, 16'h0000, "rst_n sweep");
    expect_reg(4'(TOP_TARGET), 8'h02, window_image, "mse_window after the rst_n sweep");
    expect_reg(4'(TOP_TARGET), 8'h00, 16'h0001, "prbs_control after the rst_n sweep");
    $display("rst_n sweep: offsets 0 to %0d clk cycles, statuses 0/1/2/3 = %0d/%0d/%0d/%0d, %0d pulses met no decision or wait",
             last_offset, seen[0], seen[1], seen[2], seen[3], untouched);
    if (seen[0] == 0 || seen[1] == 0 || seen[3] == 0)
      fail("the rst_n sweep did not give every one of status 0, 1 and 3");
    if (untouched == 0)
      fail("the rst_n sweep had no pulse between two decisions");
  endtask

  // Reads against the release of rst_n at every clk offset, from before the
  // first request byte to after the response. Each read gets status 1 if rst_n
  // was low at its decision edge, else the control word's reset value.
  //
  // A bridge clk half that kept its toggles through the reset makes an access of
  // its own once released, and its acknowledge answers a read decided in the
  // first or second ring cycle after the release reaches the node (from the
  // second cycle with the other access's data). The second read is timed to that
  // second cycle wherever the first leaves the node free, and the sweep counts
  // the offsets where neither read falls in the window. The count of performed
  // requests is made odd before each reset, because only then does the stale
  // request toggle differ from the cleared ring half.
  localparam int RELEASE_LEAD_RING_CYCLES = 2;

  task automatic release_read_sweep();
    int latency;
    int last_offset;
    int performed_base;
    int outcome [2] = '{0, 0};
    int timed_offsets = 0;
    int busy_offsets = 0;

    write_reg(4'd1, 8'h31, 16'h0000);
    latency = u_ring.last_latency;
    last_offset = 4 * (RELEASE_LEAD_RING_CYCLES + 1) + 4 * (4 + latency + 5);
    performed_base = u_ring.status_count[0];

    for (int offset = 0; offset <= last_offset; offset++) begin
      int tile [2];
      logic [1:0] status [2];
      logic [15:0] rdata [2];
      realtime sample [2];
      realtime start;
      realtime planned_release;
      realtime window_edge;
      bit timed = 1'b0;
      logic [15:0] data;

      tile[0] = 1 + (seed + offset) % (TILES - 1);
      tile[1] = 1 + (seed + offset + 5) % (TILES - 1);
      if ((u_ring.status_count[0] - performed_base) % 2 == 0)
        read_reg(4'(tile[0]), 8'h31, data);

      clk_edge();
      rst_n <= 1'b0;
      reset_fall_time = $realtime;
      repeat (MIN_RESET_CYCLES) clk_edge();

      // The release follows clk edge offset + 1 after start. The node first
      // decides on it when the last byte is sampled at the second ring edge
      // after it, and the second read aims at the edge after that.
      @(posedge ring_clk);
      start = $realtime;
      planned_release = clk_edge_after(start) + offset * period_ns + input_delay_ns;
      window_edge = ring_edge_after(planned_release) + 2.0 * RING_PERIOD_NS;
      fork
        begin
          bit answered;
          realtime first_time;
          int end_clk;

          repeat (RELEASE_LEAD_RING_CYCLES) @(posedge ring_clk);
          fork
            u_ring.access(1'b0, 4'(tile[0]), 8'h30, 16'h0000, 4, 1'b0, answered, status[0], rdata[0], first_time,
                          end_clk);
            begin
              realtime earliest;
              wait (u_ring.receiving);
              sample[0] = u_ring.frame_sample_time;

              // The response's first byte left at the ring edge 2 ns before
              earliest = $realtime - RING_PERIOD_NS / 2.0 + 8.0 * RING_PERIOD_NS;
              repeat (3) @(posedge ring_clk);
              if (window_edge > earliest + 0.5 * RING_PERIOD_NS)
                repeat (int'((window_edge - earliest) / RING_PERIOD_NS)) @(posedge ring_clk);
              u_ring.send_frame(u_ring.request_word(1'b0, 4'(tile[1]), 8'h30, 16'h0000), 4);
              sample[1] = u_ring.frame_sample_time;
            end
          join
          u_ring.collect(1'b0, 4'(tile[1]), 8'h30, 16'h0000, u_ring.frame_fourth_cycle, 1'b0, answered, status[1],
                         rdata[1], first_time, end_clk);
        end
        begin
          repeat (offset) @(posedge clk);
          clk_edge();
          rst_n <= 1'b1;
          reset_release_time = $realtime;
          performed_base = u_ring.status_count[0];
        end
      join
      if (reset_release_time < planned_release - 0.01 || reset_release_time > planned_release + 0.01)
        fail($sformatf("release offset %0d: released at %0.3f ns, planned for %0.3f ns", offset, reset_release_time,
                       planned_release));

      for (int i = 0; i < 2; i++) begin
        realtime decision;
        bit in_reset;
        decision = decision_edge(sample[i]);
        in_reset = decision < reset_release_time;
        if (sample[i] > window_edge - RING_PERIOD_NS - 0.5 && sample[i] < window_edge + 0.5)
          timed = 1'b1;
        if (status[i] == 2'd0 || status[i] == 2'd1)
          outcome[status[i]]++;
        if (status[i] != (in_reset ? 2'd1 : 2'd0))
          fail($sformatf("release offset %0d, read %0d decided %0.1f ns after the release: status %0d, expected %0d",
                         offset, i, decision - reset_release_time, status[i], in_reset ? 1 : 0));
        else if (status[i] == 2'd0 && rdata[i] !== 16'h0041)
          fail($sformatf("release offset %0d, read %0d decided %0.1f ns after the release: control %h from tile %0d, expected 0041",
                         offset, i, decision - reset_release_time, rdata[i], tile[i]));
      end
      if (timed)
        timed_offsets++;
      else
        busy_offsets++;
      expect_reg(4'(tile[0]), 8'h32, 16'(EQ_TAPS), $sformatf("params after release offset %0d", offset));
    end
    $display("release sweep: offsets 0 to %0d clk cycles, reads with status 0/1 = %0d/%0d, %0d offsets with a read decided in the first two ring cycles after the release reached the node, %0d with the node busy then",
             last_offset, outcome[0], outcome[1], timed_offsets, busy_offsets);
    if (outcome[0] == 0 || outcome[1] == 0)
      fail("the release sweep did not give both status 0 and status 1");
    if (timed_offsets == 0)
      fail("the release sweep decided no read in the first two ring cycles after the release");
  endtask

  // Reset in every clk cycle of a bridge transfer
  task automatic run_bridge(input bit main_side);
    int latency;
    int last_offset;
    int status_seen [4] = '{0, 0, 0, 0};
    int first_cycle_accesses = 0;
    int cut_frames = 0;
    logic [15:0] current [TILES];
    logic [15:0] current_window = 16'd10;
    string side_name;

    side_name = main_side ? "rst_n" : "ring_rst_n";
    watchdog_cycles = main_side ? 110000 : read_back ? 450000 : 70000;
    power_up();

    // Sentinels at address 0 of tile 0 and of the top
    write_reg(4'd0, 8'h00, 16'h001a);
    foreach (current[t])
      current[t] = 16'h0000;

    // Reference transfer
    write_reg(4'd0, 8'h31, 16'h0000);
    latency = u_ring.last_latency;
    last_offset = 20 + 4 * (latency + 4) + 8;

    for (int offset = 0; offset <= last_offset; offset++) begin
      int kind;
      int tile;
      logic [3:0] target;
      logic [7:0] address;
      logic [15:0] value;
      bit write;
      bit answered;
      logic [1:0] status;
      logic [15:0] rdata;
      realtime first_time;
      int end_clk;
      realtime request_sample_time;
      realtime released;
      realtime joined;
      bit cut;

      tile = offset % TILES;
      kind = main_side ? offset % 3 : offset % 2;
      write = 1'b1;
      case (kind)
        0: begin
          target = 4'(tile);
          address = main_side ? 8'h30 : 8'h31;
          value = main_side ? 16'h0052 : 16'((offset % 31) + 1);
        end
        1: begin
          target = 4'(TOP_TARGET);
          address = 8'h02;
          value = 16'(3 + offset % 7);
        end
        default: begin
          target = 4'(tile);
          address = 8'h32;
          value = 16'h0000;
          write = 1'b0;
        end
      endcase
      if (!main_side && kind == 0 && value == ref_delay_now[tile])
        value = 16'((value + 1) % 32);
      if (!main_side && kind == 1 && value == current_window)
        value = value + 1;

      u_ring.allow_truncated = !main_side;
      @(posedge ring_clk);
      fork
        u_ring.access(write, target, address, value, 4, !main_side, answered, status, rdata, first_time, end_clk);
        begin
          repeat (offset) @(posedge clk);
          hold_reset(main_side, !main_side, MIN_RESET_CYCLES);
        end
      join
      joined = $realtime;
      released = reset_release_time;
      request_sample_time = u_ring.frame_sample_time;

      if (main_side) begin
        // The node stays up, so every request is answered
        if (!answered) begin
          fail($sformatf("offset %0d: no response", offset));
        end else begin
          status_seen[status]++;
          if (status == 2'd1 && reset_fall_time > request_sample_time)
            fail($sformatf("offset %0d: status 1 for a request taken before the reset", offset));
          if (status == 2'd0 && first_time > reset_fall_time + 6.0 * period_ns + 4.0 * RING_PERIOD_NS)
            fail($sformatf("offset %0d: status 0 for a request in flight at the reset", offset));
          if (status == 2'd3 && first_time < reset_fall_time)
            fail($sformatf("offset %0d: status 3 before the reset", offset));
          if (!write && status == 2'd0 && rdata !== 16'(EQ_TAPS))
            fail($sformatf("offset %0d: params read %h with status 0, reset %0.1f ns after the last request byte, response %0.1f ns after the reset",
                           offset, rdata, reset_fall_time - request_sample_time, first_time - reset_fall_time));
        end
      end else begin
        cut = reset_fall_time < request_sample_time;
        if (cut)
          cut_frames++;
        if (answered) begin
          status_seen[status]++;
          if (status != 2'd0)
            fail($sformatf("offset %0d: status %0d with rst_n high", offset, status));
          if (cut)
            fail($sformatf("offset %0d: answered, although ring_rst_n fell %0.1f ns before the last request byte",
                           offset, request_sample_time - reset_fall_time));
        end
      end
      u_ring.allow_truncated = 1'b0;

      if (joined - released < RING_PERIOD_NS)
        first_cycle_accesses++;

      if (main_side) begin
        first_access(4'(tile), 16'((offset % 31) + 1), 1'b0, 16'h0000, $sformatf("%s offset %0d", side_name, offset));
        if (kind == 0)
          expect_reg(4'(tile), 8'h30, 16'h0041, $sformatf("offset %0d: control after reset", offset));
        if (kind == 1)
          expect_reg(4'(TOP_TARGET), 8'h02, 16'd10, $sformatf("offset %0d: mse_window after reset", offset));
      end else begin
        logic [15:0] data;
        logic [15:0] second;
        int other;

        // Access in the first cycle, to another tile's mf_tap_q
        other = (tile + 5) % TILES;
        begin
          bit first_answered;
          logic [1:0] first_status;
          logic [15:0] first_rdata;
          realtime first_first_time;
          int first_end_clk;
          logic [15:0] tap_value;
          tap_value = 16'($urandom);
          u_ring.access(1'b1, 4'(other), 8'h10, tap_value, 4, 1'b1, first_answered, first_status, first_rdata,
                        first_first_time, first_end_clk);
          if (first_answered && first_status != 2'd0)
            fail($sformatf("offset %0d: first access status %0d", offset, first_status));
          expect_reg(4'(other), 8'h10, first_answered ? tile_written(8'h10, tap_value) : current[other],
                     $sformatf("offset %0d: first access after ring reset", offset));
          if (first_answered)
            current[other] = tile_written(8'h10, tap_value);
        end

        // The transfer's write was made or not, and is not repeated. The node
        // ignores ring_in while ring_rst_n is low, so a frame whose last byte
        // came after the fall must leave the register as it was.
        if (kind == 0) begin
          read_reg(target, address, data);
          if (cut && data !== ref_delay_now[tile])
            fail($sformatf("offset %0d: ref_delay %h, written %h although ring_rst_n fell before the last byte, before %h",
                           offset, data, value, ref_delay_now[tile]));
          else if (data !== value && !(data === ref_delay_now[tile] && !answered))
            fail($sformatf("offset %0d: ref_delay %h, written %h, before %h", offset, data, value,
                           ref_delay_now[tile]));
          second = 16'((data + 7) % 32);
          write_reg(target, address, second);
          expect_reg(target, address, second, $sformatf("offset %0d: write after ring reset", offset));
          ref_delay_now[tile] = second;
        end else begin
          read_reg(target, address, data);
          if (cut && data !== current_window)
            fail($sformatf("offset %0d: mse_window %h, written %h although ring_rst_n fell before the last byte, before %h",
                           offset, data, value, current_window));
          else if (data !== value && !(data === current_window && !answered))
            fail($sformatf("offset %0d: mse_window %h, written %h, before %h", offset, data, value,
                           current_window));
          second = 16'((data + 5) % 16);
          write_reg(target, address, second);
          expect_reg(target, address, second, $sformatf("offset %0d: write after ring reset", offset));
          current_window = second;
        end

        if (offset % 8 == 7 || offset == last_offset) begin
          expect_reg(4'd0, 8'h00, 16'h001a, $sformatf("offset %0d: sentinel of tile 0", offset));
          expect_reg(4'(TOP_TARGET), 8'h00, 16'h0001, $sformatf("offset %0d: sentinel of the top", offset));
        end
      end
      u_ring.expect_silence(4, $sformatf("offset %0d", offset));
    end

    $display("bridge %s: offsets 0 to %0d clk cycles, reference latency %0d, statuses 0/1/2/3 = %0d/%0d/%0d/%0d, %0d first-cycle accesses, %0d frames cut by the reset",
             side_name, last_offset, latency, status_seen[0], status_seen[1], status_seen[2], status_seen[3],
             first_cycle_accesses, cut_frames);
    if (main_side && (status_seen[0] == 0 || status_seen[1] == 0 || status_seen[3] == 0))
      fail("the sweep did not give every one of status 0, 1 and 3");
    if (!main_side && status_seen[0] == 0)
      fail("the sweep gave no answered transfer");
    if (!main_side && cut_frames == 0)
      fail("the sweep gave no frame whose last byte came after the fall of ring_rst_n");

    if (main_side) begin
      main_reset_sweep();
      main_reset_in_traffic(120, 60 + $urandom % 200);
      release_read_sweep();
    end else if (read_back) begin
      ring_reset_read_back();
    end
  endtask

  // Ring protocol and register maps
  task automatic run_ring();
    logic [15:0] data;
    logic [1:0] status;
    bit answered;
    realtime first_time;
    int end_clk;
    int tile;
    int cycles;
    logic [14:0] state;
    logic [14:0] state_2;
    realtime sample_1;
    int three_seen;
    logic [7:0] unlisted_tile [8];
    logic [7:0] unlisted_top [6];

    watchdog_cycles = 60000;
    power_up();
    unlisted_tile = '{8'(8'h20 + 2 * EQ_TAPS), 8'h2f, 8'h33, 8'h3f, 8'h40, 8'h7f, 8'h80, 8'hff};
    unlisted_top = '{8'h03, 8'h0f, 8'h13, 8'h40, 8'h80, 8'hff};

    // Reset values
    foreach (unlisted_tile[i])
      expect_reg(4'd0, unlisted_tile[i], 16'h0000, "unlisted tile address");
    for (int t = 0; t < TILES; t++) begin
      if (t == seed % TILES) begin
        for (int a = 0; a < 8'h34; a++)
          if (tile_listed(8'(a)))
            expect_reg(4'(t), 8'(a), tile_reset_value(8'(a)), "tile reset value");
      end else begin
        expect_reg(4'(t), 8'(8'h20 + 2 * CENTRE_TAP), 16'd4096, "centre tap reset value");
        expect_reg(4'(t), 8'h30, 16'h0041, "control reset value");
        expect_reg(4'(t), 8'h32, 16'(EQ_TAPS), "params");
      end
    end
    expect_reg(4'(TOP_TARGET), 8'h00, 16'h0001, "prbs_control reset value");
    expect_reg(4'(TOP_TARGET), 8'h02, 16'd10, "mse_window reset value");
    for (int t = 0; t < TILES; t++)
      for (int w = 0; w < 3; w++)
        expect_reg(4'(TOP_TARGET), 8'(8'h10 + 4 * t + w), 16'h0000, "MSE reset value");
    foreach (unlisted_top[i])
      expect_reg(4'(TOP_TARGET), unlisted_top[i], 16'h0000, "unlisted top address");

    // Reference generator: reset state, load, hold, arm, stop at zero
    write_reg(4'(TOP_TARGET), 8'h00, 16'h0000);
    read_reg(4'(TOP_TARGET), 8'h01, data);
    cycles = prbs_distance(15'h0001, data[14:0], clk_cycle - reset_release_cycle + 8);
    if (data[15] !== 1'b0 || cycles < 0)
      fail($sformatf("prbs_state %h is not the reset state advanced by the cycles since reset", data));
    expect_reg(4'(TOP_TARGET), 8'h01, data, "prbs_state held with enable at 0");
    write_reg(4'(TOP_TARGET), 8'h01, 16'hffff);
    expect_reg(4'(TOP_TARGET), 8'h01, 16'h7fff, "prbs_state width");
    write_reg(4'(TOP_TARGET), 8'h01, 16'h1234);
    write_reg(4'(TOP_TARGET), 8'h00, 16'h0003);
    expect_reg(4'(TOP_TARGET), 8'h00, 16'h0003, "prbs_control armed");
    expect_reg(4'(TOP_TARGET), 8'h01, 16'h1234, "prbs_state held while armed");
    clk_edge();
    adc_valid <= 1'b1;
    adc_data <= '0;
    clk_edge();
    adc_valid <= 1'b0;
    expect_reg(4'(TOP_TARGET), 8'h00, 16'h0001, "arm cleared by the first vector");
    read_reg(4'(TOP_TARGET), 8'h01, data);
    state = data[14:0];
    sample_1 = u_ring.frame_sample_time;
    read_reg(4'(TOP_TARGET), 8'h01, data);
    state_2 = data[14:0];
    cycles = $rtoi((u_ring.frame_sample_time - sample_1) / period_ns + 0.5);
    if (prbs_distance(state, state_2, cycles + 2) < cycles - 2)
      fail($sformatf("prbs_state %h then %h, %0d cycles apart, is not four steps a cycle", state, state_2, cycles));
    write_reg(4'(TOP_TARGET), 8'h01, 16'h0000);
    expect_reg(4'(TOP_TARGET), 8'h01, 16'h0000, "prbs_state stopped at 0");
    expect_reg(4'(TOP_TARGET), 8'h01, 16'h0000, "prbs_state stopped at 0");
    write_reg(4'(TOP_TARGET), 8'h01, 16'h0001);
    write_reg(4'(TOP_TARGET), 8'h00, 16'hfffd);
    expect_reg(4'(TOP_TARGET), 8'h00, 16'h0001, "prbs_control width");

    // Other top registers
    write_reg(4'(TOP_TARGET), 8'h02, 16'hfff3);
    expect_reg(4'(TOP_TARGET), 8'h02, 16'h0003, "mse_window width");
    write_reg(4'(TOP_TARGET), 8'h02, 16'h000a);
    write_reg(4'(TOP_TARGET), 8'h03, 16'h5555);
    expect_reg(4'(TOP_TARGET), 8'h03, 16'h0000, "unlisted top address after a write");
    expect_reg(4'(TOP_TARGET), 8'h02, 16'h000a, "mse_window after an unlisted write");

    // Tile registers: every address of one tile but the equalizer taps, then
    // edge values
    tile = (seed + 3) % TILES;
    for (int a = 0; a < 8'h34; a++) begin
      logic [15:0] value;
      if (a >= 8'h20 && a < 8'h20 + 2 * EQ_TAPS)
        continue;
      value = 16'($urandom);
      write_reg(4'(tile), 8'(a), value);
      expect_reg(4'(tile), 8'(a), tile_listed(8'(a)) ? tile_written(8'(a), value) : 16'h0000, "tile write");
    end
    foreach (unlisted_tile[i]) begin
      write_reg(4'(tile), unlisted_tile[i], 16'hffff);
      expect_reg(4'(tile), unlisted_tile[i], 16'h0000, "unlisted tile address after a write");
    end
    write_reg(4'(tile), 8'h05, 16'h0020);
    expect_reg(4'(tile), 8'h05, 16'hffe0, "mf_tap sign extension");
    write_reg(4'(tile), 8'h15, 16'hffdf);
    expect_reg(4'(tile), 8'h15, 16'h001f, "mf_tap width");
    write_reg(4'(tile), 8'h20, 16'h2000);
    expect_reg(4'(tile), 8'h20, 16'he000, "eq_tap sign extension");
    write_reg(4'(tile), 8'h21, 16'hdfff);
    expect_reg(4'(tile), 8'h21, 16'h1fff, "eq_tap width");
    write_reg(4'(tile), 8'h30, 16'h0041);

    // Equalizer taps of every tile, each part with a value of its own
    for (int t = 0; t < TILES; t++)
      for (int p = 0; p < 2 * EQ_TAPS; p++)
        write_reg(4'(t), 8'(8'h20 + p), tap_test_value(t, p));
    for (int t = 0; t < TILES; t++)
      for (int p = 0; p < 2 * EQ_TAPS; p++)
        expect_reg(4'(t), 8'(8'h20 + p), tile_written(8'(8'h20 + p), tap_test_value(t, p)),
                   "equalizer tap of each tile");

    // Targets, broadcast and missing targets
    for (int t = 0; t < TILES; t++)
      write_reg(4'(t), 8'h31, 16'(t + 1));
    for (int t = 0; t < TILES; t++)
      expect_reg(4'(t), 8'h31, 16'(t + 1), "ref_delay of each target");
    write_reg(4'(BROADCAST_TARGET), 8'h31, 16'h001e);
    for (int t = 0; t < TILES; t++)
      expect_reg(4'(t), 8'h31, 16'h001e, "broadcast write");
    for (int t = 13; t <= 15; t++) begin
      access(1'b0, 4'(t), 8'h31, 16'h0000, status, data);
      if (t != 15)
        access(1'b1, 4'(t), 8'h31, 16'h0007, status, data);
    end
    access(1'b1, 4'd13, 8'h02, 16'h0004, status, data);
    expect_reg(4'd5, 8'h31, 16'h001e, "tile after writes to missing targets");
    expect_reg(4'(TOP_TARGET), 8'h02, 16'h000a, "top after writes to missing targets");
    expect_reg(4'(TOP_TARGET), 8'h31, 16'h0000, "top address of a tile register");

    // Busy rule: a frame that starts one cycle after the last request byte
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd2, 8'h31, 16'h0005), 4);
    cycles = u_ring.frame_fourth_cycle;
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd3, 8'h31, 16'h0009), 4);
    u_ring.collect(1'b1, 4'd2, 8'h31, 16'h0005, cycles, 1'b0, answered, status, data, first_time, end_clk);
    u_ring.expect_silence(24, "a frame sent while busy");
    expect_reg(4'd2, 8'h31, 16'h0005, "frame taken before a busy frame");
    expect_reg(4'd3, 8'h31, 16'h001e, "frame sent while busy");

    // Busy rule: a frame that starts during the response
    u_ring.send_frame(u_ring.request_word(1'b0, 4'd2, 8'h31, 16'h0000), 4);
    cycles = u_ring.frame_fourth_cycle;
    while (!u_ring.receiving)
      @(posedge ring_clk);
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd3, 8'h31, 16'h000a), 4);
    u_ring.collect(1'b0, 4'd2, 8'h31, 16'h0000, cycles, 1'b0, answered, status, data, first_time, end_clk);
    if (data !== 16'h0005)
      fail($sformatf("read before a busy frame returned %h", data));
    u_ring.expect_silence(24, "a frame sent during a response");
    expect_reg(4'd3, 8'h31, 16'h001e, "frame sent during a response");

    // Back to back: the next frame starts in the cycle after the last
    // response byte and is taken
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd6, 8'h31, 16'h0011), 4);
    cycles = u_ring.frame_fourth_cycle;
    while (!u_ring.receiving)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd7, 8'h31, 16'h0012), 4);
    u_ring.collect(1'b1, 4'd6, 8'h31, 16'h0011, cycles, 1'b0, answered, status, data, first_time, end_clk);
    u_ring.collect(1'b1, 4'd7, 8'h31, 16'h0012, u_ring.frame_fourth_cycle, 1'b0, answered, status, data,
                   first_time, end_clk);
    expect_reg(4'd6, 8'h31, 16'h0011, "first of two back-to-back frames");
    expect_reg(4'd7, 8'h31, 16'h0012, "second of two back-to-back frames");

    // Busy rule: a long frame that starts while busy and runs past the
    // response is ignored as a whole
    u_ring.send_frame(u_ring.request_word(1'b0, 4'd6, 8'h32, 16'h0000), 4);
    cycles = u_ring.frame_fourth_cycle;
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd4, 8'h31, 16'h000b), 40);
    u_ring.collect(1'b0, 4'd6, 8'h32, 16'h0000, cycles, 1'b0, answered, status, data, first_time, end_clk);
    u_ring.expect_silence(24, "a long frame sent while busy");
    expect_reg(4'd4, 8'h31, 16'h001e, "long frame sent while busy");

    // Busy rule after a status 2 response
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd14, 8'h31, 16'h0003), 4);
    cycles = u_ring.frame_fourth_cycle;
    u_ring.send_frame(u_ring.request_word(1'b1, 4'd4, 8'h31, 16'h000c), 4);
    u_ring.collect(1'b1, 4'd14, 8'h31, 16'h0003, cycles, 1'b0, answered, status, data, first_time, end_clk);
    u_ring.expect_silence(24, "a frame sent during a status 2 response");
    expect_reg(4'd4, 8'h31, 16'h001e, "frame sent during a status 2 response");

    // Short frames are discarded, and the next frame is taken
    for (int length = 1; length <= 3; length++) begin
      u_ring.send_ignored(u_ring.request_word(1'b1, 4'd5, 8'h31, 16'h0c0c), length, "a short frame");
      u_ring.send_frame(u_ring.request_word(1'b1, 4'd5, 8'h31, 16'h0c0c), length);
      u_ring.send_frame(u_ring.request_word(1'b0, 4'd5, 8'h31, 16'h0000), 4);
      u_ring.collect(1'b0, 4'd5, 8'h31, 16'h0000, u_ring.frame_fourth_cycle, 1'b0, answered, status, data,
                     first_time, end_clk);
      if (data !== 16'h001e)
        fail($sformatf("read after a short frame of %0d bytes returned %h", length, data));
    end

    // Long frames: the first four bytes count
    for (int length = 5; length <= 24; length += (length == 6) ? 18 : 1) begin
      u_ring.access(1'b1, 4'd8, 8'h31, 16'(length), length, 1'b0, answered, status, data, first_time, end_clk);
      expect_reg(4'd8, 8'h31, 16'(length), "write in a long frame");
      u_ring.access(1'b0, 4'd8, 8'h31, 16'h0000, length, 1'b0, answered, status, data, first_time, end_clk);
      if (data !== 16'(length))
        fail($sformatf("read in a long frame returned %h", data));
      u_ring.access(1'b0, 4'd13, 8'h31, 16'h0000, length, 1'b0, answered, status, data, first_time, end_clk);
    end

    // Frames during a ring reset are ignored
    fork
      hold_reset(1'b0, 1'b1, 120);
      begin
        repeat (24) @(posedge clk);
        u_ring.send_ignored(u_ring.request_word(1'b1, 4'd9, 8'h31, 16'h0001), 4, "a frame in ring reset");
      end
    join
    repeat (8) @(posedge ring_clk);
    expect_reg(4'd9, 8'h31, 16'h001e, "frame in ring reset");

    // Status 3: rst_n during a transfer
    three_seen = 0;
    for (int offset = 20; offset <= 44 && three_seen == 0; offset += 2) begin
      @(posedge ring_clk);
      fork
        u_ring.access(1'b0, 4'(TOP_TARGET), 8'h02, 16'h0000, 4, 1'b0, answered, status, data, first_time, end_clk);
        begin
          repeat (offset) @(posedge clk);
          hold_reset(1'b1, 1'b0, MIN_RESET_CYCLES);
        end
      join
      if (status == 2'd3)
        three_seen = 1;
      repeat (12) @(posedge ring_clk);
    end
    if (three_seen == 0)
      fail("no status 3 for a reset during a transfer");

    // Status 1: requests while rst_n is held
    fork
      hold_reset(1'b1, 1'b0, 260);
      begin
        repeat (40) @(posedge clk);
        u_ring.access(1'b1, 4'd1, 8'h31, 16'h0011, 4, 1'b0, answered, status, data, first_time, end_clk);
        if (status != 2'd1)
          fail($sformatf("tile write in reset: status %0d", status));
        u_ring.access(1'b0, 4'd1, 8'h32, 16'h0000, 4, 1'b0, answered, status, data, first_time, end_clk);
        if (status != 2'd1)
          fail($sformatf("tile read in reset: status %0d", status));
        u_ring.access(1'b1, 4'(TOP_TARGET), 8'h02, 16'h0003, 4, 1'b0, answered, status, data, first_time, end_clk);
        if (status != 2'd1)
          fail($sformatf("top write in reset: status %0d", status));
        u_ring.access(1'b1, 4'(BROADCAST_TARGET), 8'h31, 16'h0004, 4, 1'b0, answered, status, data, first_time,
                      end_clk);
        if (status != 2'd1)
          fail($sformatf("broadcast write in reset: status %0d", status));
      end
    join
    repeat (12) @(posedge ring_clk);
    expect_reg(4'd1, 8'h31, 16'h0000, "write answered with status 1");
    expect_reg(4'(TOP_TARGET), 8'h02, 16'h000a, "write answered with status 1");
    expect_reg(4'd6, 8'h31, 16'h0000, "broadcast answered with status 1");

    $display("ring: %0d accesses, %0d frames ignored, statuses 0/1/2/3 = %0d/%0d/%0d/%0d, longest latency %0d",
             u_ring.accesses, u_ring.ignored_frames, u_ring.status_count[0], u_ring.status_count[1],
             u_ring.status_count[2], u_ring.status_count[3], u_ring.max_latency);
    for (int s = 0; s < 4; s++)
      if (u_ring.status_count[s] == 0)
        fail($sformatf("status %0d never seen", s));
  endtask

  // Random traffic with valid gaps
  task automatic random_traffic(input int cycles, input int valid_percent);
    for (int n = 0; n < cycles; n++) begin
      clk_edge();
      adc_valid <= ($urandom % 100) < valid_percent;
      adc_data <= random_vector();
    end
    clk_edge();
    adc_valid <= 1'b0;
  endtask

  task automatic run_dac();
    watchdog_cycles = 10000;
    power_up();
    random_traffic(600, 60);
    fork
      random_traffic(300, 50);
      begin
        repeat (100) @(posedge clk);
        hold_reset(1'b1, 1'b0, MIN_RESET_CYCLES);
      end
    join
    fork
      random_traffic(300, 50);
      begin
        repeat (100) @(posedge clk);
        hold_reset(1'b0, 1'b1, MIN_RESET_CYCLES);
      end
    join
    fork
      random_traffic(300, 70);
      begin
        repeat (60) @(posedge clk);
        hold_reset(1'b1, 1'b1, 50);
      end
    join
    $display("dac: %0d cycles compared", dac_checked);
    if (dac_checked < 1000)
      fail("too few DAC cycles compared");
  endtask

  // Stalls: decisions with the taps frozen depend on the vectors alone, so
  // a pass with random gaps must give exactly the decisions of a pass
  // without them, each once
  logic [LANES*VECTOR_BITS-1:0] stall_vectors [$];
  bit long_stall = 1'b0;
  bit stall_pass_done = 1'b0;
  int stall_accesses = 0;

  task automatic drive_vector(input logic [LANES*VECTOR_BITS-1:0] vector);
    clk_edge();
    adc_valid <= 1'b1;
    adc_data <= vector;
  endtask

  task automatic drive_gap(input int cycles);
    repeat (cycles) begin
      clk_edge();
      adc_valid <= 1'b0;
      adc_data <= random_vector();
    end
  endtask

  function automatic logic [15:0] stall_tap(input int tile);
    return 16'((tile * 11 + 7) % 64);
  endfunction

  task automatic stall_accessor();
    int step = 0;
    while (!stall_pass_done) begin
      int tile;
      logic [15:0] value;
      bit in_stall;
      tile = $urandom % TILES;
      in_stall = long_stall;
      case (step % 4)
        0: begin
          value = 16'($urandom % 32);
          write_reg(4'(tile), 8'h31, value);
          expect_reg(4'(tile), 8'h31, value, "ref_delay written in traffic");
        end
        1: begin
          value = 16'h0001 | 16'(($urandom % 8) << 4) | 16'(($urandom % 2) << 1);
          write_reg(4'(tile), 8'h30, value);
          expect_reg(4'(tile), 8'h30, value, "control written in traffic");
        end
        2: begin
          value = 16'($urandom % 16);
          write_reg(4'(TOP_TARGET), 8'h02, value);
          expect_reg(4'(TOP_TARGET), 8'h02, value, "mse_window written in traffic");
        end
        default: begin
          expect_reg(4'(tile), 8'(8'h00 + tile), tile_written(8'h00, stall_tap(tile)), "mf_tap read in traffic");
        end
      endcase
      if (in_stall && long_stall)
        stall_accesses++;
      step++;
    end
  endtask

  task automatic run_stalls();
    int random_count;
    int pass_1_first;
    int pass_2_first;
    int vectors_before;
    int decisions_before;
    watchdog_cycles = 15000;
    power_up();

    // Taps: a shared pattern by broadcast, one tap per tile of its own, and
    // small equalizer taps. freeze stays at its reset value of 1.
    for (int k = 0; k < MF_TAPS; k++) begin
      write_reg(4'(BROADCAST_TARGET), 8'(k), 16'($urandom % 64));
      write_reg(4'(BROADCAST_TARGET), 8'(8'h10 + k), 16'($urandom % 64));
    end
    for (int t = 0; t < TILES; t++)
      write_reg(4'(t), 8'(t), stall_tap(t));
    for (int k = 0; k < EQ_TAPS; k++)
      if (k != CENTRE_TAP)
        write_reg(4'(BROADCAST_TARGET), 8'(8'h20 + 2 * k), 16'(($urandom % 2048) - 1024));
    write_reg(4'(BROADCAST_TARGET), 8'(8'h21 + 2 * CENTRE_TAP), 16'(($urandom % 1024) - 512));

    random_count = 300;
    for (int i = 0; i < random_count; i++)
      stall_vectors.push_back(random_vector());

    // Pass 1, valid held at 1
    recorded_decisions.delete();
    decision_mode = 2;
    vectors_before = accepted_vectors;
    pass_1_first = 16;
    repeat (16) drive_vector('0);
    foreach (stall_vectors[i])
      drive_vector(stall_vectors[i]);
    repeat (16) drive_vector('0);
    drive_gap(20);

    // Pass 2, random gaps and two long stalls, with accesses throughout
    pass_2_first = accepted_vectors - vectors_before + 16;
    stall_pass_done = 1'b0;
    fork
      stall_accessor();
      begin
        repeat (16) drive_vector('0);
        foreach (stall_vectors[i]) begin
          if (i == random_count / 3 || i == 2 * random_count / 3) begin
            long_stall = 1'b1;
            drive_gap(300);
            long_stall = 1'b0;
          end else if ($urandom % 3 == 0) begin
            drive_gap(1 + $urandom % 4);
          end
          drive_vector(stall_vectors[i]);
        end
        repeat (16 + TILE_LATENCY) begin
          if ($urandom % 2 == 0)
            drive_gap(1 + $urandom % 3);
          drive_vector('0);
        end
        drive_gap(20);
        stall_pass_done = 1'b1;
      end
    join
    decision_mode = 0;

    vectors_before = accepted_vectors - vectors_before;
    decisions_before = recorded_decisions.size();
    if (decisions_before != vectors_before - TILE_LATENCY)
      fail($sformatf("%0d decisions for %0d vectors after reset", decisions_before, vectors_before));
    for (int i = 0; i < random_count; i++) begin
      if (pass_2_first + i >= decisions_before) begin
        fail("pass with stalls ended early");
        break;
      end
      if (recorded_decisions[pass_2_first + i] !== recorded_decisions[pass_1_first + i]) begin
        fail($sformatf("vector %0d: decision %h with stalls, %h without", i, recorded_decisions[pass_2_first + i],
                       recorded_decisions[pass_1_first + i]));
        break;
      end
    end
    $display("stalls: %0d vectors, %0d decisions, %0d of %0d decisions compared across passes, %0d accesses in long stalls",
             vectors_before, decisions_before, random_count, random_count, stall_accesses);
    if (stall_accesses < 2)
      fail("too few accesses inside a stall");

    // MSE windows of 4 errors
    // Each 42-vector run after a gap gives 40 whole symbols. Between two sets of
    // reads exactly 40 valid errors reach the monitors (the last 9 whole symbols
    // of the run before, held in the tiles through the stall, and 31 of this run).
    begin
      int tile;
      logic [15:0] low;
      logic [15:0] high;
      logic [15:0] count;
      logic [15:0] count_2;
      tile = $urandom % TILES;
      write_reg(4'(TOP_TARGET), 8'h02, 16'h0002);
      repeat (42) drive_vector(random_vector());
      drive_gap(30);
      read_reg(4'(TOP_TARGET), 8'(8'h10 + 4 * tile), low);
      read_reg(4'(TOP_TARGET), 8'(8'h11 + 4 * tile), high);
      read_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * tile), count);
      repeat (42) drive_vector(random_vector());
      drive_gap(30);
      expect_reg(4'(TOP_TARGET), 8'(8'h11 + 4 * tile), high, "mse_high without a new snapshot");
      expect_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * tile), count, "mse_count without a new snapshot");
      read_reg(4'(TOP_TARGET), 8'(8'h10 + 4 * tile), low);
      read_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * tile), count_2);
      if (16'(count_2 - count) != 16'd10)
        fail($sformatf("mse_count of tile %0d went from %0d to %0d over 40 valid errors in windows of 4", tile,
                       count, count_2));
    end

    // Snapshot rule in every monitor, with windows of one error
    // Vectors come in threes between gaps, so only the third of each three is
    // whole and each three that leaves the tiles completes one window in all
    // twelve monitors alike. A window completes between a tile's mse_low read and
    // its two mse_count reads, and both must return that snapshot's count.
    begin
      logic [15:0] low;
      logic [15:0] count;
      repeat (TILE_LATENCY / 3) begin
        repeat (3) drive_vector(random_vector());
        drive_gap(12);
      end
      write_reg(4'(TOP_TARGET), 8'h02, 16'h0000);
      read_reg(4'(TOP_TARGET), 8'h10, low);
      read_reg(4'(TOP_TARGET), 8'h12, count);
      for (int t = 0; t < TILES; t++) begin
        read_reg(4'(TOP_TARGET), 8'(8'h10 + 4 * t), low);
        repeat (3) drive_vector(random_vector());
        drive_gap(12);
        expect_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * t), 16'(count + t), "mse_count after a new window");
        expect_reg(4'(TOP_TARGET), 8'(8'h12 + 4 * t), 16'(count + t), "mse_count read again");
      end
      read_reg(4'(TOP_TARGET), 8'h10, low);
      expect_reg(4'(TOP_TARGET), 8'h12, 16'(count + TILES), "mse_count after one window per group of three");
    end
  endtask

  // Run
  bit assertions_on = 1'b0;

  initial begin
    int unused;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    read_back = $test$plusargs("read_back");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    unused = $urandom(seed);

    // Gate-level runs start from random register states, in which the RTL's
    // own assertions mean nothing, so they stay off until the first reset of
    // both domains has acted.
    $assertoff;
    fork
      begin
        wait (rst_n === 1'b0 && ring_rst_n === 1'b0);
        wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
        repeat (24) @(posedge clk);
        $asserton;
        assertions_on = 1'b1;
      end
    join_none

    start_clocks();
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns from %0.3f ns", test_name, seed, period_ns,
             RING_PERIOD_NS, ring_phase_ns);

    case (test_name)
      "workload": run_case("top_workload", 1'b1);
      "train": begin
        run_case("top_train", 1'b0);
        run_case("top_gaps", 1'b0);
      end
      "ring": run_ring();
      "resets": run_resets();
      "bridge_main": run_bridge(1'b1);
      "bridge_ring": run_bridge(1'b0);
      "dac": run_dac();
      "stalls": run_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (4) @(posedge ring_clk);
    u_ring.expect_silence(4, "the end of the run");
    $display("ports: %0d vectors accepted, %0d decisions, %0d cycles of held decisions, %0d DAC cycles compared",
             accepted_vectors, emitted_decisions, held_cycles, dac_checked);
    $display("FIGURE cycles %0d", clk_cycle);
    if (!assertions_on)
      fail("the design's assertions were never switched on after reset");
    if (errors + u_ring.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

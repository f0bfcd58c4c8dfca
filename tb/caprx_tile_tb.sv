// Band tile testbench, checked against the model's vectors and the port-level rules
module caprx_tile_tb;

  import caprx_pkg::*;

  // Vector files
  localparam string CASE_ROOT = "tests/cases/";
  localparam int MAX_LINES = 1 << 20;
  localparam int STIM_BITS = 80;
  localparam int EXPECT_BITS = 40;
  localparam int LENGTH_BITS = 32;

  // Register map
  localparam int REGISTERS = 1 << CFG_ADDR_BITS;
  localparam int MF_TAP_I_BASE = 'h00;
  localparam int EQ_TAP_BASE = 'h20;
  localparam int EQ_TAP_END = EQ_TAP_BASE + 2 * EQ_TAPS;
  localparam int CONTROL_ADDRESS = 'h30;
  localparam int REF_DELAY_ADDRESS = 'h31;
  localparam int PARAMS_ADDRESS = 'h32;
  localparam int CENTRE_TAP_ADDRESS = EQ_TAP_BASE + 2 * ((EQ_TAPS - 1) / 2);
  localparam int CENTRE_TAP_RESET = 1 << EQ_FRACTION_BITS;
  localparam int CONTROL_MASK = 'h73;
  localparam int CONTROL_RESET = 'h41;
  localparam int REF_DELAY_MASK = REF_DELAY_ENTRIES - 1;
  localparam int SAMPLE_MAGNITUDE = 1 << (MF_OUT_BITS - 1);

  // Failure kinds
  localparam int EXPECT_MISMATCH = 0;
  localparam int DECISION_COUNT = 1;
  localparam int OUTPUT_HOLD = 2;
  localparam int RESET_CLEAR = 3;
  localparam int READ_TIMING = 4;
  localparam int REGISTER_VALUE = 5;
  localparam int ERROR_RANGE = 6;
  localparam int RUN_SETUP = 7;
  localparam int ERROR_VALID = 8;
  localparam int FAILURE_KINDS = 9;
  localparam int REPORT_LIMIT = 8;

  // Clock
  real period_ns;
  realtime half_period;
  realtime drive_delay;
  logic clk;

  // Tile ports
  logic rst_n;
  logic pipe_en;
  logic [VECTOR_BITS-1:0] smp_data;
  logic [3:0] ref_sym;
  logic cfg_sel;
  logic cfg_we;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [CFG_DATA_BITS-1:0] cfg_wdata;
  logic [CFG_DATA_BITS-1:0] cfg_rdata;
  logic [3:0] dec_sym;
  logic dec_valid;
  logic [ERROR_PORT_BITS-1:0] err_i;
  logic [ERROR_PORT_BITS-1:0] err_q;
  logic err_valid;
  logic scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  caprx_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .pipe_en(pipe_en),
    .smp_data(smp_data),
    .ref_sym(ref_sym),
    .cfg_sel(cfg_sel),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .dec_sym(dec_sym),
    .dec_valid(dec_valid),
    .err_i(err_i),
    .err_q(err_q),
    .err_valid(err_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data, one spare bit per word to find the end of each file
  string case_name;
  string case_path;
  int line_count;
  logic [LENGTH_BITS:0] length_lines [0:1];
  logic [STIM_BITS:0] stim_lines [0:MAX_LINES];
  logic [EXPECT_BITS:0] expected_lines [0:MAX_LINES];

  // Results
  int failures [FAILURE_KINDS];
  int checked_lines;
  longint decisions_expected;
  longint decisions_seen;
  longint errors_expected;
  longint errors_seen;
  bit run_done;

  // Throughput window, opened by the first decision
  bit window_open;
  bit window_closed;
  int window_cycles;
  int window_symbols;

  // Port-level model of the tile, state before the next edge
  bit reset_sampled;
  bit reset_held;
  bit started;
  bit access_held;
  bit access_write;
  int access_address;
  int access_data;
  int fill;
  bit gap_1;
  bit gap_2;
  bit [TILE_DEPTH-1:0] whole_line;
  bit e4_decision;
  bit output_decision;
  int register_value [REGISTERS];
  int register_slack [REGISTERS];

  // Model results of the last edge
  bit reset_edge;
  bit enabled_edge;
  bit valid_expected;
  bit error_expected;
  bit read_done;
  int read_address;
  int read_value;
  int read_slack;
  int update_bound;
  bit read_part_updated;

  // Outputs seen after the edge before
  logic [3:0] last_dec_sym;
  logic [ERROR_PORT_BITS-1:0] last_err_i;
  logic [ERROR_PORT_BITS-1:0] last_err_q;
  logic [CFG_DATA_BITS-1:0] last_cfg_rdata;

  function automatic string failure_name(int kind);
    case (kind)
      EXPECT_MISMATCH: return "expect.hex mismatch";
      DECISION_COUNT: return "decision count";
      OUTPUT_HOLD: return "output hold";
      RESET_CLEAR: return "reset clear";
      READ_TIMING: return "read timing";
      REGISTER_VALUE: return "register value";
      ERROR_RANGE: return "error range";
      ERROR_VALID: return "error valid";
      default: return "run setup";
    endcase
  endfunction

  function automatic void fail(int kind, int line, string message);
    failures[kind]++;
    if (failures[kind] <= REPORT_LIMIT) begin
      $display("FAIL %s, cycle %0d: %s", failure_name(kind), line, message);
    end
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic bit is_eq_tap(int address);
    return address >= EQ_TAP_BASE && address < EQ_TAP_END;
  endfunction

  function automatic int sign_extend(int value, int bits);
    int shift;
    shift = 32 - bits;
    return (value << shift) >>> shift;
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Largest change of a tap part in one LMS update
  function automatic int lms_bound(int step);
    return 2 * (SAMPLE_MAGNITUDE >> step);
  endfunction

  // Decision-directed error ranges: inner levels give [-32, 31], and the
  // outer levels are open on their outer side.
  function automatic bit error_fits(logic [1:0] code, logic [ERROR_PORT_BITS-1:0] error);
    int value;
    value = int'($signed(error));
    case (code)
      2'b00: return value <= LEVEL_UNIT - 1;
      2'b10: return value >= -LEVEL_UNIT;
      default: return value >= -LEVEL_UNIT && value <= LEVEL_UNIT - 1;
    endcase
  endfunction

  function automatic void reset_registers();
    for (int address = 0; address < REGISTERS; address++) begin
      register_value[address] = 0;
      register_slack[address] = 0;
    end
    register_value[CENTRE_TAP_ADDRESS] = CENTRE_TAP_RESET;
    register_value[CONTROL_ADDRESS] = CONTROL_RESET;
    register_value[PARAMS_ADDRESS] = EQ_TAPS;
  endfunction

  // Only the listed bits are written. Params and unlisted addresses ignore writes.
  function automatic void write_register(int address, int data);
    if (address >= MF_TAP_I_BASE && address < EQ_TAP_BASE) begin
      register_value[address] = sign_extend(data, MF_TAP_BITS);
      register_slack[address] = 0;
    end else if (is_eq_tap(address)) begin
      register_value[address] = sign_extend(data, EQ_TAP_BITS);
      register_slack[address] = 0;
    end else if (address == CONTROL_ADDRESS) begin
      register_value[address] = data & CONTROL_MASK;
    end else if (address == REF_DELAY_ADDRESS) begin
      register_value[address] = data & REF_DELAY_MASK;
    end
  endfunction

  task automatic drive_idle();
    rst_n = 1'b0;
    pipe_en = 1'b0;
    smp_data = '0;
    ref_sym = '0;
    cfg_sel = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic drive_line(int line);
    logic [STIM_BITS-1:0] word;
    word = stim_lines[line][STIM_BITS-1:0];
    rst_n = word[79];
    pipe_en = word[78];
    cfg_sel = word[77];
    cfg_we = word[76];
    smp_data = word[75:28];
    ref_sym = word[27:24];
    cfg_addr = word[23:16];
    cfg_wdata = word[15:0];
  endtask

  // Case loading
  task automatic load_case();
    string length_path;
    string stim_path;
    string expect_path;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail(RUN_SETUP, 0, "no +case=NAME given");
      return;
    end
    case_path = {CASE_ROOT, case_name, "/"};
    length_path = {case_path, "length.hex"};
    stim_path = {case_path, "stim.hex"};
    expect_path = {case_path, "expect.hex"};

    if (!file_exists(length_path) || !file_exists(stim_path) || !file_exists(expect_path)) begin
      fail(RUN_SETUP, 0, {"missing vector files in ", case_path});
      return;
    end

    length_lines[0] = {1'b1, {LENGTH_BITS{1'b0}}};
    $readmemh(length_path, length_lines);
    if (length_lines[0][LENGTH_BITS] || length_lines[0] == 0 || length_lines[0] > (LENGTH_BITS + 1)'(MAX_LINES)) begin
      fail(RUN_SETUP, 0, $sformatf("length.hex gives no usable line count (limit %0d)", MAX_LINES));
      return;
    end
    line_count = int'(length_lines[0][LENGTH_BITS-1:0]);

    // Mark the last line and the one after it, so that a short or long file shows
    stim_lines[line_count - 1] = {1'b1, {STIM_BITS{1'b0}}};
    stim_lines[line_count] = {1'b1, {STIM_BITS{1'b0}}};
    expected_lines[line_count - 1] = {1'b1, {EXPECT_BITS{1'b0}}};
    expected_lines[line_count] = {1'b1, {EXPECT_BITS{1'b0}}};
    $readmemh(stim_path, stim_lines);
    $readmemh(expect_path, expected_lines);
    if (stim_lines[line_count - 1][STIM_BITS] || !stim_lines[line_count][STIM_BITS]) begin
      fail(RUN_SETUP, 0, $sformatf("stim.hex does not hold %0d lines", line_count));
    end
    if (expected_lines[line_count - 1][EXPECT_BITS] || !expected_lines[line_count][EXPECT_BITS]) begin
      fail(RUN_SETUP, 0, $sformatf("expect.hex does not hold %0d lines", line_count));
    end
  endtask

  // One clock edge of the port-level model, with the inputs of the cycle before it
  task automatic model_edge();
    bit freeze;
    bit decision;
    int step;
    bit update;

    reset_edge = reset_sampled && reset_held;
    enabled_edge = reset_sampled && !reset_held && pipe_en;
    valid_expected = 1'b0;
    error_expected = 1'b0;
    read_done = 1'b0;
    read_part_updated = 1'b0;

    if (reset_edge) begin
      reset_registers();
      fill = 0;
      gap_1 = 1'b0;
      gap_2 = 1'b0;
      whole_line = '0;
      e4_decision = 1'b0;
      output_decision = 1'b0;
      started = 1'b1;
    end else if (started) begin
      freeze = register_value[CONTROL_ADDRESS][0];
      decision = register_value[CONTROL_ADDRESS][1];
      step = (register_value[CONTROL_ADDRESS] >> 4) & 7;

      // Reads see the registers before the edge
      if (access_held && !access_write) begin
        read_done = 1'b1;
        read_address = access_address;
        read_value = register_value[access_address];
        read_slack = register_slack[access_address];
      end

      // The first window after reset reaches E4 at the ninth enabled edge, so
      // no update before the tenth can move a tap, and a symbol that is not
      // whole moves none. Later updates widen the range in which the next
      // read must fall.
      update = enabled_edge && !freeze && fill == TILE_DEPTH && whole_line[TILE_DEPTH-1];
      update_bound = lms_bound(step);
      if (update) begin
        for (int address = EQ_TAP_BASE; address < EQ_TAP_END; address++) begin
          if (register_slack[address] < 65536) begin
            register_slack[address] += update_bound;
          end
        end
        read_part_updated = read_done && is_eq_tap(read_address);
      end

      // A write wins over the update of its part
      if (access_held && access_write) begin
        write_register(access_address, access_data);
      end

      valid_expected = enabled_edge && fill == TILE_DEPTH;
      error_expected = valid_expected && whole_line[TILE_DEPTH-1];
      if (enabled_edge) begin
        output_decision = e4_decision;
        e4_decision = decision;
        whole_line = {whole_line[TILE_DEPTH-2:0], gap_1 && gap_2};
        if (fill < TILE_DEPTH) begin
          fill++;
        end
      end

      // Gap flags, loaded at every edge
      gap_2 = gap_1;
      gap_1 = enabled_edge;
    end

    // Boundary registers
    access_held = !reset_edge && cfg_sel;
    access_write = cfg_we;
    access_address = int'(cfg_addr);
    access_data = int'(cfg_wdata);
    reset_held = !rst_n;
    reset_sampled = 1'b1;
  endtask

  // Outputs after the edge against expect.hex
  task automatic check_expected(int line);
    logic [EXPECT_BITS-1:0] word;
    word = expected_lines[line][EXPECT_BITS-1:0];
    if (!word[38]) begin
      return;
    end
    checked_lines++;
    if (dec_valid !== word[39]) begin
      fail(EXPECT_MISMATCH, line, $sformatf("dec_valid expected %0d seen %0d", word[39], dec_valid));
    end
    if (err_valid !== word[37]) begin
      fail(EXPECT_MISMATCH, line, $sformatf("err_valid expected %0d seen %0d", word[37], err_valid));
    end
    if (dec_sym !== word[35:32]) begin
      fail(EXPECT_MISMATCH, line, $sformatf("dec_sym expected %h seen %h", word[35:32], dec_sym));
    end
    if (err_i !== word[31:24]) begin
      fail(EXPECT_MISMATCH, line, $sformatf("err_i expected %h seen %h", word[31:24], err_i));
    end
    if (err_q !== word[23:16]) begin
      fail(EXPECT_MISMATCH, line, $sformatf("err_q expected %h seen %h", word[23:16], err_q));
    end
    if (cfg_rdata !== word[15:0]) begin
      fail(EXPECT_MISMATCH, line, $sformatf("cfg_rdata expected %h seen %h", word[15:0], cfg_rdata));
    end
  endtask

  // Outputs after the edge against the port-level rules
  task automatic check_rules(int line);
    int seen_value;

    if (!started) begin
      return;
    end

    if (reset_edge) begin
      if (dec_valid !== 1'b0 || err_valid !== 1'b0 || dec_sym !== '0 || err_i !== '0 || err_q !== '0 ||
          cfg_rdata !== '0) begin
        fail(RESET_CLEAR, line, $sformatf("outputs %0d %0d %h %h %h %h after a reset edge",
          dec_valid, err_valid, dec_sym, err_i, err_q, cfg_rdata));
      end
    end else begin
      // Each decision leaves once. dec_valid follows the enabled edges whose
      // vector, 9 enabled edges earlier, was received after reset.
      if (dec_valid && !valid_expected) begin
        fail(DECISION_COUNT, line, enabled_edge ? "dec_valid before the pipeline is full"
          : "dec_valid during a stall");
      end
      if (!dec_valid && valid_expected) begin
        fail(DECISION_COUNT, line, "decision due but dec_valid is 0");
      end

      // err_valid is dec_valid of a whole symbol: its vector and the two
      // before it entered S0 at consecutive edges after the reset.
      if (err_valid !== error_expected) begin
        fail(ERROR_VALID, line, error_expected ? "whole symbol but err_valid is 0"
          : valid_expected ? "err_valid for a symbol whose window spans a gap or a reset"
          : "err_valid without a decision");
      end

      if (!enabled_edge && {dec_sym, err_i, err_q} !== {last_dec_sym, last_err_i, last_err_q}) begin
        fail(OUTPUT_HOLD, line, $sformatf("dec_sym, err_i, err_q moved from %h %h %h to %h %h %h without an enabled edge",
          last_dec_sym, last_err_i, last_err_q, dec_sym, err_i, err_q));
      end

      if (!read_done && cfg_rdata !== last_cfg_rdata) begin
        fail(READ_TIMING, line, $sformatf("cfg_rdata moved from %h to %h without a read", last_cfg_rdata, cfg_rdata));
      end

      if (read_done) begin
        seen_value = int'($signed(cfg_rdata));
        if (magnitude(seen_value - read_value) > read_slack) begin
          if (read_slack == 0) begin
            fail(REGISTER_VALUE, line, $sformatf("address %02h read %h, expected %h",
              read_address, cfg_rdata, read_value[15:0]));
          end else begin
            fail(REGISTER_VALUE, line, $sformatf("tap address %02h read %0d, more than %0d from %0d",
              read_address, seen_value, read_slack, read_value));
          end
        end
        // A tap read restarts its range from the value seen
        if (is_eq_tap(read_address)) begin
          register_value[read_address] = seen_value;
          register_slack[read_address] = read_part_updated ? update_bound : 0;
        end
      end

      if (dec_valid && valid_expected && output_decision) begin
        if (!error_fits(dec_sym[3:2], err_i) || !error_fits(dec_sym[1:0], err_q)) begin
          fail(ERROR_RANGE, line, $sformatf("dec_sym %h with err_i %0d err_q %0d in decision mode",
            dec_sym, $signed(err_i), $signed(err_q)));
        end
      end
    end

    decisions_expected += valid_expected;
    decisions_seen += dec_valid;
    errors_expected += error_expected;
    errors_seen += (err_valid === 1'b1);
    last_dec_sym = dec_sym;
    last_err_i = err_i;
    last_err_q = err_q;
    last_cfg_rdata = cfg_rdata;
  endtask

  // Steady window, from the first decision to the first stall or reset
  task automatic measure_throughput();
    if (!started || window_closed) begin
      return;
    end
    if (!window_open && dec_valid && enabled_edge) begin
      window_open = 1'b1;
    end
    if (!window_open) begin
      return;
    end
    if (enabled_edge) begin
      window_cycles++;
      window_symbols += dec_valid;
    end else begin
      window_closed = 1'b1;
    end
  endtask

  task automatic finish_run();
    int total;

    if (run_done) begin
      return;
    end
    run_done = 1'b1;
    if (started && decisions_seen != decisions_expected) begin
      fail(DECISION_COUNT, line_count, $sformatf("%0d decisions seen, %0d due", decisions_seen, decisions_expected));
    end
    if (started && errors_seen != errors_expected) begin
      fail(ERROR_VALID, line_count, $sformatf("%0d valid errors seen, %0d due", errors_seen, errors_expected));
    end
    if (failures[RUN_SETUP] == 0 && checked_lines == 0) begin
      fail(RUN_SETUP, line_count, "no line of expect.hex was checked");
    end
    if (case_name == "tile_workload") begin
      if (window_cycles == 0) begin
        fail(RUN_SETUP, line_count, "no decision in the workload");
        $display("FIGURE symbols_per_cycle 0");
      end else begin
        $display("FIGURE symbols_per_cycle %0.4f", real'(window_symbols) / real'(window_cycles));
      end
    end
    $display("FIGURE cycles %0d", line_count);
    $display("caprx_tile_tb: case %s, %0d cycles, %0d lines checked, %0d decisions, %0d valid errors",
      case_name, line_count, checked_lines, decisions_seen, errors_seen);

    total = 0;
    for (int kind = 0; kind < FAILURE_KINDS; kind++) begin
      total += failures[kind];
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      for (int kind = 0; kind < FAILURE_KINDS; kind++) begin
        if (failures[kind] != 0) begin
          $error("%s: %0d failures", failure_name(kind), failures[kind]);
        end
      end
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_clock();
    forever begin
      #(half_period);
      clk = 1'b1;
      #(half_period);
      clk = 1'b0;
    end
  endtask

  // Stops a run whose clock or loop does not advance
  task automatic run_watchdog();
    #((line_count + 64) * 2 * half_period);
    if (!run_done) begin
      fail(RUN_SETUP, line_count, "watchdog expired");
      finish_run();
    end
  endtask

  // Initial values are set here, not in declarations, because gate-level runs
  // may start every variable from random values.
  initial begin : main
    clk = 1'b0;
    drive_idle();
    for (int kind = 0; kind < FAILURE_KINDS; kind++) begin
      failures[kind] = 0;
    end
    checked_lines = 0;
    decisions_expected = 0;
    decisions_seen = 0;
    errors_expected = 0;
    errors_seen = 0;
    run_done = 1'b0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_cycles = 0;
    window_symbols = 0;
    reset_sampled = 1'b0;
    reset_held = 1'b0;
    started = 1'b0;
    gap_1 = 1'b0;
    gap_2 = 1'b0;
    whole_line = '0;
    access_held = 1'b0;
    line_count = 0;
    case_name = "";

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (period_ns <= 0.0) begin
      fail(RUN_SETUP, 0, "+period_ns must be positive");
    end
    if (failures[RUN_SETUP] == 0) begin
      load_case();
    end
    if (failures[RUN_SETUP] != 0) begin
      finish_run();
    end else begin
      half_period = period_ns * 0.5ns;
      drive_delay = period_ns * 0.1ns;
      fork
        run_clock();
        run_watchdog();
      join_none

      // Line n is driven after edge n, and its outputs are seen after edge n+1
      for (int cycle = 0; cycle <= line_count; cycle++) begin
        @(posedge clk);
        #(drive_delay);
        model_edge();
        if (cycle > 0) begin
          check_expected(cycle - 1);
          check_rules(cycle - 1);
          measure_throughput();
        end
        if (cycle < line_count) begin
          drive_line(cycle);
        end
      end
      finish_run();
    end
  end

endmodule

// Configuration boundary registers, register file and read-back. An access
// captured at one edge acts at the next. Every gate here is opened by the
// access itself, so accesses complete whatever pipe_en does.
module caprx_tile_config
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic cfg_sel,
  input  logic cfg_we,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_wdata,
  input  logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_i,
  input  logic [EQ_TAPS-1:0][EQ_TAP_BITS-1:0] tap_q,
  output logic [MF_TAPS-1:0][MF_TAP_BITS-1:0] mf_tap_i,
  output logic [MF_TAPS-1:0][MF_TAP_BITS-1:0] mf_tap_q,
  output logic freeze,
  output logic decision,
  output logic [STEP_BITS-1:0] step,
  output logic [REF_DELAY_BITS-1:0] ref_delay,
  output logic [EQ_TAPS-1:0] tap_write_i,
  output logic [EQ_TAPS-1:0] tap_write_q,
  output logic [EQ_TAP_BITS-1:0] tap_write_data,
  output logic [CFG_DATA_BITS-1:0] cfg_rdata
);

  // Address map
  localparam logic [CFG_ADDR_BITS-1:0] EQ_TAP_BASE = 8'h20;
  localparam logic [CFG_ADDR_BITS-1:0] CONTROL_ADDRESS = 8'h30;
  localparam logic [CFG_ADDR_BITS-1:0] REF_DELAY_ADDRESS = 8'h31;
  localparam logic [CFG_ADDR_BITS-1:0] PARAMS_ADDRESS = 8'h32;

  localparam int BANK_TAPS = 4;
  localparam int BANKS = 2 * MF_TAPS / BANK_TAPS;
  localparam int ACCESS_BITS = 2 + CFG_ADDR_BITS + CFG_DATA_BITS;
  localparam int SETTING_BITS = 2 + STEP_BITS + REF_DELAY_BITS;
  localparam logic [STEP_BITS-1:0] STEP_RESET = 3'd4;

  // Boundary registers. The gate stays open for the edge after an access so
  // that the captured select falls again.
  logic selected_q;
  logic write_q;
  logic [CFG_ADDR_BITS-1:0] address_q;
  logic [CFG_DATA_BITS-1:0] data_q;

  caprx_gated_register #(
    .WIDTH(ACCESS_BITS)
  ) u_access (
    .clk(clk),
    .scan_en(scan_en),
    .enable(cfg_sel | selected_q | reset),
    .clear(reset),
    .d({cfg_sel, cfg_we, cfg_addr, cfg_wdata}),
    .q({selected_q, write_q, address_q, data_q})
  );

  logic write;
  logic read;

  assign write = selected_q & write_q;
  assign read = selected_q & ~write_q;

  // Matched filter taps, address k for mf_tap_i[k] and 16 + k for mf_tap_q[k]
  logic [2*MF_TAPS-1:0][MF_TAP_BITS-1:0] mf_tap;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;
    logic [BANK_TAPS-1:0][MF_TAP_BITS-1:0] bank_d;

    assign bank_write = write && (address_q[CFG_ADDR_BITS-1:2] == (CFG_ADDR_BITS - 2)'(bank));

    for (genvar tap = 0; tap < BANK_TAPS; tap++) begin : g_tap
      assign bank_d[tap] = (address_q[1:0] == 2'(tap)) ? data_q[MF_TAP_BITS-1:0] : mf_tap[bank*BANK_TAPS+tap];
    end

    caprx_gated_register #(
      .WIDTH(BANK_TAPS * MF_TAP_BITS)
    ) u_bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bank_write | reset),
      .clear(reset),
      .d(bank_d),
      .q(mf_tap[bank*BANK_TAPS +: BANK_TAPS])
    );
  end

  assign mf_tap_i = mf_tap[MF_TAPS-1:0];
  assign mf_tap_q = mf_tap[2*MF_TAPS-1:MF_TAPS];

  // Control and reference delay
  logic control_write;
  logic ref_delay_write;
  logic [SETTING_BITS-1:0] setting_d;

  assign control_write = write && (address_q == CONTROL_ADDRESS);
  assign ref_delay_write = write && (address_q == REF_DELAY_ADDRESS);

  always_comb begin
    setting_d = {ref_delay, step, decision, freeze};
    if (control_write) begin
      setting_d[STEP_BITS+1:0] = {data_q[6:4], data_q[1:0]};
    end
    if (ref_delay_write) begin
      setting_d[SETTING_BITS-1:STEP_BITS+2] = data_q[REF_DELAY_BITS-1:0];
    end
  end

  caprx_gated_register #(
    .WIDTH(SETTING_BITS),
    .RESET_VALUE({{REF_DELAY_BITS{1'b0}}, STEP_RESET, 1'b0, 1'b1})
  ) u_setting (
    .clk(clk),
    .scan_en(scan_en),
    .enable(control_write | ref_delay_write | reset),
    .clear(reset),
    .d(setting_d),
    .q({ref_delay, step, decision, freeze})
  );

  // Equalizer tap writes, applied in the tap registers
  for (genvar tap = 0; tap < EQ_TAPS; tap++) begin : g_tap_write
    assign tap_write_i[tap] = write && (address_q == EQ_TAP_BASE + CFG_ADDR_BITS'(2 * tap));
    assign tap_write_q[tap] = write && (address_q == EQ_TAP_BASE + CFG_ADDR_BITS'(2 * tap + 1));
  end

  assign tap_write_data = data_q[EQ_TAP_BITS-1:0];

  // Read-back, signed fields sign extended
  logic [CFG_DATA_BITS-1:0] read_data;

  always_comb begin
    read_data = '0;
    if (address_q < CFG_ADDR_BITS'(2 * MF_TAPS)) begin
      read_data = CFG_DATA_BITS'(signed'(mf_tap[address_q[4:0]]));
    end
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      if (address_q == EQ_TAP_BASE + CFG_ADDR_BITS'(2 * tap)) begin
        read_data = CFG_DATA_BITS'(signed'(tap_i[tap]));
      end
      if (address_q == EQ_TAP_BASE + CFG_ADDR_BITS'(2 * tap + 1)) begin
        read_data = CFG_DATA_BITS'(signed'(tap_q[tap]));
      end
    end
    if (address_q == CONTROL_ADDRESS) begin
      read_data = CFG_DATA_BITS'({step, 2'b00, decision, freeze});
    end
    if (address_q == REF_DELAY_ADDRESS) begin
      read_data = CFG_DATA_BITS'(ref_delay);
    end
    if (address_q == PARAMS_ADDRESS) begin
      read_data = CFG_DATA_BITS'(EQ_TAPS);
    end
  end

  caprx_gated_register #(
    .WIDTH(CFG_DATA_BITS)
  ) u_read_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(read | reset),
    .clear(reset),
    .d(read_data),
    .q(cfg_rdata)
  );

endmodule

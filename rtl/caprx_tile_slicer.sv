// Slicer and error (E4) and the output registers
module caprx_tile_slicer
  import caprx_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic reset,
  input  logic pipe_en,
  input  logic decision,
  input  logic [EQ_OUT_BITS-1:0] equalized_i,
  input  logic [EQ_OUT_BITS-1:0] equalized_q,
  input  logic [2:0] equalized_tag,
  input  logic [3:0] reference,
  output logic error_negative_i,
  output logic error_negative_q,
  output logic [2:0] error_tag,
  output logic [3:0] dec_sym,
  output logic [ERROR_PORT_BITS-1:0] err_i,
  output logic [ERROR_PORT_BITS-1:0] err_q
);

  localparam int TAG_BITS = 3;
  localparam int RESULT_BITS = 4 + 2 * ERROR_PORT_BITS;
  localparam logic signed [EQ_OUT_BITS-1:0] UPPER = EQ_OUT_BITS'(SLICE_THRESHOLD);
  localparam logic signed [EQ_OUT_BITS-1:0] LOWER = EQ_OUT_BITS'(-SLICE_THRESHOLD);

  logic pipe_gate_enable;

  assign pipe_gate_enable = pipe_en | reset;

  // Slicer and target, I in part 1 and Q in part 0
  logic [1:0][EQ_OUT_BITS-1:0] equalized;
  logic [1:0][1:0] code;
  logic [1:0][1:0] target_code;
  logic [1:0][ERROR_BITS-1:0] target;
  logic [1:0][ERROR_BITS-1:0] error;
  logic [1:0][ERROR_PORT_BITS-1:0] error_port;

  assign equalized = {equalized_i, equalized_q};

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [EQ_OUT_BITS-1:0] level;
    logic signed [ERROR_BITS-1:0] magnitude;

    // Gray code: 00 below -64, 01 up to -1, 11 up to 63, 10 from 64
    assign level = signed'(equalized[part]);
    assign code[part][1] = (level >= 0);
    assign code[part][0] = (level >= LOWER) && (level < UPPER);
    assign target_code[part] = decision ? code[part] : reference[2*part +: 2];
    assign magnitude = target_code[part][0] ? ERROR_BITS'(LEVEL_UNIT) : ERROR_BITS'(3 * LEVEL_UNIT);
    assign target[part] = target_code[part][1] ? magnitude : -magnitude;
    assign error[part] = ERROR_BITS'(level) - target[part];

    caprx_saturate #(
      .IN_BITS(ERROR_BITS),
      .OUT_BITS(ERROR_PORT_BITS)
    ) u_saturate (
      .value(error[part]),
      .saturated(error_port[part])
    );
  end

  // E4
  logic [RESULT_BITS-1:0] result_q;

  caprx_gated_register #(
    .WIDTH(TAG_BITS + RESULT_BITS)
  ) u_result (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pipe_gate_enable),
    .clear(reset),
    .d({equalized_tag, code[1], code[0], error_port[1], error_port[0]}),
    .q({error_tag, result_q})
  );

  assign error_negative_i = result_q[2*ERROR_PORT_BITS-1];
  assign error_negative_q = result_q[ERROR_PORT_BITS-1];

  // Output registers
  caprx_gated_register #(
    .WIDTH(RESULT_BITS)
  ) u_output (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pipe_gate_enable),
    .clear(reset),
    .d(result_q),
    .q({dec_sym, err_i, err_q})
  );

  assert property (@(posedge clk) pipe_gate_enable == (pipe_en | reset));

endmodule

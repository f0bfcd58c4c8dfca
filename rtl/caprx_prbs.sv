// Training reference generator, a PRBS-15 (x^15 + x^14 + 1) taking four steps per cycle.
// The four new bits form the symbol that the ref_sym register broadcasts to
// every tile. With arm set the generator waits for lane 0's pipe_en, then
// clears arm and takes its first step at that edge. ref_sym is 0 while arm is
// set, so the tiles' delay lines fill with zeros until the traffic starts.
module caprx_prbs (
  input  logic clk,
  input  logic reset,
  input  logic pipe_en,
  input  logic control_write,
  input  logic state_write,
  input  logic [15:0] write_data,
  output logic enable,
  output logic arm,
  output logic [14:0] state,
  output logic [3:0] ref_sym
);

  logic enable_q;
  logic arm_q;
  logic [14:0] state_q;
  logic [3:0] ref_sym_q;

  // Four steps of new = s[14] ^ s[13], oldest bit first
  logic [3:0] new_bits;
  logic [14:0] stepped_state;

  assign new_bits[3] = state_q[14] ^ state_q[13];
  assign new_bits[2] = state_q[13] ^ state_q[12];
  assign new_bits[1] = state_q[12] ^ state_q[11];
  assign new_bits[0] = state_q[11] ^ state_q[10];
  assign stepped_state = {state_q[10:0], new_bits};

  // Step and arm
  logic step;
  logic arm_next;

  assign step = enable_q && (!arm_q || pipe_en) && !state_write;

  always_comb begin
    if (control_write) begin
      arm_next = write_data[1];
    end else begin
      arm_next = arm_q && !pipe_en;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b1;
      arm_q <= 1'b0;
    end else begin
      if (control_write) begin
        enable_q <= write_data[0];
      end
      arm_q <= arm_next;
    end
  end

  // State and reference symbol
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= 15'h0001;
    end else if (state_write) begin
      state_q <= write_data[14:0];
    end else if (step) begin
      state_q <= stepped_state;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ref_sym_q <= '0;
    end else if (arm_next) begin
      ref_sym_q <= '0;
    end else if (step) begin
      ref_sym_q <= new_bits;
    end
  end

  assign enable = enable_q;
  assign arm = arm_q;
  assign state = state_q;
  assign ref_sym = ref_sym_q;

  // ref_sym is 0 whenever arm is set
  assert property (@(posedge clk) !arm_q || ref_sym_q == 4'd0);

endmodule

// Register ring node in the ring_clk domain.
// It collects the four bytes of a request frame, then either answers at once
// (status 1 while the clk side is in reset, status 2 for a missing target) or
// hands the request to the bridge and waits for its acknowledge. A request in
// flight when the clk side enters reset is answered with status 3. The node
// takes one request at a time and ignores as a whole any frame that starts
// while it is busy or while it is held in reset.
module caprx_ring_node
  import caprx_pkg::*;
(
  input  logic ring_clk,
  input  logic reset,
  input  logic clk_reset,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,
  output logic request_valid,
  output logic request_write,
  output logic [3:0] request_target,
  output logic [CFG_ADDR_BITS-1:0] request_addr,
  output logic [CFG_DATA_BITS-1:0] request_wdata,
  input  logic ack,
  input  logic [CFG_DATA_BITS-1:0] ack_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    DECODE,
    WAIT,
    RESPOND
  } node_state_t;

  node_state_t state_q;
  logic frame_prev_q;
  logic [1:0] byte_count_q;
  logic write_q;
  logic [3:0] target_q;
  logic [CFG_ADDR_BITS-1:0] addr_q;
  logic [CFG_DATA_BITS-1:0] wdata_q;
  logic [CFG_DATA_BITS-1:0] response_data_q;
  logic [7:0] out_data_q;
  logic out_frame_q;

  logic frame_start;

  assign frame_start = ring_in_frame && !frame_prev_q;

  // Decode and response start
  logic no_target;
  logic respond;
  logic [1:0] response_status;
  logic [CFG_DATA_BITS-1:0] response_data;
  logic handoff;

  assign no_target = (target_q == 4'd13) || (target_q == 4'd14) || (target_q == 4'(BROADCAST_TARGET) && !write_q);

  always_comb begin
    respond = 1'b0;
    response_status = 2'd0;
    handoff = 1'b0;
    if (write_q) begin
      response_data = wdata_q;
    end else begin
      response_data = '0;
    end
    case (state_q)
      DECODE: begin
        if (clk_reset) begin
          respond = 1'b1;
          response_status = 2'd1;
        end else if (no_target) begin
          respond = 1'b1;
          response_status = 2'd2;
        end else begin
          handoff = 1'b1;
        end
      end
      WAIT: begin
        // A clk reset wins over an acknowledge in the same cycle, although the
        // bridge already masks the acknowledge while the reset is seen.
        if (clk_reset) begin
          respond = 1'b1;
          response_status = 2'd3;
        end else if (ack) begin
          respond = 1'b1;
          response_status = 2'd0;
          if (!write_q) begin
            response_data = ack_rdata;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Frame start
  // frame_prev_q follows ring_in_frame through the reset too, so that a run of
  // ring_in_frame that began while the node was held shows no start when the
  // node leaves reset, and is ignored as a whole.
  always_ff @(posedge ring_clk) begin
    frame_prev_q <= ring_in_frame;
  end

  // Request collection and state
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      state_q <= IDLE;
      byte_count_q <= '0;
      write_q <= 1'b0;
      target_q <= '0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (frame_start) begin
            write_q <= ring_in_data[7];
            target_q <= ring_in_data[3:0];
            byte_count_q <= 2'd1;
            state_q <= COLLECT;
          end
        end
        COLLECT: begin
          if (!ring_in_frame) begin
            state_q <= IDLE;
          end else begin
            byte_count_q <= byte_count_q + 2'd1;
            case (byte_count_q)
              2'd1: addr_q <= ring_in_data;
              2'd2: wdata_q[15:8] <= ring_in_data;
              default: begin
                wdata_q[7:0] <= ring_in_data;
                state_q <= DECODE;
              end
            endcase
          end
        end
        DECODE, WAIT: begin
          if (respond) begin
            byte_count_q <= 2'd1;
            state_q <= RESPOND;
          end else if (handoff) begin
            state_q <= WAIT;
          end
        end
        default: begin
          byte_count_q <= byte_count_q + 2'd1;
          if (byte_count_q == 2'd0) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Response bytes
  // The last byte counts as sent only after its own cycle, so the node stays
  // busy until then.
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      response_data_q <= '0;
    end else if (respond) begin
      response_data_q <= response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      out_data_q <= '0;
      out_frame_q <= 1'b0;
    end else if (respond) begin
      out_data_q <= {write_q, 1'b1, response_status, target_q};
      out_frame_q <= 1'b1;
    end else if (state_q == RESPOND && byte_count_q != 2'd0) begin
      case (byte_count_q)
        2'd1: out_data_q <= addr_q;
        2'd2: out_data_q <= response_data_q[15:8];
        default: out_data_q <= response_data_q[7:0];
      endcase
      out_frame_q <= 1'b1;
    end else begin
      out_data_q <= '0;
      out_frame_q <= 1'b0;
    end
  end

  assign ring_out_data = out_data_q;
  assign ring_out_frame = out_frame_q;

  assign request_valid = handoff;
  assign request_write = write_q;
  assign request_target = target_q;
  assign request_addr = addr_q;
  assign request_wdata = wdata_q;

  // Node invariants
  assert property (@(posedge ring_clk) disable iff (reset) state_q <= RESPOND);
  assert property (@(posedge ring_clk) disable iff (reset) out_frame_q == (state_q == RESPOND));
  assert property (@(posedge ring_clk) disable iff (reset) !ack || state_q == WAIT);

endmodule

// Register ring driver and response monitor for the top-level testbench
module caprx_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  int         clk_cycle,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LATENCY = 12;
  localparam int ERROR_LATENCY = 2;

  // A performed request's acknowledge passes the request synchronizer, the
  // bus stages and the acknowledge synchronizer, at least 7 clk and 2 ring
  // cycles after the handover, so no such response starts before this.
  localparam int MIN_DONE_LATENCY = 5;

  localparam real INPUT_DELAY_NS = 0.3;

  int errors = 0;
  int cycle = 0;
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit acted = 0;

  // Ring edge at which the node last came back from a ring reset
  int resume_cycle = 0;

  // Set by the testbench around ring resets, when a cut response is legal
  bit allow_truncated = 0;

  // Last request frame sent
  int frame_fourth_cycle = 0;
  realtime frame_sample_time = 0.0;

  // Response being received
  bit receiving = 0;
  logic [31:0] receive_word = '0;
  int receive_length = 0;
  int receive_first = 0;
  realtime receive_first_time = 0.0;

  // Completed responses, oldest first
  logic [31:0] response_word [$];
  int response_length [$];
  int response_first [$];
  realtime response_first_time [$];
  int response_end_clk [$];

  // Figures
  int max_latency = 0;
  int last_latency = 0;
  int accesses = 0;
  int status_count [4] = '{0, 0, 0, 0};
  int ignored_frames = 0;

  initial begin
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("ring: %s (ring cycle %0d)", message, cycle);
  endtask

  // Count and reset tracking
  // The node takes ring_in again at the third edge that samples ring_rst_n
  // high: two edges pass the synchronizer and the third is the node's own.
  always @(posedge ring_clk) begin
    cycle <= cycle + 1;
    if (ring_rst_n !== 1'b1) begin
      reset_low_edges <= reset_low_edges + 1;
      reset_high_edges <= 0;
    end else begin
      reset_low_edges <= 0;
      reset_high_edges <= reset_high_edges + 1;
      if (reset_high_edges == 2)
        resume_cycle <= cycle + 1;
    end
  end

  // Response monitor
  // The node's registers clear at the third edge that samples ring_rst_n low
  // (two synchronizer flops, then the synchronous clear), so from then on the
  // outputs must read 0 and anything in progress is closed as a cut frame.
  task automatic close_response();
    response_word.push_back(receive_word);
    response_length.push_back(receive_length);
    response_first.push_back(receive_first);
    response_first_time.push_back(receive_first_time);
    response_end_clk.push_back(clk_cycle);
    receiving = 0;
  endtask

  always @(negedge ring_clk) begin
    if (reset_low_edges >= 3) begin
      acted = 1;
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
        fail("ring outputs not held at 0 during ring reset");
      if (receiving)
        close_response();
    end else if (acted) begin
      if ($isunknown(ring_out_frame)) begin
        fail("ring_out_frame unknown");
      end else if (ring_out_frame) begin
        if (!receiving) begin
          receiving = 1;
          receive_word = '0;
          receive_length = 0;
          receive_first = cycle;
          receive_first_time = $realtime;
        end
        if (receive_length < 4)
          receive_word[31 - 8 * receive_length -: 8] = ring_out_data;
        receive_length++;
        if (receive_length == 5)
          fail("response frame longer than four bytes");
      end else begin
        if (ring_out_data !== 8'h00)
          fail($sformatf("ring_out_data %h between frames", ring_out_data));
        if (receiving)
          close_response();
      end
    end
  end

  // Request driver
  // Bytes past the fourth and the idle data are random, so the node must
  // ignore both.
  task automatic send_frame(input logic [31:0] request, input int length);
    for (int i = 0; i < length; i++) begin
      @(posedge ring_clk);
      if (i == 4)
        frame_sample_time = $realtime;
      #(INPUT_DELAY_NS);
      ring_in_frame <= 1'b1;
      if (i < 4)
        ring_in_data <= request[31 - 8 * i -: 8];
      else
        ring_in_data <= 8'($urandom);
      if (i == 3)
        frame_fourth_cycle = cycle;
    end
    @(posedge ring_clk);
    if (length == 4)
      frame_sample_time = $realtime;
    #(INPUT_DELAY_NS);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'($urandom);
  endtask

  // Frame of the given bytes, with no random ones in it
  task automatic send_bytes(input logic [7:0] frame_bytes [$]);
    foreach (frame_bytes[i]) begin
      @(posedge ring_clk);
      if (i == 4)
        frame_sample_time = $realtime;
      #(INPUT_DELAY_NS);
      ring_in_frame <= 1'b1;
      ring_in_data <= frame_bytes[i];
      if (i == 3)
        frame_fourth_cycle = cycle;
    end
    @(posedge ring_clk);
    if (frame_bytes.size() == 4)
      frame_sample_time = $realtime;
    #(INPUT_DELAY_NS);
    ring_in_frame <= 1'b0;
    ring_in_data <= 8'($urandom);
  endtask

  function automatic logic [31:0] request_word(input bit write, input logic [3:0] target,
                                               input logic [7:0] address, input logic [15:0] data);
    return {write, 3'b000, target, address, data};
  endfunction

  function automatic bit pending();
    return response_word.size() != 0;
  endfunction

  task automatic pop_response(output logic [31:0] word, output int length, output int first,
                              output realtime first_time, output int end_clk);
    word = response_word.pop_front();
    length = response_length.pop_front();
    first = response_first.pop_front();
    first_time = response_first_time.pop_front();
    end_clk = response_end_clk.pop_front();
  endtask

  task automatic wait_response(input int timeout, output bit got);
    got = 0;
    for (int i = 0; i < timeout && !got; i++) begin
      @(posedge ring_clk);
      got = pending();
    end
  endtask

  // No response may start or wait in the queue for the given cycles
  task automatic expect_silence(input int cycles, input string context_name);
    repeat (cycles) begin
      @(posedge ring_clk);
      if (pending() || receiving) begin
        fail($sformatf("unexpected response after %s", context_name));
        response_word.delete();
        response_length.delete();
        response_first.delete();
        response_first_time.delete();
        response_end_clk.delete();
        break;
      end
    end
  endtask

  // Responses ahead of the one to the given request, each a failure
  task automatic drop_others(input logic [31:0] request, input int timeout, input string context_name);
    bit got;
    logic [31:0] word;
    int length;
    int first;
    realtime first_time;
    int end_clk;
    forever begin
      wait_response(timeout, got);
      if (!got || {response_word[0][31], response_word[0][27:16]} == {request[31], request[27:16]})
        break;
      pop_response(word, length, first, first_time, end_clk);
      fail($sformatf("response %h of %0d bytes to %s", word, length, context_name));
    end
  endtask

  // Response to the last frame sent, with the checks that need no knowledge
  // of the registers. A missing response fails unless allow_missing is set.
  task automatic collect(input bit write, input logic [3:0] target, input logic [7:0] address,
                         input logic [15:0] wdata, input int fourth_cycle, input bit allow_missing,
                         output bit answered, output logic [1:0] status, output logic [15:0] rdata,
                         output realtime first_time, output int end_clk);
    logic [31:0] word;
    int length;
    int first;
    int latency;
    bit no_target;

    wait_response(MAX_LATENCY + 12, answered);
    status = 2'd0;
    rdata = 16'h0000;
    first_time = 0.0;
    end_clk = 0;
    if (!answered) begin
      if (!allow_missing)
        fail($sformatf("no response to %s of target %0d address %h",
                       write ? "write" : "read", target, address));
      return;
    end

    pop_response(word, length, first, first_time, end_clk);
    if (length != 4) begin
      if (!allow_truncated)
        fail($sformatf("response of %0d bytes", length));
      answered = 0;
      return;
    end

    status = word[29:28];
    rdata = word[15:0];
    latency = first - fourth_cycle;
    last_latency = latency;
    status_count[status]++;
    if (word[31] !== write || word[30] !== 1'b1 || word[27:24] !== target || word[23:16] !== address)
      fail($sformatf("response header %h %h to request %h %h", word[31:24], word[23:16],
                     {write, 3'b000, target}, address));

    no_target = target == 4'd13 || target == 4'd14 || (target == 4'd15 && !write);
    if (no_target && status != 2'd2)
      fail($sformatf("status %0d for target %0d", status, target));
    if (!no_target && status == 2'd2)
      fail($sformatf("status 2 for target %0d", target));

    if (status == 2'd1 || status == 2'd2) begin
      if (latency != ERROR_LATENCY)
        fail($sformatf("status %0d response %0d cycles after the last request byte", status, latency));
    end else begin
      if (latency < (status == 2'd0 ? MIN_DONE_LATENCY : 1) || latency > MAX_LATENCY)
        fail($sformatf("status %0d response %0d cycles after the last request byte", status, latency));
      if (latency > max_latency)
        max_latency = latency;
    end

    if (write) begin
      if (word[15:0] !== wdata)
        fail($sformatf("write response data %h, sent %h", word[15:0], wdata));
    end else if (status == 2'd1 || status == 2'd2) begin
      if (word[15:0] !== 16'h0000)
        fail($sformatf("status %0d read response data %h", status, word[15:0]));
    end
  endtask

  task automatic access(input bit write, input logic [3:0] target, input logic [7:0] address,
                        input logic [15:0] wdata, input int frame_length, input bit allow_missing,
                        output bit answered, output logic [1:0] status, output logic [15:0] rdata,
                        output realtime first_time, output int end_clk);
    send_frame(request_word(write, target, address, wdata), frame_length);
    collect(write, target, address, wdata, frame_fourth_cycle, allow_missing,
            answered, status, rdata, first_time, end_clk);
    accesses++;
  endtask

  // A frame that the node must ignore: no response within the longest
  // latency and the length of a response
  task automatic send_ignored(input logic [31:0] request, input int length, input string context_name);
    send_frame(request, length);
    expect_silence(MAX_LATENCY + 8, context_name);
    ignored_frames++;
  endtask

endmodule

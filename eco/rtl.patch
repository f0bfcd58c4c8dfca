--- a/rtl/caprx.sv
+++ b/rtl/caprx.sv
@@ -255,6 +255,7 @@
   );
 
   // Top registers and MSE monitors
+  logic stall_run;
   logic [14:0] window_mask;
   logic mse_restart;
   logic [TILES-1:0] mse_snapshot;
@@ -266,6 +267,8 @@
     .clk(clk),
     .scan_en(scan_en),
     .reset(top_reset),
+    .adc_valid(adc_valid),
+    .stall_run(stall_run),
     .cfg_sel(top_sel),
     .cfg_we(cfg_we),
     .cfg_addr(cfg_addr),
@@ -339,6 +342,7 @@
   // Stall and DAC bus timing, checked once the port reset is released
   for (genvar lane = 0; lane < LANES; lane++) begin : g_pipe_en_check
     assert property (@(posedge clk) disable iff (!rst_n) pipe_en[lane] == pipe_en[0]);
+    assert property (@(posedge clk) disable iff (!rst_n) stall_run == pipe_en[lane]);
     assert property (@(posedge clk) disable iff (!rst_n) pipe_en[lane] == ($past(lane_rst_n[lane]) && $past(adc_valid)));
   end
 
--- /dev/null
+++ b/rtl/caprx_stall_counter.sv
@@ -0,0 +1,43 @@
+// Stall counter of the top registers (stall_count, address 0x03).
+// run_q is a copy of the lanes' pipe_en registers made from their own inputs:
+// the lane resets and top_reset load from the same synchronizer output at the
+// same edge, so run_q equals pipe_en in every cycle, and the pipe_en nets
+// carry no new load. The count advances in each cycle with run_q at 0.
+module caprx_stall_counter (
+  input  logic clk,
+  input  logic reset,
+  input  logic adc_valid,
+  input  logic clear,
+  output logic run,
+  output logic [15:0] count
+);
+
+  logic run_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      run_q <= 1'b0;
+    end else begin
+      run_q <= adc_valid;
+    end
+  end
+
+  assign run = run_q;
+
+  // A clearing read returns the count before its edge, and the cycle of the
+  // read starts the new count, so no held cycle is lost or counted twice.
+  logic [15:0] count_q;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      count_q <= '0;
+    end else if (clear) begin
+      count_q <= {15'd0, !run_q};
+    end else if (!run_q && count_q != 16'hffff) begin
+      count_q <= count_q + 16'd1;
+    end
+  end
+
+  assign count = count_q;
+
+endmodule
--- a/rtl/caprx_top_registers.sv
+++ b/rtl/caprx_top_registers.sv
@@ -9,6 +9,8 @@
   input  logic clk,
   input  logic scan_en,
   input  logic reset,
+  input  logic adc_valid,
+  output logic stall_run,
   input  logic cfg_sel,
   input  logic cfg_we,
   input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
@@ -31,6 +33,7 @@
   localparam logic [CFG_ADDR_BITS-1:0] PRBS_CONTROL_ADDR = 8'h00;
   localparam logic [CFG_ADDR_BITS-1:0] PRBS_STATE_ADDR = 8'h01;
   localparam logic [CFG_ADDR_BITS-1:0] MSE_WINDOW_ADDR = 8'h02;
+  localparam logic [CFG_ADDR_BITS-1:0] STALL_COUNT_ADDR = 8'h03;
   localparam logic [CFG_ADDR_BITS-1:0] MSE_FIRST_ADDR = 8'h10;
   localparam logic [CFG_ADDR_BITS-1:0] MSE_LAST_ADDR = 8'h3f;
   localparam logic [3:0] MSE_WINDOW_RESET = 4'd10;
@@ -115,6 +118,18 @@
     assign window_mask[bit_index] = mse_window_q > 4'(bit_index);
   end
 
+  // Stall counter, cleared by its own read
+  logic [15:0] stall_count;
+
+  caprx_stall_counter u_stall_counter (
+    .clk(clk),
+    .reset(reset),
+    .adc_valid(adc_valid),
+    .clear(read && addr_q == STALL_COUNT_ADDR),
+    .run(stall_run),
+    .count(stall_count)
+  );
+
   // A read of mse_low takes the snapshot of that monitor's other two words
   for (genvar tile = 0; tile < TILES; tile++) begin : g_snapshot
     assign mse_snapshot[tile] = read && mse_hit && mse_tile == 4'(tile) && mse_word == 2'd0;
@@ -146,6 +161,7 @@
         PRBS_CONTROL_ADDR: read_value = {14'd0, prbs_arm, prbs_enable};
         PRBS_STATE_ADDR: read_value = {1'b0, prbs_state};
         MSE_WINDOW_ADDR: read_value = {12'd0, mse_window_q};
+        STALL_COUNT_ADDR: read_value = stall_count;
         default: read_value = '0;
       endcase
     end

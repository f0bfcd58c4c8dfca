--- a/tb/caprx_tb.sv
+++ b/tb/caprx_tb.sv
@@ -191,6 +191,12 @@
   int fill_history_2 = 0;
   int held_cycles = 0;
 
+  // Stall counter model
+  // held_before[e] counts the cycles before clk edge e with pipe_en at 0, and
+  // reset_before[e] is the last edge up to e at which the top's reset acted.
+  int held_before [$] = '{0, 0};
+  int reset_before [$] = '{-1};
+
   // Decision handling: 0 counts, 1 compares with the case, 2 records
   int decision_mode = 0;
   logic [47:0] case_decisions [MAX_DECISIONS];
@@ -238,6 +244,8 @@
     model_dec_valid = next_dec_valid;
     model_dac_valid_1 = next_dac_valid_1;
     model_dac_valid_2 = next_dac_valid_2;
+    held_before.push_back(held_before[clk_cycle] + (model_pipe_en ? 0 : 1));
+    reset_before.push_back(top_reset_edge ? clk_cycle : reset_before[clk_cycle - 1]);
 
     if (rst_history[6:0] == 7'd0)
       judge = 1'b1;
@@ -1607,7 +1615,7 @@
     watchdog_cycles = 60000;
     power_up();
     unlisted_tile = '{8'(8'h20 + 2 * EQ_TAPS), 8'h2f, 8'h33, 8'h3f, 8'h40, 8'h7f, 8'h80, 8'hff};
-    unlisted_top = '{8'h03, 8'h0f, 8'h13, 8'h40, 8'h80, 8'hff};
+    unlisted_top = '{8'h04, 8'h0f, 8'h13, 8'h40, 8'h80, 8'hff};
 
     // Reset values
     foreach (unlisted_tile[i])
@@ -1670,8 +1678,8 @@
     expect_reg(4'(TOP_TARGET), 8'h02, 16'h0003, "mse_window width");
     write_reg(4'(TOP_TARGET), 8'h02, 16'h000a);
     write_reg(4'(TOP_TARGET), 8'h03, 16'h5555);
-    expect_reg(4'(TOP_TARGET), 8'h03, 16'h0000, "unlisted top address after a write");
-    expect_reg(4'(TOP_TARGET), 8'h02, 16'h000a, "mse_window after an unlisted write");
+    stall_read("stall_count after a write", data);
+    expect_reg(4'(TOP_TARGET), 8'h02, 16'h000a, "mse_window after a stall_count write");
 
     // Tile registers: every address of one tile but the equalizer taps, then
     // edge values
@@ -2101,6 +2109,611 @@
     end
   endtask
 
+  // Stall counter
+  // The bench cannot see the edge at which a read of stall_count acts, so each
+  // read is checked against every edge of its window, given the edges that the
+  // reads before it may have taken. stall_bases holds the edge before each of
+  // those, or -1 for the top's reset. read_offsets holds the delays from
+  // request to read edge that every top register read so far allows. The
+  // clocks keep one phase for the whole run, so that delay must not change.
+  int stall_bases [$] = '{-1};
+  bit read_offsets [int];
+  int read_window_first = 0;
+  int read_window_last = 0;
+  int stall_reads_checked = 0;
+  int stall_reads_pinned = 0;
+
+  // First clk edge after a moment, counted like clk_cycle
+  function automatic int edge_after(input realtime moment);
+    return $rtoi($floor((moment - period_ns / 2.0) / period_ns)) + 2;
+  endfunction
+
+  function automatic int stall_prediction(input int base, input int read_edge);
+    int from;
+    int held;
+    from = reset_before[read_edge - 1] > base ? reset_before[read_edge - 1] : base;
+    if (from < 0)
+      from = 0;
+    held = held_before[read_edge - 1] - held_before[from];
+    return held > 16'hffff ? 16'hffff : held;
+  endfunction
+
+  // Read edge window. The request toggle changes no earlier than the ring edge
+  // that samples the last request byte, and passes two clk flops before the
+  // bridge presents the read, which acts two edges later. The acknowledge flips
+  // no earlier than the read edge and passes at least one ring flop before the
+  // first response byte leaves, half a ring period before the monitor sees it.
+  task automatic check_stall_count(input logic [15:0] value, input realtime sample_time, input realtime first_time,
+                                   input string what);
+    int request_edge;
+    int low = 1 << 30;
+    int high = -1;
+    int nearest = 1 << 30;
+    int farthest = -1;
+    bit moved = 1'b0;
+    bit bases [int];
+    bit offsets [int];
+
+    request_edge = edge_after(sample_time);
+    read_window_first = request_edge + 3;
+    read_window_last = edge_after(first_time - 1.5 * RING_PERIOD_NS) - 1;
+    foreach (stall_bases[i]) begin
+      for (int r = read_window_first; r <= read_window_last; r++) begin
+        int predicted;
+        bit steady;
+        predicted = stall_prediction(stall_bases[i], r);
+        steady = read_offsets.size() == 0 || read_offsets.exists(r - request_edge);
+        if (steady) begin
+          low = predicted < low ? predicted : low;
+          high = predicted > high ? predicted : high;
+          nearest = r - request_edge < nearest ? r - request_edge : nearest;
+          farthest = r - request_edge > farthest ? r - request_edge : farthest;
+        end
+        if (predicted == int'(value)) begin
+          if (steady) begin
+            bases[r - 1] = 1'b1;
+            offsets[r - request_edge] = 1'b1;
+          end else begin
+            moved = 1'b1;
+          end
+        end
+      end
+    end
+    stall_reads_checked++;
+
+    if (bases.size() == 0) begin
+      string expected;
+      string edges;
+      string note = "";
+      expected = high > low ? $sformatf("%0d to %0d", low, high) : $sformatf("%0d", low);
+      edges = farthest > nearest ? $sformatf("%0d to %0d", nearest, farthest) : $sformatf("%0d", nearest);
+      if (moved)
+        note = ", and only a read edge at another delay from its request than the earlier reads gives that value";
+      if (high < 0)
+        fail($sformatf("%s: stall_count %0d answered before any read edge could have passed", what, value));
+      else
+        fail($sformatf("%s: stall_count %0d, expected %s for a read edge %s clk edges after the last request byte%s",
+                       what, value, expected, edges, note));
+      stall_bases.delete();
+      for (int r = read_window_first; r <= read_window_last; r++)
+        stall_bases.push_back(r - 1);
+      return;
+    end
+    stall_bases.delete();
+    foreach (bases[e])
+      stall_bases.push_back(e);
+    read_offsets = offsets;
+    if (bases.size() == 1)
+      stall_reads_pinned++;
+  endtask
+
+  // A read that got no response may still have acted, at the usual delay
+  // from its request, if the bridge took it before the ring reset reached it
+  function automatic void add_unanswered_read(input realtime sample_time);
+    int request_edge;
+    request_edge = edge_after(sample_time);
+    if (read_offsets.size() == 0) begin
+      for (int r = request_edge + 3; r <= edge_after(reset_release_time) + 2; r++)
+        stall_bases.push_back(r - 1);
+    end else begin
+      foreach (read_offsets[o])
+        stall_bases.push_back(request_edge + o - 1);
+    end
+  endfunction
+
+  task automatic stall_read(input string what, output logic [15:0] value);
+    bit answered;
+    logic [1:0] status;
+    realtime first_time;
+    int end_clk;
+    u_ring.access(1'b0, 4'(TOP_TARGET), 8'h03, 16'h0000, 4, 1'b0, answered, status, value, first_time, end_clk);
+    if (!answered)
+      return;
+    if (status != 2'd0)
+      fail($sformatf("%s: stall_count read answered with status %0d", what, status));
+    else
+      check_stall_count(value, u_ring.frame_sample_time, first_time, what);
+  endtask
+
+  task automatic expect_stall_count(input int expected, input string what);
+    logic [15:0] value;
+    stall_read(what, value);
+    if (value !== 16'(expected))
+      fail($sformatf("%s: read %0d held cycles, expected %0d", what, value, expected));
+  endtask
+
+  // Reads until one is performed
+  task automatic read_until_performed(input int expected, input string what, output int refused,
+                                    output logic [15:0] value);
+    refused = 0;
+    value = 16'h0000;
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      bit answered;
+      logic [1:0] status;
+      realtime first_time;
+      int end_clk;
+      u_ring.access(1'b0, 4'(TOP_TARGET), 8'h03, 16'h0000, 4, 1'b0, answered, status, value, first_time, end_clk);
+      if (!answered)
+        return;
+      if (status == 2'd1) begin
+        refused++;
+        continue;
+      end
+      if (status != 2'd0) begin
+        fail($sformatf("%s: read %0d of stall_count answered with status %0d", what, attempt, status));
+        return;
+      end
+      check_stall_count(value, u_ring.frame_sample_time, first_time, what);
+      if (value === 16'h0000)
+        fail($sformatf("%s: the first read performed after the release returned 0", what));
+      else if (expected > 0 && value !== 16'(expected))
+        fail($sformatf("%s: the first read performed after the release returned %0d, expected %0d", what, value,
+                       expected));
+      return;
+    end
+    fail($sformatf("%s: no read of stall_count performed in 16 tries", what));
+  endtask
+
+  // Stall lengths
+  task automatic stall_lengths();
+    int lengths [10] = '{1, 2, 3, 4, 7, 12, 31, 64, 150, 437};
+    foreach (lengths[i]) begin
+      drive_gap(lengths[i]);
+      drive_vector(random_vector());
+      expect_stall_count(lengths[i], $sformatf("stall of %0d cycles", lengths[i]));
+    end
+
+    // Short gaps
+    repeat (3) begin
+      int total = 0;
+      repeat (20) begin
+        int gap;
+        gap = 1 + $urandom % 3;
+        total += gap;
+        drive_gap(gap);
+        repeat (1 + $urandom % 4) drive_vector(random_vector());
+      end
+      expect_stall_count(total, "short gaps between two reads");
+    end
+  endtask
+
+  // Back-to-back reads
+  task automatic stall_back_to_back(input int stall);
+    logic [15:0] values [4];
+    realtime samples [4];
+    int fourth [4];
+    logic [15:0] value;
+    int total = 0;
+
+    fork
+      begin
+        drive_gap(stall);
+        drive_vector(random_vector());
+      end
+      begin
+        repeat (40) @(posedge clk);
+
+        // Each frame starts in the cycle after the last response byte
+        for (int i = 0; i < 4; i++) begin
+          if (i > 0) begin
+            while (!u_ring.receiving)
+              @(posedge ring_clk);
+            repeat (2) @(posedge ring_clk);
+          end
+          u_ring.send_frame(u_ring.request_word(1'b0, 4'(TOP_TARGET), 8'h03, 16'h0000), 4);
+          samples[i] = u_ring.frame_sample_time;
+          fourth[i] = u_ring.frame_fourth_cycle;
+        end
+        for (int i = 0; i < 4; i++) begin
+          bit answered;
+          logic [1:0] status;
+          realtime first_time;
+          int end_clk;
+          string what;
+          what = $sformatf("back-to-back read %0d over a stall of %0d cycles", i, stall);
+          u_ring.collect(1'b0, 4'(TOP_TARGET), 8'h03, 16'h0000, fourth[i], 1'b0, answered, status, values[i],
+                         first_time, end_clk);
+          if (answered && status != 2'd0)
+            fail($sformatf("%s: status %0d", what, status));
+          else if (answered)
+            check_stall_count(values[i], samples[i], first_time, what);
+          if (stall == 0 && values[i] !== 16'h0000)
+            fail($sformatf("%s: read %0d held cycles, expected 0", what, values[i]));
+          total += values[i];
+        end
+      end
+    join
+    stall_read("read after back-to-back reads", value);
+    total += value;
+    if (total != stall)
+      fail($sformatf("back-to-back reads over a stall of %0d cycles returned %0d held cycles in all", stall, total));
+  endtask
+
+  // Stalls across the read edge
+  // A read with no stall gives the window of its edge from the ring edge before
+  // its frame. Each stall then starts a clk cycle later than the one before,
+  // from wholly before that window to wholly after it, and the read during the
+  // stall and the read after it must share out its held cycles.
+  task automatic stall_read_edges();
+    int lengths [3] = '{1, 2, 6};
+    int start;
+    int first_offset;
+    int last_offset;
+    int swept = 0;
+    int split = 0;
+    int on_edge = 0;
+    logic [15:0] value;
+
+    // Window
+    @(posedge ring_clk);
+    start = clk_cycle;
+    stall_read("read with no stall", value);
+    first_offset = read_window_first - start;
+    last_offset = read_window_last - start;
+
+    foreach (lengths[k]) begin
+      for (int offset = first_offset - lengths[k] - 4; offset <= last_offset; offset++) begin
+        logic [15:0] during;
+        logic [15:0] after;
+        int read_edge;
+        string what;
+        if (offset < 0)
+          continue;
+        what = $sformatf("stall of %0d cycles at offset %0d", lengths[k], offset);
+
+        @(posedge ring_clk);
+        fork
+          stall_read({what, ", read during it"}, during);
+          begin
+            repeat (offset) clk_edge();
+            drive_gap(lengths[k]);
+            drive_vector(random_vector());
+          end
+        join
+        read_edge = stall_bases.size() == 1 ? stall_bases[0] + 1 : -1;
+        stall_read({what, ", read after it"}, after);
+
+        swept++;
+        if (during + after != lengths[k])
+          fail($sformatf("%s: %0d + %0d held cycles read across the read edge", what, during, after));
+        if (during != 0 && after != 0)
+          split++;
+        if (read_edge > 0 && held_before[read_edge] != held_before[read_edge - 1])
+          on_edge++;
+      end
+    end
+    $display("stall_count read edges: %0d stalls swept across reads, %0d split by the read, %0d with a held cycle ending at the read edge",
+             swept, split, on_edge);
+    if (split == 0 || on_edge == 0)
+      fail("the sweep put no held cycle on a read edge");
+  endtask
+
+  // Writes
+  task automatic stall_writes();
+    logic [15:0] values [3] = '{16'h0000, 16'hffff, 16'h5555};
+
+    // After a stall
+    drive_gap(37);
+    drive_vector(random_vector());
+    foreach (values[i])
+      write_reg(4'(TOP_TARGET), 8'h03, values[i]);
+    expect_stall_count(37, "stall of 37 cycles, then writes to stall_count");
+
+    // During a stall, with accesses to the tiles' address 0x03
+    fork
+      begin
+        drive_gap(500);
+        drive_vector(random_vector());
+      end
+      begin
+        repeat (20) @(posedge clk);
+        write_reg(4'(TOP_TARGET), 8'h03, 16'h0001);
+        write_reg(4'(TOP_TARGET), 8'h04, 16'hffff);
+        write_reg(4'(BROADCAST_TARGET), 8'h03, 16'h0015);
+        expect_reg(4'(seed % TILES), 8'h03, 16'h0015, "mf_tap_i[3] written by broadcast during a stall");
+      end
+    join
+    expect_reg(4'(TOP_TARGET), 8'h04, 16'h0000, "unlisted top address after a write");
+    expect_stall_count(500, "stall of 500 cycles with writes and tile accesses during it");
+  endtask
+
+  // Saturation and restart
+  task automatic stall_saturation();
+    logic [15:0] value;
+    fork
+      begin
+        drive_gap(65600);
+        drive_vector(random_vector());
+      end
+      begin
+        repeat (65530) @(posedge clk);
+        expect_stall_count(16'hffff, "read at saturation");
+      end
+    join
+    stall_read("read after the saturated stall", value);
+    expect_stall_count(0, "read with no stall after saturation");
+  endtask
+
+  // rst_n alone in a stall
+  // A stall of 90 cycles from the release on holds pipe_en at 0 from the
+  // second edge after the release, but the count starts one cycle later, with
+  // the cycle after the top's reset, so 89 of them count.
+  task automatic stall_main_reset();
+    int refused;
+    int total_refused = 0;
+    logic [15:0] value;
+    logic [15:0] rest;
+
+    // Reads across the release, adc_valid at 1 from it
+    for (int extra = 0; extra < 48; extra += 4) begin
+      drive_gap(40);
+      fork
+        begin
+          hold_reset(1'b1, 1'b0, 2 * MIN_RESET_CYCLES + extra);
+          drive_vector(random_vector());
+        end
+        begin
+          repeat (8) @(posedge clk);
+          read_until_performed(1, $sformatf("rst_n of %0d cycles in a stall", 2 * MIN_RESET_CYCLES + extra), refused,
+                               value);
+          total_refused += refused;
+        end
+      join
+    end
+    $display("stall_count after rst_n: %0d reads refused with status 1 before the first performed one", total_refused);
+    if (total_refused == 0)
+      fail("no read of stall_count was refused during rst_n");
+
+    // Stall past the release
+    drive_gap(60);
+    hold_reset(1'b1, 1'b0, 2 * MIN_RESET_CYCLES);
+    fork
+      begin
+        drive_gap(90);
+        drive_vector(random_vector());
+      end
+      read_until_performed(0, "rst_n in a stall that outlasts it", refused, value);
+    join
+    stall_read("read after the stall that outlasted rst_n", rest);
+    if (value + rest != 89)
+      fail($sformatf("rst_n in a stall that outlasts it: %0d + %0d held cycles read after the reset, expected 89", value,
+                     rest));
+  endtask
+
+  // rst_n during a read
+  task automatic stall_main_reset_in_flight(input int latency);
+    int seen [4] = '{0, 0, 0, 0};
+    int refused = 0;
+    int last_offset;
+
+    last_offset = 4 * (6 + latency) + 8;
+    for (int offset = 0; offset <= last_offset; offset += 2) begin
+      int counted;
+      int tries;
+      bit answered;
+      logic [1:0] status;
+      logic [15:0] value;
+      realtime first_time;
+      int end_clk;
+      string what;
+
+      counted = 20 + offset % 9;
+      drive_gap(counted);
+      drive_vector(random_vector());
+      @(posedge ring_clk);
+      fork
+        u_ring.access(1'b0, 4'(TOP_TARGET), 8'h03, 16'h0000, 4, 1'b0, answered, status, value, first_time, end_clk);
+        begin
+          repeat (offset) @(posedge clk);
+          hold_reset(1'b1, 1'b0, MIN_RESET_CYCLES);
+        end
+      join
+
+      what = $sformatf("rst_n at offset %0d of a stall_count read", offset);
+      seen[status]++;
+      case (status)
+        2'd0: begin
+          check_stall_count(value, u_ring.frame_sample_time, first_time, what);
+          if (value !== 16'(counted))
+            fail($sformatf("%s: status 0 with %0d held cycles, expected %0d", what, value, counted));
+        end
+        2'd1: begin
+          if (reset_fall_time > u_ring.frame_sample_time)
+            fail($sformatf("%s: status 1 for a request taken before the reset", what));
+        end
+        2'd3: begin
+          if (value !== 16'h0000 && value !== 16'(counted))
+            fail($sformatf("%s: status 3 with data %0d, neither 0 nor the count %0d", what, value, counted));
+        end
+        default: fail($sformatf("%s: status %0d", what, status));
+      endcase
+      read_until_performed(1, what, tries, value);
+      refused += tries;
+    end
+    $display("stall_count rst_n sweep: offsets 0 to %0d, statuses 0/1/3 = %0d/%0d/%0d, %0d reads refused after the release",
+             last_offset, seen[0], seen[1], seen[3], refused);
+    if (seen[0] == 0 || seen[1] == 0 || seen[3] == 0)
+      fail("the rst_n sweep did not give every one of status 0, 1 and 3");
+  endtask
+
+  // ring_rst_n alone in a stall
+  task automatic stall_ring_reset();
+    bit answered;
+    logic [1:0] status;
+    logic [15:0] value;
+    realtime first_time;
+    int end_clk;
+
+    fork
+      begin
+        drive_gap(60);
+        drive_vector(random_vector());
+      end
+      begin
+        repeat (8) clk_edge();
+        hold_reset(1'b0, 1'b1, 40);
+        u_ring.access(1'b0, 4'(TOP_TARGET), 8'h03, 16'h0000, 4, 1'b1, answered, status, value, first_time, end_clk);
+      end
+    join
+    if (answered && status != 2'd0) begin
+      fail($sformatf("first read after ring_rst_n: status %0d", status));
+    end else if (answered) begin
+      check_stall_count(value, u_ring.frame_sample_time, first_time, "first read after ring_rst_n");
+      if (value !== 16'd60)
+        fail($sformatf("first read after ring_rst_n in a stall of 60 cycles: read %0d held cycles", value));
+    end else begin
+      expect_stall_count(60, "ring_rst_n in a stall of 60 cycles");
+    end
+  endtask
+
+  // ring_rst_n during a read
+  // A read cut off by the reset may have cleared the count without a
+  // response, so the next read returns the stall after the reset alone or with
+  // the one before. Only a frame that the reset cut before its last byte
+  // leaves the count alone for certain.
+  task automatic stall_ring_reset_in_flight(input int latency);
+    int last_offset;
+    int outcome [4] = '{0, 0, 0, 0};
+
+    last_offset = 4 * (6 + latency) + 8;
+    for (int offset = 0; offset <= last_offset; offset += 2) begin
+      int counted;
+      int later;
+      bit answered;
+      bit cut;
+      logic [1:0] status;
+      logic [15:0] value;
+      logic [15:0] next;
+      realtime first_time;
+      int end_clk;
+      string what;
+
+      counted = 24 + offset % 5;
+      later = 5 + offset % 3;
+      what = $sformatf("ring_rst_n at offset %0d of a stall_count read", offset);
+      drive_gap(counted);
+      drive_vector(random_vector());
+
+      u_ring.allow_truncated = 1'b1;
+      @(posedge ring_clk);
+      fork
+        u_ring.access(1'b0, 4'(TOP_TARGET), 8'h03, 16'h0000, 4, 1'b1, answered, status, value, first_time, end_clk);
+        begin
+          repeat (offset) @(posedge clk);
+          hold_reset(1'b0, 1'b1, MIN_RESET_CYCLES);
+        end
+      join
+      u_ring.allow_truncated = 1'b0;
+      cut = reset_fall_time < u_ring.frame_sample_time;
+
+      if (answered) begin
+        if (status != 2'd0)
+          fail($sformatf("%s: status %0d", what, status));
+        if (cut)
+          fail($sformatf("%s: answered, although ring_rst_n fell before the last request byte", what));
+        check_stall_count(value, u_ring.frame_sample_time, first_time, what);
+        if (value !== 16'(counted))
+          fail($sformatf("%s: read %0d held cycles, expected %0d", what, value, counted));
+      end else if (!cut) begin
+        add_unanswered_read(u_ring.frame_sample_time);
+      end
+
+      drive_gap(later);
+      drive_vector(random_vector());
+      repeat (6) @(posedge ring_clk);
+      stall_read({what, ", next read"}, next);
+      if (answered && next !== 16'(later))
+        fail($sformatf("%s: next read %0d held cycles, expected %0d", what, next, later));
+      else if (!answered && !cut && next !== 16'(later) && next !== 16'(counted + later))
+        fail($sformatf("%s: next read %0d held cycles, expected %0d or %0d", what, next, later, counted + later));
+      else if (!answered && cut && next !== 16'(counted + later))
+        fail($sformatf("%s: next read %0d held cycles after a frame cut by the reset, expected %0d", what, next,
+                       counted + later));
+      if (answered)
+        outcome[0]++;
+      else if (cut)
+        outcome[1]++;
+      else if (next === 16'(later))
+        outcome[2]++;
+      else
+        outcome[3]++;
+    end
+    $display("stall_count ring_rst_n sweep: offsets 0 to %0d, %0d reads answered, %0d frames cut, %0d reads made without a response, %0d not made",
+             last_offset, outcome[0], outcome[1], outcome[2], outcome[3]);
+  endtask
+
+  task automatic run_stall_count();
+    logic [15:0] value;
+    int latency;
+    int armed;
+    int steps;
+    string offsets = "";
+
+    watchdog_cycles = 150000;
+    power_up();
+
+    // Read edge of the top registers
+    // Armed, the generator takes its first step two edges after the cycle in
+    // which adc_valid returns to 1 and then steps at every edge, so a read of
+    // prbs_state shows the edge at which it acted. A read of stall_count takes
+    // the same path. Without this, a count that includes the read edge's cycle
+    // and restarts at 0 looks the same at the ports as a later read edge.
+    write_reg(4'(TOP_TARGET), 8'h00, 16'h0003);
+    write_reg(4'(TOP_TARGET), 8'h01, 16'h2c5a);
+    drive_vector(random_vector());
+    armed = clk_cycle;
+    read_reg(4'(TOP_TARGET), 8'h01, value);
+    steps = prbs_distance(15'h2c5a, value[14:0], 400);
+    if (steps < 0)
+      fail($sformatf("prbs_state %h is not a state that the armed generator reaches from 2c5a", value));
+    else
+      read_offsets[armed + 2 + steps - edge_after(u_ring.frame_sample_time)] = 1'b1;
+
+    // Count from power-up
+    stall_read("first read after power-up", value);
+    latency = u_ring.last_latency;
+    repeat (3) expect_stall_count(0, "read with no stall since the last");
+
+    stall_lengths();
+    stall_back_to_back(0);
+    stall_back_to_back(700);
+    stall_read_edges();
+    stall_writes();
+    // One run of the list holds the 65,600-cycle stall, to keep the list short
+    if ($test$plusargs("stall_saturation"))
+      stall_saturation();
+    stall_main_reset();
+    stall_main_reset_in_flight(latency);
+    stall_ring_reset();
+    stall_ring_reset_in_flight(latency);
+    expect_stall_count(0, "last read");
+
+    foreach (read_offsets[o])
+      offsets = {offsets, $sformatf(" %0d", o)};
+    $display("stall_count: %0d reads checked, %0d pinned to one edge, read edge at%s clk edges after the first one after the last request byte",
+             stall_reads_checked, stall_reads_pinned, offsets);
+  endtask
+
   // Run
   bit assertions_on = 1'b0;
 
@@ -2145,9 +2758,15 @@
       "bridge_ring": run_bridge(1'b0);
       "dac": run_dac();
       "stalls": run_stalls();
+      "stall_count": run_stall_count();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // The sign-off bench takes twelve runs at most, so two of them go on to
+    // the stall counter's test.
+    if ($test$plusargs("stall_count") && test_name != "stall_count")
+      run_stall_count();
+
     repeat (4) @(posedge ring_clk);
     u_ring.expect_silence(4, "the end of the run");
     $display("ports: %0d vectors accepted, %0d decisions, %0d cycles of held decisions, %0d DAC cycles compared",

SAT write-one-to-clear (release 1.2) in the core's reference model and in the core and cluster benches, made by diff -ruN of tb/ on the release 1.1 bench; apply with patch -p1 from the repository root after the 1.1 patches and the 1.2 RTL patch.

diff -ruN a/tb/model/ncc_core_model.sv b/tb/model/ncc_core_model.sv
--- a/tb/model/ncc_core_model.sv
+++ b/tb/model/ncc_core_model.sv
@@ -127,12 +127,14 @@
     // SAT as a range: bits that a read must show and bits that it may show.
     // A clamp is made here when its packet or word is accepted, which is
     // earlier than in the core, so bits made since the last quiet point are
-    // not yet required and a write may or may not have cleared them.
+    // not yet required and a write may or may not have cleared them. A write
+    // acts only on the bits that are 1 in its data.
     bit [15:0] sat_must;
     bit [15:0] sat_settled;
     bit [15:0] sat_may;
     bit [15:0] sat_recent;
     bit sat_write_active;
+    bit [15:0] sat_write_data;
     bit [15:0] sat_may_base;
     bit [15:0] sat_since_write;
     bit [15:0] sat_active_must;
@@ -247,8 +249,9 @@
     endfunction
 
     // the write frame is sent: from here on it may act
-    function void sat_write_begin();
+    function void sat_write_begin(bit [15:0] data);
       sat_write_active = 1;
+      sat_write_data = data;
       sat_may_base = sat_recent;
       sat_since_write = 0;
       sat_active_must = 0;
@@ -256,18 +259,18 @@
 
     // its acknowledge has left ring_out
     function void sat_write_acknowledged(int outcome);
-      if (!sat_write_active) sat_write_begin();
+      bit [15:0] cleared = sat_write_data;
       sat_write_active = 0;
       case (outcome)
         SAT_CLEARED: begin
-          sat_must = 0;
-          sat_settled = 0;
-          sat_may = sat_may_base | sat_since_write;
+          sat_must = (sat_must | sat_active_must) & ~cleared;
+          sat_settled &= ~cleared;
+          sat_may = (sat_may & ~cleared) | ((sat_may_base | sat_since_write) & cleared);
         end
         SAT_UNCHANGED: sat_must |= sat_active_must;
         default: begin
-          sat_must = 0;
-          sat_settled = 0;
+          sat_must = (sat_must | sat_active_must) & ~cleared;
+          sat_settled &= ~cleared;
         end
       endcase
     endfunction
@@ -378,7 +381,10 @@
       if (address >= REG_SWEEPS && address <= REG_TAG_MISS) counters[address - 1] = 0;
       if (address == REG_KSQ) ksq = data[6:0];
       if (address == REG_IN_SHIFT) in_shift = data[3:0];
-      if (address == REG_SAT) sat_write_acknowledged(SAT_CLEARED);
+      if (address == REG_SAT) begin
+        if (!sat_write_active) sat_write_begin(data);
+        sat_write_acknowledged(SAT_CLEARED);
+      end
       if (address >= REG_GROUP && address < REG_GROUP + 16) begin
         case (address[1:0])
           2'd0: group_mode[g] = data & 16'h0ff3;
diff -ruN a/tb/ncc_cluster_tb.sv b/tb/ncc_cluster_tb.sv
--- a/tb/ncc_cluster_tb.sv
+++ b/tb/ncc_cluster_tb.sv
@@ -35,6 +35,7 @@
   int check_count[string];
   cluster_model model;
   int engines = 0;
+  localparam int R_SAT = 'h0a;
   int serial = 1;
 
   function automatic void fail(string message);
@@ -1897,6 +1898,73 @@
     check_counters("walk into its own core after the clk reset");
   endtask
 
+  // ------------------------------------------------------------------
+  // SAT of every core: a clamp in the accumulate and in the sweep of every engine, kept
+  // over writes elsewhere and a write of 0, then cleared by writes of ones to the odd
+  // bits and then the even ones, and again by a clk reset
+  function automatic void judge_sat(int core, bit [15:0] value, bit [15:0] expected, string what);
+    bit [15:0] required = model.core[core].sat_required();
+    bit [15:0] allowed = model.core[core].sat_allowed();
+    if ((value & required) != required || (value & ~allowed) != 0)
+      fail($sformatf("core %0d SAT %04h, the model must show %04h and may show %04h (%s)", core, value, required,
+                     allowed, what));
+    else if (value != expected)
+      fail($sformatf("core %0d SAT %04h, expected %04h (%s)", core, value, expected, what));
+    note(what);
+  endfunction
+
+  task automatic check_sat(bit [15:0] expected, string what);
+    bit [15:0] data;
+    for (int hop = 1; hop <= 8; hop++) ring_send(C_READ, hop, R_SAT, 0);
+    for (int hop = 1; hop <= 8; hop++) begin
+      ring_receive(data);
+      judge_sat(hop_core(hop), data, expected, what);
+    end
+  endtask
+
+  // neuron 12 of every engine clamps its accumulate, and neurons 12 and 20 i16 in the sweep
+  task automatic clamp_every_engine();
+    for (int e = 0; e < engines; e++) begin
+      table_write(WEST, 8'hff, 10 + e, 12, state_word(0, 8388607 - 15, 16'h7fff, 0));
+      table_write(WEST, 8'hff, 10 + e, 20, state_word(0, 8388607, 16'h7fff, 0));
+    end
+    wait_quiescent();
+    send(WEST, spike_to(T_UNICAST, 8'hff, 8'h61, 30, step_now()));
+    tick(SOUTH);
+    drain();
+    wait_quiescent();
+  endtask
+
+  task automatic test_sat_flags();
+    bit [15:0] every;
+    bring_up();
+    every = 16'((1 << engines) - 1) * 16'h0101;
+    set_stalls(0, 0, 0);
+    silent_axon(WEST);
+    init_states(WEST, 16'h7fff);
+    for (int n = 0; n < 256 && n < 64 * engines; n++) table_write(WEST, 8'hff, 2, n, fanout_directory(0, 0, 0));
+    table_write(WEST, 8'hff, 0, 30, fanin_directory(8'h61, 2, 60, 1, 0));
+    table_write(WEST, 8'hff, 1, 60, full_entry(0, 6'h3f, 12, 1, 0));
+    for (int e = 0; e < engines; e++) table_write(WEST, 8'hff, 4 + e, 0, 64'd16);
+    wait_quiescent();
+    check_sat(0, "SAT clear after table writes");
+
+    clamp_every_engine();
+    check_sat(every, "SAT of every engine of every core");
+    for (int hop = 1; hop <= 8; hop++) ring_write(hop, 'h0b, 16'hffff);
+    for (int hop = 1; hop <= 8; hop++) ring_write(hop, R_SAT, 16'h0000);
+    check_sat(every, "SAT kept over a write beside it and a write of 0");
+    for (int hop = 1; hop <= 8; hop++) ring_write(hop, R_SAT, 16'haaaa);
+    check_sat(every & 16'h5555, "SAT after a write of ones to the odd bits");
+    for (int hop = 1; hop <= 8; hop++) ring_write(hop, R_SAT, 16'h5555);
+    check_sat(0, "SAT after a write of ones to the even bits");
+
+    clamp_every_engine();
+    check_sat(every, "SAT of every engine of every core");
+    clk_reset();
+    check_sat(0, "SAT cleared by a clk reset");
+  endtask
+
   // Several runs in one simulation, for example +test=tick,m1_core_tick
   task automatic run_tests(string names);
     int start = 0;
@@ -1922,6 +1990,7 @@
       "every_core": test_every_core();
       "m1_core_tick": test_m1_core_tick();
       "m2_early_tick": test_m2_early_tick();
+      "sat_flags":  test_sat_flags();
       default: fail($sformatf("no test %s", name));
     endcase
   endtask
diff -ruN a/tb/ncc_core_tb.sv b/tb/ncc_core_tb.sv
--- a/tb/ncc_core_tb.sv
+++ b/tb/ncc_core_tb.sv
@@ -344,6 +344,7 @@
   bit [7:0] ring_rx_bytes[$];
   bit [31:0] ring_rx_frames[$];
   realtime ring_drained_time = 0.0;
+  realtime ring_frame_out_time = 0.0;
 
   initial forever begin
     @(negedge ring_clk);
@@ -371,6 +372,7 @@
     if (trace_ring && ring_in_valid && ring_in_ready) $display("trace %0.1f ns: ring_in %02h", $realtime, ring_in_data);
     if (ring_out_valid && ring_out_ready && !ring_window) begin
       if (trace_ring) $display("trace %0.1f ns: ring_out %02h", $realtime, ring_out_data);
+      if (ring_rx_bytes.size() == 0) ring_frame_out_time = $realtime;
       ring_rx_bytes.push_back(ring_out_data);
       if (ring_rx_bytes.size() == 4) begin
         ring_rx_frames.push_back({ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2], ring_rx_bytes[3]});
@@ -469,7 +471,7 @@
 
     task ring_write(bit [7:0] address, bit [15:0] data);
       bit [31:0] result;
-      if (address == REG_SAT) sat_write_begin();
+      if (address == REG_SAT) sat_write_begin(data);
       ring_frame({2'd0, 6'd0, address, data}, result);
       expect_equal("ring write acknowledge", result, {2'd2, 6'd0, address, data});
       if (address == REG_SAT) sat_write_end();
@@ -479,12 +481,20 @@
     // A write to SAT clears it only when performed more than 64 cycles after the
     // internal reset ends, which lags rst_n by at most five edges. A write whose frame
     // the node took before rst_n fell is performed before the reset, held or repeated,
-    // and leaves the flags made after the reset alone.
+    // and leaves the flags made after the reset alone. A frame whose last byte the node
+    // took after rst_n rose is performed within a ring_clk cycle and four clk cycles.
     realtime sat_begin_time;
 
-    function void sat_write_begin();
+    function void sat_write_begin(bit [15:0] data);
       sat_begin_time = $realtime;
-      model.sat_write_begin();
+      model.sat_write_begin(data);
+    endfunction
+
+    function realtime sat_performed_by();
+      realtime bound = ring_drained_time + RING_PERIOD_NS + 4.0 * period_ns;
+      if (ring_drained_time >= sat_begin_time && ring_drained_time > rst_rise_time && bound < $realtime)
+        return bound;
+      return $realtime;
     endfunction
 
     function void sat_write_end();
@@ -495,7 +505,8 @@
         else if (after_rise < 66.0 * period_ns) outcome = SAT_UNCHANGED;
       end else if (sat_begin_time - rst_rise_time >= 70.0 * period_ns) begin
         outcome = SAT_CLEARED;
-      end else if (rst_rise_time > rst_fall_time && after_rise < 66.0 * period_ns) begin
+      end else if (rst_rise_time > rst_fall_time &&
+                   (after_rise < 66.0 * period_ns || sat_performed_by() - rst_rise_time < 65.0 * period_ns)) begin
         outcome = SAT_UNCHANGED;
       end
       model.sat_write_acknowledged(outcome);
@@ -853,6 +864,8 @@
         check_register(a);
       end
       ring_write(REG_SAT, 16'(next_random()));
+      check_sat("SAT after a write of random data at a quiet point");
+      ring_write(REG_SAT, 16'hffff);
       check_sat("SAT after a clearing write at a quiet point");
       foreach (model.errors[i]) fail(model.errors[i]);
       if (model.outputs_drained()) pass_check("every expected output seen");
@@ -1998,8 +2011,8 @@
     endfunction
 
     task sat_clear();
-      ring_write(REG_SAT, 16'(next_random()));
-      expect_sat(0, "SAT cleared by a write");
+      ring_write(REG_SAT, 16'hffff);
+      expect_sat(0, "SAT cleared by a write of ones");
     endtask
 
     task sat_setup();
@@ -2216,7 +2229,7 @@
         end
         begin
           repeat (30) @(posedge clk);
-          ring_write(REG_SAT, 16'h0000);
+          ring_write(REG_SAT, 16'hffff);
         end
       join
       wait_quiet();
@@ -2251,6 +2264,45 @@
       wait_quiet();
       expect_sat(16'd3 | 16'd1 << (engines - 1), "flags kept over a ring reset in mid-traffic");
 
+      // A write of ones cut by a ring reset around its last byte is performed or not,
+      // never with other data, so it clears exactly its own bits or nothing. Its data
+      // leaves a set bit alone, which other data could clear.
+      for (int trial = 0; trial < 8; trial++) begin
+        bit [15:0] flags = 16'd3 | 16'd1 << (engines - 1);
+        bit [15:0] data = trial % 2 == 0 ? 16'd1 | 16'd1 << (engines - 1) : 16'd2;
+        bit [15:0] value;
+        sat_write_begin(data);
+        ring_push({2'd0, 6'd0, REG_SAT, data});
+        #(12.0 + trial * 4.0);
+        ring_reset(2, 0);
+        repeat (30) @(posedge ring_clk);
+        expect_equal("no frame after a ring reset", ring_rx_frames.size() + ring_rx_bytes.size(), 0);
+        ring_rx_frames.delete();
+        ring_rx_bytes.delete();
+        ring_read(REG_SAT, value);
+        if (value == (flags & ~data)) begin
+          model.sat_write_acknowledged(SAT_CLEARED);
+          pass_check("SAT write cut by a ring reset performed");
+        end else if (value == flags) begin
+          model.sat_write_acknowledged(SAT_UNCHANGED);
+          pass_check("SAT write cut by a ring reset not performed");
+        end else begin
+          fail($sformatf("ring reset in a write of %04h to SAT: %04h, neither %04h nor %04h", data, value,
+                         flags, flags & ~data));
+          model.sat_write_acknowledged(SAT_FREE);
+        end
+        clamp_spike(0, 2);
+        clamp_spike(1, 3);
+        clamp_spike(engines - 1, 3);
+        wait_quiet();
+        expect_sat(flags, "flags made again after a cut write");
+      end
+
+      // a write of ones in the first ring cycle after a ring reset clears its own bits
+      ring_reset(3);
+      ring_write(REG_SAT, 16'd2);
+      expect_sat(16'd1 | 16'd1 << (engines - 1), "write of one bit in the first ring cycle after a ring reset");
+
       // clk reset: the first read after it finds SAT clear
       clk_reset_assert();
       repeat (4) @(posedge ring_clk);
@@ -2267,11 +2319,11 @@
       // pulse comes as the first, second or third byte of the acknowledge leaves, or just
       // after the whole frame.
       for (int trial = 0; trial < 4; trial++) begin
-        bit [15:0] data = 16'(next_random());
+        bit [15:0] data = 16'hffff;
         clamp_spike(0, 2);
         wait_quiet();
         while ($realtime - rst_rise_time < 72.0 * period_ns) @(posedge clk);
-        sat_write_begin();
+        sat_write_begin(data);
         ring_push({2'd0, 6'd0, REG_SAT, data});
         while (ring_rx_bytes.size() < trial + 1 && ring_rx_frames.size() == 0) @(posedge ring_clk);
         if (trial == 3) begin
@@ -2297,7 +2349,7 @@
         end
         wait_quiet();
         if (trial % 2 == 0) expect_sat(accumulate_flags(), "clamps after a short rst_n kept over the repeated write");
-        ring_write(REG_SAT, 16'(next_random()));
+        ring_write(REG_SAT, 16'hffff);
         expect_sat(0, "write after the window clears SAT");
       end
 
@@ -2306,8 +2358,8 @@
         clamp_spike(1, 2);
         wait_quiet();
         while ($realtime - rst_rise_time < 72.0 * period_ns) @(posedge clk);
-        sat_write_begin();
-        ring_push({2'd0, 6'd0, REG_SAT, 16'(next_random())});
+        sat_write_begin(16'hffff);
+        ring_push({2'd0, 6'd0, REG_SAT, 16'hffff});
         wait_ring_sent();
         repeat (crossing_delays[trial]) @(posedge clk);
         clk_reset_assert();
@@ -2323,18 +2375,32 @@
     endtask
 
     // Priority of a clamp over a write in the same cycle. From one state and one phase
-    // of both clocks, a read and a clearing write are performed in the same cycle, so
-    // a clamp that the read does not show must survive the write.
-    task priority_trial(bit clearing, int spike_edge, output bit shown);
+    // of both clocks, a read and a write of ones are performed in the same cycle, so a
+    // clamp that the read does not show must survive the write, in every bit. Kind 0
+    // clamps the accumulate bit of every engine with one spike, kind 1 the fire-sweep
+    // bit of every engine at neuron 0, the first one swept. The partner's marker alone
+    // ends the step, since a tick beside it could come before or after it. A sweep
+    // clamps later after its marker than an accumulate after its spike, so the frame
+    // is offered later for kind 1 to keep the read's cycle inside the scanned edges.
+    localparam int SWEEP_FRAME_DELAY = 16;
+
+    task align_clocks();
       longint period_ps = longint'(period_ns * 1000.0);
       longint common_ps = period_ps;
       longint now_ps = longint'($realtime * 1000.0);
-      bit spike_sent = 1'b0;
-      bit [31:0] result;
-      bit [15:0] value;
-
       while (common_ps % 5000 != 0) common_ps += period_ps;
       #(real'((now_ps / common_ps + 1) * common_ps - now_ps + 100) / 1000.0);
+    endtask
+
+    task priority_trial(int kind, bit clearing, int clamp_edge, output bit [15:0] shown);
+      bit clamp_sent = 1'b0;
+      bit [31:0] result;
+
+      if (kind == 1) begin
+        for (int e = 0; e < engines; e++) write_table(TABLE_STATES + e, 0, state(0, CURRENT_MAX, 32767, 0));
+        wait_quiet();
+      end
+      align_clocks();
 
       begin_clk_reset();
       ring_block = 1'b1;
@@ -2355,13 +2421,15 @@
 
       fork
         begin
-          repeat (spike_edge) @(posedge clk);
-          clamp_spike(0, 2);
-          spike_sent = 1'b1;
+          repeat (clamp_edge) @(posedge clk);
+          if (kind == 0) send(spike(host_step, SAT_TAG, 80));
+          else partner_send(make_marker(2'(host_step)));
+          clamp_sent = 1'b1;
         end
       join_none
+      if (kind == 1) repeat (SWEEP_FRAME_DELAY) @(posedge clk);
       if (clearing) begin
-        sat_write_begin();
+        sat_write_begin(16'hffff);
         ring_push({2'd0, 6'd0, REG_SAT, 16'hffff});
       end else begin
         ring_push({2'd1, 6'd0, REG_SAT, 16'd0});
@@ -2370,62 +2438,273 @@
       expect_equal("ring frame back in a trial", result[31:16], {clearing ? 2'd2 : 2'd3, 6'd0, REG_SAT});
       if (clearing) sat_write_end();
       else judge_sat(result[15:0], "SAT within the model's range");
-      while (!spike_sent) @(posedge clk);
+      while (!clamp_sent) @(posedge clk);
       wait_quiet();
       if (clearing) begin
-        ring_read(REG_SAT, value);
-        judge_sat(value, "SAT within the model's range");
-        shown = value[0];
+        ring_read(REG_SAT, shown);
+        judge_sat(shown, "SAT within the model's range");
       end else begin
-        shown = result[0];
+        shown = result[15:0];
       end
     endtask
 
-    task run_sat_priority();
-      bit shown_read[int];
-      bit shown_after_write[int];
-      int first_clear = -1;
-      int ones = 0;
-
-      sat_setup();
-      write_table(TABLE_STATES, 12, state(0, CURRENT_MAX, 32767, 0));
-      wait_quiet();
-
-      // coarse: the first spike edge whose clamp the read misses
-      for (int edge_count = 0; edge_count <= 64; edge_count += 4) begin
-        bit shown;
-        priority_trial(1'b0, edge_count, shown);
-        if (!shown && first_clear < 0) first_clear = edge_count;
-      end
-      if (first_clear <= 0) begin
-        fail($sformatf("priority trials: no spike edge from 0 to 64 moves the clamp across the read (first miss %0d)",
-                       first_clear));
+    task priority_scan(int kind);
+      bit [15:0] flags = kind == 0 ? accumulate_flags() : sweep_flags();
+      bit [15:0] shown_read[int];
+      bit [15:0] shown_after_write[int];
+      bit [15:0] read_ones = 0;
+      bit [15:0] read_zeros = 0;
+      int first_miss = -1;
+
+      // coarse: the first clamp edge at which the read misses a clamp
+      for (int edge_count = 0; edge_count <= 64; edge_count += 8) begin
+        bit [15:0] shown;
+        priority_trial(kind, 1'b0, edge_count, shown);
+        if ((shown & flags) != flags && first_miss < 0) first_miss = edge_count;
+      end
+      if (first_miss <= 0) begin
+        fail($sformatf("priority trials, kind %0d: no clamp edge from 0 to 64 moves the clamps across the read (first miss %0d)",
+                       kind, first_miss));
         return;
       end
 
-      // fine: 16 successive edges around it, each with a read and with a write
-      for (int edge_count = first_clear - 10; edge_count < first_clear + 6; edge_count++) begin
-        bit shown;
+      // fine: 16 successive edges around it, each with a read and with a write of ones
+      for (int edge_count = first_miss - 10; edge_count < first_miss + 6; edge_count++) begin
+        bit [15:0] shown;
         if (edge_count < 0) continue;
-        priority_trial(1'b0, edge_count, shown);
+        priority_trial(kind, 1'b0, edge_count, shown);
         shown_read[edge_count] = shown;
-        priority_trial(1'b1, edge_count, shown);
+        priority_trial(kind, 1'b1, edge_count, shown);
         shown_after_write[edge_count] = shown;
-        $display("priority trial: spike edge %0d, read shows %0d, after the write %0d", edge_count,
+        $display("priority trial, kind %0d: clamp edge %0d, read shows %04h, after the write %04h", kind, edge_count,
                  shown_read[edge_count], shown_after_write[edge_count]);
       end
-      foreach (shown_read[edge_count]) begin
-        ones += shown_read[edge_count];
-        if (!shown_read[edge_count] && !shown_after_write[edge_count])
-          fail($sformatf("spike edge %0d: clamp neither shown by the read nor kept by the write", edge_count));
-        else pass_check("clamp shown by the read or kept by the write");
-        if (shown_read[edge_count] && shown_after_write[edge_count])
-          fail($sformatf("spike edge %0d: clamp shown by the read but not cleared by the write", edge_count));
-        else pass_check("clamp shown by the read cleared by the write");
-      end
-      if (ones == 0 || ones == shown_read.num())
-        fail($sformatf("priority trials: the read shows the clamp at %0d of %0d edges", ones, shown_read.num()));
-      else pass_check("priority trials cross the read's cycle");
+      foreach (shown_read[edge_count])
+        for (int b = 0; b < 16; b++) begin
+          if (!flags[b]) continue;
+          if (shown_read[edge_count][b]) read_ones[b] = 1'b1;
+          else read_zeros[b] = 1'b1;
+          if (!shown_read[edge_count][b] && !shown_after_write[edge_count][b])
+            fail($sformatf("bit %0d at clamp edge %0d: clamp neither shown by the read nor kept by the write of ones",
+                           b, edge_count));
+          else pass_check("clamp shown by the read or kept by the write");
+          if (shown_read[edge_count][b] && shown_after_write[edge_count][b])
+            fail($sformatf("bit %0d at clamp edge %0d: clamp shown by the read but not cleared by the write of ones",
+                           b, edge_count));
+          else pass_check("clamp shown by the read cleared by the write");
+        end
+      if ((read_ones & read_zeros) != flags)
+        fail($sformatf("priority trials, kind %0d: the read's cycle is crossed in bits %04h, not in every bit of %04h",
+                       kind, read_ones & read_zeros, flags));
+      else pass_check("priority trials cross the read's cycle in every bit");
+    endtask
+
+    task run_sat_priority();
+      sat_setup();
+      for (int e = 0; e < engines; e++) write_table(TABLE_STATES + e, 12, state(0, CURRENT_MAX, 32767, 0));
+      wait_quiet();
+      priority_scan(0);
+
+      // only neuron 0 clamps in the sweeps, whose groups are all LIF after the reset
+      for (int e = 0; e < engines; e++)
+        for (int n = 10; n <= 17; n++) write_table(TABLE_STATES + e, n, state(0, 0, 32767, 0));
+      wait_quiet();
+      priority_scan(1);
+    endtask
+
+    // the given flags, at a quiet point: lane 2 of an engine clamps its accumulate, and
+    // neuron 20 of an engine, in LIF group 1, clamps i16 in the sweep
+    task make_flags(bit [15:0] flags);
+      for (int e = 0; e < engines; e++)
+        if (flags[e]) clamp_spike(e, 2);
+      if ((flags & sweep_flags()) != 0) begin
+        for (int e = 0; e < engines; e++)
+          write_table(TABLE_STATES + e, 20, flags[8 + e] ? sweep_case(0, 0) : state(0, 0, 32767, 1));
+        sweep_step();
+      end else begin
+        wait_quiet();
+      end
+    endtask
+
+    // write one to clear: each bit alone, in both orders, with every other set bit kept
+    task run_sat_w1c();
+      bit [15:0] every = accumulate_flags() | sweep_flags();
+      bit [15:0] expected;
+
+      sat_setup();
+      sweep_groups(16'h0000, 0);
+      make_flags(every);
+      expect_sat(every, "every flag set");
+      ring_write(REG_SAT, 16'h0000);
+      expect_sat(every, "a write of 0 clears nothing");
+      ring_write(REG_SAT, ~every);
+      expect_sat(every, "ones in the bits of absent engines and reserved bits clear nothing");
+
+      for (int order = 0; order < 2; order++) begin
+        if (order == 1) begin
+          make_flags(every);
+          expect_sat(every, "every flag set");
+        end
+        expected = every;
+        for (int i = 0; i < 16; i++) begin
+          int b = order == 0 ? i : 15 - i;
+          ring_write(REG_SAT, 16'd1 << b);
+          expected[b] = 1'b0;
+          expect_sat(expected, "a write of one bit clears that bit and keeps the others");
+        end
+      end
+
+      for (int trial = 0; trial < 4; trial++) begin
+        bit [15:0] data = 16'(next_random());
+        make_flags(every);
+        ring_write(REG_SAT, data);
+        expect_sat(every & ~data, "a write clears the bits that are 1 in its data");
+      end
+    endtask
+
+    // The host reads SAT and writes back the value read. A clamp made between the two
+    // in a bit that the read returned as 0 is kept; one in a bit that it returned as 1
+    // joins the clamp already reported and is cleared.
+    task writeback_case(bit [15:0] first, bit [15:0] second);
+      bit [15:0] value;
+      bit [15:0] after;
+      make_flags(first);
+      ring_read(REG_SAT, value);
+      judge_sat(value, "SAT within the model's range");
+      expect_equal("SAT read before the write-back", value, first);
+      make_flags(second);
+      ring_write(REG_SAT, value);
+      ring_read(REG_SAT, after);
+      judge_sat(after, "SAT within the model's range");
+      if ((after & second & ~value) != (second & ~value))
+        fail($sformatf("write-back of %04h cleared a clamp made after the read: SAT %04h, clamps since the read %04h",
+                       value, after, second));
+      else pass_check("clamp made after the read kept by the write-back");
+      expect_equal("SAT after the write-back", after, second & ~value);
+      sat_clear();
+    endtask
+
+    task run_sat_writeback();
+      bit [15:0] every = accumulate_flags() | sweep_flags();
+      bit [15:0] value;
+
+      sat_setup();
+      sweep_groups(16'h0000, 0);
+      writeback_case(16'h0001, 16'h0002);
+      writeback_case(accumulate_flags(), sweep_flags());
+      writeback_case(sweep_flags(), accumulate_flags());
+      writeback_case(16'h0101, 16'h0003);
+      for (int b = 0; b < 16; b++)
+        if (every[b]) writeback_case(every & ~(16'd1 << b), 16'd1 << b);
+
+      // a write-back that spans a clk reset and is performed after the window clears the
+      // clamps made after the reset in the bits that the read returned as 1
+      make_flags(16'h0001);
+      ring_read(REG_SAT, value);
+      expect_equal("SAT read before the write-back", value, 16'h0001);
+      clk_reset(8);
+      make_flags(16'h0003);
+      while ($realtime - rst_rise_time < 72.0 * period_ns) @(posedge clk);
+      ring_write(REG_SAT, value);
+      expect_sat(16'h0002, "write-back across a clk reset clears only the bits read as 1");
+    endtask
+
+    // The window after a clk reset, seen at the ports. Mirror words clamp the accumulate
+    // bit of every engine as soon as the core is out of reset, and the marker behind
+    // them starts a sweep that clamps the fire-sweep bits. A frame offered 6 or 9 ring
+    // cycles after rst_n rises is performed about 42 or 50 cycles into the 64-cycle
+    // window, which the ports bound to 34 to 62 cycles.
+    // A read so timed shows every clamp, and a write of ones so timed must keep them all.
+    task window_trial(bit clearing, int ring_delay, output bit [15:0] value, output real earliest,
+                      output real latest);
+      bit [31:0] result;
+      realtime performed_by;
+
+      for (int e = 0; e < engines; e++) begin
+        write_table(TABLE_STATES + e, 0, state(0, CURRENT_MAX, 32767, 0));
+        write_table(TABLE_STATES + e, 14, state(0, CURRENT_MAX - 100, 32767, 0));
+      end
+      wait_quiet();
+      align_clocks();
+
+      begin_clk_reset();
+      repeat (4) @(posedge clk);
+      #(period_ns * 0.3);
+      rst_n = 1'b1;
+      for (int e = 0; e < engines; e++) partner_send(make_current(e, 14, WORD_MAX));
+      partner_send(make_marker(2'd0));
+      fork
+        begin
+          repeat (ring_delay) @(posedge ring_clk);
+          if (clearing) sat_write_begin(16'hffff);
+          ring_push({clearing ? 2'd0 : 2'd1, 6'd0, REG_SAT, clearing ? 16'hffff : 16'h0000});
+        end
+      join_none
+      repeat (4) @(posedge clk);
+      end_clk_reset(4);
+      partner_up = 1'b1;
+      wait_ring_frame(result);
+
+      // The internal reset ends on the second to fifth edge after rst_n rises, 0.3 of a
+      // period after an edge. The frame is performed after its last byte is taken, and
+      // within a ring_clk cycle and four clk cycles of it, before its answer leaves.
+      performed_by = ring_drained_time + RING_PERIOD_NS + 4.0 * period_ns;
+      if (ring_frame_out_time < performed_by) performed_by = ring_frame_out_time;
+      earliest = (ring_drained_time - rst_rise_time) / period_ns - 4.7;
+      latest = (performed_by - rst_rise_time) / period_ns - 1.7;
+
+      if (clearing) begin
+        expect_equal("ring write acknowledge", result, {2'd2, 6'd0, REG_SAT, 16'hffff});
+        sat_write_end();
+        wait_quiet();
+        ring_read(REG_SAT, value);
+      end else begin
+        expect_equal("ring read response header", result[31:16], {2'd3, 6'd0, REG_SAT});
+        value = result[15:0];
+      end
+      judge_sat(value, "SAT within the model's range");
+      wait_quiet();
+    endtask
+
+    task run_sat_window();
+      bit [15:0] every = accumulate_flags() | sweep_flags();
+      int delays[2] = '{6, 9};
+
+      init_tables();
+      wait_quiet();
+      foreach (delays[k]) begin
+        bit [15:0] shown;
+        bit [15:0] kept;
+        real read_earliest;
+        real read_latest;
+        real earliest;
+        real latest;
+
+        window_trial(1'b0, delays[k], shown, read_earliest, read_latest);
+        if (shown != every)
+          fail($sformatf("window case: a read timed as the write shows %04h, not every flag %04h", shown, every));
+        else pass_check("every clamp made before the window case's write");
+
+        window_trial(1'b1, delays[k], kept, earliest, latest);
+        $display("window case: write of ones performed %0.1f to %0.1f cycles after the internal reset ends",
+                 earliest, latest);
+        if (read_earliest - earliest > 0.05 || earliest - read_earliest > 0.05 ||
+            read_latest - latest > 0.05 || latest - read_latest > 0.05)
+          fail($sformatf("window case: the read (%0.1f to %0.1f) and the write (%0.1f to %0.1f) are timed apart",
+                         read_earliest, read_latest, earliest, latest));
+        else if (earliest < 34.0 || latest > 62.0)
+          fail($sformatf("window case: the write is performed %0.1f to %0.1f cycles after the internal reset ends, not within 34 to 62",
+                         earliest, latest));
+        else pass_check("window case's write well inside the window");
+        if (kept != every)
+          fail($sformatf("write of ones performed %0.1f to %0.1f cycles after a clk reset changed SAT from %04h to %04h",
+                         earliest, latest, every, kept));
+        else pass_check("write inside the window after a clk reset leaves SAT");
+
+        while ($realtime - rst_rise_time < 72.0 * period_ns) @(posedge clk);
+        ring_write(REG_SAT, 16'hffff);
+        expect_sat(0, "write of ones after the window clears SAT");
+      end
     endtask
   endclass
 
@@ -2480,6 +2759,9 @@
           "sat_clamps": bench.run_sat_clamps();
           "sat_clearing": bench.run_sat_clearing();
           "sat_priority": bench.run_sat_priority();
+          "sat_w1c": bench.run_sat_w1c();
+          "sat_writeback": bench.run_sat_writeback();
+          "sat_window": bench.run_sat_window();
           default: fail($sformatf("unknown test %s", names[k]));
         endcase
         bench.final_checks();

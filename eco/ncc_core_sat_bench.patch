diff -ruN a/tb/model/ncc_core_model.sv b/tb/model/ncc_core_model.sv
--- a/tb/model/ncc_core_model.sv
+++ b/tb/model/ncc_core_model.sv
@@ -34,12 +34,18 @@
   localparam bit [7:0] REG_ERR_READ  = 8'h07;
   localparam bit [7:0] REG_ERR_OTHER = 8'h08;
   localparam bit [7:0] REG_TAG_MISS  = 8'h09;
+  localparam bit [7:0] REG_SAT       = 8'h0a;
   localparam bit [7:0] REG_KSQ       = 8'h10;
   localparam bit [7:0] REG_IN_SHIFT  = 8'h11;
   localparam bit [7:0] REG_GROUP     = 8'h20;
 
   localparam int NUM_COUNTERS = 9;
 
+  // outcome of a write to SAT, as far as the ports tell it
+  localparam int SAT_CLEARED   = 0;
+  localparam int SAT_UNCHANGED = 1;
+  localparam int SAT_FREE      = 2;
+
   // packet builders
   function automatic packet_t make_spike(bit [2:0] kind, bit [1:0] phase, bit [7:0] tag,
                                          bit [7:0] axon, bit [22:0] payload);
@@ -118,6 +124,19 @@
     bit [15:0] group_th_inc [4];
     bit [15:0] counters [NUM_COUNTERS];
 
+    // SAT as a range: bits that a read must show and bits that it may show.
+    // A clamp is made here when its packet or word is accepted, which is
+    // earlier than in the core, so bits made since the last quiet point are
+    // not yet required and a write may or may not have cleared them.
+    bit [15:0] sat_must;
+    bit [15:0] sat_settled;
+    bit [15:0] sat_may;
+    bit [15:0] sat_recent;
+    bit sat_write_active;
+    bit [15:0] sat_may_base;
+    bit [15:0] sat_since_write;
+    bit [15:0] sat_active_must;
+
     // step and queues
     bit [1:0] step;
     bit step_ended;
@@ -171,6 +190,13 @@
         group_th_inc[g] = 0;
       end
       foreach (counters[i]) counters[i] = 0;
+      sat_must = 0;
+      sat_settled = 0;
+      sat_may = 0;
+      sat_recent = 0;
+      sat_may_base = 0;
+      sat_since_write = 0;
+      sat_active_must = 0;
       step = 0;
       step_ended = 0;
       partner_marker_taken = 0;
@@ -195,6 +221,63 @@
     // start of a quiet interval: nothing in flight touches a state word
     function void mark_quiet();
       foreach (state_touched[e, n]) state_touched[e][n] = 0;
+      sat_settled = sat_must;
+      sat_recent = 0;
+    endfunction
+
+    // saturation flags
+    function bit [15:0] sat_engine_bits();
+      bit [15:0] bits = 0;
+      for (int e = 0; e < num_engines; e++) begin
+        bits[e] = 1;
+        bits[8 + e] = 1;
+      end
+      return bits;
+    endfunction
+
+    // a clamp whose state word is unknown after a reset may or may not happen
+    function void clamp(int flag, bit sure);
+      bit [15:0] bit_mask = 16'd1 << flag;
+      sat_may |= bit_mask;
+      sat_recent |= bit_mask;
+      sat_since_write |= bit_mask;
+      if (!sure) return;
+      if (sat_write_active) sat_active_must |= bit_mask;
+      else sat_must |= bit_mask;
+    endfunction
+
+    // the write frame is sent: from here on it may act
+    function void sat_write_begin();
+      sat_write_active = 1;
+      sat_may_base = sat_recent;
+      sat_since_write = 0;
+      sat_active_must = 0;
+    endfunction
+
+    // its acknowledge has left ring_out
+    function void sat_write_acknowledged(int outcome);
+      if (!sat_write_active) sat_write_begin();
+      sat_write_active = 0;
+      case (outcome)
+        SAT_CLEARED: begin
+          sat_must = 0;
+          sat_settled = 0;
+          sat_may = sat_may_base | sat_since_write;
+        end
+        SAT_UNCHANGED: sat_must |= sat_active_must;
+        default: begin
+          sat_must = 0;
+          sat_settled = 0;
+        end
+      endcase
+    endfunction
+
+    function bit [15:0] sat_required();
+      return sat_settled;
+    endfunction
+
+    function bit [15:0] sat_allowed();
+      return sat_may & sat_engine_bits();
     endfunction
 
     function void count(bit [7:0] address);
@@ -278,6 +361,7 @@
       if (address >= REG_SWEEPS && address <= REG_TAG_MISS) return counters[address - 1];
       if (address == REG_KSQ) return {9'd0, ksq};
       if (address == REG_IN_SHIFT) return {12'd0, in_shift};
+      if (address == REG_SAT) return sat_must;
       if (address >= REG_GROUP && address < REG_GROUP + 16) begin
         case (address[1:0])
           2'd0: return group_mode[g] & 16'h0ff3;
@@ -294,6 +378,7 @@
       if (address >= REG_SWEEPS && address <= REG_TAG_MISS) counters[address - 1] = 0;
       if (address == REG_KSQ) ksq = data[6:0];
       if (address == REG_IN_SHIFT) in_shift = data[3:0];
+      if (address == REG_SAT) sat_write_acknowledged(SAT_CLEARED);
       if (address >= REG_GROUP && address < REG_GROUP + 16) begin
         case (address[1:0])
           2'd0: group_mode[g] = data & 16'h0ff3;
@@ -464,7 +549,13 @@
 
     function void accumulate(int engine, int neuron, longint amount);
       bit [63:0] word = states[engine][neuron];
-      longint current = saturate(sign_extend(word[47:24], 24) + amount, 24);
+      longint sum = sign_extend(word[47:24], 24) + amount;
+      longint current = saturate(sum, 24);
+      if (!state_known[engine][neuron]) begin
+        if (amount != 0) clamp(engine, 0);
+      end else if (current != sum) begin
+        clamp(engine, 1);
+      end
       word[47:24] = current[23:0];
       states[engine][neuron] = word;
       state_touched[engine][neuron] = 1;
@@ -598,9 +689,13 @@
       bit [15:0] mode = group_mode[group];
       int leak = mode[7:4];
       int threshold_leak = mode[11:8];
-      longint input16 = saturate(current >>> in_shift, 16);
+      longint shifted = current >>> in_shift;
+      longint input16 = saturate(shifted, 16);
       longint leaked = (leak == 0) ? 0 : (potential >>> leak);
-      longint v1 = saturate(potential - leaked + input16, 16);
+      longint v1_exact = potential - leaked + input16;
+      longint v1 = saturate(v1_exact, 16);
+      longint threshold_exact;
+      bit clamped = 0;
       longint vreset = sign_extend(group_vreset[group], 16);
       longint base = sign_extend(group_th_base[group], 16);
       longint increase = sign_extend(group_th_inc[group], 16);
@@ -618,7 +713,9 @@
           potential = fired ? vreset : v1;
           excess = threshold - base;
           excess = (threshold_leak == 0) ? 0 : (excess >>> threshold_leak);
-          threshold = saturate(threshold - excess + (fired ? increase : 0), 16);
+          threshold_exact = threshold - excess + (fired ? increase : 0);
+          threshold = saturate(threshold_exact, 16);
+          clamped = threshold != threshold_exact;
           current = 0;
         end
         2'd2: begin
@@ -628,6 +725,12 @@
         default: ;
       endcase
 
+      if (mode[1:0] != 2'd3) begin
+        clamped |= input16 != shifted || v1 != v1_exact;
+        if (!state_known[e][n]) clamp(8 + e, 0);
+        else if (clamped) clamp(8 + e, 1);
+      end
+
       states[e][n] = state_word(potential, current, threshold, group, fired, word[4:0]);
       return fired;
     endfunction
diff -ruN a/tb/ncc_core_tb.sv b/tb/ncc_core_tb.sv
--- a/tb/ncc_core_tb.sv
+++ b/tb/ncc_core_tb.sv
@@ -141,6 +141,13 @@
   bit mirror_block = 1'b0;
   bit ring_block = 1'b0;
 
+  // rst_n edges, which bound when a write to SAT can act
+  realtime rst_fall_time = 0.0;
+  realtime rst_rise_time = 0.0;
+
+  always @(negedge rst_n) rst_fall_time = $realtime;
+  always @(posedge rst_n) rst_rise_time = $realtime;
+
   // +trace_mirror and +trace_ring print the link and ring traffic
   bit trace_mirror = 1'b0;
   bit trace_ring = 1'b0;
@@ -336,6 +343,7 @@
   int ring_stall = 0;
   bit [7:0] ring_rx_bytes[$];
   bit [31:0] ring_rx_frames[$];
+  realtime ring_drained_time = 0.0;
 
   initial forever begin
     @(negedge ring_clk);
@@ -358,6 +366,7 @@
     if (ring_in_valid && ring_in_ready) begin
       ring_presented = 1'b0;
       if (ring_tx.size() > 0) void'(ring_tx.pop_front());
+      if (ring_tx.size() == 0) ring_drained_time = $realtime;
     end
     if (trace_ring && ring_in_valid && ring_in_ready) $display("trace %0.1f ns: ring_in %02h", $realtime, ring_in_data);
     if (ring_out_valid && ring_out_ready && !ring_window) begin
@@ -460,11 +469,38 @@
 
     task ring_write(bit [7:0] address, bit [15:0] data);
       bit [31:0] result;
+      if (address == REG_SAT) sat_write_begin();
       ring_frame({2'd0, 6'd0, address, data}, result);
       expect_equal("ring write acknowledge", result, {2'd2, 6'd0, address, data});
-      model.write_register(address, data);
+      if (address == REG_SAT) sat_write_end();
+      else model.write_register(address, data);
     endtask
 
+    // A write to SAT clears it only when performed more than 64 cycles after the
+    // internal reset ends, which lags rst_n by at most five edges. A write whose frame
+    // the node took before rst_n fell is performed before the reset, held or repeated,
+    // and leaves the flags made after the reset alone.
+    realtime sat_begin_time;
+
+    function void sat_write_begin();
+      sat_begin_time = $realtime;
+      model.sat_write_begin();
+    endfunction
+
+    function void sat_write_end();
+      realtime after_rise = $realtime - rst_rise_time;
+      int outcome = SAT_FREE;
+      if (rst_fall_time > sat_begin_time) begin
+        if (ring_drained_time >= sat_begin_time && ring_drained_time < rst_fall_time) outcome = SAT_UNCHANGED;
+        else if (after_rise < 66.0 * period_ns) outcome = SAT_UNCHANGED;
+      end else if (sat_begin_time - rst_rise_time >= 70.0 * period_ns) begin
+        outcome = SAT_CLEARED;
+      end else if (rst_rise_time > rst_fall_time && after_rise < 66.0 * period_ns) begin
+        outcome = SAT_UNCHANGED;
+      end
+      model.sat_write_acknowledged(outcome);
+    endfunction
+
     task ring_read(bit [7:0] address, output bit [15:0] data);
       bit [31:0] result;
       ring_frame({2'd1, 6'd0, address, 16'd0}, result);
@@ -481,9 +517,38 @@
       else pass_check("register read-back");
     endtask
 
+    // SAT against the model's range
+    function void judge_sat(bit [15:0] value, string what);
+      bit [15:0] required = model.sat_required();
+      bit [15:0] allowed = model.sat_allowed();
+      if ((value & ~model.sat_engine_bits()) != 0)
+        fail($sformatf("SAT %04h: bits set outside the flags of the %0d engines", value, engines));
+      else if ((value & required) != required || (value & ~allowed) != 0)
+        fail($sformatf("%s: SAT %04h, must show %04h and may show %04h", what, value, required, allowed));
+      else pass_check(what);
+    endfunction
+
+    task check_sat(string what = "SAT within the model's range");
+      bit [15:0] value;
+      ring_read(REG_SAT, value);
+      judge_sat(value, what);
+    endtask
+
+    // at a quiet point of a directed case the model and the core give exactly these flags
+    task expect_sat(bit [15:0] expected, string what);
+      bit [15:0] value;
+      if (model.sat_required() != expected || model.sat_allowed() != expected)
+        fail($sformatf("%s: model gives SAT %04h to %04h, the case expects %04h", what,
+                       model.sat_required(), model.sat_allowed(), expected));
+      ring_read(REG_SAT, value);
+      judge_sat(value, "SAT within the model's range");
+      expect_equal(what, value, expected);
+    endtask
+
     task check_registers();
-      bit [7:0] unmapped[$] = '{8'h0a, 8'h0f, 8'h12, 8'h1f, 8'h30, 8'h80, 8'hff};
+      bit [7:0] unmapped[$] = '{8'h0b, 8'h0e, 8'h0f, 8'h12, 8'h1a, 8'h1f, 8'h30, 8'h4a, 8'h80, 8'h8a, 8'hff};
       for (int a = REG_STATUS; a <= REG_TAG_MISS; a++) check_register(a);
+      check_sat();
       check_register(REG_KSQ);
       check_register(REG_IN_SHIFT);
       for (int a = REG_GROUP; a < REG_GROUP + 16; a++) check_register(a);
@@ -574,6 +639,33 @@
       ring_block = 1'b0;
     endtask
 
+    // between the tests of one run: both resets, as at power-up
+    task restart();
+      begin_clk_reset();
+      ring_block = 1'b1;
+      ring_tx.delete();
+      ring_rst_n = 1'b0;
+      ring_window = 1'b1;
+      ev_gap = 0;
+      ev_out_stall = 0;
+      ev_out_hold = 1'b0;
+      ring_gap = 0;
+      ring_stall = 0;
+      partner_gap = 0;
+      partner_take_stall = 0;
+      repeat (8) @(posedge clk);
+      #(period_ns * 0.3);
+      rst_n = 1'b1;
+      ring_rst_n = 1'b1;
+      ring_block = 1'b0;
+      end_clk_reset(8);
+      repeat (6) @(posedge ring_clk);
+      #(RING_PERIOD_NS * 0.2);
+      ring_rx_bytes.delete();
+      ring_rx_frames.delete();
+      ring_window = 1'b0;
+    endtask
+
     task power_up();
       rst_n = 1'b0;
       ring_rst_n = 1'b0;
@@ -760,6 +852,8 @@
         ring_write(a, 16'(next_random()));
         check_register(a);
       end
+      ring_write(REG_SAT, 16'(next_random()));
+      check_sat("SAT after a clearing write at a quiet point");
       foreach (model.errors[i]) fail(model.errors[i]);
       if (model.outputs_drained()) pass_check("every expected output seen");
     endtask
@@ -1878,6 +1972,461 @@
       wait_quiet();
       check_states();
     endtask
+
+    // saturation flags: neuron 10 + j of engine e takes lane j of weight word 0 from axon
+    // 40 + 4e + j, so the cases below clamp one engine at a time
+    localparam int CURRENT_MAX = 8388607;
+    localparam int CURRENT_MIN = -8388608;
+    localparam int WORD_MAX = 2097151;
+    localparam int WORD_MIN = -2097152;
+    localparam bit [7:0] SAT_TAG = 8'h50;
+
+    function bit [15:0] accumulate_flags();
+      return 16'((1 << engines) - 1);
+    endfunction
+
+    function bit [15:0] sweep_flags();
+      return accumulate_flags() << 8;
+    endfunction
+
+    function int clamp_axon(int engine, int lane);
+      return 40 + 4 * engine + lane;
+    endfunction
+
+    function void clamp_spike(int engine, int lane);
+      send(spike(host_step, SAT_TAG, clamp_axon(engine, lane)));
+    endfunction
+
+    task sat_clear();
+      ring_write(REG_SAT, 16'(next_random()));
+      expect_sat(0, "SAT cleared by a write");
+    endtask
+
+    task sat_setup();
+      ring_write(REG_KSQ, 16'd1);
+      ring_write(REG_IN_SHIFT, 16'd0);
+      ring_write(REG_GROUP + 0, 16'h0003);
+      init_tables();
+      for (int e = 0; e < engines; e++) begin
+        write_table(TABLE_WEIGHTS + e, 0, {16'(-17), 16'(16), 16'(-16), 16'(15)});
+        for (int j = 0; j < 4; j++) begin
+          write_table(TABLE_FANIN_DIRECTORY, clamp_axon(e, j), fanin_directory(SAT_TAG, 3, clamp_axon(e, j), 1, 0));
+          write_table(TABLE_FANIN_ENTRIES, clamp_axon(e, j), conv_entry(0, 1 << e, 10 + j, j));
+        end
+        // partner-bound copy of the positive clamp
+        write_table(TABLE_FANIN_DIRECTORY, 70 + e, fanin_directory(SAT_TAG, 3, 70 + e, 1, 0));
+        write_table(TABLE_FANIN_ENTRIES, 70 + e, conv_entry(1, 1 << e, 12, 2));
+        write_table(TABLE_STATES + e, 10, state(0, CURRENT_MAX - 15, 32767, 0));
+        write_table(TABLE_STATES + e, 11, state(0, CURRENT_MIN + 16, 32767, 0));
+        write_table(TABLE_STATES + e, 12, state(0, CURRENT_MAX - 15, 32767, 0));
+        write_table(TABLE_STATES + e, 13, state(0, CURRENT_MIN + 16, 32767, 0));
+        write_table(TABLE_STATES + e, 14, state(0, CURRENT_MAX - 100, 32767, 0));
+        write_table(TABLE_STATES + e, 15, state(0, CURRENT_MAX - WORD_MAX, 32767, 0));
+        write_table(TABLE_STATES + e, 16, state(0, CURRENT_MIN + 5, 32767, 0));
+        write_table(TABLE_STATES + e, 17, state(0, CURRENT_MIN - WORD_MIN, 32767, 0));
+      end
+      // every engine at once, lane 2 into neuron 12
+      write_table(TABLE_FANIN_DIRECTORY, 80, fanin_directory(SAT_TAG, 2, 80, 1, 0));
+      write_table(TABLE_FANIN_ENTRIES, 80, dense_entry(0, (1 << engines) - 1, 12, 1, 2));
+      wait_quiet();
+    endtask
+
+    task read_state_words(int first, int last);
+      for (int e = 0; e < engines; e++)
+        for (int n = first; n <= last; n++) begin
+          read_table(TABLE_STATES + e, 0, n, 0);
+          read_table(TABLE_STATES + e, 1, n, 0);
+        end
+      wait_reads();
+    endtask
+
+    // neuron 20 of an engine set up to clamp in the sweep, one way for each kind:
+    // i16 high and low, v1 high and low, TH raised (group 2) and lowered (group 3)
+    function bit [63:0] sweep_case(int kind, int shift);
+      case (kind)
+        0: return state(0, CURRENT_MAX, 32767, 1);
+        1: return state(0, CURRENT_MIN, 32767, 1);
+        2: return state(30000, 5000 << shift, 32767, 1);
+        3: return state(-30000, -(5000 << shift), 32767, 1);
+        4: return state(32700, 0, 32700, 2);
+        default: return state(-31000, 0, -32000, 3);
+      endcase
+    endfunction
+
+    task sweep_groups(int group1_mode, int shift);
+      ring_write(REG_IN_SHIFT, 16'(shift));
+      ring_write(REG_GROUP + 4, 16'(group1_mode));
+      ring_write(REG_GROUP + 7, 16'd0);
+      ring_write(REG_GROUP + 8, 16'h0401);
+      ring_write(REG_GROUP + 10, 16'd0);
+      ring_write(REG_GROUP + 11, 16'd3000);
+      ring_write(REG_GROUP + 12, 16'h0001);
+      ring_write(REG_GROUP + 15, -16'sd1000);
+    endtask
+
+    task sweep_step();
+      end_step_tick();
+      wait_quiet();
+    endtask
+
+    task run_sat_clamps();
+      sat_setup();
+      expect_sat(0, "no flag from table writes of extreme fields");
+
+      // exact limits, local and received, both signs; partner-bound items and words
+      // for absent engines accumulate nothing here
+      for (int e = 0; e < engines; e++) begin
+        clamp_spike(e, 0);
+        clamp_spike(e, 1);
+        partner_send(make_current(e, 15, WORD_MAX));
+        partner_send(make_current(e, 17, WORD_MIN));
+        send(spike(host_step, SAT_TAG, 70 + e));
+      end
+      for (int e = engines; e < 8; e++) partner_send(make_current(e, 12, WORD_MAX));
+      wait_quiet();
+      expect_sat(0, "no flag for sums exactly at the limits");
+      read_state_words(10, 17);
+
+      // each engine alone: local positive and negative, received positive and negative
+      for (int e = 0; e < engines; e++) begin
+        clamp_spike(e, 2);
+        wait_quiet();
+        expect_sat(16'd1 << e, "positive accumulate clamp sets its engine's bit");
+        sat_clear();
+        clamp_spike(e, 3);
+        wait_quiet();
+        expect_sat(16'd1 << e, "negative accumulate clamp sets its engine's bit");
+        sat_clear();
+        partner_send(make_current(e, 14, WORD_MAX));
+        wait_quiet();
+        expect_sat(16'd1 << e, "received word clamp sets its engine's bit");
+        sat_clear();
+        partner_send(make_current(e, 16, -6));
+        wait_quiet();
+        expect_sat(16'd1 << e, "negative received word clamp sets its engine's bit");
+        sat_clear();
+      end
+      read_state_words(12, 16);
+
+      // every engine at once, kept over sweeps of neurons that are off and over steps
+      send(spike(host_step, SAT_TAG, 80));
+      wait_quiet();
+      expect_sat(accumulate_flags(), "accumulate clamps in every engine");
+      sweep_step();
+      end_step_marker();
+      wait_quiet();
+      expect_sat(accumulate_flags(), "accumulate flags kept over sweeps and steps");
+      sat_clear();
+
+      // fire sweep, each engine alone
+      sweep_groups(16'h0000, 0);
+      for (int e = 0; e < engines; e++) begin
+        write_table(TABLE_STATES + e, 20, sweep_case(e % 6, 0));
+        sweep_step();
+        expect_sat(16'd1 << (8 + e), "fire-sweep clamp sets its engine's bit");
+        sat_clear();
+        write_table(TABLE_STATES + e, 20, state(0, 0, 32767, 0));
+      end
+
+      // every kind in every engine, LIF and readout, with and without a shift
+      for (int s = 0; s < 6; s++) begin
+        int shift = (s % 3 == 2) ? 5 : 0;
+        sweep_groups(s % 2 == 0 ? 16'h0000 : 16'h0002, shift);
+        for (int e = 0; e < engines; e++) write_table(TABLE_STATES + e, 20, sweep_case((e + s) % 6, shift));
+        sweep_step();
+        expect_sat(sweep_flags(), "fire-sweep clamps in every engine");
+        read_state_words(20, 20);
+        if (s == 5) begin
+          for (int e = 0; e < engines; e++) write_table(TABLE_STATES + e, 20, state(0, 0, 32767, 0));
+          sweep_step();
+          end_step_marker();
+          wait_quiet();
+          expect_sat(sweep_flags(), "fire-sweep flags kept over sweeps and steps");
+        end
+        sat_clear();
+      end
+
+      // i16 just past the limit after shifts 0 to 7, so that one bit of I decides, in half
+      // the engines, and the other half exactly at the limit; the halves swap with the sign
+      for (int b = 0; b < 8; b++)
+        for (int negative = 0; negative < 2; negative++) begin
+          bit [15:0] expected = 0;
+          sweep_groups(16'h0000, b);
+          for (int e = 0; e < engines; e++) begin
+            bit clamps = (e + b + negative) % 2 == 0;
+            int current = clamps ? 1 << (15 + b) : (1 << (15 + b)) - 1;
+            if (negative) current = -current - 1;
+            write_table(TABLE_STATES + e, 20, state(0, current, 32767, 1));
+            expected[8 + e] = clamps;
+          end
+          sweep_step();
+          expect_sat(expected, "i16 clamp decided at each bit of I");
+          if (expected != 0) sat_clear();
+        end
+      for (int e = 0; e < engines; e++) write_table(TABLE_STATES + e, 20, state(0, 0, 32767, 0));
+
+      // exact limits in the sweep, TH_INC in a LIF group, and neurons that are off
+      ring_write(REG_IN_SHIFT, 16'd8);
+      ring_write(REG_GROUP + 3, 16'h7fff);
+      ring_write(REG_GROUP + 4, 16'h0000);
+      ring_write(REG_GROUP + 7, 16'd30000);
+      ring_write(REG_GROUP + 8, 16'h0001);
+      ring_write(REG_GROUP + 11, 16'd767);
+      ring_write(REG_GROUP + 12, 16'h0001);
+      ring_write(REG_GROUP + 15, -16'sd768);
+      for (int e = 0; e < engines; e++) begin
+        write_table(TABLE_STATES + e, 21, state(0, CURRENT_MAX, 32767, 1));
+        write_table(TABLE_STATES + e, 22, state(0, CURRENT_MIN, 32767, 1));
+        write_table(TABLE_STATES + e, 23, state(32000, 0, 32000, 1));
+        write_table(TABLE_STATES + e, 24, state(32000, 0, 32000, 2));
+        write_table(TABLE_STATES + e, 25, state(-31000, 0, -32000, 3));
+        write_table(TABLE_STATES + e, 26, state(32767, CURRENT_MAX, -32768, 0));
+        write_table(TABLE_STATES + e, 27, state(-32768, CURRENT_MIN, 32767, 0));
+        write_table(TABLE_STATES + e, 28, state(0, 0, 32767, 2));
+        write_table(TABLE_STATES + e, 29, state(-32768, 0, -32767, 3));
+      end
+      sweep_step();
+      expect_sat(0, "no sweep flag at the exact limits or from neurons that are off");
+      read_state_words(21, 29);
+    endtask
+
+    // clearing: before and after the acknowledge, other addresses, both resets
+    task run_sat_clearing();
+      bit [31:0] result;
+      bit [7:0] neighbours[8] = '{8'h0b, 8'h0e, 8'h1a, 8'h4a, 8'h8a, 8'h2a, REG_TAG_MISS, REG_PKT_IN};
+      int crossing_delays[5] = '{0, 3, 6, 10, 16};
+
+      sat_setup();
+
+      // a clamp before the write is cleared, one after its acknowledge kept
+      clamp_spike(0, 2);
+      clamp_spike(engines - 1, 3);
+      wait_quiet();
+      expect_sat(16'd1 | 16'd1 << (engines - 1), "clamps before the write");
+      ring_write(REG_SAT, 16'hffff);
+      clamp_spike(1, 2);
+      wait_quiet();
+      expect_sat(16'd2, "clamp after the acknowledge kept, earlier ones cleared");
+
+      // clamps streaming across the write, the last ones after its acknowledge
+      fork
+        for (int k = 0; k < 40; k++) begin
+          clamp_spike(0, 3);
+          repeat (6) @(posedge clk);
+        end
+        begin
+          repeat (30) @(posedge clk);
+          ring_write(REG_SAT, 16'h0000);
+        end
+      join
+      wait_quiet();
+      check_sat("clamps across a clearing write");
+      expect_sat(16'd1, "clamps after the acknowledge of a write in traffic kept");
+      sat_clear();
+
+      // writes to other addresses and reads leave SAT alone
+      clamp_spike(0, 2);
+      clamp_spike(engines - 1, 3);
+      wait_quiet();
+      foreach (neighbours[i]) begin
+        ring_write(neighbours[i], 16'hffff);
+        check_register(neighbours[i]);
+      end
+      expect_sat(16'd1 | 16'd1 << (engines - 1), "SAT kept over writes to other addresses");
+      expect_sat(16'd1 | 16'd1 << (engines - 1), "SAT kept over a read of it");
+
+      // ring reset in mid-traffic: flags kept, SAT read in the first ring cycle after it
+      fork
+        for (int k = 0; k < 30; k++) begin
+          if (k % 3 == 0) clamp_spike(1, 3);
+          else send(spike(host_step, SAT_TAG + 1, clamp_axon(0, 2)));
+          repeat (3) @(posedge clk);
+        end
+        begin
+          repeat (20) @(posedge clk);
+          ring_reset(3);
+          check_sat("SAT in the first ring cycle after a ring reset");
+        end
+      join
+      wait_quiet();
+      expect_sat(16'd3 | 16'd1 << (engines - 1), "flags kept over a ring reset in mid-traffic");
+
+      // clk reset: the first read after it finds SAT clear
+      clk_reset_assert();
+      repeat (4) @(posedge ring_clk);
+      ring_push({2'd1, 6'd0, REG_SAT, 16'd0});
+      clk_reset_release(10);
+      wait_ring_frame(result);
+      expect_equal("ring read response header", result[31:16], {2'd3, 6'd0, REG_SAT});
+      judge_sat(result[15:0], "SAT within the model's range");
+      expect_equal("SAT clear in the first read after a clk reset", result[15:0], 0);
+      wait_quiet();
+
+      // A clearing write acknowledged just before a short rst_n is performed again inside
+      // the window after the reset, and must leave the clamps made after the release. The
+      // pulse comes as the first, second or third byte of the acknowledge leaves, or just
+      // after the whole frame.
+      for (int trial = 0; trial < 4; trial++) begin
+        bit [15:0] data = 16'(next_random());
+        clamp_spike(0, 2);
+        wait_quiet();
+        while ($realtime - rst_rise_time < 72.0 * period_ns) @(posedge clk);
+        sat_write_begin();
+        ring_push({2'd0, 6'd0, REG_SAT, data});
+        while (ring_rx_bytes.size() < trial + 1 && ring_rx_frames.size() == 0) @(posedge ring_clk);
+        if (trial == 3) begin
+          wait_ring_frame(result);
+          expect_equal("ring write acknowledge", result, {2'd2, 6'd0, REG_SAT, data});
+          sat_write_end();
+        end
+        @(posedge clk);
+        #(period_ns * 0.4);
+        begin_clk_reset();
+        #(0.3);
+        rst_n = 1'b1;
+        // The node may repeat the write within a few cycles of the release, so the
+        // clamps must come as early as the ports allow: the partner is up at once.
+        for (int e = 0; e < engines; e++) partner_send(make_current(e, 14 + 2 * (trial % 2), trial % 2 ? -6 : WORD_MAX));
+        repeat (4) @(posedge clk);
+        end_clk_reset(4);
+        partner_up = 1'b1;
+        if (trial < 3) begin
+          wait_ring_frame(result);
+          expect_equal("ring write acknowledge", result, {2'd2, 6'd0, REG_SAT, data});
+          sat_write_end();
+        end
+        wait_quiet();
+        if (trial % 2 == 0) expect_sat(accumulate_flags(), "clamps after a short rst_n kept over the repeated write");
+        ring_write(REG_SAT, 16'(next_random()));
+        expect_sat(0, "write after the window clears SAT");
+      end
+
+      // rst_n while a clearing write crosses or its acknowledge returns
+      foreach (crossing_delays[trial]) begin
+        clamp_spike(1, 2);
+        wait_quiet();
+        while ($realtime - rst_rise_time < 72.0 * period_ns) @(posedge clk);
+        sat_write_begin();
+        ring_push({2'd0, 6'd0, REG_SAT, 16'(next_random())});
+        wait_ring_sent();
+        repeat (crossing_delays[trial]) @(posedge clk);
+        clk_reset_assert();
+        for (int e = 0; e < engines; e++) clamp_spike(e, 3);
+        clk_reset_release(8);
+        wait_ring_frame(result);
+        expect_equal("ring write acknowledge", result[31:16], {2'd2, 6'd0, REG_SAT});
+        sat_write_end();
+        wait_quiet();
+        expect_sat(accumulate_flags(), "clamps after rst_n kept when a clearing write crosses it");
+        sat_clear();
+      end
+    endtask
+
+    // Priority of a clamp over a write in the same cycle. From one state and one phase
+    // of both clocks, a read and a clearing write are performed in the same cycle, so
+    // a clamp that the read does not show must survive the write.
+    task priority_trial(bit clearing, int spike_edge, output bit shown);
+      longint period_ps = longint'(period_ns * 1000.0);
+      longint common_ps = period_ps;
+      longint now_ps = longint'($realtime * 1000.0);
+      bit spike_sent = 1'b0;
+      bit [31:0] result;
+      bit [15:0] value;
+
+      while (common_ps % 5000 != 0) common_ps += period_ps;
+      #(real'((now_ps / common_ps + 1) * common_ps - now_ps + 100) / 1000.0);
+
+      begin_clk_reset();
+      ring_block = 1'b1;
+      ring_tx.delete();
+      ring_rst_n = 1'b0;
+      ring_window = 1'b1;
+      repeat (4) @(posedge clk);
+      #(period_ns * 0.3);
+      rst_n = 1'b1;
+      ring_rst_n = 1'b1;
+      ring_block = 1'b0;
+      end_clk_reset(4);
+      repeat (76) @(posedge clk);
+      ring_rx_bytes.delete();
+      ring_rx_frames.delete();
+      ring_window = 1'b0;
+      repeat (4) @(posedge clk);
+
+      fork
+        begin
+          repeat (spike_edge) @(posedge clk);
+          clamp_spike(0, 2);
+          spike_sent = 1'b1;
+        end
+      join_none
+      if (clearing) begin
+        sat_write_begin();
+        ring_push({2'd0, 6'd0, REG_SAT, 16'hffff});
+      end else begin
+        ring_push({2'd1, 6'd0, REG_SAT, 16'd0});
+      end
+      wait_ring_frame(result);
+      expect_equal("ring frame back in a trial", result[31:16], {clearing ? 2'd2 : 2'd3, 6'd0, REG_SAT});
+      if (clearing) sat_write_end();
+      else judge_sat(result[15:0], "SAT within the model's range");
+      while (!spike_sent) @(posedge clk);
+      wait_quiet();
+      if (clearing) begin
+        ring_read(REG_SAT, value);
+        judge_sat(value, "SAT within the model's range");
+        shown = value[0];
+      end else begin
+        shown = result[0];
+      end
+    endtask
+
+    task run_sat_priority();
+      bit shown_read[int];
+      bit shown_after_write[int];
+      int first_clear = -1;
+      int ones = 0;
+
+      sat_setup();
+      write_table(TABLE_STATES, 12, state(0, CURRENT_MAX, 32767, 0));
+      wait_quiet();
+
+      // coarse: the first spike edge whose clamp the read misses
+      for (int edge_count = 0; edge_count <= 64; edge_count += 4) begin
+        bit shown;
+        priority_trial(1'b0, edge_count, shown);
+        if (!shown && first_clear < 0) first_clear = edge_count;
+      end
+      if (first_clear <= 0) begin
+        fail($sformatf("priority trials: no spike edge from 0 to 64 moves the clamp across the read (first miss %0d)",
+                       first_clear));
+        return;
+      end
+
+      // fine: 16 successive edges around it, each with a read and with a write
+      for (int edge_count = first_clear - 10; edge_count < first_clear + 6; edge_count++) begin
+        bit shown;
+        if (edge_count < 0) continue;
+        priority_trial(1'b0, edge_count, shown);
+        shown_read[edge_count] = shown;
+        priority_trial(1'b1, edge_count, shown);
+        shown_after_write[edge_count] = shown;
+        $display("priority trial: spike edge %0d, read shows %0d, after the write %0d", edge_count,
+                 shown_read[edge_count], shown_after_write[edge_count]);
+      end
+      foreach (shown_read[edge_count]) begin
+        ones += shown_read[edge_count];
+        if (!shown_read[edge_count] && !shown_after_write[edge_count])
+          fail($sformatf("spike edge %0d: clamp neither shown by the read nor kept by the write", edge_count));
+        else pass_check("clamp shown by the read or kept by the write");
+        if (shown_read[edge_count] && shown_after_write[edge_count])
+          fail($sformatf("spike edge %0d: clamp shown by the read but not cleared by the write", edge_count));
+        else pass_check("clamp shown by the read cleared by the write");
+      end
+      if (ones == 0 || ones == shown_read.num())
+        fail($sformatf("priority trials: the read shows the clamp at %0d of %0d edges", ones, shown_read.num()));
+      else pass_check("priority trials cross the read's cycle");
+    endtask
   endclass
 
   core_bench bench = new;
@@ -1902,22 +2451,40 @@
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     bench.power_up();
     bench.probe_engines();
-    case (test_name)
-      "workload": bench.run_workload();
-      "fanin": bench.run_fanin();
-      "neuron_models": bench.run_neuron_models();
-      "forwarding": bench.run_forwarding();
-      "table_reads": bench.run_table_reads();
-      "mirror_credits": bench.run_mirror_credits();
-      "ring_resets": bench.run_ring_resets();
-      "table_writes": bench.run_table_writes();
-      "write_halves": bench.run_write_halves();
-      "short_reset": bench.run_short_reset();
-      "step_protocol": bench.run_step_protocol();
-      "resets_stalls": bench.run_resets_stalls();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    bench.final_checks();
+
+    // +test= takes a comma list, run in order with both resets between
+    begin
+      string names[$];
+      int start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      foreach (names[k]) begin
+        if (k > 0) bench.restart();
+        $display("test %s", names[k]);
+        case (names[k])
+          "workload": bench.run_workload();
+          "fanin": bench.run_fanin();
+          "neuron_models": bench.run_neuron_models();
+          "forwarding": bench.run_forwarding();
+          "table_reads": bench.run_table_reads();
+          "mirror_credits": bench.run_mirror_credits();
+          "ring_resets": bench.run_ring_resets();
+          "table_writes": bench.run_table_writes();
+          "write_halves": bench.run_write_halves();
+          "short_reset": bench.run_short_reset();
+          "step_protocol": bench.run_step_protocol();
+          "resets_stalls": bench.run_resets_stalls();
+          "sat_clamps": bench.run_sat_clamps();
+          "sat_clearing": bench.run_sat_clearing();
+          "sat_priority": bench.run_sat_priority();
+          default: fail($sformatf("unknown test %s", names[k]));
+        endcase
+        bench.final_checks();
+      end
+    end
     finish_bench();
   end
 

SAT register (release 1.1) on the release 1.0 core RTL, made by diff -ruN of rtl/core; apply with patch -p1 from the repository root.

diff -ruN a/rtl/core/ncc_core.v b/rtl/core/ncc_core.v
--- a/rtl/core/ncc_core.v
+++ b/rtl/core/ncc_core.v
@@ -314,6 +314,8 @@
     wire [32*N-1:0] partner_word;
     wire [N-1:0]    fire_valid;
     wire [6*N-1:0]  fire_neuron;
+    wire [N-1:0]    accumulate_clamp;
+    wire [N-1:0]    sweep_clamp;
 
     genvar e;
     generate
@@ -344,7 +346,9 @@
                 .fire_valid    (fire_valid[e]),
                 .fire_neuron   (fire_neuron[6*e +: 6]),
                 .partner_busy  (partner_busy[e]),
-                .busy          (engine_busy[e])
+                .busy          (engine_busy[e]),
+                .accumulate_clamp (accumulate_clamp[e]),
+                .sweep_clamp   (sweep_clamp[e])
             );
         end
     endgenerate
@@ -418,7 +422,9 @@
     wire idle = inq_empty & fanin_idle & table_idle & ~(|engine_busy) & rx_empty & tx_settled
               & walk_done & out_empty & ~response_valid & ~sweeping;
 
-    ncc_core_regs u_regs (
+    ncc_core_regs #(
+        .NUM_ENGINES (N)
+    ) u_regs (
         .clk            (clk),
         .rst_n          (core_rst_n),
         .reg_req        (reg_req),
@@ -439,6 +445,8 @@
         .count_read     (drop_read),
         .count_other    (sched_other | table_other),
         .count_tag_miss (tag_miss),
+        .clamp_accumulate (accumulate_clamp),
+        .clamp_sweep    (sweep_clamp),
         .ksq            (ksq),
         .in_shift       (in_shift),
         .group_model    (group_model),
diff -ruN a/rtl/core/ncc_core_regs.v b/rtl/core/ncc_core_regs.v
--- a/rtl/core/ncc_core_regs.v
+++ b/rtl/core/ncc_core_regs.v
@@ -1,6 +1,8 @@
 // Core register file on the configuration ring
 
-module ncc_core_regs (
+module ncc_core_regs #(
+    parameter NUM_ENGINES = 4
+) (
     input         clk,
     input         rst_n,
 
@@ -28,6 +30,10 @@
     input         count_other,
     input         count_tag_miss,
 
+    // clamps, one bit per engine
+    input  [NUM_ENGINES-1:0] clamp_accumulate,
+    input  [NUM_ENGINES-1:0] clamp_sweep,
+
     // settings
     output [6:0]  ksq,
     output [3:0]  in_shift,
@@ -119,6 +125,29 @@
         end
     endgenerate
 
+    // saturation flags
+    // A write that the ring node holds or repeats across a clk reset is
+    // performed within 33 cycles of the reset's end, and must not clear clamps
+    // made after the reset. Writes to SAT are therefore ignored for the first
+    // 64 cycles, counted by reset_age.
+    localparam N = NUM_ENGINES;
+
+    reg  [6:0]   reset_age;
+    reg  [N-1:0] sat_accumulate;
+    reg  [N-1:0] sat_sweep;
+
+    wire sat_clear = write & (reg_addr == 8'h0a) & reset_age[6];
+
+    // Set, clear and reset are plain logic with no enable, so that synthesis
+    // puts no clock gate on these flops. A clamp in the clearing cycle wins.
+    always @(posedge clk) begin
+        reset_age <= (reset_age + {6'd0, ~reset_age[6]}) & {7{rst_n}};
+        sat_accumulate <= (clamp_accumulate | (sat_accumulate & {N{~sat_clear}})) & {N{rst_n}};
+        sat_sweep <= (clamp_sweep | (sat_sweep & {N{~sat_clear}})) & {N{rst_n}};
+    end
+
+    wire [15:0] sat = {{(8-N){1'b0}}, sat_sweep, {(8-N){1'b0}}, sat_accumulate};
+
     assign ksq = ksq_value;
     assign in_shift = in_shift_value;
 
@@ -130,6 +159,8 @@
             read_value = {11'd0, sweeping, step, walk_done, idle};
         else if (reg_addr >= 8'h01 && reg_addr <= 8'h09)
             read_value = counter[reg_addr[3:0]];
+        else if (reg_addr == 8'h0a)
+            read_value = sat;
         else if (reg_addr == 8'h10)
             read_value = {9'd0, ksq_value};
         else if (reg_addr == 8'h11)
diff -ruN a/rtl/core/ncc_engine.v b/rtl/core/ncc_engine.v
--- a/rtl/core/ncc_engine.v
+++ b/rtl/core/ncc_engine.v
@@ -5,6 +5,8 @@
 // a read meets a write, so we compare the read's neuron with the items in ACC
 // and SW and forward the younger match. Sweep items take two extra stages for
 // the neuron model between ACC and SW, and nothing else issues meanwhile.
+// Clamps of the current in ACC and in the neuron model leave the engine
+// unregistered, in the cycle they happen.
 
 module ncc_engine #(
     parameter ENGINE = 0
@@ -40,7 +42,9 @@
     output        fire_valid,
     output [5:0]  fire_neuron,
     output        partner_busy,
-    output        busy
+    output        busy,
+    output        accumulate_clamp,
+    output        sweep_clamp
 );
 
     localparam KIND_LOCAL = 3'd0;
@@ -147,10 +151,12 @@
 
     wire [23:0] addend = (acc_kind == KIND_RX) ? {{2{acc_current[21]}}, acc_current} : {{8{weight[15]}}, weight};
     wire [24:0] sum = {word[47], word[47:24]} + {addend[23], addend};
+    wire        sum_clamp = sum[24] != sum[23];
     wire [23:0] current_new = (sum[24] == sum[23]) ? sum[23:0] : {sum[24], {23{~sum[24]}}};
     wire [63:0] acc_word = (acc_kind == KIND_STATE_WRITE) ? table_data : {word[63:48], current_new, word[23:0]};
 
     // ACC: results leaving the engine
+    assign accumulate_clamp = acc_valid & ((acc_kind == KIND_LOCAL) | (acc_kind == KIND_RX)) & sum_clamp;
     assign partner_valid = acc_valid & (acc_kind == KIND_PARTNER);
     assign partner_word = {1'b0, ENGINE[2:0], acc_neuron, {6{weight[15]}}, weight};
 
@@ -189,7 +195,8 @@
         .out_valid     (sweep_valid),
         .out_neuron    (sweep_neuron),
         .out_word      (sweep_word),
-        .out_fired     (sweep_fired)
+        .out_fired     (sweep_fired),
+        .out_clamp     (sweep_clamp)
     );
 
     assign fire_valid = sweep_fired;
diff -ruN a/rtl/core/ncc_neuron_update.v b/rtl/core/ncc_neuron_update.v
--- a/rtl/core/ncc_neuron_update.v
+++ b/rtl/core/ncc_neuron_update.v
@@ -4,7 +4,9 @@
 // them up, compares with the threshold and picks the new state by model. The
 // caller registers the result. Both candidate thresholds are formed before the
 // fire decision is known, so the decision only drives a multiplexer, and the
-// decision itself is the sign of one sum.
+// decision itself is the sign of one sum. A clamp of the scaled current is
+// flagged in the first stage, a clamp of the potential or of a raised
+// threshold in the second.
 
 module ncc_neuron_update (
     input         clk,
@@ -25,7 +27,8 @@
     output        out_valid,
     output [5:0]  out_neuron,
     output [63:0] out_word,
-    output        out_fired
+    output        out_fired,
+    output        out_clamp
 );
 
     // first stage
@@ -44,6 +47,12 @@
                                   : (current_scaled < -24'sd32768) ? -16'sd32768
                                   : current_scaled[15:0];
 
+    // The scaled current leaves 16 bits when a bit of I from 15 + in_shift up
+    // to 22 differs from the sign, so we compare bits rather than wait for the
+    // shifter.
+    wire [7:0]         current_differs = current[22:15] ^ {8{current[23]}};
+    wire               current_clamp = |(current_differs & (8'hff << in_shift));
+
     wire signed [15:0] leak = (leak_shift == 4'd0) ? 16'sd0 : (potential >>> leak_shift);
     wire signed [16:0] th_excess = {threshold[15], threshold} - {th_base[15], th_base};
     wire signed [16:0] th_leak = (th_leak_shift == 4'd0) ? 17'sd0 : (th_excess >>> th_leak_shift);
@@ -129,4 +138,10 @@
     assign out_word = {potential_new, current_new, threshold_new, s2_group, fired, s2_low};
     assign out_fired = s2_valid & fired;
 
+    // clamps of neurons that are not off
+    wire first_clamp = in_valid & (model != 2'd3) & current_clamp;
+    wire potential_clamp = ~off & ((v_sum[17] != v_sum[16]) | (v_sum[16] != v_sum[15]));
+    wire threshold_clamp = (s2_model == 2'd1) & fired & (th_raised[16] != th_raised[15]);
+    assign out_clamp = first_clamp | (s2_valid & (potential_clamp | threshold_clamp));
+
 endmodule

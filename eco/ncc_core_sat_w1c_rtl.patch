SAT write-one-to-clear (release 1.2) on the release 1.1 core RTL, made by diff -ruN of rtl/core; apply with patch -p1 from the repository root after the 1.1 patch.

diff -ruN a/rtl/core/ncc_core_regs.v b/rtl/core/ncc_core_regs.v
--- a/rtl/core/ncc_core_regs.v
+++ b/rtl/core/ncc_core_regs.v
@@ -138,12 +138,18 @@
 
     wire sat_clear = write & (reg_addr == 8'h0a) & reset_age[6];
 
+    // Write one to clear (release 1.2): a write clears the bits that are 1 in
+    // its data and keeps the others. Ones written to the bits of absent
+    // engines and to reserved bits meet no flop.
+    wire [N-1:0] clear_accumulate = {N{sat_clear}} & reg_wdata[N-1:0];
+    wire [N-1:0] clear_sweep = {N{sat_clear}} & reg_wdata[8 +: N];
+
     // Set, clear and reset are plain logic with no enable, so that synthesis
     // puts no clock gate on these flops. A clamp in the clearing cycle wins.
     always @(posedge clk) begin
         reset_age <= (reset_age + {6'd0, ~reset_age[6]}) & {7{rst_n}};
-        sat_accumulate <= (clamp_accumulate | (sat_accumulate & {N{~sat_clear}})) & {N{rst_n}};
-        sat_sweep <= (clamp_sweep | (sat_sweep & {N{~sat_clear}})) & {N{rst_n}};
+        sat_accumulate <= (clamp_accumulate | (sat_accumulate & ~clear_accumulate)) & {N{rst_n}};
+        sat_sweep <= (clamp_sweep | (sat_sweep & ~clear_sweep)) & {N{rst_n}};
     end
 
     wire [15:0] sat = {{(8-N){1'b0}}, sat_sweep, {(8-N){1'b0}}, sat_accumulate};

--- a/rtl/rnm_stage_f.sv
+++ b/rtl/rnm_stage_f.sv
@@ -215,14 +215,14 @@
     end
   end
 
-  // sort the need bits into a count in thermometer code
+  // sort the allocation mask into a count in thermometer code
   //
   // A bitonic network of OR and AND gates gives the count in six gate levels,
   // where an adder and compare take about ten, and the stall is on the path
   // that enables every flop of register I.
   always_comb begin
     logic [BANKS-1:0] bits;
-    bits = BANKS'(need);
+    bits = BANKS'(alloc_mask);
     for (int size = 2; size <= BANKS; size = size * 2) begin
       for (int step = size / 2; step > 0; step = step / 2) begin
         for (int first = 0; first < BANKS; first = first + 2 * step) begin
@@ -242,7 +242,7 @@
     end
   end
 
-  // stall on the banks of every slot that can need a register
+  // stall on the banks of the slots that take a register
   //
   // The needed banks are found from T and register I alone, so the ready
   // bits of the heads enter only the final AND.

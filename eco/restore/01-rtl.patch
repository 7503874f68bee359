--- a/rtl/rnm_free_list.sv
+++ b/rtl/rnm_free_list.sv
@@ -53,7 +53,8 @@
 
   // Count allocations. A checkpoint restore loads T of the checkpoint first
   // and steps over the registers of the kept slots in the next cycle, which
-  // moves the bank heads as an allocation would.
+  // moves the bank heads as an allocation would. An older checkpoint flush in
+  // that next cycle cancels the step and loads T again.
   assign alloc_step = (alloc_fire ? alloc_registers : 4'd0) | restore_step;
 
   always_ff @(posedge clk) begin
@@ -209,7 +210,11 @@
     assert property (@(posedge clk) disable iff (!rst_n) alloc_fire && 4'(index) < alloc_registers |-> bank_head_ok[3'(alloc_count[2:0] + 3'(index))]);
   end
 
-  assert property (@(posedge clk) disable iff (!rst_n) ALLOC_W'(free_position - alloc_count - ALLOC_W'(restore_step)) <= ALLOC_W'(POOL_REGS));
+  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_restore && $past(alloc_restore)) |-> ALLOC_W'(free_position - alloc_count - ALLOC_W'(restore_step)) <= ALLOC_W'(POOL_REGS));
+
+  // Allow for a cancelled step while T is loaded again. T then holds the
+  // base of the abandoned restore, up to SLOTS registers below its place.
+  assert property (@(posedge clk) disable iff (!rst_n) alloc_restore && $past(alloc_restore) |-> ALLOC_W'(free_position - alloc_count) <= ALLOC_W'(POOL_REGS + SLOTS));
   assert property (@(posedge clk) disable iff (!rst_n) !(alloc_fire && (alloc_restore || restore_step != 4'd0)));
 
 endmodule

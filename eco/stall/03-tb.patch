--- a/tb/goatfish_rnm_bench_pkg.sv
+++ b/tb/goatfish_rnm_bench_pkg.sv
@@ -2325,6 +2325,137 @@
       check_free_count("long traffic after the second flush");
     endtask
 
+    // ---------------------------------------------------------------------------
+    // folded groups while no bank head is allocatable
+
+    // push class 0 groups with a destination and no sources, count registers in all
+    task automatic push_plain_groups(int count);
+      while (count > 0) begin
+        decode_group_t group = '0;
+        for (int slot = 0; slot < SLOTS && count > 0; slot++) begin
+          group = with_slot(group, slot, OP_OTHER, 1 + slot, -1, -1, -1, core_random.next64());
+          count--;
+        end
+        directed_groups.push_back(group);
+      end
+    endtask
+
+    // check that stream groups first to last are offered from the third edge after their take
+    function automatic void expect_latency(int first, int last, string what);
+      for (int index = first; index <= last; index++)
+        if (stream[index].offer_cycle != stream[index].accept_cycle + 4)
+          fail($sformatf("%s %0d (group %0d) taken at edge %0d, offered from edge %0d, %0d cycles later, expected from edge %0d",
+                         what, index - first, stream[index].predicted.group, stream[index].accept_cycle,
+                         stream[index].offer_cycle - 1, stream[index].offer_cycle - 1 - stream[index].accept_cycle,
+                         stream[index].accept_cycle + 3));
+    endfunction
+
+    // Groups that take no register, with T at 992 and every bank head still in its gather
+    // buffer, then a group that needs one. Commit retires every group and frees nothing
+    // until the end, so only the folded groups may pass.
+    task automatic fold_stall();
+      logic [11:0] tags [2][2] = '{'{12'h80B, 12'h819}, '{12'hFEF, TAG_ZERO}};
+      decode_group_t folded [$];
+      decode_group_t group;
+      longint unsigned freed_before = freed_total;
+      longint unsigned start;
+      int base;
+      if (board.alloc_count != 0 || board.free_count != POOL_REGS || board.history.size() != 0)
+        fail("bench error: fold stall needs the state after a core reset");
+
+      // take ring entries 0 to 991
+      decode_enable = 0;
+      decode_gap_pct = 0;
+      dsp_ready_pct = 100;
+      retire_enable = 1;
+      retire_delay = 1;
+      retire_pct = 100;
+      free_pct = 0;
+      stream.delete();
+      capture_stream = 1;
+      decode_directed = 1;
+      push_plain_groups(992);
+      wait_quiet(0);
+      if (stream.size() != 142 || board.alloc_count != 992 || board.free_count != POOL_REGS || freed_total != freed_before)
+        fail($sformatf("bench error: %0d groups, T %0d, F %0d and %0d frees after the fill", stream.size(),
+                       board.alloc_count, board.free_count, freed_total - freed_before));
+      expect_latency(0, stream.size() - 1, "fold stall: fill group");
+      $display("  142 groups took p17 to p1008 at latency 3, T %0d, F %0d, %0d frees held back", board.alloc_count,
+               board.free_count, free_queue.size());
+
+      // build an inline fold, a fold to p0 read by a slot without a destination, an empty group
+      group = '0;
+      group = with_slot(group, 0, OP_MOVI, 4, -1, -1, -1, 64'd5);
+      group = with_slot(group, 1, OP_ADDI, 6, 4, -1, -1, 64'd7);
+      folded.push_back(group);
+      group = '0;
+      group = with_slot(group, 0, OP_MOVI, 7, -1, -1, -1, -64'd9);
+      group = with_slot(group, 1, OP_ADDI, 8, 7, -1, -1, 64'd9);
+      group = with_slot(group, 2, OP_OTHER, -1, 6, 8, -1, 64'd0);
+      folded.push_back(group);
+      folded.push_back('0);
+
+      // offer them back to back, then a group that needs a register
+      base = stream.size();
+      foreach (folded[index])
+        directed_groups.push_back(folded[index]);
+      group = '0;
+      group = with_slot(group, 0, OP_OTHER, 10, 6, -1, -1, 64'd0);
+      directed_groups.push_back(group);
+      start = cycle;
+      while (stream.size() < base + folded.size() && cycle < start + 40)
+        @(posedge bus.core_clk);
+      if (stream.size() < base + folded.size()) begin
+        int missing = stream.size() - base;
+        if (pending.size() == 0)
+          fail($sformatf("fold stall: folded group %0d not taken by edge %0d", missing, cycle));
+        fail($sformatf("fold stall: folded group %0d taken at edge %0d, not offered by edge %0d (%0d cycles) with no free sent, expected from edge %0d",
+                       missing, pending[0].accept_cycle, cycle, cycle - pending[0].accept_cycle,
+                       pending[0].accept_cycle + 3));
+      end
+      expect_latency(base, base + folded.size() - 1, "fold stall: folded group");
+      for (int index = 0; index < 2; index++)
+        for (int slot = 0; slot < 2; slot++)
+          if (stream[base + index].predicted.dst_tag[12 * slot +: 12] !== tags[index][slot]
+              || stream[base + index].predicted.folded[slot] !== 1'b1)
+            fail($sformatf("fold stall: folded group %0d slot %0d got %s (%03h), folded %0b, expected %s (%03h), folded",
+                           index, slot, tag_name(stream[base + index].predicted.dst_tag[12 * slot +: 12]),
+                           stream[base + index].predicted.dst_tag[12 * slot +: 12], stream[base + index].predicted.folded[slot],
+                           tag_name(tags[index][slot]), tags[index][slot]));
+      if (board.alloc_count != 992)
+        fail($sformatf("bench error: T %0d after the folded groups", board.alloc_count));
+      $display("  folded groups offered at latency 3: #5 and #12, #-9 and p0, an empty group");
+
+      // hold the group that needs a register while no free comes
+      read_expect(ADDR_FREE_COUNT, 32'd15, "fold stall: FREE_COUNT with T at 992");
+      while (cycle < start + 40)
+        @(posedge bus.core_clk);
+      if (stream.size() != base + folded.size())
+        fail($sformatf("fold stall: group %0d, which needs a register, offered from edge %0d while no bank head is allocatable",
+                       stream[stream.size() - 1].predicted.group, stream[stream.size() - 1].offer_cycle - 1));
+      if (pending.size() != 1)
+        fail($sformatf("fold stall: %0d groups held by edge %0d, expected the group that needs a register", pending.size(),
+                       cycle));
+      $display("  group that needs a register held from edge %0d to edge %0d, no free sent", pending[0].accept_cycle,
+               cycle);
+
+      // send the frees, which complete the head words
+      free_pct = 100;
+      free_delay_max = 0;
+      wait_quiet(0);
+      capture_stream = 0;
+      decode_directed = 0;
+      check_free_count("fold stall");
+      check_fold_counters("fold stall");
+      free_pct = 60;
+      free_delay_max = 4;
+    endtask
+
+    task automatic run_fold_stall();
+      power_up();
+      fold_stall();
+    endtask
+
     task automatic run_review();
       power_up();
 
@@ -2476,6 +2607,13 @@
       sweep_fabric_reset(ADDR_IDIOM_EN, 8, 0.9, "fabric reset during an IDIOM_EN write");
       sweep_fabric_reset(ADDR_CONST_VALUE + 12'd120, 8, 0.9, "fabric reset during a CONST_LO[15] write");
       $display("fabric reset during a write ... ok");
+
+      // folded groups with no bank head allocatable
+      $display("folded groups with no head allocatable");
+      wait_quiet(1);
+      core_reset(5 * 2 * core_half_ns);
+      fold_stall();
+      $display("folded groups with no head allocatable ... ok");
     endtask
 
     // ---------------------------------------------------------------------------
@@ -3439,6 +3577,7 @@
         "reset_min": run_reset_min();
         "workload": run_workload();
         "review": run_review();
+        "fold_stall": run_fold_stall();
         "cases": run_cases();
         "counters": run_counters();
         "inject": run_inject();

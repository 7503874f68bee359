--- a/tb/goatfish_rnm_bench_pkg.sv
+++ b/tb/goatfish_rnm_bench_pkg.sv
@@ -2456,6 +2456,155 @@
       fold_stall();
     endtask
 
+    // ---------------------------------------------------------------------------
+    // checkpoint restore abandoned for an older point of the same group
+
+    // One group takes p17 to p19 for r18 and checkpoint 0, and commit frees p17 and p18
+    // before the group retires, so F is 1009 while the checkpoint holds T 0. A flush at
+    // keep 7 and one at keep 5 in the next cycle restart the restore while T sits at the
+    // checkpoint's base, two registers above the pool bound.
+    task automatic flush_abandon();
+      decode_group_t group = '0;
+      group_record record;
+      commit_t entry = '{valid: '0, registers: '0, retire: 0};
+      longint unsigned flushes_before = flushes_accepted + flushes_ignored;
+      longint unsigned ignored_before = flushes_ignored;
+      longint unsigned ckpt_before = ckpt_flushes;
+      longint unsigned first_edge = 0;
+      longint unsigned second_edge = 0;
+      longint unsigned ready_edge;
+      longint unsigned start;
+      if (board.alloc_count != 0 || board.free_count != POOL_REGS || board.history.size() != 0 || board.ckpt_next != 0
+          || board.group_next != 0)
+        fail("bench error: flush abandon needs the state after a core reset");
+      read_expect(ADDR_IDIOM_EN, 32'hF, "flush abandon: IDIOM_EN");
+
+      // rename the group and dispatch it
+      decode_enable = 0;
+      decode_gap_pct = 0;
+      dsp_ready_pct = 100;
+      retire_enable = 0;
+      free_pct = 0;
+      commit_directed = 1;
+      decode_directed = 1;
+      for (int slot = 0; slot < 3; slot++)
+        group = with_slot(group, slot, OP_OTHER, 18, -1, -1, -1, core_random.next64());
+      group = with_slot(group, 3, OP_BRANCH, -1, -1, -1, -1, 64'd0);
+      directed_groups.push_back(group);
+      wait_quiet(0);
+      record = board.history[0];
+      if (board.history.size() != 1 || !record.taken || record.predicted.ckpt_valid !== 1'b1 || record.predicted.ckpt !== 7'd0
+          || record.predicted.old_free !== 7'b0000110 || board.alloc_count != 3)
+        fail($sformatf("bench error: %0d groups, checkpoint %0b/%0d, old_free %07b, T %0d after the first group",
+                       board.history.size(), record.predicted.ckpt_valid, record.predicted.ckpt,
+                       record.predicted.old_free, board.alloc_count));
+      for (int slot = 0; slot < 3; slot++)
+        if (record.predicted.dst_tag[12 * slot +: 12] !== register_tag(17 + slot, 0))
+          fail($sformatf("bench error: slot %0d took %s, expected p%0d", slot, tag_name(record.predicted.dst_tag[12 * slot +: 12]),
+                         17 + slot));
+      $display("  group 0 took p17, p18, p19 for r18 and checkpoint 0, dispatched at edge %0d, T %0d", record.taken_cycle,
+               board.alloc_count);
+
+      // free p17 and p18 without a retire
+      for (int slot = 1; slot < 3; slot++) begin
+        entry.valid[slot - 1] = 1'b1;
+        entry.registers[10 * (slot - 1) +: 10] = record.predicted.old_tag[12 * slot + 1 +: 10];
+      end
+      commit_queue.push_back(entry);
+      wait_quiet(0);
+      if (board.free_count != 1009)
+        fail($sformatf("bench error: F %0d after freeing p17 and p18", board.free_count));
+      read_expect(ADDR_FREE_COUNT, 32'd1006, "flush abandon: FREE_COUNT before the flushes");
+      $display("  p17 and p18 freed in one cycle, F %0d, FREE_COUNT %0d", board.free_count, board.free_registers());
+
+      // flush at keep 7, then at keep 5
+      flush_now(8'd0, SLOTS, 1, FLUSH_NOW, 0);
+      flush_now(8'd0, 5, 1, FLUSH_NOW, 0);
+
+      // Sample a quarter cycle after each edge, because this process can resume
+      // at an edge before the observer has counted it.
+      start = cycle;
+      while (flush_queue.size() > 0 || restore_running || flushes_accepted + flushes_ignored < flushes_before + 2) begin
+        @(posedge bus.core_clk);
+        #(core_half_ns * 0.5);
+        if (first_edge == 0 && flushes_accepted + flushes_ignored > flushes_before)
+          first_edge = cycle;
+        if (second_edge == 0 && flushes_accepted + flushes_ignored > flushes_before + 1)
+          second_edge = cycle;
+        if (cycle > start + 20)
+          fail($sformatf("flush abandon: restore not ended by edge %0d (%0d flushes registered, dec_ready %0b)", cycle,
+                         flushes_accepted + flushes_ignored - flushes_before, bus.dec_ready));
+      end
+      ready_edge = cycle - 1;
+      if (second_edge != first_edge + 1)
+        fail($sformatf("bench error: flushes registered at edges %0d and %0d", first_edge, second_edge));
+      if (flushes_ignored != ignored_before || ckpt_flushes != ckpt_before + 2)
+        fail($sformatf("flush abandon: the flush at keep 5 was not taken as the older point (%0d ignored, %0d checkpoint restores)",
+                       flushes_ignored - ignored_before, ckpt_flushes - ckpt_before));
+      if (ready_edge > second_edge + 3)
+        fail($sformatf("flush abandon: dec_ready high from edge %0d, %0d edges after the second flush's", ready_edge,
+                       ready_edge - second_edge));
+      $display("  flush (0, 7) registered at edge %0d, flush (0, 5) at edge %0d, dec_ready high from edge %0d", first_edge,
+               second_edge, ready_edge);
+
+      // check the point after slot 4
+      if (board.alloc_count != 3 || board.free_count != 1009 || board.history[0].kept != 5 || board.map[18] !== register_tag(19, 0))
+        fail($sformatf("bench error: T %0d, F %0d, %0d slots kept, r18 %s after the restore", board.alloc_count,
+                       board.free_count, board.history[0].kept, tag_name(board.map[18])));
+      read_expect(ADDR_FREE_COUNT, 32'd1006, "flush abandon: FREE_COUNT after the restore");
+      $display("  restore ended with T 3, F 1009, FREE_COUNT 1006");
+
+      // probe the map, then take p20 to p26
+      probe_map();
+      decode_directed = 1;
+      group = '0;
+      group = with_slot(group, 0, OP_OTHER, 18, 18, -1, -1, 64'd0);
+      for (int slot = 1; slot < SLOTS; slot++)
+        group = with_slot(group, slot, OP_OTHER, slot, 18, -1, -1, 64'(slot));
+      directed_groups.push_back(group);
+      wait_quiet(0);
+      record = board.history[board.history.size() - 1];
+      if (record.predicted.src_tag[11:0] !== register_tag(19, 0))
+        fail($sformatf("bench error: r18 read as %s after the restore", tag_name(record.predicted.src_tag[11:0])));
+      for (int slot = 0; slot < SLOTS; slot++)
+        if (record.predicted.dst_tag[12 * slot +: 12] !== register_tag(20 + slot, 0))
+          fail($sformatf("bench error: slot %0d took %s after the restore, expected p%0d", slot,
+                         tag_name(record.predicted.dst_tag[12 * slot +: 12]), 20 + slot));
+      $display("  map probed, group %0d read p19 for r18 and took p20 to p26", record.predicted.group);
+
+      // Retire group 0 with no lanes, because commit has freed its two old mappings
+      // already. Drop them from the bench's queue to avoid freeing them twice.
+      entry = '{valid: '0, registers: '0, retire: 1};
+      commit_queue.push_back(entry);
+      wait_quiet(0);
+      if (free_queue.size() != 2 || free_queue[0].number != 10'd17 || free_queue[1].number != 10'd18)
+        fail($sformatf("bench error: %0d frees queued at the retire of group 0", free_queue.size()));
+      free_queue.delete();
+      commit_directed = 0;
+      decode_directed = 0;
+      retire_enable = 1;
+      free_pct = 60;
+      check_free_count("flush abandon");
+
+      // hand out ring entries past p17, p18 and the wrap
+      set_traffic(MIX_HEAVY, 0, 100, 0);
+      retire_delay = 1;
+      retire_pct = 100;
+      free_pct = 100;
+      free_delay_max = 0;
+      while (board.alloc_count < 1100)
+        @(posedge bus.core_clk);
+      decode_enable = 0;
+      free_pct = 60;
+      free_delay_max = 4;
+      check_free_count("flush abandon, past the ring's wrap");
+    endtask
+
+    task automatic run_flush_abandon();
+      power_up();
+      flush_abandon();
+    endtask
+
     task automatic run_review();
       power_up();
 
@@ -2614,6 +2763,13 @@
       core_reset(5 * 2 * core_half_ns);
       fold_stall();
       $display("folded groups with no head allocatable ... ok");
+
+      // checkpoint restore abandoned for an older point
+      $display("checkpoint restore abandoned for an older point");
+      wait_quiet(1);
+      core_reset(5 * 2 * core_half_ns);
+      flush_abandon();
+      $display("checkpoint restore abandoned for an older point ... ok");
     endtask
 
     // ---------------------------------------------------------------------------
@@ -3578,6 +3734,7 @@
         "workload": run_workload();
         "review": run_review();
         "fold_stall": run_fold_stall();
+        "flush_abandon": run_flush_abandon();
         "cases": run_cases();
         "counters": run_counters();
         "inject": run_inject();

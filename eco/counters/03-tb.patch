--- a/tb/goatfish_rnm_tb_pkg.sv
+++ b/tb/goatfish_rnm_tb_pkg.sv
@@ -40,6 +40,8 @@
   localparam logic [11:0] ADDR_CONST_VALUE = 12'h100;
   localparam logic [11:0] ADDR_CONST_CTRL = 12'h200;
 
+  localparam logic [31:0] COUNTER_TOP = 32'hFFFF_FFFF;
+
   typedef struct packed {
     logic [SLOTS-1:0]        slot_valid;
     logic [5*SLOTS-1:0]      op;
@@ -108,6 +110,12 @@
     endfunction
   endclass
 
+  // counters stop at the top instead of wrapping
+  function automatic longint unsigned counter_sum(longint unsigned value, longint unsigned count);
+    longint unsigned total = value + count;
+    return total > COUNTER_TOP ? COUNTER_TOP : total;
+  endfunction
+
   function automatic logic [11:0] register_tag(int number, bit ready);
     return {1'b0, 10'(number), ready};
   endfunction
@@ -222,12 +230,14 @@
     decode_group_t decode;
     dispatch_group_t predicted;
     int rules [SLOTS];
+    int fold_counts [4];
     logic [11:0] map_before [ARCH_REGS];
     int unsigned alloc_before;
     int ckpt_next_before;
     int kept;
     bit taken;
     longint unsigned accept_cycle;
+    longint unsigned offer_cycle;
     longint unsigned taken_cycle;
   endclass
 
@@ -284,6 +294,12 @@
       end
     endfunction
 
+    // a write loads the counter
+    function void load_fold(int counter, logic [31:0] value);
+      fold_low[counter] = value;
+      fold_high[counter] = value;
+    endfunction
+
     function int unsigned free_registers();
       return free_count - alloc_count;
     endfunction
@@ -457,8 +473,9 @@
         if (predicted.dst_valid[slot])
           map[dst_of(group, slot)] = predicted.dst_tag[12 * slot +: 12];
       foreach (counts[counter]) begin
-        fold_low[counter] += counts[counter];
-        fold_high[counter] += counts[counter];
+        fold_low[counter] = counter_sum(fold_low[counter], counts[counter]);
+        fold_high[counter] = counter_sum(fold_high[counter], counts[counter]);
+        record.fold_counts[counter] = counts[counter];
       end
 
       // checkpoint and group number
--- a/tb/goatfish_rnm_bench_pkg.sv
+++ b/tb/goatfish_rnm_bench_pkg.sv
@@ -28,6 +28,9 @@
   localparam int KIND_END = 8'hFF;
   localparam logic [31:0] CASE_MAGIC = 32'h524E_4D31;
 
+  localparam logic [63:0] FOLD_CONSTANT = 64'd1000;
+  localparam int STREAM_GROUPS = 8;
+
   class goatfish_rnm_bench;
     virtual goatfish_rnm_if bus;
 
@@ -49,6 +52,7 @@
 
     longint unsigned cycle = 0;
     longint unsigned fabric_cycle = 0;
+    real core_edge_ns = 0.0;
 
     // decode driver
     bit decode_enable = 0;
@@ -158,7 +162,7 @@
     logic [31:0] shadow_const_hi [CONST_ENTRIES];
     bit shadow_const_valid [CONST_ENTRIES];
     logic [8:0] shadow_ecc_inject = 0;
-    int ecc_expected = 0;
+    longint unsigned ecc_expected = 0;
 
     // fabric side tracking
     bit fabric_live = 0;
@@ -171,11 +175,20 @@
     bit bus_pulses_checked = 1;
     real core_reset_time = -1.0;
 
+    // core edges counted at each transfer's address phase and at the fabric edge that raised ahb_hreadyout for it
+    longint unsigned address_cycles [$];
+    longint unsigned done_cycles [$];
+
+    // groups renamed while a counter write or read crosses
+    bit capture_stream = 0;
+    group_record stream [$];
+
     // case replay
     bit cases_mode = 0;
     logic [1279:0] case_stimulus [0:2047];
     logic [1279:0] case_expect [0:1023];
     int case_expect_index = 0;
+    logic [31:0] case_counter_base [5];
 
     // ---------------------------------------------------------------------------
     // random groups
@@ -294,7 +307,7 @@
     function automatic void add_squashed_folds(decode_group_t group);
       logic [63:0] counts = board.count_folds(group);
       for (int counter = 0; counter < 4; counter++)
-        board.fold_high[counter] += counts[16 * counter +: 16];
+        board.fold_high[counter] = counter_sum(board.fold_high[counter], counts[16 * counter +: 16]);
     endfunction
 
     function automatic void observe_dispatch(bit flush_now);
@@ -318,6 +331,9 @@
             ambiguous++;
         link_record = board.rename(head.group, ambiguous, seen.ckpt_valid);
         link_record.accept_cycle = head.accept_cycle;
+        link_record.offer_cycle = cycle;
+        if (capture_stream)
+          stream.push_back(link_record);
         last_progress = cycle;
         if (cases_mode) begin
           logic [1279:0] word = case_expect[case_expect_index];
@@ -695,6 +711,7 @@
       offer_ended = 0;
       cycle++;
       current_cycle = cycle;
+      core_edge_ns = $realtime;
       if (cycle > cycle_limit)
         fail($sformatf("watchdog: more than %0d cycles", cycle_limit));
       if (core_live && (pending.size() > 0 || link_record != null || restore_running)
@@ -788,10 +805,15 @@
                              output int status [$]);
       int issued = 0;
       int active = -1;
+      longint unsigned edge_cycle;
+      longint unsigned previous_edge_cycle;
       read_data.delete();
       status.delete();
+      address_cycles.delete();
+      done_cycles.delete();
       if (!at_once)
         @(posedge bus.fabric_clk);
+      edge_cycle = cycle;
       bus.ahb_hsel <= 1'b1;
       bus.ahb_htrans <= 2'b10;
       bus.ahb_haddr <= addresses[0];
@@ -799,6 +821,8 @@
       bus.ahb_hsize <= size;
       while (status.size() < addresses.size()) begin
         @(posedge bus.fabric_clk);
+        previous_edge_cycle = edge_cycle;
+        edge_cycle = cycle;
         if (!bus.fabric_rst_n) begin
           while (status.size() < addresses.size()) begin
             status.push_back(AHB_ABORTED);
@@ -813,10 +837,12 @@
             continue;
           status.push_back(bus.ahb_hresp ? AHB_ERROR : AHB_OKAY);
           read_data.push_back(bus.ahb_hrdata);
+          done_cycles.push_back(previous_edge_cycle);
           active = -1;
         end
         if (issued < addresses.size() && bus.ahb_hreadyout) begin
           active = issued;
+          address_cycles.push_back(edge_cycle);
           bus.ahb_hwdata <= write ? data[issued] : 32'(bus_random.next64());
           issued++;
           if (issued < addresses.size()) begin
@@ -913,10 +939,10 @@
         end
         else if (address == ADDR_ECC_INJECT)
           shadow_ecc_inject = {data[8], 2'b00, data[5:0]};
-        else if (address >= 12'h020 && address <= 12'h02C) begin
-          board.fold_low[(address - 12'h020) / 4] = 0;
-          board.fold_high[(address - 12'h020) / 4] = 0;
-        end
+        else if (address == ADDR_ECC_COUNT)
+          ecc_expected = data;
+        else if (address >= 12'h020 && address <= 12'h02C)
+          board.load_fold((address - 12'h020) / 4, data);
         else if (address >= ADDR_CONST_VALUE && address < ADDR_CONST_VALUE + 12'h080) begin
           entry = (address - ADDR_CONST_VALUE) / 8;
           if (address[2])
@@ -1704,7 +1730,7 @@
       check_free_count("1400 allocations after reset");
     endtask
 
-    task automatic ecc_lap(logic [5:0] bit_number, int expected_count);
+    task automatic ecc_lap(logic [5:0] bit_number, int corrections);
       int unsigned start;
       register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT");
       read_expect(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT armed");
@@ -1721,28 +1747,40 @@
         @(posedge bus.core_clk);
       decode_enable = 0;
       wait_quiet(1);
-      read_expect(ADDR_ECC_COUNT, expected_count, $sformatf("ECC_COUNT after bit %0d", bit_number));
-      $display("  ECC_INJECT bit %0d: ECC_COUNT %0d", bit_number, expected_count);
+      ecc_expected = counter_sum(ecc_expected, corrections);
+      read_expect(ADDR_ECC_COUNT, ecc_expected, $sformatf("ECC_COUNT after bit %0d", bit_number));
+      $display("  ECC_INJECT bit %0d: ECC_COUNT %0d", bit_number, ecc_expected);
     endtask
 
     // Inject into the next word that one bank writes. The word must be read exactly once as T
     // passes it and once more after a checkpoint restore puts the bank's head back into it,
-    // so that a missed or repeated read in any bank shows in ECC_COUNT.
-    task automatic ecc_bank_lap(int bank, logic [5:0] bit_number);
+    // so that a missed or repeated read in any bank shows in ECC_COUNT. With two words, the
+    // next bank's word is injected as well, so that one cycle can correct two words.
+    task automatic ecc_bank_lap(int bank, logic [5:0] bit_number, int words = 1);
       int unsigned word_end;
       int position;
+      logic [5:0] last_bit = bit_number;
       decode_group_t branch = '0;
       collect_frees(40);
       align_free_count(24 + bank);
       register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT");
       word_end = board.free_count;
 
+      // arm again for the next bank once the first word is written
+      if (words > 1) begin
+        last_bit = 6'((int'(bit_number) + 23) % 46);
+        free_directed(1, 1);
+        run_cycles(8);
+        read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, bit_number}, "ECC_INJECT after the first word was written");
+        register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, last_bit}, "ECC_INJECT for the next bank");
+      end
+
       // write the word, then bring T to 28 entries before its last one
       set_traffic(MIX_HEAVY, 0, 100, 0);
       free_pct = 100;
       while (board.free_count < word_end + 64)
         @(posedge bus.core_clk);
-      read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, bit_number}, "ECC_INJECT after the word was written");
+      read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, last_bit}, "ECC_INJECT after the word was written");
       while (board.alloc_count + 100 < word_end)
         @(posedge bus.core_clk);
       decode_enable = 0;
@@ -1772,9 +1810,10 @@
         @(posedge bus.core_clk);
       decode_enable = 0;
       wait_quiet(1);
-      ecc_expected += 2;
+      ecc_expected = counter_sum(ecc_expected, 2 * words);
       read_expect(ADDR_ECC_COUNT, ecc_expected, $sformatf("ECC_COUNT after bank %0d, bit %0d", bank, bit_number));
-      $display("  ECC_INJECT bank %0d bit %0d: read twice, ECC_COUNT %0d", bank, bit_number, ecc_expected);
+      $display("  ECC_INJECT bank %0d bit %0d, %0d word%s: read twice, ECC_COUNT %0d", bank, bit_number, words,
+               words > 1 ? "s" : "", ecc_expected);
     endtask
 
     // Each architectural register holds each constant register once, as its only holder,
@@ -1884,10 +1923,13 @@
       foreach (statuses[index])
         if (statuses[index] != AHB_OKAY)
           fail("burst write not OKAY");
+      ecc_expected = 32'h77;
+      board.load_fold(0, 32'h1);
+      board.load_fold(1, 32'h2);
       addresses = '{ADDR_STATUS, ADDR_IDIOM_EN, ADDR_FREE_COUNT, ADDR_ECC_COUNT, 12'h014, ADDR_ECC_INJECT};
       ahb_burst(0, addresses, values, 3'd2, 0, results, statuses);
       if (statuses[4] != AHB_ERROR || results[0] != 32'd3 || results[1] != 32'hA || results[2] != 32'd1007
-          || results[3] != 0 || results[5] != 0 || statuses[5] != AHB_OKAY)
+          || results[3] != 32'h77 || results[5] != 0 || statuses[5] != AHB_OKAY)
         fail("burst read gave wrong data or responses");
       register_write(ADDR_IDIOM_EN, 32'hF, "IDIOM_EN");
       $display("  IDLE, BUSY and INCR bursts ok");
@@ -1940,8 +1982,8 @@
       wait_quiet(1);
       check_fold_counters("idiom traffic");
       for (int counter = 0; counter < 4; counter++)
-        register_write(ADDR_FOLD_ZERO + 12'(4 * counter), 32'(test_random.next64()), "FOLD clear");
-      check_fold_counters("cleared");
+        register_write(ADDR_FOLD_ZERO + 12'(4 * counter), 32'(test_random.next64()), "FOLD load");
+      check_fold_counters("loaded");
       set_traffic(MIX_IDIOMS, 10, 80, 4);
       run_cycles(600);
       decode_enable = 0;
@@ -1951,9 +1993,10 @@
       // error injection in every bank, in data and check bits, and past the word
       for (int bank = 0; bank < 8; bank++)
         ecc_bank_lap(bank, ecc_bits[bank]);
-      register_write(ADDR_ECC_COUNT, 32'hFFFF_FFFF, "ECC_COUNT clear");
+      register_write(ADDR_ECC_COUNT, COUNTER_TOP, "ECC_COUNT at the top");
+      read_expect(ADDR_ECC_COUNT, COUNTER_TOP, "ECC_COUNT loaded at the top");
+      register_write(ADDR_ECC_COUNT, 0, "ECC_COUNT clear");
       read_expect(ADDR_ECC_COUNT, 0, "ECC_COUNT cleared");
-      ecc_expected = 0;
       ecc_lap(6'd50, 0);
       check_free_count("ahb");
     endtask
@@ -2419,6 +2462,631 @@
       $display("fabric reset during a write ... ok");
     endtask
 
+    // ---------------------------------------------------------------------------
+    // counters from release 1.2
+
+    function automatic string counter_name(int counter);
+      string names [5] = '{"FOLD_ZERO", "FOLD_INLINE", "FOLD_CONST", "FOLD_ADDI", "ECC_COUNT"};
+      return names[counter];
+    endfunction
+
+    function automatic logic [11:0] counter_address(int counter);
+      return counter == 4 ? ADDR_ECC_COUNT : ADDR_FOLD_ZERO + 12'(4 * counter);
+    endfunction
+
+    function automatic int counter_index(logic [11:0] address);
+      if (address == ADDR_ECC_COUNT)
+        return 4;
+      if (address >= ADDR_FOLD_ZERO && address <= ADDR_FOLD_ZERO + 12'hC && address[1:0] == 2'b00)
+        return int'(address - ADDR_FOLD_ZERO) / 4;
+      return -1;
+    endfunction
+
+    // value of a counter while nothing is counted
+    function automatic logic [31:0] counter_expected(int counter);
+      if (counter == 4)
+        return 32'(ecc_expected);
+      if (board.fold_low[counter] != board.fold_high[counter])
+        fail($sformatf("bench error: %s is known only as %0d to %0d", counter_name(counter),
+                       board.fold_low[counter], board.fold_high[counter]));
+      return 32'(board.fold_low[counter]);
+    endfunction
+
+    function automatic void counter_known(int counter, logic [31:0] value);
+      if (counter == 4)
+        ecc_expected = value;
+      else
+        board.load_fold(counter, value);
+    endfunction
+
+    task automatic expect_counter(int counter, string what);
+      read_expect(counter_address(counter), counter_expected(counter), $sformatf("%s, %s", what, counter_name(counter)));
+    endtask
+
+    // all five counters in one burst
+    task automatic expect_counters(string what);
+      logic [11:0] addresses [$];
+      logic [31:0] values [$];
+      int statuses [$];
+      for (int counter = 0; counter < 5; counter++)
+        addresses.push_back(counter_address(counter));
+      ahb_burst(0, addresses, values, 3'd2, 0, values, statuses);
+      for (int counter = 0; counter < 5; counter++)
+        if (statuses[counter] != AHB_OKAY || values[counter] !== counter_expected(counter))
+          fail($sformatf("%s: %s read %s %08h, expected %08h", what, counter_name(counter),
+                         status_name(statuses[counter]), values[counter], counter_expected(counter)));
+      $display("  %s: counters %08h %08h %08h %08h, ECC_COUNT %08h", what, values[0], values[1], values[2],
+               values[3], values[4]);
+    endtask
+
+    task automatic preset_counter(int counter, logic [31:0] value);
+      wait_quiet(0);
+      register_write(counter_address(counter), value, $sformatf("%s preset", counter_name(counter)));
+      expect_counter(counter, "preset");
+    endtask
+
+    // one group with a number of slots folded by each rule, its other slots empty
+    function automatic decode_group_t folding_group(int zero, int inline_count, int constant, int addi, int salt);
+      decode_group_t group = random_group(MIX_RANDOM);
+      logic [63:0] writer_value = 0;
+      int writer = -1;
+      int slot = 0;
+      if (zero + inline_count + constant + addi > SLOTS || (addi > 0 && inline_count == 0))
+        fail("bench error: the folds do not fit one group");
+      for (int index = 0; index < SLOTS; index++)
+        group = without_slot(group, index);
+
+      // inline immediates first, so that the add immediates read the first of them
+      for (int index = 0; index < inline_count; index++) begin
+        longint value = 1 + (salt * 37 + index * 101) % 500;
+        if (index % 2 == 1)
+          value = -value;
+        group = with_slot(group, slot, OP_MOVI, 1 + slot, -1, -1, -1, 64'(value));
+        if (writer < 0) begin
+          writer = slot;
+          writer_value = 64'(value);
+        end
+        slot++;
+      end
+      for (int index = 0; index < zero; index++) begin
+        int source = 40 + (salt + index) % 20;
+        case (index % 3)
+          0: group = with_slot(group, slot, OP_SUB, 1 + slot, source, source, -1, core_random.next64());
+          1: group = with_slot(group, slot, OP_XOR, 1 + slot, source, source, 61, core_random.next64());
+          default: group = with_slot(group, slot, OP_MOVI, 1 + slot, -1, -1, -1, 64'd0);
+        endcase
+        slot++;
+      end
+      for (int index = 0; index < constant; index++) begin
+        group = with_slot(group, slot, OP_MOVI, 1 + slot, -1, -1, -1, FOLD_CONSTANT);
+        slot++;
+      end
+
+      // the second sum is zero, which the add-immediate rule folds to p0
+      for (int index = 0; index < addi; index++) begin
+        logic [63:0] immediate = index == 1 ? -writer_value : 64'(3 + index);
+        group = with_slot(group, slot, OP_ADDI, 1 + slot, 1 + writer, -1, -1, immediate);
+        slot++;
+      end
+      return group;
+    endfunction
+
+    // folds for one counter alone; an add immediate also needs its inline writer
+    function automatic decode_group_t single_rule_group(int counter, int count, int salt);
+      case (counter)
+        0: return folding_group(count, 0, 0, 0, salt);
+        1: return folding_group(0, count, 0, 0, salt);
+        2: return folding_group(0, 0, count, 0, salt);
+        default: return folding_group(0, 1, 0, count, salt);
+      endcase
+    endfunction
+
+    // groups back to back at full rate, then nothing in the pipeline
+    task automatic send_folds(int counter, int counts [$]);
+      decode_directed = 1;
+      decode_gap_pct = 0;
+      dsp_ready_pct = 100;
+      foreach (counts[index])
+        directed_groups.push_back(single_rule_group(counter, counts[index], core_random.below(1000)));
+      wait_quiet(0);
+      decode_directed = 0;
+    endtask
+
+    // preset just below the top, then folds that reach and cross it
+    task automatic fold_crossing(int counter);
+      int most = counter == 3 ? SLOTS - 1 : SLOTS;
+      int single [4] = '{5, 5, 1, 4};
+
+      // a write of the top stays there
+      preset_counter(counter, COUNTER_TOP);
+      send_folds(counter, '{1});
+      expect_counter(counter, "a fold after a write of the top");
+
+      // within one group, then more folds at the top
+      preset_counter(counter, COUNTER_TOP - 3);
+      send_folds(counter, '{most});
+      expect_counter(counter, "one group across the top");
+      send_folds(counter, '{2});
+      expect_counter(counter, "more folds at the top");
+
+      // successive groups read one by one: top - 6, top - 1, the top exactly, then past it
+      preset_counter(counter, COUNTER_TOP - 11);
+      foreach (single[index]) begin
+        send_folds(counter, '{single[index]});
+        expect_counter(counter, $sformatf("group %0d of %0d folds from the top - 11", index, single[index]));
+      end
+
+      // successive groups back to back
+      preset_counter(counter, COUNTER_TOP - 10);
+      send_folds(counter, '{4, 4, 4, 4});
+      expect_counter(counter, "four groups across the top");
+      if (counter_expected(counter) != COUNTER_TOP)
+        fail($sformatf("bench error: %s did not reach the top", counter_name(counter)));
+      $display("  %s: stops at the top within a group and across groups", counter_name(counter));
+    endtask
+
+    // sum of one counter's folds over stream groups first to last
+    function automatic longint unsigned stream_folds(int counter, int first, int last);
+      longint unsigned total = 0;
+      if (counter == 4)
+        return 0;
+      for (int index = first; index <= last && index < stream.size(); index++)
+        total += stream[index].fold_counts[counter];
+      return total;
+    endfunction
+
+    // Stream groups offered by a given edge were renamed by then, because the count is made no
+    // later than the edge that loads the dispatch buffer.
+    function automatic int offered_by(longint unsigned edge_cycle);
+      int count = 0;
+      foreach (stream[index])
+        if (stream[index].offer_cycle <= edge_cycle)
+          count++;
+      return count;
+    endfunction
+
+    // stream groups taken from decode before a given edge; the later ones are renamed after it
+    function automatic int taken_before(longint unsigned edge_cycle);
+      int count = 0;
+      foreach (stream[index])
+        if (stream[index].accept_cycle < edge_cycle)
+          count++;
+      return count;
+    endfunction
+
+    // A counter write while a stream of groups counts, the stream started offset core cycles after
+    // the write (before it when negative). A reset_ns of 0 or more drops the fabric reset into the
+    // write, and the counter is then read in the first cycle after the reset. The first and last
+    // stream group that can have counted from the written value come back, -1 for a lost write.
+    task automatic stream_write(int counter, logic [31:0] value, int offset, real reset_ns, int salt,
+                                output int first_counted, output int last_counted);
+      int patterns [8][4] = '{'{1, 1, 1, 1}, '{2, 1, 1, 2}, '{1, 2, 2, 1}, '{3, 1, 1, 1},
+                              '{1, 3, 1, 2}, '{2, 1, 3, 1}, '{1, 1, 1, 3}, '{2, 2, 1, 2}};
+      logic [11:0] address = counter_address(counter);
+      logic [31:0] old_value;
+      logic [31:0] read_value;
+      logic [31:0] final_value;
+      logic [31:0] unused;
+      int write_status = AHB_ABORTED;
+      int read_status = AHB_ABORTED;
+      bit write_issued = 0;
+      longint unsigned write_address = 0;
+      longint unsigned write_done = 0;
+      longint unsigned read_address = 0;
+      longint unsigned read_done = 0;
+      decode_group_t groups [$];
+      int candidates [$];
+      int first_possible;
+      int last_possible;
+      bit read_fits = 0;
+
+      wait_quiet(0);
+      old_value = counter_expected(counter);
+      for (int index = 0; index < STREAM_GROUPS; index++) begin
+        int pattern = (salt + index) % 8;
+        groups.push_back(folding_group(patterns[pattern][0], patterns[pattern][1], patterns[pattern][2],
+                                       patterns[pattern][3], salt + index));
+      end
+      stream.delete();
+      capture_stream = 1;
+      decode_directed = 1;
+      decode_gap_pct = 0;
+      dsp_ready_pct = 100;
+
+      @(posedge bus.core_clk);
+      fork
+        begin
+          run_cycles(offset < 0 ? -offset : 0);
+          if (reset_ns < 0) begin
+            ahb_access(1, address, value, 3'd2, unused, write_status);
+            write_issued = 1;
+            write_address = address_cycles[0];
+            write_done = done_cycles[0];
+            ahb_access(0, address, 0, 3'd2, read_value, read_status);
+          end
+          else begin
+            logic [11:0] addresses [$];
+            logic [31:0] values [$];
+            int statuses [$];
+            longint unsigned reset_end = 0;
+            fork
+              begin
+                ahb_access(1, address, value, 3'd2, unused, write_status);
+                write_issued = address_cycles.size() > 0;
+                if (write_issued)
+                  write_address = address_cycles[0];
+                if (write_status == AHB_OKAY)
+                  write_done = done_cycles[0];
+              end
+              begin
+                @(posedge bus.fabric_clk);
+                #(reset_ns);
+                fabric_reset(4 * 2 * fabric_half_ns);
+                reset_end = cycle;
+              end
+            join
+
+            // The core half performs a write that reached it before the fabric half leaves reset.
+            if (write_status != AHB_OKAY)
+              write_done = reset_end;
+            addresses.push_back(address);
+            ahb_burst(0, addresses, values, 3'd2, 1, values, statuses);
+            read_status = statuses[0];
+            read_value = values[0];
+          end
+          if (read_status == AHB_OKAY) begin
+            read_address = address_cycles[0];
+            read_done = done_cycles[0];
+          end
+        end
+        begin
+          run_cycles(offset > 0 ? offset : 0);
+          foreach (groups[index])
+            directed_groups.push_back(groups[index]);
+        end
+      join
+      wait_quiet(0);
+      capture_stream = 0;
+      decode_directed = 0;
+      if (stream.size() != STREAM_GROUPS)
+        fail($sformatf("bench error: %0d stream groups renamed", stream.size()));
+      if (reset_ns < 0 && write_status != AHB_OKAY)
+        fail($sformatf("%s write of %08h gave %s", counter_name(counter), value, status_name(write_status)));
+      if (read_status != AHB_OKAY)
+        fail($sformatf("%s read after the write gave %s", counter_name(counter), status_name(read_status)));
+      ahb_access(0, address, 0, 3'd2, final_value, read_status);
+      if (read_status != AHB_OKAY)
+        fail($sformatf("%s read after the stream gave %s", counter_name(counter), status_name(read_status)));
+
+      // outcomes that give the final value: the first group counted from W, or the write lost whole
+      first_possible = offered_by(write_address + 1);
+      last_possible = taken_before(write_done);
+      if (write_issued && write_status != AHB_ERROR)
+        for (int first = first_possible; first <= last_possible; first++)
+          if (counter_sum(value, stream_folds(counter, first, STREAM_GROUPS - 1)) == final_value)
+            candidates.push_back(first);
+      if (write_status != AHB_OKAY && counter_sum(old_value, stream_folds(counter, 0, STREAM_GROUPS - 1)) == final_value)
+        candidates.push_back(-1);
+      if (candidates.size() == 0)
+        fail($sformatf("%s: %08h after a write of %08h (old %08h, stream at %0d cycles), expected W plus the folds of stream groups %0d to %0d on",
+                       counter_name(counter), final_value, value, old_value, offset, first_possible, last_possible));
+
+      // the read sees the groups counted up to the cycle that performs it
+      foreach (candidates[index]) begin
+        int first = candidates[index] < 0 ? 0 : candidates[index];
+        logic [31:0] base = candidates[index] < 0 ? old_value : value;
+        for (int end_index = offered_by(read_address); end_index <= taken_before(read_done); end_index++)
+          if (counter_sum(base, end_index > first ? stream_folds(counter, first, end_index - 1) : 0) == read_value)
+            read_fits = 1;
+      end
+      if (!read_fits)
+        fail($sformatf("%s: read %08h while the stream counted, after a write of %08h (old %08h), outside its bounds",
+                       counter_name(counter), read_value, value, old_value));
+
+      counter_known(counter, final_value);
+      first_counted = candidates[0];
+      last_counted = candidates[candidates.size() - 1];
+    endtask
+
+    task automatic fabric_edge_after_core(real low_ns, real high_ns);
+      @(posedge bus.fabric_clk);
+      for (int edges = 0; $realtime - core_edge_ns < low_ns || $realtime - core_edge_ns >= high_ns; edges++) begin
+        if (edges > 100)
+          fail("bench error: no fabric edge at the wanted distance from a core edge");
+        @(posedge bus.fabric_clk);
+      end
+    endtask
+
+    // ECC_COUNT writes swept cycle by cycle against the correction that a checkpoint restore
+    // makes when it puts a bank's head back into an injected word, one restore for each step
+    task automatic ecc_write_sweep(int bank, logic [5:0] bit_number, int steps);
+      int unsigned word_end;
+      int position;
+      logic [7:0] number;
+      decode_group_t branch = '0;
+      int outcomes [$];
+      int counted = 0;
+      int replaced = 0;
+
+      // inject, then a checkpoint with T 28 entries before the word's last one
+      collect_frees(40);
+      align_free_count(24 + bank);
+      register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT");
+      word_end = board.free_count;
+      set_traffic(MIX_HEAVY, 0, 100, 0);
+      free_pct = 100;
+      while (board.free_count < word_end + 64)
+        @(posedge bus.core_clk);
+      while (board.alloc_count + 100 < word_end)
+        @(posedge bus.core_clk);
+      decode_enable = 0;
+      wait_quiet(0);
+      retire_enable = 0;
+      decode_directed = 1;
+      push_allocating_groups(int'(word_end - 28 - board.alloc_count));
+      branch = with_slot(branch, 0, OP_BRANCH, -1, 1, -1, -1, 64'd0);
+      directed_groups.push_back(branch);
+      wait_quiet(0);
+      position = board.history.size() - 1;
+      if (board.history[position].decode !== branch || !board.history[position].predicted.ckpt_valid
+          || board.history[position].alloc_before != word_end - 28)
+        fail("bench error: no checkpoint before the injected word");
+      number = board.history[position].predicted.group;
+
+      for (int step = 0; step < steps; step++) begin
+        logic [31:0] value = 32'h0A00_0000 + 32'(step << 8);
+        logic [31:0] seen;
+        int status;
+        longint unsigned address_cycle;
+        longint unsigned done_cycle;
+
+        // Take T past the word, then restore step core cycles after the fabric edge that starts
+        // the write. That edge lies 0.34 to 0.44 ns after a core edge at every step, so that the
+        // write reaches the core a fixed number of core edges later and the restore moves against
+        // it by exactly one core cycle a step.
+        push_allocating_groups(48);
+        wait_quiet(0);
+        fabric_edge_after_core(0.34, 0.44);
+        fork
+          begin
+            ahb_access(1, ADDR_ECC_COUNT, value, 3'd2, seen, status);
+            address_cycle = address_cycles[0];
+            done_cycle = done_cycles[0];
+          end
+          begin
+            run_cycles(step);
+            flush_now(number, 0, 1, FLUSH_NOW, 0);
+            wait_restore_end();
+          end
+        join
+        if (status != AHB_OKAY)
+          fail($sformatf("ECC_COUNT write of %08h gave %s", value, status_name(status)));
+        ahb_access(0, ADDR_ECC_COUNT, 0, 3'd2, seen, status);
+
+        // The restore reads the word after the edge that registers the flush and by its third
+        // edge, and the count is allowed one edge more.
+        if (status != AHB_OKAY || !(seen == value || seen == value + 1)
+            || (restore_start >= done_cycle && seen != value + 1) || (restore_start + 3 <= address_cycle && seen != value))
+          fail($sformatf("ECC_COUNT %s %08h after a write of %08h, flush at edge %0d, write from edge %0d to %0d",
+                         status_name(status), seen, value, restore_start, address_cycle, done_cycle));
+        ecc_expected = seen;
+        outcomes.push_back(seen == value ? 0 : 1);
+        $display("  ECC_COUNT write from edge %0d to %0d, restore from edge %0d: %s", address_cycle, done_cycle,
+                 restore_start, seen == value ? "replaced by the write" : "counted after the write");
+      end
+      foreach (outcomes[step])
+        if (outcomes[step] == 0)
+          replaced++;
+        else
+          counted++;
+      if (replaced == 0 || counted == 0)
+        fail("ECC_COUNT write sweep did not reach both outcomes");
+
+      // let the groups retire
+      decode_directed = 0;
+      retire_enable = 1;
+      wait_quiet(1);
+      expect_counter(4, "after the ECC_COUNT write sweep");
+    endtask
+
+    // write timing swept cycle by cycle against a stream of renames, below and across the top
+    task automatic counter_write_sweep(int steps);
+      int firsts [$];
+      int lasts [$];
+      int met = 0;
+      int all_counted = 0;
+      int none_counted = 0;
+      for (int step = 0; step < steps; step++) begin
+        int counter = (step + step / 8) % 4;
+        int offset = step / 2 - 2;
+        logic [31:0] value = step % 2 ? 32'(test_random.next64()) >> 1 : COUNTER_TOP - 32'(4 + step % 9);
+        int first;
+        int last;
+        stream_write(counter, value, offset, -1.0, step, first, last);
+        firsts.push_back(first);
+        lasts.push_back(last);
+        $display("  write of %08h to %s, stream %0d cycles after it: counted from group %0d to %0d, reads %08h",
+                 value, counter_name(counter), offset, first, last, counter_expected(counter));
+      end
+
+      // Count the outcomes outside the loop above: the simulator at sign-off folds a local
+      // counted in a loop that both waits and calls a function to its start value.
+      foreach (firsts[step])
+        if (firsts[step] == 0 && lasts[step] == 0)
+          all_counted++;
+        else if (firsts[step] == STREAM_GROUPS)
+          none_counted++;
+        else if (firsts[step] > 0 && lasts[step] < STREAM_GROUPS)
+          met++;
+      $display("  write sweep: %0d steps, the write inside the stream %0d times, before it %0d, after it %0d", steps,
+               met, all_counted, none_counted);
+      if (met < steps / 4 || all_counted == 0 || none_counted == 0)
+        fail("bench error: the write sweep did not cover the stream");
+    endtask
+
+    // fabric reset swept across counter writes while the stream counts
+    task automatic counter_fabric_reset_sweep(int steps, real step_ns);
+      int firsts [$];
+      int lasts [$];
+      int lost = 0;
+      int performed = 0;
+      for (int step = 0; step < steps; step++) begin
+        int counter = step % 5;
+        logic [31:0] value = ~counter_expected(counter);
+        int first;
+        int last;
+        string outcome;
+        stream_write(counter, value, 3 + step % 4, 0.07 + step * step_ns, step, first, last);
+        firsts.push_back(first);
+        lasts.push_back(last);
+        outcome = last < 0 ? "lost" : first >= 0 ? "performed" : "either";
+        $display("  fabric reset %.2f ns into a write of %08h to %s: %s, reads %08h", 0.07 + step * step_ns, value,
+                 counter_name(counter), outcome, counter_expected(counter));
+      end
+      foreach (firsts[step])
+        if (lasts[step] < 0)
+          lost++;
+        else if (firsts[step] >= 0)
+          performed++;
+      if (lost == 0 || performed == 0)
+        fail("fabric reset across counter writes: the sweep did not reach both outcomes");
+    endtask
+
+    // A counter write whose address phase comes lead fabric edges after core_rst_n falls gets
+    // ERROR, also while the fabric half still sees the core ready.
+    task automatic write_as_core_reset_falls(int lead);
+      logic [11:0] addresses [$];
+      logic [31:0] values [$];
+      int statuses [$];
+      addresses.push_back(counter_address(1));
+      values.push_back(32'h0BAD_0000 + 32'(lead));
+      @(posedge bus.fabric_clk);
+      #0.3;
+      assert_core_reset();
+      repeat (lead - 1) @(posedge bus.fabric_clk);
+      ahb_burst(1, addresses, values, 3'd2, 1, values, statuses);
+      if (statuses[0] != AHB_ERROR)
+        fail($sformatf("counter write %0d fabric edges after core_rst_n fell gave %s", lead, status_name(statuses[0])));
+      run_cycles(4);
+      #(core_half_ns * 0.4);
+      bus.core_rst_n = 1'b1;
+      wait_core_live();
+    endtask
+
+    // core reset while the counters near the top count and counter writes cross
+    task automatic core_reset_while_counting();
+      logic [11:0] addresses [$];
+      logic [31:0] values [$];
+      logic [31:0] value;
+      int statuses [$];
+      int status;
+      for (int counter = 0; counter < 5; counter++)
+        preset_counter(counter, COUNTER_TOP - 5);
+      set_traffic(MIX_IDIOMS, 0, 100, 0);
+      run_cycles(40);
+
+      // Assert the reset just after the first of two writes is answered. The second still waits
+      // for the first acknowledge to fall, so that it must end with ERROR.
+      addresses = '{counter_address(2), counter_address(3)};
+      values = '{32'h1234_5678, 32'h9ABC_DEF0};
+      fork
+        ahb_burst(1, addresses, values, 3'd2, 0, values, statuses);
+        begin
+          repeat (3) @(posedge bus.fabric_clk);
+          while (!bus.ahb_hreadyout)
+            @(posedge bus.fabric_clk);
+          #0.3;
+          assert_core_reset();
+        end
+      join
+      if (statuses[0] != AHB_OKAY || statuses[1] != AHB_ERROR)
+        fail($sformatf("writes across the core reset gave %s and %s, expected OKAY and ERROR",
+                       status_name(statuses[0]), status_name(statuses[1])));
+      run_cycles(6);
+      #(core_half_ns * 0.4);
+      bus.core_rst_n = 1'b1;
+
+      // the reset ends at the second rising edge, the core then initializes
+      repeat (2) @(posedge bus.core_clk);
+      addresses = '{counter_address(0)};
+      values = '{32'h0BAD_0001};
+      ahb_burst(1, addresses, values, 3'd2, 1, values, statuses);
+      if (statuses[0] != AHB_ERROR)
+        fail($sformatf("counter write in the first cycle after the core reset gave %s", status_name(statuses[0])));
+      wait_core_live();
+
+      // writes from the first cycle that decode is ready, until the fabric side sees the core ready
+      status = AHB_ERROR;
+      for (int attempt = 0; attempt < 12 && status != AHB_OKAY; attempt++) begin
+        ahb_access(1, ADDR_ECC_COUNT, 32'h0100 + attempt, 3'd2, value, status);
+        if (status == AHB_OKAY)
+          ecc_expected = 32'h0100 + attempt;
+      end
+      if (status != AHB_OKAY)
+        fail("counter writes after the core reset never ended OKAY");
+      expect_counters("after the core reset");
+      send_folds(0, '{3});
+      send_folds(3, '{2});
+      expect_counters("counting after the core reset");
+    endtask
+
+    task automatic run_counters();
+      power_up();
+      set_constant(1, FOLD_CONSTANT);
+      retire_enable = 1;
+      retire_pct = 100;
+      retire_delay = 1;
+      expect_counters("reset values");
+
+      // crossings, exact
+      for (int counter = 0; counter < 4; counter++)
+        fold_crossing(counter);
+      set_traffic(MIX_IDIOMS, 10, 80, 3);
+      run_cycles(200);
+      decode_enable = 0;
+      wait_quiet(0);
+      check_fold_counters("idiom traffic with flushes at the top");
+      for (int counter = 0; counter < 4; counter++)
+        preset_counter(counter, 32'(16 * counter));
+      send_folds(0, '{3});
+      send_folds(3, '{2});
+      for (int index = 0; index < 3; index++)
+        directed_groups.push_back(folding_group(2, 2, 1, 2, index));
+      decode_directed = 1;
+      wait_quiet(0);
+      decode_directed = 0;
+      expect_counters("counting again after a write");
+
+      // writes that get ERROR change no counter
+      for (int counter = 0; counter < 5; counter++) begin
+        access_error(1, counter_address(counter), 3'(1 + 2 * (counter % 2)), "bad size");
+        access_error(1, counter_address(counter) + 12'(1 + counter % 3), 3'd2, "unaligned");
+      end
+      expect_counters("after writes with ERROR");
+
+      // corrected errors across the top, the last two in one cycle
+      preset_counter(4, COUNTER_TOP - 4);
+      ecc_lap(6'd3, 1);
+      ecc_bank_lap(5, 6'd22, 2);
+      ecc_lap(6'd41, 1);
+      preset_counter(4, 32'h0000_0200);
+      ecc_lap(6'd12, 1);
+      $display("  ECC_COUNT: stops at the top, counts again after a write");
+      ecc_write_sweep(1, 6'd20, 16);
+
+      // writes against renames
+      retire_enable = 1;
+      counter_write_sweep(32);
+      counter_fabric_reset_sweep(10, 1.7);
+      expect_counters("after the sweeps");
+
+      // core reset alone, as a write starts and while the counters count
+      for (int lead = 1; lead <= 3; lead++)
+        write_as_core_reset_falls(lead);
+      core_reset_while_counting();
+      check_free_count("counters");
+    endtask
+
     // replay of the model's cases
     task automatic replay_case(string name);
       int records;
@@ -2436,6 +3104,8 @@
       records = case_stimulus[0][47:32];
       expected = case_expect[0][47:32];
       core_reset(5 * 2 * core_half_ns);
+      foreach (case_counter_base[counter])
+        case_counter_base[counter] = 0;
       cases_mode = 1;
       case_expect_index = 1;
       decode_directed = 1;
@@ -2476,17 +3146,25 @@
             if (predict_write_error(word[11:0]) != word[44])
               fail($sformatf("case %s record %0d: the scoreboard and the case disagree on ERROR", name, index));
             register_write(word[11:0], word[43:12], $sformatf("case %s record %0d", name, index));
+            if (!word[44] && counter_index(word[11:0]) >= 0)
+              case_counter_base[counter_index(word[11:0])] = word[43:12];
           end
           KIND_AHB_READ: begin
             logic [31:0] value;
+            logic [31:0] expected = word[43:12];
             int status;
             wait_quiet(0);
             if (board.history.size() == 0)
               wait_status_idle();
+
+            // The cases come from the release 1.1 model, in which a counter write cleared the
+            // counter. Counting from the last written value gives the release 1.2 reading.
+            if (!word[44] && counter_index(word[11:0]) >= 0)
+              expected = counter_sum(case_counter_base[counter_index(word[11:0])], expected);
             ahb_access(0, word[11:0], 0, word[47:45], value, status);
-            if (status != (word[44] ? AHB_ERROR : AHB_OKAY) || (!word[44] && value !== word[43:12]))
+            if (status != (word[44] ? AHB_ERROR : AHB_OKAY) || (!word[44] && value !== expected))
               fail($sformatf("case %s record %0d: read of %03h gave %s %08h, expected %08h", name, index,
-                             word[11:0], status_name(status), value, word[43:12]));
+                             word[11:0], status_name(status), value, expected));
           end
           KIND_END: begin
             wait_quiet(0);
@@ -2585,6 +3263,7 @@
         "workload": run_workload();
         "review": run_review();
         "cases": run_cases();
+        "counters": run_counters();
         default: fail($sformatf("unknown test '%s'", test_name));
       endcase
       report_progress("end");

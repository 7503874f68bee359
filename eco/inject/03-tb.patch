--- a/tb/goatfish_rnm_bench_pkg.sv
+++ b/tb/goatfish_rnm_bench_pkg.sv
@@ -894,17 +894,24 @@
                        status_name(status)));
     endtask
 
+    // an arming write names a bit past the 46-bit word
+    function automatic bit inject_refused(logic [31:0] data);
+      return data[8] && data[5:0] > 6'd45;
+    endfunction
+
     // idle as the registers see it
     function automatic bit block_idle();
       return board.history.size() == 0 && pending.size() == 0 && link_record == null && !restore_running
              && !offer_active && directed_groups.size() == 0;
     endfunction
 
-    function automatic bit predict_write_error(logic [11:0] address);
+    function automatic bit predict_write_error(logic [11:0] address, logic [31:0] data);
       int entry;
       if (address[1:0] != 2'b00)
         return 1;
-      if (address inside {ADDR_IDIOM_EN, ADDR_ECC_COUNT, ADDR_ECC_INJECT} || (address >= 12'h020 && address <= 12'h02C))
+      if (address == ADDR_ECC_INJECT)
+        return inject_refused(data);
+      if (address inside {ADDR_IDIOM_EN, ADDR_ECC_COUNT} || (address >= 12'h020 && address <= 12'h02C))
         return 0;
       if (address >= ADDR_CONST_VALUE && address < ADDR_CONST_VALUE + 12'h080) begin
         entry = (address - ADDR_CONST_VALUE) / 8;
@@ -919,7 +926,7 @@
     task automatic register_write(logic [11:0] address, logic [31:0] data, string what);
       logic [31:0] value;
       int status;
-      bit expect_error = predict_write_error(address);
+      bit expect_error = predict_write_error(address, data);
       bit expect_pulse = 0;
       int entry = 0;
       if (address >= ADDR_CONST_CTRL && address < ADDR_CONST_CTRL + 12'h040) begin
@@ -1730,11 +1737,10 @@
       check_free_count("1400 allocations after reset");
     endtask
 
-    task automatic ecc_lap(logic [5:0] bit_number, int corrections);
-      int unsigned start;
-      register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT");
-      read_expect(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT armed");
-      start = board.free_count;
+    // Write and read 64 words with no restore, so that an armed injection is carried out and
+    // its word corrected exactly once.
+    task automatic ecc_pass(int corrections, string what);
+      int unsigned start = board.free_count;
       set_traffic(MIX_HEAVY, 0, 100, 0);
       retire_delay = 1;
       retire_pct = 100;
@@ -1742,13 +1748,20 @@
       free_delay_max = 0;
       while (board.free_count < start + 64)
         @(posedge bus.core_clk);
-      read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, bit_number}, "ECC_INJECT after the word was written");
+      shadow_ecc_inject[8] = 1'b0;
+      read_expect(ADDR_ECC_INJECT, {23'd0, shadow_ecc_inject}, $sformatf("ECC_INJECT after the word was written, %s", what));
       while (board.alloc_count < start + 96)
         @(posedge bus.core_clk);
       decode_enable = 0;
       wait_quiet(1);
       ecc_expected = counter_sum(ecc_expected, corrections);
-      read_expect(ADDR_ECC_COUNT, ecc_expected, $sformatf("ECC_COUNT after bit %0d", bit_number));
+      read_expect(ADDR_ECC_COUNT, ecc_expected, $sformatf("ECC_COUNT after %s", what));
+    endtask
+
+    task automatic ecc_lap(logic [5:0] bit_number, int corrections);
+      register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, bit_number}, "ECC_INJECT");
+      read_expect(ADDR_ECC_INJECT, {23'd0, shadow_ecc_inject}, $sformatf("ECC_INJECT after the write of bit %0d", bit_number));
+      ecc_pass(corrections, $sformatf("bit %0d", bit_number));
       $display("  ECC_INJECT bit %0d: ECC_COUNT %0d", bit_number, ecc_expected);
     endtask
 
@@ -1772,6 +1785,7 @@
         free_directed(1, 1);
         run_cycles(8);
         read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, bit_number}, "ECC_INJECT after the first word was written");
+        shadow_ecc_inject[8] = 1'b0;
         register_write(ADDR_ECC_INJECT, {23'd0, 1'b1, 2'b00, last_bit}, "ECC_INJECT for the next bank");
       end
 
@@ -1781,6 +1795,7 @@
       while (board.free_count < word_end + 64)
         @(posedge bus.core_clk);
       read_expect(ADDR_ECC_INJECT, {23'd0, 1'b0, 2'b00, last_bit}, "ECC_INJECT after the word was written");
+      shadow_ecc_inject[8] = 1'b0;
       while (board.alloc_count + 100 < word_end)
         @(posedge bus.core_clk);
       decode_enable = 0;
@@ -1990,7 +2005,7 @@
       wait_quiet(1);
       check_fold_counters("idiom traffic with flushes");
 
-      // error injection in every bank, in data and check bits, and past the word
+      // error injection in every bank, in data and check bits, and a refused bit past the word
       for (int bank = 0; bank < 8; bank++)
         ecc_bank_lap(bank, ecc_bits[bank]);
       register_write(ADDR_ECC_COUNT, COUNTER_TOP, "ECC_COUNT at the top");
@@ -2011,7 +2026,8 @@
       addresses.push_back(ADDR_ECC_INJECT);
       ahb_burst(0, addresses, values, 3'd2, 1, results, statuses);
       if (statuses[0] != AHB_OKAY || results[0] != {23'd0, shadow_ecc_inject})
-        fail($sformatf("%s: first read after the fabric reset gave %s %08h", what, status_name(statuses[0]), results[0]));
+        fail($sformatf("%s: first read after the fabric reset gave %s %08h, expected OKAY %08h", what,
+                       status_name(statuses[0]), results[0], {23'd0, shadow_ecc_inject}));
     endtask
 
     // a transfer during the core reset or initialization
@@ -3087,6 +3103,167 @@
       check_free_count("counters");
     endtask
 
+    // ---------------------------------------------------------------------------
+    // ECC_INJECT from release 1.4
+
+    // random unused bits, which every write ignores
+    function automatic logic [31:0] inject_value(bit armed, logic [5:0] bit_number);
+      logic [63:0] unused = test_random.next64();
+      return {unused[22:0], armed, unused[24:23], bit_number};
+    endfunction
+
+    task automatic expect_inject(string what);
+      read_expect(ADDR_ECC_INJECT, {23'd0, shadow_ecc_inject}, what);
+    endtask
+
+    // every bit past the word, each over a register armed or disarmed at another bit
+    task automatic refused_bits(bit armed);
+      string state = armed ? "armed" : "disarmed";
+      for (int bit_number = 46; bit_number < 64; bit_number++) begin
+        logic [5:0] kept = armed ? 6'((bit_number * 7) % 46) : 6'((bit_number * 11) % 64);
+        register_write(ADDR_ECC_INJECT, inject_value(armed, kept), $sformatf("ECC_INJECT %s at bit %0d", state, kept));
+        register_write(ADDR_ECC_INJECT, inject_value(1, 6'(bit_number)),
+                       $sformatf("ECC_INJECT bit %0d with bit 8 set, %s at bit %0d before", bit_number, state, kept));
+        expect_inject($sformatf("ECC_INJECT after bit %0d was refused, %s at bit %0d before", bit_number, state, kept));
+      end
+      $display("  bits 46 to 63 with bit 8 set: ERROR, ECC_INJECT kept %s with its bit", state);
+    endtask
+
+    // bit 8 clear disarms at any bit number, half of them over an armed register
+    task automatic disarm_bits();
+      for (int bit_number = 46; bit_number < 64; bit_number++) begin
+        if (bit_number % 2)
+          register_write(ADDR_ECC_INJECT, inject_value(1, 6'(bit_number - 46)), "ECC_INJECT armed before a disarm");
+        register_write(ADDR_ECC_INJECT, inject_value(0, 6'(bit_number)),
+                       $sformatf("ECC_INJECT disarm at bit %0d", bit_number));
+        expect_inject($sformatf("ECC_INJECT after a disarm at bit %0d", bit_number));
+      end
+      $display("  bits 46 to 63 with bit 8 clear: OKAY, disarmed with the written bit");
+    endtask
+
+    // a write in the first cycle after a fabric reset ends
+    task automatic inject_after_fabric_reset(logic [5:0] bit_number, bit armed, string what);
+      logic [11:0] addresses [$];
+      logic [31:0] values [$];
+      logic [31:0] results [$];
+      int statuses [$];
+      logic [31:0] data = inject_value(armed, bit_number);
+      bit refused = inject_refused(data);
+      fabric_reset(4 * 2 * fabric_half_ns);
+      addresses.push_back(ADDR_ECC_INJECT);
+      values.push_back(data);
+      ahb_burst(1, addresses, values, 3'd2, 1, results, statuses);
+      if (statuses[0] != (refused ? AHB_ERROR : AHB_OKAY))
+        fail($sformatf("%s: write of %08h in the first cycle after the fabric reset gave %s, expected %s", what, data,
+                       status_name(statuses[0]), refused ? "ERROR" : "OKAY"));
+      if (!refused)
+        shadow_ecc_inject = {data[8], 2'b00, data[5:0]};
+      expect_inject($sformatf("ECC_INJECT after %s", what));
+      $display("  first cycle after a fabric reset, %s: %s", what, status_name(statuses[0]));
+    endtask
+
+    // fabric reset placed in each cycle of a refused write, which must change nothing
+    task automatic fabric_reset_across_refused(int steps, real step_ns);
+      logic [31:0] value;
+      int status;
+      int errors = 0;
+      int aborted = 0;
+      for (int step = 0; step < steps; step++) begin
+        logic [5:0] bit_number = 6'(46 + step % 18);
+        fork
+          ahb_access(1, ADDR_ECC_INJECT, inject_value(1, bit_number), 3'd2, value, status);
+          begin
+            @(posedge bus.fabric_clk);
+            #(0.07 + step * step_ns);
+            first_access_after_fabric_reset(4 * 2 * fabric_half_ns,
+                                            $sformatf("fabric reset %.2f ns into a write of bit %0d", 0.07 + step * step_ns,
+                                                      bit_number));
+          end
+        join
+        if (status == AHB_OKAY)
+          fail($sformatf("ECC_INJECT write of bit %0d with bit 8 set, cut by the fabric reset, gave OKAY", bit_number));
+        if (status == AHB_ERROR)
+          errors++;
+        else
+          aborted++;
+      end
+      $display("  fabric reset across %0d refused writes: %0d ERROR, %0d cut, ECC_INJECT kept", steps, errors, aborted);
+      if (errors == 0 || aborted == 0)
+        fail("fabric reset across refused writes: the sweep did not reach both outcomes");
+    endtask
+
+    // writes during the core reset and the initialization after it get ERROR
+    task automatic inject_in_core_reset(logic [5:0] bit_number, bit armed);
+      logic [31:0] data = inject_value(armed, bit_number);
+      logic [31:0] value;
+      int status;
+      string what = $sformatf("bit %0d with bit 8 %s", bit_number, armed ? "set" : "clear");
+      register_write(ADDR_ECC_INJECT, inject_value(1, 6'd33), "ECC_INJECT armed before the core reset");
+      @(posedge bus.core_clk);
+      #(core_half_ns * 0.37);
+      assert_core_reset();
+      repeat (2) @(posedge bus.fabric_clk);
+      ahb_access(1, ADDR_ECC_INJECT, data, 3'd2, value, status);
+      if (status != AHB_ERROR)
+        fail($sformatf("ECC_INJECT %s: write of %08h during the core reset gave %s, expected ERROR", what, data,
+                       status_name(status)));
+      #(core_half_ns * 0.4);
+      bus.core_rst_n = 1'b1;
+
+      // the reset ends at the second edge, then the free list initializes
+      repeat (3) @(posedge bus.core_clk);
+      ahb_access(1, ADDR_ECC_INJECT, data, 3'd2, value, status);
+      if (core_live)
+        fail("bench error: the core was ready before the write during initialization ended");
+      if (status != AHB_ERROR)
+        fail($sformatf("ECC_INJECT %s: write of %08h while the core initializes gave %s, expected ERROR", what, data,
+                       status_name(status)));
+      wait_core_live();
+      repeat (4) @(posedge bus.fabric_clk);
+      expect_inject($sformatf("ECC_INJECT after writes of %s during the core reset", what));
+      $display("  ECC_INJECT %s during the core reset and initialization: ERROR, reads 0 after it", what);
+    endtask
+
+    task automatic run_inject();
+      power_up();
+      expect_inject("ECC_INJECT after power-up");
+
+      // refused writes, the injection armed before them still carried out
+      refused_bits(0);
+      refused_bits(1);
+      ecc_pass(1, "the injection armed before the refused writes");
+      $display("  injection armed before the refused writes carried out, ECC_COUNT %0d", ecc_expected);
+
+      // the last bits of the word still inject
+      ecc_lap(6'd45, 1);
+      ecc_lap(6'd0, 1);
+
+      // disarm at bits past the word
+      disarm_bits();
+      ecc_pass(0, "a disarm at bit 63");
+      $display("  no injection after a disarm at bit 63, ECC_COUNT %0d", ecc_expected);
+
+      // fabric resets
+      register_write(ADDR_ECC_INJECT, inject_value(1, 6'd30), "ECC_INJECT armed before the fabric resets");
+      inject_after_fabric_reset(6'd55, 1, "bit 55 with bit 8 set over bit 30 armed");
+      inject_after_fabric_reset(6'd47, 0, "bit 47 with bit 8 clear");
+      inject_after_fabric_reset(6'd46, 1, "bit 46 with bit 8 set while disarmed");
+      inject_after_fabric_reset(6'd45, 1, "bit 45 with bit 8 set");
+      inject_after_fabric_reset(6'd63, 1, "bit 63 with bit 8 set over bit 45 armed");
+      ecc_pass(1, "the injection armed across the fabric resets");
+      register_write(ADDR_ECC_INJECT, inject_value(1, 6'd5), "ECC_INJECT armed before the fabric reset sweep");
+      fabric_reset_across_refused(14, 1.8);
+      ecc_pass(1, "the injection armed across the fabric reset sweep");
+      $display("  injections armed across fabric resets carried out, ECC_COUNT %0d", ecc_expected);
+
+      // core resets
+      inject_in_core_reset(6'd50, 1);
+      inject_in_core_reset(6'd58, 0);
+      inject_in_core_reset(6'd12, 1);
+      ecc_pass(0, "the writes during the core reset");
+      check_free_count("inject");
+    endtask
+
     // replay of the model's cases
     task automatic replay_case(string name);
       int records;
@@ -3143,7 +3320,7 @@
             wait_quiet(0);
             if (board.history.size() == 0)
               wait_status_idle();
-            if (predict_write_error(word[11:0]) != word[44])
+            if (predict_write_error(word[11:0], word[43:12]) != word[44])
               fail($sformatf("case %s record %0d: the scoreboard and the case disagree on ERROR", name, index));
             register_write(word[11:0], word[43:12], $sformatf("case %s record %0d", name, index));
             if (!word[44] && counter_index(word[11:0]) >= 0)
@@ -3264,6 +3441,11 @@
         "review": run_review();
         "cases": run_cases();
         "counters": run_counters();
+        "inject": run_inject();
+        "registers": begin
+          run_counters();
+          run_inject();
+        end
         default: fail($sformatf("unknown test '%s'", test_name));
       endcase
       report_progress("end");

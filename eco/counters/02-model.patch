--- a/model/rename_model.py
+++ b/model/rename_model.py
@@ -42,6 +42,7 @@
 ADDR_FOLD = (0x020, 0x024, 0x028, 0x02C)
 ADDR_CONST_VALUE = 0x100
 ADDR_CONST_CTRL = 0x200
+COUNTER_TOP = 0xFFFFFFFF
 
 
 def register_tag(number, ready):
@@ -207,7 +208,7 @@
                 self.map[slot.dst] = results[index].dst_tag
         for rule in (RULE_ZERO, RULE_INLINE, RULE_CONST, RULE_FOLD):
             count = sum(1 for result in results if result.rule == rule)
-            self.fold_counters[rule - 1] = (self.fold_counters[rule - 1] + count) & 0xFFFFFFFF
+            self.fold_counters[rule - 1] = min(self.fold_counters[rule - 1] + count, COUNTER_TOP)
 
         # checkpoint and group number
         branch = any(slot.valid and slot.op == OP_BRANCH for slot in slots)
@@ -272,6 +273,10 @@
         self.ckpt_in_use = sum(r.dispatch.ckpt_valid for r in self.history)
         self.group_next = (group + 1) % GROUPS
 
+    # code words corrected in one cycle, counted up to the top
+    def ecc_corrected(self, words):
+        self.ecc_count = min(self.ecc_count + words, COUNTER_TOP)
+
     def const_referenced(self, entry):
         return any((tag >> 11) == 0 and ((tag >> 1) & 0x3FF) == entry + 1 for tag in self.map)
 
@@ -283,11 +288,11 @@
         if address == ADDR_IDIOM_EN:
             self.idiom_enable = data & 0xF
         elif address == ADDR_ECC_COUNT:
-            self.ecc_count = 0
+            self.ecc_count = data
         elif address == ADDR_ECC_INJECT:
             self.ecc_inject = data & 0x13F
         elif address in ADDR_FOLD:
-            self.fold_counters[ADDR_FOLD.index(address)] = 0
+            self.fold_counters[ADDR_FOLD.index(address)] = data
         elif ADDR_CONST_VALUE <= address < ADDR_CONST_VALUE + 8 * CONST_ENTRIES:
             entry = (address - ADDR_CONST_VALUE) // 8
             if self.const_valid[entry] or not self.idle() or self.const_referenced(entry):

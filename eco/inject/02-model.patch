--- a/model/rename_model.py
+++ b/model/rename_model.py
@@ -43,6 +43,8 @@
 ADDR_CONST_VALUE = 0x100
 ADDR_CONST_CTRL = 0x200
 COUNTER_TOP = 0xFFFFFFFF
+INJECT_ARMED = 0x100
+CODE_BITS = 46
 
 
 def register_tag(number, ready):
@@ -290,6 +292,8 @@
         elif address == ADDR_ECC_COUNT:
             self.ecc_count = data
         elif address == ADDR_ECC_INJECT:
+            if data & INJECT_ARMED and data & 0x3F >= CODE_BITS:
+                return True
             self.ecc_inject = data & 0x13F
         elif address in ADDR_FOLD:
             self.fold_counters[ADDR_FOLD.index(address)] = data

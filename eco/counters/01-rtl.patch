--- a/rtl/rnm_registers.sv
+++ b/rtl/rnm_registers.sv
@@ -75,6 +75,8 @@
   logic [5:0]                          inject_bit_q;
   logic [FOLD_COUNTERS-1:0][3:0]       fold_count;
   logic [FOLD_COUNTERS-1:0][31:0]      fold_q;
+  logic [32:0]                         ecc_sum;
+  logic [FOLD_COUNTERS-1:0][32:0]      fold_sum;
   logic [CONST_ENTRIES-1:0][31:0]      value_low_q;
   logic [CONST_ENTRIES-1:0][31:0]      value_high_q;
   logic [CONST_ENTRIES-1:0]            const_valid_q;
@@ -172,14 +174,18 @@
     end
   end
 
-  // count corrected errors
+  // count corrected errors, stopping at the top
+  assign ecc_sum = {1'b0, ecc_count_q} + {29'd0, ecc_corrected};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ecc_count_q <= '0;
     end else if (write_strobe & is_ecc_count) begin
-      ecc_count_q <= '0;
+      ecc_count_q <= access_write_data;
+    end else if (ecc_sum[32]) begin
+      ecc_count_q <= 32'hFFFF_FFFF;
     end else begin
-      ecc_count_q <= ecc_count_q + {28'd0, ecc_corrected};
+      ecc_count_q <= ecc_sum[31:0];
     end
   end
 
@@ -203,13 +209,17 @@
   assign fold_count[3] = fold_addi_count;
 
   for (genvar counter = 0; counter < FOLD_COUNTERS; counter++) begin : g_fold
+    assign fold_sum[counter] = {1'b0, fold_q[counter]} + {29'd0, fold_count[counter]};
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         fold_q[counter] <= '0;
       end else if (write_strobe & is_fold[counter]) begin
-        fold_q[counter] <= '0;
+        fold_q[counter] <= access_write_data;
+      end else if (rename_fire & fold_sum[counter][32]) begin
+        fold_q[counter] <= 32'hFFFF_FFFF;
       end else if (rename_fire) begin
-        fold_q[counter] <= fold_q[counter] + {28'd0, fold_count[counter]};
+        fold_q[counter] <= fold_sum[counter][31:0];
       end
     end
   end

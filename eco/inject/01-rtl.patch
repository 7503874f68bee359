--- a/rtl/rnm_registers.sv
+++ b/rtl/rnm_registers.sv
@@ -64,6 +64,7 @@
   logic                                value_locked;
   logic [31:0]                         read_data;
   logic                                error;
+  logic                                inject_refused;
   logic                                write_strobe;
   logic                                set_valid;
   logic [CONST_ENTRIES-1:0]            value_write_low;
@@ -158,11 +159,17 @@
     end
   end
 
+  // Refuse an injection at a bit that the 46-bit code word does not have.
+  // The refusal is ORed in after the select, so that the metal fix, a gate
+  // at the response flop's input, equals it in every state.
+  assign inject_refused = access_write & is_ecc_inject & access_write_data[8] & (access_write_data[5:0] > 6'd45);
+
   assign access_read_data = read_data;
-  assign access_error = error;
-  // Writable registers other than the constant values never answer ERROR,
-  // and the address decode is one-hot, so their strobe leaves out the error
-  // select and with it the map table's compare for the constant lock.
+  assign access_error = error | inject_refused;
+  // Writable registers other than the constant values and ECC_INJECT never
+  // answer ERROR, and the address decode is one-hot, so their strobe leaves
+  // out the error select and with it the map table's compare for the
+  // constant lock.
   assign write_strobe = access_valid & access_write;
 
   // hold the idiom enables
@@ -194,7 +201,7 @@
     if (!rst_n) begin
       inject_armed_q <= 1'b0;
       inject_bit_q <= '0;
-    end else if (write_strobe & is_ecc_inject) begin
+    end else if (write_strobe & is_ecc_inject & !inject_refused) begin
       inject_armed_q <= access_write_data[8];
       inject_bit_q <= access_write_data[5:0];
     end else if (inject_done) begin

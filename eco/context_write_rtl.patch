# ============================================================================
# context_write_rtl.patch
# Exact TU-12 context register writes
# ============================================================================
--- a/rtl/tu12_interpreter.sv
+++ b/rtl/tu12_interpreter.sv
@@ -867,16 +867,9 @@
   // any later read.
   assign returned_word = {register_spare, register_bank ? stage5_context[1] : stage5_context[0]};
 
-  // The received V1 byte is line data, not pointer state. A register write
-  // keeps the V1 fields of the word just read, so the next V2 still pairs
-  // with its own V1 and makes its own decision and record.
-  localparam context_t V1_FIELDS = '{v1_class: 2'b11, v1_value: 2'b11, default: '0};
-
-  always_comb begin
-    written_word = {returned_word[38:32], rbus_wdata};
-    written_word[CONTEXT_BITS-1:0] = (rbus_wdata[CONTEXT_BITS-1:0] & ~V1_FIELDS)
-                                   | (returned_word[CONTEXT_BITS-1:0] & V1_FIELDS);
-  end
+  // A register write is exact, the V1 fields included. A write between a V1
+  // and its V2 decides that V2 from the written fields.
+  assign written_word = {returned_word[38:32], rbus_wdata};
 
   // A pipeline write of the entry at or after the register read makes the
   // word just read stale, and the access reads the entry again.

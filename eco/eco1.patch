--- a/rtl/scope.sv
+++ b/rtl/scope.sv
@@ -18,9 +18,10 @@
 
   localparam int PAIR_BITS = 2 * $bits(held_t) + 2;
 
-  // Close check of the grammar loop, the only term that a trailing comma changes
+  // Close check of the grammar loop, with a trailing comma accepted after a value
   function automatic logic close_allowed(input logic [1:0] state, input logic [1:0] sep);
-    return (sep == SEP_NONE) && ((state == ST_OPEN) || (state == ST_VALUE));
+    return ((sep == SEP_NONE) && ((state == ST_OPEN) || (state == ST_VALUE)))
+        || ((sep == SEP_COMMA) && (state == ST_VALUE));
   endfunction
 
   // Grammar of one token against its scope level, as {fault, role}

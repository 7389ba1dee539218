ECO 1: a trailing comma before a closing brace or bracket is accepted

--- a/rtl/scope.sv
+++ b/rtl/scope.sv
@@ -49,7 +49,9 @@
 
   // Close check of the grammar loop, the only term that a trailing comma changes
   function automatic logic close_allowed(input logic [1:0] state, input logic [1:0] sep);
-    return (sep == SEP_NONE) && ((state == ST_OPEN) || (state == ST_VALUE));
+    // ECO 1: one comma after a value, ahead of the close
+    return ((sep == SEP_NONE) && ((state == ST_OPEN) || (state == ST_VALUE)))
+        || ((sep == SEP_COMMA) && (state == ST_VALUE));
   endfunction
 
   // Grammar of one token against its scope level, as {fault, role}

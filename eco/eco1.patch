ECO 1: a trailing comma before a closing brace or bracket is accepted

--- a/rtl/scope.sv
+++ b/rtl/scope.sv
@@ -23,6 +23,15 @@
     return (sep == SEP_NONE) && ((state == ST_OPEN) || (state == ST_VALUE));
   endfunction
 
+  // Separator that the grammar reads: one comma between a value and the close of its scope reads
+  // as none, so that the close check accepts a trailing comma. A lone comma (state ST_OPEN) and
+  // two commas (SEP_MANY) stay faults, and no other token sees a change, since a close of the
+  // wrong kind and a close at the root fail whatever the separator.
+  function automatic logic [1:0] close_sep(input logic [1:0] sep, input logic [2:0] kind, input logic [1:0] state);
+    return (((kind == PK_CLOSE_OBJ) || (kind == PK_CLOSE_ARR)) && (state == ST_VALUE) && (sep == SEP_COMMA))
+        ? SEP_NONE : sep;
+  endfunction
+
   // Grammar of one token against its scope level, as {fault, role}
   function automatic logic [3:0] grammar(
     input logic [1:0] scope_type,
@@ -284,7 +293,8 @@
   // State after lane a
   logic [6:0] depth_a;
   logic [1:0] top_a_type;
-  logic [1:0] top_a_state;
+  // Kept, since lane b's separator reads it and the routed base carries it
+  (* keep *) logic [1:0] top_a_state;
   logic [19:0] top_a_index;
   logic [19:0] top_a_index_inc;
   logic [1:0] second_a_type;
@@ -319,9 +329,28 @@
   logic doc_reset;
   logic parent_write;
 
+  // The grammar's separators, taken from each source of the head pair, the skid register and the
+  // hold queue's output, before the pair's multiplexer. The change stays at the separators'
+  // own registers, so that the layout takes it with few gates. Lane b's, below, read the state after
+  // lane a.
+  (* keep *) logic [1:0] close_sep_skid_a;
+  (* keep *) logic [1:0] close_sep_in_a;
+  (* keep *) logic [1:0] close_sep_skid_b;
+  (* keep *) logic [1:0] close_sep_in_b;
+  logic [1:0] grammar_sep_a;
+  logic [1:0] grammar_sep_b;
+  held_t skid_a;
+  held_t skid_b;
+
+  assign skid_a = skid_pair[$bits(held_t)-1:0];
+  assign skid_b = skid_pair[2*$bits(held_t)-1:$bits(held_t)];
+  assign close_sep_skid_a = close_sep(skid_a.piece.sep, skid_a.piece.kind, t0_state);
+  assign close_sep_in_a = close_sep(in_held[0].piece.sep, in_held[0].piece.kind, t0_state);
+  assign grammar_sep_a = skid_valid ? close_sep_skid_a : close_sep_in_a;
+
   always_comb begin
     // Lane a
-    rule_a = grammar(t0_type, t0_state, head_a.piece.kind, head_a.piece.sep);
+    rule_a = grammar(t0_type, t0_state, head_a.piece.kind, grammar_sep_a);
     a_end = head_valid_a && (head_a.piece.kind == PK_END);
     a_seq_fault = head_valid_a && (head_a.piece.first == cont);
     a_role = ROLE_SKIP;
@@ -409,7 +438,10 @@
     end
 
     // Lane b
-    rule_b = grammar(top_a_type, top_a_state, head_b.piece.kind, head_b.piece.sep);
+    close_sep_skid_b = close_sep(skid_b.piece.sep, skid_b.piece.kind, top_a_state);
+    close_sep_in_b = close_sep(in_held[1].piece.sep, in_held[1].piece.kind, top_a_state);
+    grammar_sep_b = skid_valid ? close_sep_skid_b : close_sep_in_b;
+    rule_b = grammar(top_a_type, top_a_state, head_b.piece.kind, grammar_sep_b);
     b_end = head_valid_b && (head_b.piece.kind == PK_END);
     b_seq_fault = head_valid_b && (head_b.piece.first == cont_a);
     b_role = ROLE_SKIP;

ECO 1: a trailing comma before a closing brace or bracket is accepted

--- a/rtl/hold.sv
+++ b/rtl/hold.sv
@@ -344,13 +344,19 @@
     end
   end
 
-  // Release up to two pieces in order
+  // Release up to two pieces in order. A close after a comma leaves in lane a, alone if it is
+  // second, because only lane a of the scope stack accepts a trailing comma.
   logic load_out;
   logic [1:0] release_lane;
+  logic release_pair;
+  logic trailing_second;
 
   assign load_out = ~out_valid[0] | out_ready;
   assign release_lane[0] = (count != '0) & read_ready[head_bank];
-  assign release_lane[1] = release_lane[0] & (count >= COUNT_BITS'(2)) & read_ready[~head_bank];
+  assign release_pair = release_lane[0] & (count >= COUNT_BITS'(2)) & read_ready[~head_bank];
+  assign trailing_second = ((read_fixed[~head_bank].kind == PK_CLOSE_OBJ) || (read_fixed[~head_bank].kind == PK_CLOSE_ARR))
+                         && (read_fixed[~head_bank].sep == SEP_COMMA);
+  assign release_lane[1] = release_pair & ~trailing_second;
   assign pop = load_out ? 2'(release_lane[0]) + 2'(release_lane[1]) : 2'd0;
 
   piece_t [1:0] release_piece;
--- a/rtl/scope.sv
+++ b/rtl/scope.sv
@@ -23,6 +23,16 @@
     return (sep == SEP_NONE) && ((state == ST_OPEN) || (state == ST_VALUE));
   endfunction
 
+  // Separator that lane a's grammar reads: one comma between a value and a close reads as none,
+  // so that the close check accepts a trailing comma. A lone comma (state ST_OPEN) and two commas
+  // (SEP_MANY) stay faults, and a close of the wrong kind or at the root fails whatever the
+  // separator. Lane b never holds a close after a comma, since the hold queue releases such a
+  // piece in lane a.
+  function automatic logic [1:0] close_sep(input logic [1:0] sep, input logic [2:0] kind, input logic [1:0] state);
+    return (((kind == PK_CLOSE_OBJ) || (kind == PK_CLOSE_ARR)) && (state == ST_VALUE) && (sep == SEP_COMMA))
+        ? SEP_NONE : sep;
+  endfunction
+
   // Grammar of one token against its scope level, as {fault, role}
   function automatic logic [3:0] grammar(
     input logic [1:0] scope_type,
@@ -319,9 +329,22 @@
   logic doc_reset;
   logic parent_write;
 
+  // Lane a's separator, taken from each source of the head pair, the skid register and the hold
+  // queue's output, before the pair's multiplexer, so that the change stays at the separator's
+  // own registers
+  (* keep *) logic [1:0] close_sep_skid;
+  (* keep *) logic [1:0] close_sep_in;
+  logic [1:0] grammar_sep_a;
+  held_t skid_a;
+
+  assign skid_a = skid_pair[$bits(held_t)-1:0];
+  assign close_sep_skid = close_sep(skid_a.piece.sep, skid_a.piece.kind, t0_state);
+  assign close_sep_in = close_sep(in_held[0].piece.sep, in_held[0].piece.kind, t0_state);
+  assign grammar_sep_a = skid_valid ? close_sep_skid : close_sep_in;
+
   always_comb begin
     // Lane a
-    rule_a = grammar(t0_type, t0_state, head_a.piece.kind, head_a.piece.sep);
+    rule_a = grammar(t0_type, t0_state, head_a.piece.kind, grammar_sep_a);
     a_end = head_valid_a && (head_a.piece.kind == PK_END);
     a_seq_fault = head_valid_a && (head_a.piece.first == cont);
     a_role = ROLE_SKIP;

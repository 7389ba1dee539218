ECO 1: a trailing comma before a closing brace or bracket is accepted

--- a/rtl/cyanite_enc.sv
+++ b/rtl/cyanite_enc.sv
@@ -169,6 +169,9 @@
   logic [1:0] held_valid;
   logic held_ready;
 
+  // ECO 1: the pair's trailing comma terms, from the hold queue to the scope stack
+  logic [2:0] held_close_terms;
+
   hold u_hold (
     .clk(core_clk),
     .rst(core_rst),
@@ -181,6 +184,7 @@
     .conv_res(conv_res),
     .out_held(held),
     .out_valid(held_valid),
+    .out_close_terms(held_close_terms),
     .out_ready(held_ready),
     .busy(busy_hold)
   );
@@ -210,6 +214,7 @@
     .scan_en(scan_en),
     .in_held(held),
     .in_valid(held_valid),
+    .in_close_terms(held_close_terms),
     .in_ready(held_ready),
     .out_emit(emit),
     .out_valid(emit_valid),
--- a/rtl/hold.sv
+++ b/rtl/hold.sv
@@ -21,6 +21,8 @@
 
   output held_t out_held [2],
   output logic [1:0] out_valid,
+  // ECO 1: the close terms of the pair on out_held
+  output logic [2:0] out_close_terms,
   input  logic out_ready,
 
   output logic busy
@@ -397,6 +399,22 @@
   logic [1:0] out_beyond;
   logic [1:0] out_converted;
 
+  // ECO 1: the token's part of the scope stack's trailing comma terms, registered with the pair.
+  // Bit 0: lane a is a close with neither a colon nor two commas ahead of it. Bits 1 and 2: so is
+  // lane b, after lane a's first piece that is no open (its scope then holds a value), or while
+  // lane a continues a token (the scope stack's registered top then tells). Lane b is judged only
+  // where lane a is there, so lane a's valid bit is left out.
+  function automatic logic close_single(input piece_t piece);
+    return ((piece.kind == PK_CLOSE_OBJ) || (piece.kind == PK_CLOSE_ARR)) && !piece.sep[1];
+  endfunction
+
+  always_ff @(posedge clk_out) begin
+    out_close_terms[0] <= close_single(release_piece[0]);
+    out_close_terms[1] <= close_single(release_piece[1]) && release_piece[0].first
+        && (release_piece[0].kind != PK_OPEN_OBJ) && (release_piece[0].kind != PK_OPEN_ARR);
+    out_close_terms[2] <= close_single(release_piece[1]) && !release_piece[0].first;
+  end
+
   always_ff @(posedge clk_out) begin
     for (int l = 0; l < 2; l++) begin
       out_piece[l] <= release_piece[l];
--- a/rtl/scope.sv
+++ b/rtl/scope.sv
@@ -9,6 +9,8 @@
   input  logic scan_en,
   input  held_t in_held [2],
   input  logic [1:0] in_valid,
+  // ECO 1: the pair's close terms, registered with it by the hold queue
+  input  logic [2:0] in_close_terms,
   output logic in_ready,
   output emit_t out_emit,
   output logic out_valid,
@@ -319,9 +321,50 @@
   logic doc_reset;
   logic parent_write;
 
+  // The grammar's separators. A trailing comma, one comma ahead of a close whose scope holds a
+  // value, reads as none, so that the close check accepts it. Where the scope was only just opened,
+  // the comma stays and the close fails (a lone comma). Two commas (SEP_MANY) stay faults, and no
+  // other token sees a change. The change stays at each source of the head pair, the skid register
+  // and the hold queue's output, before the pair's multiplexer, and at bit 0 of the separator
+  // alone: kept as its complement, which the separator registers' inverted outputs carry in the
+  // routed base, so that the layout takes it with few gates. The token's part of each term comes
+  // registered with the pair (close_terms in the hold queue, and a copy in the skid register), so
+  // that only the separator bit and the registered top join it, the top by its bit 1 alone:
+  // ST_VALUE alone has it set, and a close after a member name, or at the root, fails with a comma
+  // or without one.
+  (* keep *) logic close_sep0_n_skid_a;
+  (* keep *) logic close_sep0_n_in_a;
+  (* keep *) logic close_sep0_n_skid_b;
+  (* keep *) logic close_sep0_n_in_b;
+  (* keep *) logic sep0_skid_a;
+  (* keep *) logic sep0_in_a;
+  logic [2:0] skid_close_terms;
+  logic [1:0] grammar_sep_a;
+  logic [1:0] grammar_sep_b;
+  /* verilator lint_off UNUSEDSIGNAL */
+  held_t skid_a;
+  held_t skid_b;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  always_ff @(posedge skid_clk) begin
+    skid_close_terms <= in_close_terms;
+  end
+
+  assign skid_a = skid_pair[$bits(held_t)-1:0];
+  assign skid_b = skid_pair[2*$bits(held_t)-1:$bits(held_t)];
+  // Lane a's term: the separator bit and the token's term join first, and the top's bit last
+  assign sep0_skid_a = skid_a.piece.sep[0];
+  assign sep0_in_a = in_held[0].piece.sep[0];
+  assign close_sep0_n_skid_a = !(sep0_skid_a && (!skid_close_terms[0] || !t0_state[1]));
+  assign close_sep0_n_in_a = !(sep0_in_a && (!in_close_terms[0] || !t0_state[1]));
+  assign close_sep0_n_skid_b = !skid_b.piece.sep[0] || skid_close_terms[1] || (skid_close_terms[2] && t0_state[1]);
+  assign close_sep0_n_in_b = !in_held[1].piece.sep[0] || in_close_terms[1] || (in_close_terms[2] && t0_state[1]);
+  assign grammar_sep_a = skid_valid ? {skid_a.piece.sep[1], !close_sep0_n_skid_a} : {in_held[0].piece.sep[1], !close_sep0_n_in_a};
+  assign grammar_sep_b = skid_valid ? {skid_b.piece.sep[1], !close_sep0_n_skid_b} : {in_held[1].piece.sep[1], !close_sep0_n_in_b};
+
   always_comb begin
     // Lane a
-    rule_a = grammar(t0_type, t0_state, head_a.piece.kind, head_a.piece.sep);
+    rule_a = grammar(t0_type, t0_state, head_a.piece.kind, grammar_sep_a);
     a_end = head_valid_a && (head_a.piece.kind == PK_END);
     a_seq_fault = head_valid_a && (head_a.piece.first == cont);
     a_role = ROLE_SKIP;
@@ -409,7 +452,7 @@
     end
 
     // Lane b
-    rule_b = grammar(top_a_type, top_a_state, head_b.piece.kind, head_b.piece.sep);
+    rule_b = grammar(top_a_type, top_a_state, head_b.piece.kind, grammar_sep_b);
     b_end = head_valid_b && (head_b.piece.kind == PK_END);
     b_seq_fault = head_valid_b && (head_b.piece.first == cont_a);
     b_role = ROLE_SKIP;

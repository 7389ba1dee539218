ECO 1, unit bench: the scope stack's new input, the close terms that the hold queue registers with each pair, driven from the pair that the bench presents

--- a/tests/unit/back/tb_back.sv
+++ b/tests/unit/back/tb_back.sv
@@ -57,12 +57,23 @@
   logic [1:0] drop_reason;
   logic packer_busy;
 
+  // ECO 1: the pair's close terms, which the hold queue registers with the pair
+  function automatic logic close_single(input piece_t piece);
+    return ((piece.kind == PK_CLOSE_OBJ) || (piece.kind == PK_CLOSE_ARR)) && !piece.sep[1];
+  endfunction
+  logic [2:0] in_close_terms;
+  assign in_close_terms = {close_single(in_held[1].piece) && !in_held[0].piece.first,
+      close_single(in_held[1].piece) && in_held[0].piece.first
+          && (in_held[0].piece.kind != PK_OPEN_OBJ) && (in_held[0].piece.kind != PK_OPEN_ARR),
+      close_single(in_held[0].piece)};
+
   scope u_scope (
     .clk(clk),
     .rst(rst),
     .scan_en(1'b0),
     .in_held(in_held),
     .in_valid(in_valid),
+    .in_close_terms(in_close_terms),
     .in_ready(in_ready),
     .out_emit(emit),
     .out_valid(emit_valid),

ECO 1: a trailing comma before a closing brace or bracket is accepted

--- a/rtl/hold.sv
+++ b/rtl/hold.sv
@@ -128,6 +128,39 @@
     assign take_position[l] = advance(tail, 2'(l));
   end
 
+  // ECO 1: a close with one comma ahead of it, after a token that opened no scope, is written
+  // with no separator, so that the scope stack's close check takes a trailing comma. After an
+  // open the comma stays and the close fails; after a name the close fails either way.
+  logic after_open_q;
+  logic [LANES-1:0] after_open;
+  logic [LANES-1:0] trailing;
+
+  function automatic logic opens(input piece_t piece);
+    return (piece.kind == PK_OPEN_OBJ) || (piece.kind == PK_OPEN_ARR);
+  endfunction
+
+  assign after_open[0] = after_open_q;
+  for (genvar l = 1; l < LANES; l++) begin : g_after
+    assign after_open[l] = in_piece[l-1].first ? opens(in_piece[l-1]) : after_open[l-1];
+  end
+
+  for (genvar l = 0; l < LANES; l++) begin : g_trailing
+    assign trailing[l] = ((in_piece[l].kind == PK_CLOSE_OBJ) || (in_piece[l].kind == PK_CLOSE_ARR))
+                       && (in_piece[l].sep == SEP_COMMA) && !after_open[l];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      after_open_q <= 1'b1;
+    end else if (accept) begin
+      if (in_valid[2] && in_piece[2].first) after_open_q <= opens(in_piece[2]);
+      else if (in_valid[2]) after_open_q <= after_open[2];
+      else if (in_valid[1] && in_piece[1].first) after_open_q <= opens(in_piece[1]);
+      else if (in_valid[1]) after_open_q <= after_open[1];
+      else if (in_piece[0].first) after_open_q <= opens(in_piece[0]);
+    end
+  end
+
   for (genvar b = 0; b < BANKS; b++) begin : g_write
     piece_t piece;
     logic [1:0] lane;
@@ -138,7 +171,7 @@
     assign write_fixed[b].kind = piece.kind;
     assign write_fixed[b].first = piece.first;
     assign write_fixed[b].last = piece.last;
-    assign write_fixed[b].sep = piece.sep;
+    assign write_fixed[b].sep = trailing[lane] ? SEP_NONE : piece.sep;
     assign write_fixed[b].len = piece.len;
     assign write_fixed[b].data = piece.data[255:64];
     assign write_fixed[b].err_bson = piece.err_bson;

ECO 2: integers beyond int64 as binary64, SOFT_INT64 held until cleared

--- a/rtl/number.sv
+++ b/rtl/number.sv
@@ -20,9 +20,6 @@
   output logic busy
 );
 
-  // Integers beyond int64 stay text in this revision
-  assign soft_int64 = 1'b0;
-
   // Take requests; two binary64 numbers leave a free cycle behind them
   logic ready;
   logic [1:0] take;
@@ -45,6 +42,7 @@
   // Parse lanes, one per request slot
   logic [1:0] window_valid;
   logic [1:0] window_convert;
+  logic [1:0] window_whole;
   logic [1:0][TAG_BITS:0] window_tag;
   logic [1:0] window_zero;
   logic [1:0] window_sticky;
@@ -62,6 +60,7 @@
   logic [1:0] lane_excess;
   logic [1:0] lane_syntax_ok;
   logic [1:0][63:0] lane_value;
+  logic [1:0] lane_beyond;
   logic defer;
 
   for (genvar b = 0; b < 2; b++) begin : g_lane
@@ -77,6 +76,7 @@
       .hold_window((b == 1) & defer),
       .window_valid(window_valid[b]),
       .window_convert(window_convert[b]),
+      .window_whole(window_whole[b]),
       .window_tag(window_tag[b]),
       .window_zero(window_zero[b]),
       .window_sticky(window_sticky[b]),
@@ -129,10 +129,16 @@
     assign lane_high[b] = power_lane > 12'sd308;
   end
 
+  // Keep the range flags as wires, so that the integer mark below reuses their routed gates
+  (* keep *) logic power_low_keep;
+  (* keep *) logic power_high_keep;
+
   assign power = 10'(lane_power[pick]);
   assign index = lane_index[pick];
   assign power_low = lane_low[pick];
   assign power_high = lane_high[pick];
+  assign power_low_keep = power_low;
+  assign power_high_keep = power_high;
   assign read = pick_valid & ~power_low & ~power_high;
 
   logic valid_3;
@@ -164,6 +170,7 @@
     .gated_clk(clk_3)
   );
 
+  // Mark an integer of 19 or more digits by low and high together, which no other number has
   always_ff @(posedge clk_3) begin
     slot_3 <= window_tag[pick];
     lane_3 <= pick;
@@ -174,8 +181,8 @@
     negative_3 <= window_negative[pick];
     zero_3 <= window_zero[pick];
     sticky_3 <= window_sticky[pick];
-    low_3 <= power_low;
-    high_3 <= power_high;
+    low_3 <= power_low_keep | window_whole[pick];
+    high_3 <= power_high_keep | window_whole[pick];
   end
 
   // Table writes, registered beside the macros
@@ -328,11 +335,12 @@
     .count(leading)
   );
 
+  // Drop an integer that fits int64 here, since its lane returns it as int64 in this cycle
   always_ff @(posedge clk) begin
     if (rst) begin
       valid_5 <= 1'b0;
     end else begin
-      valid_5 <= valid_4;
+      valid_5 <= valid_4 & ~(low_4 & high_4 & ~(|lane_beyond));
     end
   end
 
@@ -440,9 +448,15 @@
     .gated_clk(clk_8)
   );
 
+  // An integer beyond int64 has a table entry with Tl zero, so step 4 never changes its product. The
+  // low bits of its v carry its leading-zero count z to stage 9 instead.
+  logic integer_5;
+
+  assign integer_5 = low_5 & high_5;
+
   // Biased exponent before the product's top bit and rounding are known
   always_ff @(posedge clk_6) begin
-    beside_6.shifted <= shifted_5;
+    beside_6.shifted <= integer_5 ? {shifted_5[63:3], leading_5[2:0]} : shifted_5;
     beside_6.exponent <= base_5 - 13'sd1 - 13'(leading_5);
     beside_6.negative <= negative_5;
     beside_6.zero <= zero_5;
@@ -479,6 +493,24 @@
   // The lower sum is all ones exactly when the upper half of v*Tl is ~L
   assign widen_fail = (&(high_lower ^ low_upper)) & low_carry;
 
+  // Check the round bit of an integer beyond int64, whose product is exact
+  logic integer_8;
+  logic top_8;
+  logic round_8;
+  logic [9:0] below_8;
+  logic [9:0] reach_8;
+  logic undecided;
+
+  assign integer_8 = beside_8.low & beside_8.high;
+  assign top_8 = high_upper[63];
+  assign round_8 = top_8 ? high_upper[10] : high_upper[9];
+  assign below_8 = {top_8, 9'h1FF};
+
+  // With dropped digits that are not zero, w + 1 adds less than 2^(64+z) to the product, so the
+  // rounding is only certain when bits z to 8+u of H are not all ones below a clear round bit.
+  assign reach_8 = below_8 & (10'h3FF << beside_8.shifted[2:0]);
+  assign undecided = beside_8.sticky & ~round_8 & (&(high_upper[9:0] | ~reach_8));
+
   logic valid_9;
   logic clk_9;
   logic [63:0] upper_9;
@@ -507,13 +539,14 @@
     .gated_clk(clk_9)
   );
 
+  // An integer is never zero, so its zero flag carries an undecided round bit
   always_ff @(posedge clk_9) begin
     upper_9 <= widen ? high_next : high_upper;
     lower_9 <= widen ? lower_sum[63:0] : high_lower;
     fail_9 <= widen & widen_fail;
     exponent_9 <= beside_8.exponent;
     negative_9 <= beside_8.negative;
-    zero_9 <= beside_8.zero;
+    zero_9 <= beside_8.zero | (integer_8 & undecided);
     sticky_9 <= beside_8.sticky;
     low_9 <= beside_8.low;
     high_9 <= beside_8.high;
@@ -532,9 +565,16 @@
   logic signed [12:0] biased;
   logic biased_ok;
   logic give_up;
+  logic integer_9;
+  (* keep *) logic low_number;
+  (* keep *) logic text_number;
+  (* keep *) logic [63:0] bits_number;
+  logic tie;
   logic text;
   logic [63:0] bits;
 
+  assign integer_9 = low_9 & high_9;
+  assign low_number = low_9 & ~high_9;
   assign top = upper_9[63];
   assign mantissa = top ? upper_9[63:10] : upper_9[62:9];
   assign halfway = (lower_9 == 64'd0) & (upper_9[8:0] == 9'd0) & (mantissa[1:0] == 2'b01);
@@ -543,9 +583,15 @@
   assign biased = exponent_9 + 13'(top) + 13'(carry_out);
   assign biased_ok = (biased >= 13'sd1) & (biased <= 13'sd2046);
   assign give_up = fail_9 | halfway | ~biased_ok;
-  assign text = sticky_9 | (~zero_9 & ~low_9 & (high_9 | give_up));
-  assign bits = (zero_9 | low_9) ? {negative_9, 63'd0}
-              : {negative_9, biased[10:0], carry_out ? 52'd0 : rounded[52:1]};
+  assign text_number = sticky_9 | (~zero_9 & ~low_number & (high_9 | give_up));
+  assign bits_number = (zero_9 | low_number) ? {negative_9, 63'd0}
+                     : {negative_9, biased[10:0], carry_out ? 52'd0 : rounded[52:1]};
+
+  // An integer beyond int64 is text only where the round bit is undecided. At an exact tie m & 3 is
+  // 1, so rounding up only sets bit 0 of the even value below, and clearing that bit rounds to even.
+  assign tie = integer_9 & ~sticky_9 & halfway & ~(top & upper_9[9]);
+  assign text = integer_9 ? (fail_9 | zero_9) : text_number;
+  assign bits = {bits_number[63:1], bits_number[0] & ~tie};
 
   logic valid_10;
   logic clk_10;
@@ -556,8 +602,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       valid_10 <= 1'b0;
+      soft_int64 <= 1'b0;
     end else begin
       valid_10 <= valid_9;
+      soft_int64 <= valid_9 & integer_9 & ~(fail_9 | zero_9);
     end
   end
 
@@ -576,14 +624,18 @@
 
   // Numbers that need no binary64 conversion leave as soon as their encoding is chosen
   result_t [1:0] chosen;
+  (* keep *) logic [1:0] early_number;
   logic [1:0] early;
 
+  // An integer of 19 or more digits that fits int64 leaves here, and one beyond int64 as binary64
   for (genvar l = 0; l < 2; l++) begin : g_choose
     logic [63:0] signed_value;
     logic fits_int32;
     logic fits_int64;
 
     assign early[l] = lane_valid[l] & ~(lane_binary[l] & lane_syntax_ok[l] & ~lane_whole[l]);
+    assign early_number[l] = chosen[l].enc != NUM_TEXT;
+    assign lane_beyond[l] = lane_valid[l] & lane_whole[l] & lane_syntax_ok[l] & ~early_number[l];
     assign signed_value = lane_negative[l] ? 64'd0 - lane_value[l] : lane_value[l];
     assign fits_int32 = lane_negative[l] ? (lane_value[l] <= 64'h8000_0000) : (lane_value[l] < 64'h8000_0000);
     assign fits_int64 = ~lane_excess[l] & (lane_negative[l] ? (lane_value[l] <= 64'h8000_0000_0000_0000)
@@ -621,11 +673,19 @@
     assign lane = (early[0] & (lane_tag[0][TAG_BITS] == 1'(b))) ? 1'b0 : 1'b1;
     assign load = early[lane] & (lane_tag[lane][TAG_BITS] == 1'(b));
 
+    // Keep the result of an integer beyond int64, text without a syntax fault, out of the queue. Its
+    // register still loads the base result, which no reader takes while valid_q is low.
+    (* keep *) result_t result_next;
+    logic beyond_next;
+
+    assign result_next = chosen[lane];
+    assign beyond_next = result_next.enc[1] & ~result_next.err_syntax;
+
     always_ff @(posedge clk) begin
       if (rst) begin
         valid_q <= 1'b0;
       end else begin
-        valid_q <= load;
+        valid_q <= load & ~beyond_next;
       end
     end
 
@@ -637,7 +697,7 @@
     );
 
     always_ff @(posedge clk_early) begin
-      result_q <= chosen[lane];
+      result_q <= result_next;
     end
 
     always_comb begin
--- a/rtl/number_lane.sv
+++ b/rtl/number_lane.sv
@@ -16,6 +16,7 @@
 
   output logic window_valid,
   output logic window_convert,
+  output logic window_whole,
   output logic [TAG_BITS:0] window_tag,
   output logic window_zero,
   output logic window_sticky,
@@ -47,6 +48,7 @@
   logic scan_exponent_negative;
   logic scan_negative;
   logic scan_whole;
+  logic scan_digit_32;
   logic scan_syntax_ok;
 
   number_scan u_scan (
@@ -61,6 +63,7 @@
     .exponent_negative(scan_exponent_negative),
     .negative(scan_negative),
     .whole(scan_whole),
+    .digit_32(scan_digit_32),
     .syntax_ok(scan_syntax_ok)
   );
 
@@ -77,6 +80,7 @@
   logic exponent_negative_1;
   logic negative_1;
   logic whole_1;
+  logic digit_32_1;
   logic syntax_ok_1;
 
   always_ff @(posedge clk) begin
@@ -106,10 +110,13 @@
     exponent_negative_1 <= scan_exponent_negative;
     negative_1 <= scan_negative;
     whole_1 <= scan_whole;
+    digit_32_1 <= scan_digit_32;
     syntax_ok_1 <= scan_syntax_ok;
   end
 
-  // Stage 2, take the significant digits
+  // Stage 2, take the significant digits. A 32nd digit adds one to the exponent, whose units are
+  // zero in an integer. The layout takes the sum as a substitution at the exponent_1 register.
+  (* keep *) logic exponent_units;
   logic [18:0][3:0] window;
   logic zero;
   logic excess;
@@ -118,12 +125,14 @@
   logic [4:0] fraction;
   logic [9:0] exponent_value;
 
+  assign exponent_units = exponent_1[0][0] | digit_32_1;
+
   number_window u_window (
     .digit(digit_1),
     .mantissa(mantissa_1),
     .first(first_1),
     .point(point_1),
-    .exponent(exponent_1),
+    .exponent({exponent_1[2:1], exponent_1[0][3:1], exponent_units}),
     .exponent_big(exponent_big_1),
     .window(window),
     .zero(zero),
@@ -178,8 +187,14 @@
     syntax_ok_2 <= syntax_ok_1;
   end
 
+  // Send integers to the binary64 lane too. The new term is kept, since the layout takes the
+  // change as a substitution at the whole_2 register.
+  (* keep *) logic convert_2;
+
+  assign convert_2 = binary_2 & syntax_ok_2;
   assign window_valid = valid_2;
-  assign window_convert = binary_2 & syntax_ok_2 & ~whole_2;
+  assign window_convert = convert_2;
+  assign window_whole = whole_2;
   assign window_tag = tag_2;
 
   // Stage 3, digits into carry-save rows
--- a/rtl/number_scan.sv
+++ b/rtl/number_scan.sv
@@ -12,6 +12,7 @@
   output logic exponent_negative,
   output logic negative,
   output logic whole,
+  output logic digit_32,
   output logic syntax_ok
 );
 
@@ -118,6 +119,14 @@
   assign syntax_ok = ~(|fault) & ~start_fault;
   assign whole = ~(|is_exp[31:0]) & ~(|is_point[31:0]);
 
+  // An integer of 32 digits has one digit more than the 31 positions. The lane counts it as an
+  // exponent of 1, and it is folded into position 30, which is always dropped, so the sticky bit
+  // still sees it. The base terms are kept on wires, so that the layout reuses their gates.
+  (* keep *) logic whole_scan;
+
+  assign whole_scan = whole;
+  assign digit_32 = ~negative & whole_scan & is_digit[31];
+
   // Gather the last three exponent digits
   logic [31:0] last;
 
@@ -164,10 +173,16 @@
   assign unsigned_digit[32] = 1'b0;
   assign unsigned_first[32] = 1'b0;
 
+  (* keep *) logic digit_30_low;
+  logic [30:0][3:0] digit_text;
+
   for (genvar k = 0; k < 31; k++) begin : g_digit
-    assign digit[k] = past_point[k] ? unsigned_low[k+1] : unsigned_low[k];
+    assign digit_text[k] = past_point[k] ? unsigned_low[k+1] : unsigned_low[k];
     assign mantissa[k] = past_point[k] ? unsigned_digit[k+1] : unsigned_digit[k];
     assign first[k] = past_point[k] ? unsigned_first[k+1] : unsigned_first[k];
   end
 
+  assign digit_30_low = digit_text[30][0];
+  assign digit = {digit_text[30][3:1], digit_30_low | (digit_32 & ~is_zero[31]), digit_text[29:0]};
+
 endmodule
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -41,6 +41,7 @@
   localparam logic [2:0] KIND_DATA3 = 3'd7;
 
   logic [2:0] enabled_hold;
+  logic soft_seen;
 
   // Apply queued writes
   always_ff @(posedge clk) begin
@@ -92,7 +93,18 @@
     end
   end
 
-  assign status = {soft_int64, enable || enabled_hold != 3'd0, idle};
+  // Hold SOFT_INT64 until a CONTROL write with bit 1 set clears it. A conversion in the same cycle wins.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      soft_seen <= 1'b0;
+    end else if (soft_int64) begin
+      soft_seen <= 1'b1;
+    end else if (write_valid && write_kind == KIND_CONTROL && write_data[1]) begin
+      soft_seen <= 1'b0;
+    end
+  end
+
+  assign status = {soft_seen, enable || enabled_hold != 3'd0, idle};
 
   // Count events
   always_ff @(posedge clk) begin

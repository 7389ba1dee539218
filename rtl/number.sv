// Number converter

module number
  import cyanite_pkg::*;
  import number_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  req_t conv_req,
  output logic conv_req_ready,
  output res_t conv_res,

  input  logic table_we,
  input  logic [9:0] table_index,
  input  logic [127:0] table_data,

  output logic soft_int64,
  output logic busy
);

  // Integers beyond int64 stay text in this revision
  assign soft_int64 = 1'b0;

  // Take requests. The binary64 lane takes one number a cycle and up to two more wait for it. The
  // count runs two cycles ahead of the lane, so ready falls only when one more pair could overfill it.
  logic ready;
  logic [1:0] take;
  logic [1:0] binary_take;
  logic [1:0] backlog;
  logic [2:0] backlog_sum;
  logic [1:0] backlog_next;

  assign take[0] = conv_req.slot[0].valid & ready;
  assign take[1] = conv_req.slot[1].valid & ready;
  assign binary_take = take & {conv_req.slot[1].binary, conv_req.slot[0].binary};
  assign backlog_sum = 3'(backlog) + 3'(binary_take[0]) + 3'(binary_take[1]);
  assign backlog_next = (backlog_sum == 3'd0) ? 2'd0 : 2'(backlog_sum - 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= '0;
      ready <= 1'b1;
    end else begin
      backlog <= backlog_next;
      ready <= ~backlog_next[1];
    end
  end

  assign conv_req_ready = ready;

  // Parse lanes, one per request slot
  logic [1:0] window_valid;
  logic [1:0] window_convert;
  logic [1:0][TAG_BITS:0] window_tag;
  logic [1:0] window_zero;
  logic [1:0] window_sticky;
  logic [1:0][3:0] window_dropped;
  logic [1:0][4:0] window_fraction;
  logic [1:0][9:0] window_exponent;
  logic [1:0] window_exponent_negative;
  logic [1:0] window_negative;
  logic [1:0][63:0] next_value;
  logic [1:0] lane_valid;
  logic [1:0] lane_binary;
  logic [1:0][TAG_BITS:0] lane_tag;
  logic [1:0] lane_negative;
  logic [1:0] lane_whole;
  logic [1:0] lane_excess;
  logic [1:0] lane_syntax_ok;
  logic [1:0][63:0] lane_value;

  for (genvar b = 0; b < 2; b++) begin : g_lane
    number_lane u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .in_take(take[b]),
      .in_binary(conv_req.slot[b].binary),
      .in_tag({conv_req.slot[b].bank, conv_req.slot[b].tag}),
      .in_used(conv_req.slot[b].used),
      .in_text(conv_req.slot[b].data),
      .window_valid(window_valid[b]),
      .window_convert(window_convert[b]),
      .window_tag(window_tag[b]),
      .window_zero(window_zero[b]),
      .window_sticky(window_sticky[b]),
      .window_dropped(window_dropped[b]),
      .window_fraction(window_fraction[b]),
      .window_exponent(window_exponent[b]),
      .window_exponent_negative(window_exponent_negative[b]),
      .window_negative(window_negative[b]),
      .next_value(next_value[b]),
      .out_valid(lane_valid[b]),
      .out_binary(lane_binary[b]),
      .out_tag(lane_tag[b]),
      .out_negative(lane_negative[b]),
      .out_whole(lane_whole[b]),
      .out_excess(lane_excess[b]),
      .out_syntax_ok(lane_syntax_ok[b]),
      .out_value(lane_value[b])
    );
  end

  // Stage 3, one number into the binary64 lane: a waiting one first, then slot 0, then slot 1
  typedef struct packed {
    logic lane;
    logic [TAG_BITS:0] tag;
    logic [9:0] power;
    logic [9:0] index;
    logic low;
    logic high;
    logic negative;
    logic zero;
    logic sticky;
  } candidate_t;

  logic [1:0] wants;
  candidate_t [1:0] arrival;
  candidate_t [1:0] waiting;
  logic [1:0][63:0] waiting_value;
  logic [1:0] waiting_fresh;
  logic wait_head;
  logic [1:0] wait_count;
  logic have_wait;
  candidate_t picked;
  logic pick_valid;
  logic read;

  assign wants = window_valid & window_convert;

  // Find q and the table entry in both lanes, then pick one, to keep the pick off the adders
  for (genvar b = 0; b < 2; b++) begin : g_power
    logic signed [11:0] exponent_signed;
    logic signed [11:0] power_lane;
    assign exponent_signed = window_exponent_negative[b] ? -12'sd0 - 12'(window_exponent[b])
                                                         : 12'(window_exponent[b]);
    assign power_lane = exponent_signed - 12'(window_fraction[b]) + 12'(window_dropped[b]);
    assign arrival[b].lane = 1'(b);
    assign arrival[b].tag = window_tag[b];
    assign arrival[b].power = 10'(power_lane);
    assign arrival[b].index = 10'(power_lane + 12'sd342);
    assign arrival[b].low = power_lane < -12'sd342;
    assign arrival[b].high = power_lane > 12'sd308;
    assign arrival[b].negative = window_negative[b];
    assign arrival[b].zero = window_zero[b];
    assign arrival[b].sticky = window_sticky[b];
  end

  assign have_wait = wait_count != 2'd0;
  assign picked = have_wait ? waiting[wait_head] : (wants[0] ? arrival[0] : arrival[1]);
  assign pick_valid = have_wait | (|wants);
  assign read = pick_valid & ~picked.low & ~picked.high;

  // Queue the numbers that find the lane taken, in order, at the entries after the head
  logic [1:0] queued;
  logic wait_tail;
  logic [1:0] wait_write;
  logic [1:0] wait_source;

  assign queued[0] = wants[0] & have_wait;
  assign queued[1] = wants[1] & (have_wait | wants[0]);
  assign wait_tail = wait_head ^ wait_count[0];

  for (genvar e = 0; e < 2; e++) begin : g_wait
    logic clk_entry;
    logic clk_value;
    candidate_t entry_q;
    logic [63:0] value_q;

    assign wait_source[e] = ~(queued[0] & (wait_tail == 1'(e)));
    assign wait_write[e] = (queued[0] & (wait_tail == 1'(e)))
                         | (queued[1] & ((queued[0] ? ~wait_tail : wait_tail) == 1'(e)));

    // Take w from the lane the cycle after the entry is written
    always_ff @(posedge clk) begin
      if (rst) begin
        waiting_fresh[e] <= 1'b0;
      end else begin
        waiting_fresh[e] <= wait_write[e];
      end
    end

    clock_gate u_gate_entry (
      .clk(clk),
      .enable(wait_write[e]),
      .test_enable(scan_en),
      .gated_clk(clk_entry)
    );

    clock_gate u_gate_value (
      .clk(clk),
      .enable(waiting_fresh[e]),
      .test_enable(scan_en),
      .gated_clk(clk_value)
    );

    always_ff @(posedge clk_entry) begin
      entry_q <= arrival[wait_source[e]];
    end

    always_ff @(posedge clk_value) begin
      value_q <= next_value[entry_q.lane];
    end

    assign waiting[e] = entry_q;
    assign waiting_value[e] = value_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_head <= 1'b0;
      wait_count <= '0;
    end else begin
      wait_head <= wait_head ^ have_wait;
      wait_count <= wait_count - 2'(have_wait) + 2'(queued[0]) + 2'(queued[1]);
    end
  end

  logic valid_3;
  logic clk_3;
  logic clk_waited;
  logic [TAG_BITS:0] slot_3;
  logic lane_3;
  logic waited_3;
  logic [63:0] value_3;
  logic [9:0] power_3;
  logic [1:0] bank_3;
  logic read_3;
  logic [7:0] address_3;
  logic negative_3;
  logic zero_3;
  logic sticky_3;
  logic low_3;
  logic high_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= pick_valid;
    end
  end

  clock_gate u_gate_3 (
    .clk(clk),
    .enable(pick_valid),
    .test_enable(scan_en),
    .gated_clk(clk_3)
  );

  always_ff @(posedge clk_3) begin
    slot_3 <= picked.tag;
    lane_3 <= picked.lane;
    waited_3 <= have_wait;
    power_3 <= picked.power;
    bank_3 <= picked.index[9:8];
    read_3 <= read;
    address_3 <= picked.index[7:0];
    negative_3 <= picked.negative;
    zero_3 <= picked.zero;
    sticky_3 <= picked.sticky;
    low_3 <= picked.low;
    high_3 <= picked.high;
  end

  // A waiting number brings its w along, from its lane if it waited only a cycle
  clock_gate u_gate_waited (
    .clk(clk),
    .enable(have_wait),
    .test_enable(scan_en),
    .gated_clk(clk_waited)
  );

  always_ff @(posedge clk_waited) begin
    value_3 <= waiting_fresh[wait_head] ? next_value[waiting[wait_head].lane] : waiting_value[wait_head];
  end

  // Table writes, registered beside the macros
  logic write;
  logic clk_write;
  logic [9:0] write_index;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write <= 1'b0;
    end else begin
      write <= table_we;
    end
  end

  clock_gate u_gate_write (
    .clk(clk),
    .enable(table_we),
    .test_enable(scan_en),
    .gated_clk(clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_index <= table_index;
    write_data <= table_data;
  end

  // Power-of-five table, entry q+342
  logic [2:0] table_select;
  logic [7:0] table_address;
  logic [2:0][127:0] table_read;

  assign table_address = write ? write_index[7:0] : address_3;

  for (genvar k = 0; k < 3; k++) begin : g_table
    assign table_select[k] = (write & (write_index[9:8] == 2'(k))) | (valid_3 & read_3 & (bank_3 == 2'(k)));
  end

  sram_256x128 u_table_0 (
    .clk(clk),
    .ce(table_select[0]),
    .we(write),
    .addr(table_address),
    .wdata(write_data),
    .rdata(table_read[0])
  );

  sram_256x128 u_table_1 (
    .clk(clk),
    .ce(table_select[1]),
    .we(write),
    .addr(table_address),
    .wdata(write_data),
    .rdata(table_read[1])
  );

  sram_256x128 u_table_2 (
    .clk(clk),
    .ce(table_select[2]),
    .we(write),
    .addr(table_address),
    .wdata(write_data),
    .rdata(table_read[2])
  );

  // Stage 4, read the table from a registered address
  logic valid_4;
  logic clk_4;
  logic [1:0] bank_4;
  logic read_4;
  logic negative_4;
  logic zero_4;
  logic sticky_4;
  logic low_4;
  logic high_4;
  logic [TAG_BITS:0] slot_4;
  logic [63:0] value_4;
  logic [12:0] scaled_power_4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] scaled_power;
  /* verilator lint_on UNUSEDSIGNAL */

  // Scale q by log2(10) in 16.16 fixed point, from two tables of 32 products each.
  // The constant multiplier was built as a long adder chain, so the product of each
  // five-bit half of q is looked up and only one add is left.
  function automatic logic [31:0][28:0] power_terms(input int weight);
    logic [31:0][28:0] terms;
    for (int i = 0; i < 32; i++) begin
      if (weight == 32) begin
        terms[i] = 29'(signed'(5'(i))) * 29'(weight * 217706);
      end else begin
        terms[i] = 29'(i) * 29'd217706;
      end
    end
    return terms;
  endfunction

  localparam logic [31:0][28:0] POWER_UPPER = power_terms(32);
  localparam logic [31:0][28:0] POWER_LOWER = power_terms(1);

  assign scaled_power = POWER_UPPER[power_3[9:5]] + POWER_LOWER[power_3[4:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  clock_gate u_gate_4 (
    .clk(clk),
    .enable(valid_3),
    .test_enable(scan_en),
    .gated_clk(clk_4)
  );

  always_ff @(posedge clk_4) begin
    negative_4 <= negative_3;
    zero_4 <= zero_3;
    sticky_4 <= sticky_3;
    low_4 <= low_3;
    high_4 <= high_3;
    slot_4 <= slot_3;
    bank_4 <= bank_3;
    read_4 <= read_3;
    value_4 <= waited_3 ? value_3 : next_value[lane_3];
    scaled_power_4 <= scaled_power[28:16];
  end

  // Stage 5, normalize the significand and select the entry
  logic [5:0] leading;
  logic valid_5;
  logic clk_5;
  logic [127:0] entry_5;
  logic clk_read;
  logic [63:0] shifted_5;
  logic [5:0] leading_5;
  logic signed [12:0] base_5;
  logic negative_5;
  logic zero_5;
  logic sticky_5;
  logic low_5;
  logic high_5;
  logic [TAG_BITS:0] slot_5;

  number_lzc u_lzc (
    .value(value_4),
    .count(leading)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  clock_gate u_gate_5 (
    .clk(clk),
    .enable(valid_4),
    .test_enable(scan_en),
    .gated_clk(clk_5)
  );

  always_ff @(posedge clk_5) begin
    shifted_5 <= value_4 << leading;
    leading_5 <= leading;
    base_5 <= signed'(scaled_power_4) + 13'sd1087;
    negative_5 <= negative_4;
    zero_5 <= zero_4;
    sticky_5 <= sticky_4;
    low_5 <= low_4;
    high_5 <= high_4;
    slot_5 <= slot_4;
  end

  // Register the entry of the macro that was read
  clock_gate u_gate_read (
    .clk(clk),
    .enable(valid_4 & read_4),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read) begin
    entry_5 <= table_read[bank_4];
  end

  // Stages 6 to 8, the product
  logic valid_6;
  logic valid_7;
  logic valid_8;
  logic [63:0] high_upper;
  logic [63:0] high_lower;
  logic [63:0] low_upper;
  logic [63:0] low_lower;

  number_multiply u_multiply (
    .clk(clk),
    .scan_en(scan_en),
    .load({valid_7, valid_6, valid_5}),
    .multiplier(shifted_5),
    .entry(entry_5),
    .high_upper(high_upper),
    .high_lower(high_lower),
    .low_upper(low_upper),
    .low_lower(low_lower)
  );

  // Carry the lane beside the product
  typedef struct packed {
    logic [63:0] shifted;
    logic signed [12:0] exponent;
    logic negative;
    logic zero;
    logic sticky;
    logic low;
    logic high;
    logic [TAG_BITS:0] slot;
  } beside_t;

  beside_t beside_6;
  beside_t beside_7;
  beside_t beside_8;
  logic clk_6;
  logic clk_7;
  logic clk_8;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
    end
  end

  clock_gate u_gate_6 (
    .clk(clk),
    .enable(valid_5),
    .test_enable(scan_en),
    .gated_clk(clk_6)
  );

  clock_gate u_gate_7 (
    .clk(clk),
    .enable(valid_6),
    .test_enable(scan_en),
    .gated_clk(clk_7)
  );

  clock_gate u_gate_8 (
    .clk(clk),
    .enable(valid_7),
    .test_enable(scan_en),
    .gated_clk(clk_8)
  );

  // Biased exponent before the product's top bit and rounding are known
  always_ff @(posedge clk_6) begin
    beside_6.shifted <= shifted_5;
    beside_6.exponent <= base_5 - 13'sd1 - 13'(leading_5);
    beside_6.negative <= negative_5;
    beside_6.zero <= zero_5;
    beside_6.sticky <= sticky_5;
    beside_6.low <= low_5;
    beside_6.high <= high_5;
    beside_6.slot <= slot_5;
  end

  always_ff @(posedge clk_7) begin
    beside_7 <= beside_6;
  end

  always_ff @(posedge clk_8) begin
    beside_8 <= beside_7;
  end

  // Stage 9, add the lower half of the product where the upper one is not enough
  logic upper_carry;
  logic [64:0] lower_sum;
  logic low_carry;
  logic [63:0] high_next;
  logic high_full;
  logic widen;
  logic widen_fail;

  assign high_full = &high_upper[8:0];
  assign upper_carry = high_lower > ~beside_8.shifted;
  assign lower_sum = {1'b0, high_lower} + {1'b0, low_upper};
  assign low_carry = low_lower > ~beside_8.shifted;
  assign high_next = high_upper + 64'(lower_sum[64]);
  assign widen = high_full & upper_carry;

  // The lower sum is all ones exactly when the upper half of v*Tl is ~L
  assign widen_fail = (&(high_lower ^ low_upper)) & low_carry;

  logic valid_9;
  logic clk_9;
  logic [63:0] upper_9;
  logic [63:0] lower_9;
  logic fail_9;
  logic signed [12:0] exponent_9;
  logic negative_9;
  logic zero_9;
  logic sticky_9;
  logic low_9;
  logic high_9;
  logic [TAG_BITS:0] slot_9;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_8;
    end
  end

  clock_gate u_gate_9 (
    .clk(clk),
    .enable(valid_8),
    .test_enable(scan_en),
    .gated_clk(clk_9)
  );

  always_ff @(posedge clk_9) begin
    upper_9 <= widen ? high_next : high_upper;
    lower_9 <= widen ? lower_sum[63:0] : high_lower;
    fail_9 <= widen & widen_fail;
    exponent_9 <= beside_8.exponent;
    negative_9 <= beside_8.negative;
    zero_9 <= beside_8.zero;
    sticky_9 <= beside_8.sticky;
    low_9 <= beside_8.low;
    high_9 <= beside_8.high;
    slot_9 <= beside_8.slot;
  end

  // Stage 10, round to 53 bits
  logic top;
  logic [53:0] mantissa;
  // Bit 53 is the hidden one and bit 0 falls off in the halving
  /* verilator lint_off UNUSEDSIGNAL */
  logic [54:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic carry_out;
  logic halfway;
  logic signed [12:0] biased;
  logic biased_ok;
  logic give_up;
  logic text;
  logic [63:0] bits;

  assign top = upper_9[63];
  assign mantissa = top ? upper_9[63:10] : upper_9[62:9];
  assign halfway = (lower_9 == 64'd0) & (upper_9[8:0] == 9'd0) & (mantissa[1:0] == 2'b01);
  assign rounded = {1'b0, mantissa} + 55'(mantissa[0]);
  assign carry_out = rounded[54];
  assign biased = exponent_9 + 13'(top) + 13'(carry_out);
  assign biased_ok = (biased >= 13'sd1) & (biased <= 13'sd2046);
  assign give_up = fail_9 | halfway | ~biased_ok;
  assign text = sticky_9 | (~zero_9 & ~low_9 & (high_9 | give_up));
  assign bits = (zero_9 | low_9) ? {negative_9, 63'd0}
              : {negative_9, biased[10:0], carry_out ? 52'd0 : rounded[52:1]};

  logic valid_10;
  logic clk_10;
  logic [TAG_BITS:0] slot_10;
  logic text_10;
  logic [63:0] bits_10;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9;
    end
  end

  clock_gate u_gate_10 (
    .clk(clk),
    .enable(valid_9),
    .test_enable(scan_en),
    .gated_clk(clk_10)
  );

  always_ff @(posedge clk_10) begin
    slot_10 <= slot_9;
    text_10 <= text;
    bits_10 <= bits;
  end

  // Numbers that need no binary64 conversion leave as soon as their encoding is chosen
  result_t [1:0] chosen;
  logic [1:0] early;

  for (genvar l = 0; l < 2; l++) begin : g_choose
    logic [63:0] signed_value;
    logic fits_int32;
    logic fits_int64;

    assign early[l] = lane_valid[l] & ~(lane_binary[l] & lane_syntax_ok[l] & ~lane_whole[l]);
    assign signed_value = lane_negative[l] ? 64'd0 - lane_value[l] : lane_value[l];
    assign fits_int32 = lane_negative[l] ? (lane_value[l] <= 64'h8000_0000) : (lane_value[l] < 64'h8000_0000);
    assign fits_int64 = ~lane_excess[l] & (lane_negative[l] ? (lane_value[l] <= 64'h8000_0000_0000_0000)
                                                          : ~lane_value[l][63]);

    always_comb begin
      chosen[l].valid = early[l];
      chosen[l].tag = lane_tag[l][TAG_BITS-1:0];
      chosen[l].enc = NUM_TEXT;
      chosen[l].value = '0;
      chosen[l].beyond_int64 = 1'b0;
      chosen[l].err_syntax = 1'b0;
      if (~lane_syntax_ok[l]) begin
        chosen[l].err_syntax = 1'b1;
      end else if (~lane_binary[l]) begin
        chosen[l].enc = fits_int32 ? NUM_INT32 : NUM_INT64;
        chosen[l].value = signed_value;
      end else if (fits_int64) begin
        chosen[l].enc = NUM_INT64;
        chosen[l].value = signed_value;
      end else begin
        chosen[l].beyond_int64 = 1'b1;
      end
    end
  end

  // Stage 5, register the early results in bank order; two numbers taken together sit in different banks
  for (genvar b = 0; b < 2; b++) begin : g_early
    logic lane;
    logic load;
    logic clk_early;
    logic valid_q;
    result_t result_q;

    assign lane = (early[0] & (lane_tag[0][TAG_BITS] == 1'(b))) ? 1'b0 : 1'b1;
    assign load = early[lane] & (lane_tag[lane][TAG_BITS] == 1'(b));

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= load;
      end
    end

    clock_gate u_gate_early (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(clk_early)
    );

    always_ff @(posedge clk_early) begin
      result_q <= chosen[lane];
    end

    always_comb begin
      conv_res.slot[b] = result_q;
      conv_res.slot[b].valid = valid_q;
    end
  end

  // Binary64 results straight from the stage 10 registers
  assign conv_res.binary64.valid = valid_10;
  assign conv_res.binary64.bank = slot_10[TAG_BITS];
  assign conv_res.binary64.tag = slot_10[TAG_BITS-1:0];
  assign conv_res.binary64.text = text_10;
  assign conv_res.binary64.value = bits_10;

  // Busy while any stage holds a number
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (|take) | (|window_valid) | (|lane_valid) | have_wait | valid_3 | valid_4 | valid_5 | valid_6 | valid_7
            | valid_8 | valid_9 | valid_10 | conv_res.slot[0].valid | conv_res.slot[1].valid;
    end
  end

endmodule

// Token scanner

module scan
  import cyanite_pkg::*;
  import front_pkg::*;
#(
  parameter int WINDOW_BYTES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  class_t in_class,
  input  logic in_valid,
  output logic in_ready,
  output token_t out_token,
  output logic out_valid,
  input  logic out_ready,
  output logic busy
);

  localparam int CLASS_W = $bits(class_t);

  // Marks of one word, as the loop and the gather stage keep them.
  // An end word has its PK_END event at lane 1 only, so is_end is one bit.
  typedef struct packed {
    logic [31:0] is_string;
    logic [31:0] is_scalar;
    logic [31:0] is_open;
    logic [31:0] is_close;
    logic [31:0] is_array;
    logic is_end;
    logic [31:0] is_cut;
    logic [63:0] sep;
    logic [31:0] fault;
  } marks_t;

  // Pipeline handshakes
  logic ready_a;
  logic ready_b;
  logic ready_loop;
  logic ready_g;
  logic ready_p;
  logic ready_o;
  logic valid_a;
  logic valid_b;
  logic valid_loop;
  logic valid_g;
  logic valid_p;
  logic valid_o;
  logic load_a;
  logic load_b;
  logic step;
  logic step_fill;

  // Input skid buffer
  class_t head;
  logic [CLASS_W-1:0] head_bits;
  logic head_valid;
  logic head_pop;

  front_skid #(
    .WIDTH(CLASS_W)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(in_class),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(head_bits),
    .out_valid(head_valid),
    .out_ready(head_pop)
  );

  assign head = class_t'(head_bits);

  // Stage A: events of one word, with an end word after each packet
  logic end_pending;
  logic carry_scalar;
  logic carry_open;
  logic carry_close;
  logic carry_array;
  logic carry_quote;
  class_t word_in;
  logic end_word;
  logic end_fault;
  logic [32:0] scalar_ext;
  logic [32:0] open_ext;
  logic [32:0] close_ext;
  logic [31:0] array_ext;
  logic [32:0] quote_ext;
  logic [31:0] event_base;
  logic [31:0] raw_start;
  logic [31:0] run_string [6];
  logic [31:0] run_scalar [6];
  logic [31:0] end_mark;
  logic [5:0] event_count;
  logic [4:0] last_start;
  logic end_fault_held;
  logic [31:0] close_open;
  logic close_held;

  assign ready_a = ~valid_a | ready_b;
  assign load_a = ready_a & (end_pending | head_valid);
  assign head_pop = ready_a & ~end_pending;

  always_comb begin
    word_in = head;
    end_word = end_pending;
    if (end_pending) begin
      word_in = '0;
    end
  end

  assign scalar_ext = {word_in.scalar, carry_scalar};
  assign open_ext = {word_in.open, carry_open};
  assign close_ext = {word_in.close, carry_close};
  assign array_ext = {word_in.array[30:0], carry_array};
  assign quote_ext = {word_in.quote_open, carry_quote};
  assign end_mark = end_word ? 32'h0000_0002 : 32'h0;

  // End a string left open by the packet after its last byte, or at lane 0 of the end word
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      close_open[i] = word_in.word.last & word_in.open_string & (word_in.word.count == 6'(i));
    end
    close_open[0] = close_open[0] | (end_word & close_held);
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      event_base[i] = (~scalar_ext[i+1] & scalar_ext[i]) | open_ext[i] | close_ext[i] | word_in.quote_close[i] | close_open[i] | end_mark[i];
      raw_start[i] = (scalar_ext[i+1] & ~scalar_ext[i]) | quote_ext[i];
    end
  end

  // Runs from lane 0, for a token that entered from the word before
  always_comb begin
    run_string[0] = word_in.content;
    run_scalar[0] = word_in.scalar;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          run_string[level+1][i] = run_string[level][i] & run_string[level][i - (1 << level)];
          run_scalar[level+1][i] = run_scalar[level][i] & run_scalar[level][i - (1 << level)];
        end else begin
          run_string[level+1][i] = run_string[level][i];
          run_scalar[level+1][i] = run_scalar[level][i];
        end
      end
    end
  end

  // Count events by a tree
  logic [1:0] count_2 [16];
  logic [2:0] count_4 [8];
  logic [3:0] count_8 [4];
  logic [4:0] count_16 [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_2[i] = 2'(event_base[2*i]) + 2'(event_base[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      count_4[i] = 3'(count_2[2*i]) + 3'(count_2[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      count_8[i] = 4'(count_4[2*i]) + 4'(count_4[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = 5'(count_8[2*i]) + 5'(count_8[2*i+1]);
    end
    event_count = 6'(count_16[0]) + 6'(count_16[1]);
  end

  // Find the last token start of the word
  logic [31:0] start_above [6];
  logic [31:0] start_last;

  always_comb begin
    start_above[0] = raw_start;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i + (1 << level) < 32) begin
          start_above[level+1][i] = start_above[level][i] | start_above[level][i + (1 << level)];
        end else begin
          start_above[level+1][i] = start_above[level][i];
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      start_last[i] = raw_start[i] & ((i == 31) || ~start_above[5][i < 31 ? i+1 : 31]);
    end
    last_start = '0;
    for (int i = 0; i < 32; i++) begin
      last_start = last_start | ({5{start_last[i]}} & 5'(i));
    end
  end

  assign end_fault = word_in.word.bad | word_in.open_string;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      carry_scalar <= 1'b0;
      carry_open <= 1'b0;
      carry_close <= 1'b0;
      carry_array <= 1'b0;
      carry_quote <= 1'b0;
    end else if (load_a) begin
      end_pending <= ~end_pending & head.word.last;
      carry_scalar <= word_in.scalar[31];
      carry_open <= word_in.open[31];
      carry_close <= word_in.close[31];
      carry_array <= word_in.array[31] & (word_in.open[31] | word_in.close[31]);
      carry_quote <= word_in.quote_open[31];
    end
  end

  logic [31:0] a_event;
  logic [5:0] a_count;
  logic [31:0] a_string;
  logic [31:0] a_scalar;
  logic [31:0] a_open;
  logic [31:0] a_close;
  logic [31:0] a_array;
  logic a_end;
  logic [31:0] a_comma;
  logic [31:0] a_colon;
  logic [31:0] a_fault;
  logic [31:0] a_own_fault;
  logic [31:0] a_start;
  logic [31:0] a_run_string;
  logic [31:0] a_run_scalar;
  logic [4:0] a_last_start;
  logic a_end_string;
  logic a_end_scalar;
  logic a_quote_last;
  logic [255:0] a_data;
  logic clk_a;

  clock_gate u_gate_a (
    .clk(clk),
    .enable(load_a),
    .test_enable(scan_en),
    .gated_clk(clk_a)
  );

  always_ff @(posedge clk_a) begin
    a_event <= event_base;
    a_count <= event_count;
    a_string <= word_in.quote_close | close_open;
    a_scalar <= ~scalar_ext[32:1] & scalar_ext[31:0];
    a_open <= open_ext[31:0];
    a_close <= close_ext[31:0];
    a_array <= array_ext;
    a_end <= end_word;
    a_comma <= word_in.comma;
    a_colon <= word_in.colon;
    a_fault <= word_in.fault & ~word_in.quote_close;
    a_own_fault <= (word_in.fault & word_in.quote_close) | close_open | (end_mark & {32{end_fault_held}});
    a_start <= raw_start;
    a_run_string <= run_string[5];
    a_run_scalar <= run_scalar[5];
    a_last_start <= last_start;
    a_end_string <= word_in.content[31] | word_in.quote_open[31];
    a_end_scalar <= word_in.scalar[31];
    a_quote_last <= word_in.quote_open[31];
    a_data <= word_in.word.data;
  end

  // Hold the packet's own faults for its end word
  always_ff @(posedge clk) begin
    if (rst) begin
      end_fault_held <= 1'b0;
      close_held <= 1'b0;
    end else if (load_a & ~end_pending) begin
      end_fault_held <= end_fault;
      close_held <= word_in.open_string & (word_in.word.count == 6'd32);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
    end else if (ready_a) begin
      valid_a <= end_pending | head_valid;
    end
  end

  // Stage B: long-token cuts, separators and faults since the last event
  logic open_token;
  logic open_string;
  logic [4:0] open_lane;
  logic open_armed;
  logic [31:0] cut;
  logic continuing;
  logic had_cut;
  logic has_cut;
  logic ends_here;
  logic [1:0] later_b;
  logic [2:0] sep_scan [6][32];
  logic [1:0] fault_scan [6][32];
  logic [1:0] sep_carry;
  logic fault_carry;
  logic [1:0] sep_incl [32];
  logic fault_incl [32];
  marks_t marks_b;

  assign ready_b = ~valid_b | step_fill;
  assign load_b = ready_b & valid_a;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      cut[i] = open_token & open_armed & (open_lane == 5'(i)) & (open_string ? a_run_string[i] : a_run_scalar[i]);
    end
  end

  assign continuing = open_token & (open_string ? a_run_string[31] : a_run_scalar[31]);

  // Mark which of the word's first two events end a later piece. Only the token open
  // from the word before can have one, and its events come before any other of the word.
  assign has_cut = |cut;
  assign ends_here = open_token & ~continuing;
  assign later_b[0] = had_cut & (has_cut | ends_here);
  assign later_b[1] = has_cut & ends_here;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_token <= 1'b0;
      open_string <= 1'b0;
      open_lane <= '0;
      open_armed <= 1'b0;
      had_cut <= 1'b0;
    end else if (load_b) begin
      had_cut <= 1'b0;
      if (a_quote_last) begin
        open_token <= 1'b1;
        open_string <= 1'b1;
        open_lane <= '0;
        open_armed <= 1'b0;
      end else if (continuing) begin
        open_armed <= 1'b1;
        had_cut <= had_cut | has_cut;
      end else if (a_end_string | a_end_scalar) begin
        open_token <= 1'b1;
        open_string <= a_end_string;
        open_lane <= a_last_start;
        open_armed <= 1'b1;
      end else begin
        open_token <= 1'b0;
      end
    end
  end

  // Segmented scans, reset at each event that is not a cut
  // sep_scan holds {reset, value}; a value of 3 means more than one separator.
  function automatic logic [1:0] sep_join(input logic [1:0] a, input logic [1:0] b);
    if (a == SEP_NONE) begin
      return b;
    end else if (b == SEP_NONE) begin
      return a;
    end else begin
      return SEP_MANY;
    end
  endfunction

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      sep_scan[0][i] = {a_event[i], a_colon[i], a_comma[i]};
      fault_scan[0][i] = {a_event[i], a_fault[i]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          sep_scan[level+1][i][2] = sep_scan[level][i][2] | sep_scan[level][i - (1 << level)][2];
          sep_scan[level+1][i][1:0] = sep_scan[level][i][2] ? sep_scan[level][i][1:0] : sep_join(sep_scan[level][i - (1 << level)][1:0], sep_scan[level][i][1:0]);
          fault_scan[level+1][i][1] = fault_scan[level][i][1] | fault_scan[level][i - (1 << level)][1];
          fault_scan[level+1][i][0] = fault_scan[level][i][1] ? fault_scan[level][i][0] : (fault_scan[level][i - (1 << level)][0] | fault_scan[level][i][0]);
        end else begin
          sep_scan[level+1][i] = sep_scan[level][i];
          fault_scan[level+1][i] = fault_scan[level][i];
        end
      end
    end
    for (int i = 0; i < 32; i++) begin
      sep_incl[i] = sep_scan[5][i][2] ? sep_scan[5][i][1:0] : sep_join(sep_carry, sep_scan[5][i][1:0]);
      fault_incl[i] = fault_scan[5][i][1] ? fault_scan[5][i][0] : (fault_carry | fault_scan[5][i][0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sep_carry <= SEP_NONE;
      fault_carry <= 1'b0;
    end else if (load_b) begin
      sep_carry <= sep_incl[31];
      fault_carry <= fault_incl[31];
    end
  end

  always_comb begin
    marks_b.is_string = a_string | (cut & {32{open_string}});
    marks_b.is_scalar = a_scalar | (cut & {32{~open_string}});
    marks_b.is_open = a_open;
    marks_b.is_close = a_close;
    marks_b.is_array = a_array;
    marks_b.is_end = a_end;
    marks_b.is_cut = cut;
    marks_b.sep[1:0] = sep_carry;
    marks_b.fault[0] = fault_carry | a_own_fault[0];
    for (int i = 1; i < 32; i++) begin
      marks_b.sep[2*i +: 2] = sep_incl[i-1];
      marks_b.fault[i] = fault_incl[i-1] | a_own_fault[i];
    end
  end

  logic [31:0] b_event;
  logic [5:0] b_count;
  logic [1:0] b_later;
  marks_t b_marks;
  logic [31:0] b_start;
  logic [255:0] b_data;
  logic clk_b;

  clock_gate u_gate_b (
    .clk(clk),
    .enable(load_b),
    .test_enable(scan_en),
    .gated_clk(clk_b)
  );

  always_ff @(posedge clk_b) begin
    b_event <= a_event | cut;
    b_count <= a_count + 6'(has_cut);
    b_later <= later_b;
    b_marks <= marks_b;
    b_start <= a_start | cut;
    b_data <= a_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
    end else if (ready_b) begin
      valid_b <= valid_a;
    end
  end

  // Loop: take the next events of a window of three words by priority, up to three a step
  // and at most two of them first pieces. Words enter at the first free slot, so the slots
  // hold consecutive words, and move down one slot a step once the current word is used up.
  logic [31:0] slot_events [3];
  logic [5:0] slot_count [3];
  logic [1:0] slot_later [3];
  logic [2:1] slot_valid;
  logic [95:0] window_events;
  logic [2:0] count_before [8][96];
  logic [95:0] picked;
  logic shift;
  logic fill_third;
  logic produce;
  logic [1:0] taken;
  logic [1:0] taken_slot [3];
  logic limit;

  assign window_events = {slot_events[2], slot_events[1], slot_events[0]};

  // Count the events below each position, saturating at three
  function automatic logic [2:0] count_join(input logic [2:0] upper, input logic [2:0] lower);
    logic [2:0] sum;
    sum[0] = upper[0] | lower[0];
    sum[1] = upper[1] | lower[1] | (upper[0] & lower[0]);
    sum[2] = upper[2] | lower[2] | (upper[1] & lower[0]) | (upper[0] & lower[1]);
    return sum;
  endfunction

  always_comb begin
    for (int i = 0; i < 96; i++) begin
      count_before[0][i] = (i == 0) ? 3'd0 : {2'd0, window_events[i-1]};
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 96; i++) begin
        if (i >= (1 << level)) begin
          count_before[level+1][i] = count_join(count_before[level][i], count_before[level][i - (1 << level)]);
        end else begin
          count_before[level+1][i] = count_before[level][i];
        end
      end
    end
  end

  // Find the first three events of the window and their later marks from the counts alone
  always_comb begin
    logic [1:0] found;
    logic [2:0] later_found;
    found = '0;
    later_found = '0;
    for (int slot = 0; slot < 3; slot++) begin
      for (int k = 0; k < 3; k++) begin
        if ((slot_count[slot] > 6'(k)) & (found != 2'd3)) begin
          later_found[found] = (k < 2) ? slot_later[slot][k < 2 ? k : 0] : 1'b0;
          found = found + 2'd1;
        end
      end
    end
    limit = (found == 2'd3) & ~(|later_found);
    taken = limit ? 2'd2 : found;
  end

  always_comb begin
    for (int i = 0; i < 96; i++) begin
      picked[i] = window_events[i] & ~count_before[7][i][2] & ~(limit & count_before[7][i][1]);
    end
  end

  // Share the step's events out to the slots in order
  always_comb begin
    logic [1:0] left;
    left = taken;
    for (int slot = 0; slot < 3; slot++) begin
      taken_slot[slot] = (slot_count[slot] < 6'(left)) ? slot_count[slot][1:0] : left;
      left = left - taken_slot[slot];
    end
  end

  // Move down a slot once the current word is used up
  assign shift = (slot_valid[1] | slot_valid[2]) & (~(slot_count[0] > 6'd3) & ((slot_count[0] != 6'd3) | (|slot_later[0])));
  assign step_fill = ready_loop & valid_b & (~slot_valid[2] | shift);
  assign fill_third = shift ? slot_valid[2] : slot_valid[1];
  assign produce = (|window_events) | shift | step_fill;
  assign step = ready_loop & produce;

  function automatic logic [1:0] later_left(input logic [1:0] later, input logic [1:0] count);
    case (count)
      2'd0: return later;
      2'd1: return {1'b0, later[1]};
      default: return 2'b00;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_events <= '{default: '0};
      slot_count <= '{default: '0};
      slot_later <= '{default: '0};
      slot_valid <= '0;
    end else if (ready_loop) begin
      if (shift) begin
        for (int slot = 0; slot < 2; slot++) begin
          slot_events[slot] <= slot_events[slot+1] & ~picked[32*(slot+1) +: 32];
          slot_count[slot] <= slot_count[slot+1] - 6'(taken_slot[slot+1]);
          slot_later[slot] <= later_left(slot_later[slot+1], taken_slot[slot+1]);
        end
        slot_events[2] <= '0;
        slot_count[2] <= '0;
        slot_later[2] <= '0;
        slot_valid <= {1'b0, slot_valid[2]};
      end else begin
        slot_events[0] <= slot_events[0] & ~picked[31:0];
        slot_count[0] <= slot_count[0] - 6'(taken_slot[0]);
        slot_later[0] <= later_left(slot_later[0], taken_slot[0]);
      end
      if (step_fill) begin
        slot_events[fill_third ? 2 : 1] <= b_event;
        slot_count[fill_third ? 2 : 1] <= b_count;
        slot_later[fill_third ? 2 : 1] <= b_later;
        slot_valid[fill_third ? 2 : 1] <= 1'b1;
      end
    end
  end

  logic [95:0] l_picked;
  logic l_shift;
  logic l_fill;
  logic l_fill_third;
  marks_t l_marks;
  logic [31:0] l_start;
  logic [255:0] l_data;
  logic clk_l;

  clock_gate u_gate_l (
    .clk(clk),
    .enable(step),
    .test_enable(scan_en),
    .gated_clk(clk_l)
  );

  always_ff @(posedge clk_l) begin
    l_picked <= picked;
    l_shift <= shift;
    l_fill <= step_fill;
    l_fill_third <= fill_third;
    l_marks <= b_marks;
    l_start <= b_start;
    l_data <= b_data;
  end

  assign ready_loop = ~valid_loop | ready_g;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_loop <= 1'b0;
    end else if (ready_loop) begin
      valid_loop <= produce;
    end
  end

  // Stage G: gather the marks of each picked event from a copy of the word history
  marks_t history [1:3];
  logic [31:0] start_history [4];
  logic [2:0] seen [8][96];
  logic [95:0] pick_one [3];
  logic [95:0] below_pick [3];
  logic load_g;

  typedef struct packed {
    logic valid;
    logic [6:0] position;
    logic is_string;
    logic is_scalar;
    logic is_open;
    logic is_close;
    logic is_array;
    logic is_end;
    logic is_cut;
    logic [1:0] sep;
    logic fault;
  } gathered_t;

  gathered_t gathered [3];
  logic [127:0] search [3];
  logic [127:0] history_start;
  logic [95:0] history_string;

  always_comb begin
    for (int i = 0; i < 96; i++) begin
      seen[0][i] = {2'd0, l_picked[i]};
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 96; i++) begin
        if (i >= (1 << level)) begin
          seen[level+1][i] = count_join(seen[level][i], seen[level][i - (1 << level)]);
        end else begin
          seen[level+1][i] = seen[level][i];
        end
      end
    end
    for (int i = 0; i < 96; i++) begin
      logic [1:0] seen_below;
      seen_below = (i == 0) ? 2'd0 : seen[7][i > 0 ? i-1 : 0][1:0];
      for (int k = 0; k < 3; k++) begin
        below_pick[k][i] = ~seen[7][i][k];
      end
      pick_one[0][i] = l_picked[i] & ~seen_below[0];
      pick_one[1][i] = l_picked[i] & seen_below[0] & ~seen_below[1];
      pick_one[2][i] = l_picked[i] & seen_below[1];
    end
  end

  function automatic gathered_t gather(input logic [95:0] pick, input marks_t words [1:3]);
    gathered_t g;
    logic [95:0] is_string;
    logic [95:0] is_scalar;
    logic [95:0] is_open;
    logic [95:0] is_close;
    logic [95:0] is_array;
    logic [95:0] is_end;
    logic [95:0] is_cut;
    logic [191:0] seps;
    logic [95:0] fault;
    for (int word = 0; word < 3; word++) begin
      is_string[32*word +: 32] = words[word+1].is_string;
      is_scalar[32*word +: 32] = words[word+1].is_scalar;
      is_open[32*word +: 32] = words[word+1].is_open;
      is_close[32*word +: 32] = words[word+1].is_close;
      is_array[32*word +: 32] = words[word+1].is_array;
      is_end[32*word +: 32] = {30'd0, words[word+1].is_end, 1'b0};
      is_cut[32*word +: 32] = words[word+1].is_cut;
      seps[64*word +: 64] = words[word+1].sep;
      fault[32*word +: 32] = words[word+1].fault;
    end
    g.valid = |pick;
    g.position = '0;
    for (int i = 0; i < 96; i++) begin
      g.position = g.position | ({7{pick[i]}} & 7'(i + 32));
    end
    g.is_string = |(pick & is_string);
    g.is_scalar = |(pick & is_scalar);
    g.is_open = |(pick & is_open);
    g.is_close = |(pick & is_close);
    g.is_array = |(pick & is_array);
    g.is_end = |(pick & is_end);
    g.is_cut = |(pick & is_cut);
    g.sep = '0;
    for (int i = 0; i < 96; i++) begin
      g.sep = g.sep | ({2{pick[i]}} & seps[2*i +: 2]);
    end
    g.fault = |(pick & fault);
    return g;
  endfunction

  // Mark the piece starts below each event, and the event itself for an empty string
  function automatic logic [127:0] below_starts(input logic [95:0] pick, input logic [95:0] below, input logic [127:0] start, input logic [95:0] is_string);
    return {start[127:32] & (below | (pick & is_string)), start[31:0]};
  endfunction

  assign history_start = {start_history[3], start_history[2], start_history[1], start_history[0]};

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      history_string[32*word +: 32] = history[word+1].is_string & ~history[word+1].is_cut;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_gather
    assign gathered[k] = gather(pick_one[k], history);
    assign search[k] = below_starts(pick_one[k], below_pick[k], history_start, history_string);
  end

  assign load_g = ready_g & valid_loop;

  logic clk_history;

  clock_gate u_gate_history (
    .clk(clk),
    .enable(load_g & (l_shift | l_fill)),
    .test_enable(scan_en),
    .gated_clk(clk_history)
  );

  always_ff @(posedge clk_history) begin
    if (load_g) begin
      if (l_shift) begin
        history[1] <= history[2];
        history[2] <= history[3];
        history[3] <= '0;
        start_history[0] <= start_history[1];
        start_history[1] <= start_history[2];
        start_history[2] <= start_history[3];
        start_history[3] <= '0;
      end
      if (l_fill) begin
        history[l_fill_third ? 3 : 2] <= l_marks;
        start_history[l_fill_third ? 3 : 2] <= l_start;
      end
    end
  end

  gathered_t g_bound [3];
  logic [127:0] g_search [3];
  logic g_shift;
  logic g_fill;
  logic g_fill_third;
  logic [255:0] g_data;
  logic clk_g;

  clock_gate u_gate_g (
    .clk(clk),
    .enable(load_g),
    .test_enable(scan_en),
    .gated_clk(clk_g)
  );

  always_ff @(posedge clk_g) begin
    g_bound <= gathered;
    g_search <= search;
    g_shift <= l_shift;
    g_fill <= l_fill;
    g_fill_third <= l_fill_third;
    g_data <= l_data;
  end

  assign ready_g = ~valid_g | ready_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_g <= 1'b0;
    end else if (ready_g) begin
      valid_g <= valid_loop;
    end
  end

  // Stage P: find each piece's first byte, the last start below its end
  logic [6:0] piece_start [3];
  logic load_p;

  function automatic logic [6:0] highest(input logic [127:0] bits);
    logic [127:0] above [8];
    logic [6:0] index;
    above[0] = bits;
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < 128; i++) begin
        if (i + (1 << level) < 128) begin
          above[level+1][i] = above[level][i] | above[level][i + (1 << level)];
        end else begin
          above[level+1][i] = above[level][i];
        end
      end
    end
    index = '0;
    for (int i = 0; i < 128; i++) begin
      if (i == 127) begin
        index = index | ({7{bits[i]}} & 7'(i));
      end else begin
        index = index | ({7{bits[i] & ~above[7][i+1]}} & 7'(i));
      end
    end
    return index;
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_start
    assign piece_start[k] = highest(g_search[k]);
  end

  assign load_p = ready_p & valid_g;

  gathered_t p_bound [3];
  logic [6:0] p_start [3];
  logic p_shift;
  logic p_fill;
  logic p_fill_third;
  logic [255:0] p_data;
  logic clk_p;

  clock_gate u_gate_p (
    .clk(clk),
    .enable(load_p),
    .test_enable(scan_en),
    .gated_clk(clk_p)
  );

  always_ff @(posedge clk_p) begin
    p_bound <= g_bound;
    p_start <= piece_start;
    p_shift <= g_shift;
    p_fill <= g_fill;
    p_fill_third <= g_fill_third;
    p_data <= g_data;
  end

  assign ready_p = ~valid_p | ready_o;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p <= 1'b0;
    end else if (ready_p) begin
      valid_p <= valid_g;
    end
  end

  // Stage O: lengths, kinds and token flags
  logic after_cut;
  logic load_o;
  token_t token_o;

  function automatic bound_t finish(input gathered_t g, input logic [6:0] start, input logic first);
    bound_t b;
    logic carries_bytes;
    carries_bytes = g.is_string | g.is_scalar;
    b.valid = g.valid;
    b.first = carries_bytes ? first : 1'b1;
    b.last = carries_bytes ? ~g.is_cut : 1'b1;
    b.sep = g.sep;
    b.err = g.fault;
    b.start = start;
    b.len = carries_bytes ? 6'(g.position - start) : 6'd0;
    if (g.is_end) begin
      b.kind = PK_END;
    end else if (g.is_open) begin
      b.kind = g.is_array ? PK_OPEN_ARR : PK_OPEN_OBJ;
    end else if (g.is_close) begin
      b.kind = g.is_array ? PK_CLOSE_ARR : PK_CLOSE_OBJ;
    end else if (g.is_string) begin
      b.kind = PK_STRING;
    end else begin
      b.kind = PK_NUMBER;
    end
    return b;
  endfunction

  always_comb begin
    token_o.bound[0] = finish(p_bound[0], p_start[0], ~after_cut);
    token_o.bound[1] = finish(p_bound[1], p_start[1], ~p_bound[0].is_cut);
    token_o.bound[2] = finish(p_bound[2], p_start[2], ~p_bound[1].is_cut);
    token_o.shift = p_shift;
    token_o.fill = p_fill;
    token_o.fill_third = p_fill_third;
    token_o.data = p_data;
  end

  assign load_o = ready_o & valid_p;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_cut <= 1'b0;
    end else if (load_o) begin
      if (p_bound[2].valid) begin
        after_cut <= p_bound[2].is_cut;
      end else if (p_bound[1].valid) begin
        after_cut <= p_bound[1].is_cut;
      end else if (p_bound[0].valid) begin
        after_cut <= p_bound[0].is_cut;
      end
    end
  end

  logic clk_o;

  clock_gate u_gate_o (
    .clk(clk),
    .enable(load_o),
    .test_enable(scan_en),
    .gated_clk(clk_o)
  );

  always_ff @(posedge clk_o) begin
    out_token <= token_o;
  end

  assign ready_o = ~valid_o | out_ready;
  assign out_valid = valid_o;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_o <= 1'b0;
    end else if (ready_o) begin
      valid_o <= valid_p;
    end
  end

  assign busy = head_valid | valid_a | valid_b | (|slot_valid) | (slot_count[0] != 6'd0) | valid_loop | valid_g | valid_p | valid_o | end_pending;

endmodule

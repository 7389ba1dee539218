// Token aligner

module align
  import cyanite_pkg::*;
  import front_pkg::*;
#(
  parameter int WINDOW_BYTES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  token_t in_token,
  input  logic in_valid,
  output logic in_ready,
  output piece_t out_piece [3],
  output logic [2:0] out_valid,
  input  logic out_ready,
  output logic busy
);

  localparam int TOKEN_W = $bits(token_t);
  localparam int LANES = 3;

  // Queue depths: order marks, plain pieces, pieces for the decoder, decoded pieces
  localparam int ORDER = 16;
  localparam int PLAIN = 12;
  localparam int SLOW = 3;
  localparam int DECODED = 2;
  localparam int ORDER_W = $clog2(ORDER);

  // Pipeline handshakes
  logic ready_w;
  logic ready_x;
  logic valid_w;
  logic valid_x;
  logic load_w;
  logic load_x;
  logic x_taken;

  // Input skid buffer
  token_t head;
  logic [TOKEN_W-1:0] head_bits;
  logic head_valid;

  front_skid #(
    .WIDTH(TOKEN_W)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(in_token),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(head_bits),
    .out_valid(head_valid),
    .out_ready(ready_w)
  );

  assign head = token_t'(head_bits);

  // Stage W: pick the two-word window and shift it by 16 and 8 bytes
  logic [255:0] history [4];
  logic [311:0] coarse [LANES];
  logic history_clk [4];
  logic [3:0] history_load;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [503:0] window;
      logic [375:0] half;
      case (head.bound[lane].start[6:5])
        2'd0: window = {history[1][247:0], history[0]};
        2'd1: window = {history[2][247:0], history[1]};
        2'd2: window = {history[3][247:0], history[2]};
        default: window = {248'd0, history[3]};
      endcase
      half = head.bound[lane].start[4] ? window[503:128] : window[375:0];
      coarse[lane] = head.bound[lane].start[3] ? half[375:64] : half[311:0];
    end
  end

  assign ready_w = ~valid_w | ready_x;
  assign load_w = ready_w & head_valid;

  // Shift the word history once the step's pieces are taken, and put a new word in its slot
  logic [3:0] history_fill;

  assign history_fill = {head.fill & head.fill_third, head.fill & ~head.fill_third, 2'b00};
  assign history_load = {4{load_w}} & ({4{head.shift}} | history_fill);

  for (genvar i = 0; i < 4; i++) begin : g_history
    logic [255:0] word;

    clock_gate u_gate_history (
      .clk(clk),
      .enable(history_load[i]),
      .test_enable(scan_en),
      .gated_clk(history_clk[i])
    );

    always_ff @(posedge history_clk[i]) begin
      word <= (history_fill[i] | (i == 3)) ? head.data : history[i < 3 ? i + 1 : i];
    end

    assign history[i] = word;
  end

  bound_t w_bound [LANES];
  logic [311:0] w_coarse [LANES];
  logic clk_w;

  clock_gate u_gate_w (
    .clk(clk),
    .enable(load_w),
    .test_enable(scan_en),
    .gated_clk(clk_w)
  );

  always_ff @(posedge clk_w) begin
    for (int lane = 0; lane < LANES; lane++) begin
      w_bound[lane] <= head.bound[lane];
    end
    w_coarse <= coarse;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_w <= 1'b0;
    end else if (ready_w) begin
      valid_w <= head_valid;
    end
  end

  // Stage X: finish the shift, clear bytes past the end, check literals, find escapes
  piece_t fine [LANES];
  logic [LANES-1:0] fine_valid;
  logic [LANES-1:0] fine_slow;
  logic [31:0] fine_backslash [LANES];
  logic [31:0] fine_first [LANES];
  logic [LANES-1:0] lane_number;
  logic scalar_number;
  logic scalar_number_next;
  logic slow_token;
  logic slow_token_next;

  always_comb begin
    logic number_before;
    logic slow_before;
    number_before = scalar_number;
    slow_before = slow_token;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [279:0] step_4;
      logic [263:0] step_2;
      logic [255:0] step_1;
      logic [255:0] bytes;
      logic [31:0] used;
      logic [31:0] backslash;
      logic literal_ok;
      logic number_start;
      logic [7:0] lead;
      step_4 = w_bound[lane].start[2] ? w_coarse[lane][311:32] : w_coarse[lane][279:0];
      step_2 = w_bound[lane].start[1] ? step_4[279:16] : step_4[263:0];
      step_1 = w_bound[lane].start[0] ? step_2[263:8] : step_2[255:0];
      for (int i = 0; i < 32; i++) begin
        used[i] = 6'(i) < w_bound[lane].len;
        bytes[8*i +: 8] = used[i] ? step_1[8*i +: 8] : 8'd0;
        backslash[i] = used[i] & (step_1[8*i +: 8] == 8'h5C);
      end
      lead = step_1[7:0];
      number_start = (lead == 8'h2D) | ((lead >= 8'h30) & (lead <= 8'h39));
      literal_ok = w_bound[lane].first & w_bound[lane].last
                 & (((w_bound[lane].len == 6'd4) & (step_1[31:0] == 32'h6575_7274))
                 | ((w_bound[lane].len == 6'd5) & (step_1[39:0] == 40'h65_736C_6166))
                 | ((w_bound[lane].len == 6'd4) & (step_1[31:0] == 32'h6C6C_756E)));
      lane_number[lane] = w_bound[lane].first ? number_start : number_before;
      fine[lane].kind = w_bound[lane].kind;
      fine[lane].first = w_bound[lane].first;
      fine[lane].last = w_bound[lane].last;
      fine[lane].sep = w_bound[lane].sep;
      fine[lane].len = w_bound[lane].len;
      fine[lane].data = bytes;
      fine[lane].err_syntax = w_bound[lane].err;
      fine[lane].err_bson = 1'b0;
      fine[lane].has_nul = 1'b0;
      if (w_bound[lane].kind == PK_NUMBER) begin
        if (~lane_number[lane]) begin
          fine[lane].kind = PK_LITERAL;
          fine[lane].err_syntax = w_bound[lane].err | ~literal_ok;
        end
      end
      fine_valid[lane] = w_bound[lane].valid;
      fine_slow[lane] = (w_bound[lane].kind == PK_STRING) & ((|backslash) | slow_before);
      fine_backslash[lane] = backslash;
      fine_first[lane] = backslash & (~backslash + 1'b1);

      // Carry the number and decoder marks of a long token to its next piece
      if (w_bound[lane].valid & (w_bound[lane].kind == PK_NUMBER)) begin
        number_before = lane_number[lane];
      end
      if (w_bound[lane].valid) begin
        slow_before = fine_slow[lane] & ~w_bound[lane].last;
      end
    end
    scalar_number_next = number_before;
    slow_token_next = slow_before;
  end

  assign ready_x = ~valid_x | x_taken;
  assign load_x = ready_x & valid_w;

  always_ff @(posedge clk) begin
    if (rst) begin
      scalar_number <= 1'b0;
      slow_token <= 1'b0;
    end else if (load_x) begin
      scalar_number <= scalar_number_next;
      slow_token <= slow_token_next;
    end
  end

  piece_t x_piece [LANES];
  logic [LANES-1:0] x_valid;
  logic [LANES-1:0] x_slow;
  logic [31:0] x_backslash [LANES];
  logic [31:0] x_first [LANES];
  logic clk_x;

  clock_gate u_gate_x (
    .clk(clk),
    .enable(load_x),
    .test_enable(scan_en),
    .gated_clk(clk_x)
  );

  always_ff @(posedge clk_x) begin
    x_piece <= fine;
    x_valid <= fine_valid;
    x_slow <= fine_slow;
    x_backslash <= fine_backslash;
    x_first <= fine_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_x <= 1'b0;
    end else if (ready_x) begin
      valid_x <= valid_w;
    end
  end

  // Stage R: pieces out at once, or in order through the queues. Each queued piece has a
  // mark in the order queue, so plain pieces keep flowing in behind a string that the
  // decoder still works on, and the output follows the marks.
  logic out_free;
  logic order_empty;

  assign out_free = ~(|out_valid) | out_ready;

  // Order queue
  logic [ORDER-1:0] order_decoded;
  logic [ORDER-1:0] order_first;
  logic [ORDER_W-1:0] order_head;
  logic [ORDER_W-1:0] order_tail;
  logic [ORDER_W:0] order_count;
  logic [3:1] order_room;

  // Plain queue, with one-hot pointers
  piece_t plain_piece [PLAIN];
  logic [PLAIN-1:0] plain_head;
  logic [PLAIN-1:0] plain_tail;
  logic [$clog2(PLAIN+1)-1:0] plain_count;
  logic [3:1] plain_room;

  // Slow queue, shifted toward entry 0, which the decoder reads
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] len;
    logic [31:0] backslash;
    logic [31:0] first_backslash;
    logic first;
    logic last;
    logic [1:0] sep;
    logic err;
  } slow_t;

  slow_t slow_entry [SLOW];
  logic [1:0] slow_count;
  logic [3:1] slow_room;

  // Decoded queue, with one-hot pointers
  piece_t decoded_piece [DECODED];
  logic [DECODED-1:0] decoded_final;
  logic [DECODED-1:0] decoded_head;
  logic [DECODED-1:0] decoded_tail;
  logic [1:0] decoded_count;
  logic decoded_room;

  assign order_empty = order_count == '0;

  // Turn a one-hot pointer by up to three entries
  function automatic logic [PLAIN-1:0] plain_turn(input logic [PLAIN-1:0] pointer, input logic [1:0] step);
    logic [PLAIN-1:0] turned;
    turned = pointer;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < step) begin
        turned = {turned[PLAIN-2:0], turned[PLAIN-1]};
      end
    end
    return turned;
  endfunction

  function automatic logic [DECODED-1:0] decoded_turn(input logic [DECODED-1:0] pointer, input logic [1:0] step);
    logic [DECODED-1:0] turned;
    turned = pointer;
    for (int k = 0; k < 3; k++) begin
      if (2'(k) < step) begin
        turned = {turned[DECODED-2:0], turned[DECODED-1]};
      end
    end
    return turned;
  endfunction

  // Count what stage X needs of the queues
  logic [1:0] need_all;
  logic [1:0] need_plain;
  logic [1:0] need_slow;
  logic [1:0] plain_rank [LANES];
  logic [1:0] slow_rank [LANES];
  logic any_slow;

  always_comb begin
    need_all = '0;
    need_plain = '0;
    need_slow = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      plain_rank[lane] = need_plain;
      slow_rank[lane] = need_slow;
      if (x_valid[lane]) begin
        need_all = need_all + 2'd1;
        if (x_slow[lane]) begin
          need_slow = need_slow + 2'd1;
        end else begin
          need_plain = need_plain + 2'd1;
        end
      end
    end
    any_slow = |(x_valid & x_slow);
  end

  function automatic logic has_room(input logic [3:1] room, input logic [1:0] need);
    return (need == 2'd0) | room[need];
  endfunction

  // Send stage X out at once while nothing waits, or queue it whole, with room taken from
  // registers alone
  logic bypass_ready;
  logic bypass;
  logic room_x;
  logic queue_x;

  assign room_x = has_room(order_room, need_all) & has_room(plain_room, need_plain) & has_room(slow_room, need_slow);
  assign bypass_ready = valid_x & order_empty & ~any_slow;
  assign bypass = bypass_ready & out_free;
  assign x_taken = valid_x & (bypass | room_x);
  assign queue_x = valid_x & room_x & ~bypass;

  // Plan the output from the order queue's first three marks
  logic [2:0] mark_decoded;
  logic [2:0] mark_first;
  logic [2:0] mark_live;
  logic [2:0] plan_valid;
  logic [2:0] plan_stop;
  logic [1:0] decoded_before [3];
  logic [1:0] plain_before [3];

  always_comb begin
    logic [1:0] decoded_seen;
    logic [1:0] plain_seen;
    logic going;
    for (int k = 0; k < 3; k++) begin
      mark_decoded[k] = order_decoded[order_head + ORDER_W'(k)];
      mark_first[k] = order_first[order_head + ORDER_W'(k)];
      mark_live[k] = order_count > (ORDER_W + 1)'(k);
    end

    // Stop at a piece the decoder has not finished, and after the first part of a split
    decoded_seen = '0;
    plain_seen = '0;
    going = 1'b1;
    for (int k = 0; k < 3; k++) begin
      logic ready;
      logic final_part;
      decoded_before[k] = decoded_seen;
      plain_before[k] = plain_seen;
      ready = 1'b1;
      final_part = 1'b1;
      if (mark_decoded[k]) begin
        ready = (decoded_seen == 2'd0) ? (decoded_count != 2'd0) :
                (decoded_seen == 2'd1) ? (decoded_count == 2'd2) : 1'b0;
        final_part = (decoded_seen == 2'd0) ? |(decoded_final & decoded_head)
                                            : |(decoded_final & decoded_turn(decoded_head, 2'd1));
      end
      plan_valid[k] = going & mark_live[k] & ready;
      plan_stop[k] = mark_decoded[k] & ~final_part;
      going = plan_valid[k] & ~plan_stop[k];
      if (mark_decoded[k]) begin
        decoded_seen = decoded_seen + 2'd1;
      end else begin
        plain_seen = plain_seen + 2'd1;
      end
    end

    // Keep to two first pieces a step
    if (mark_first[0] & mark_first[1] & mark_first[2]) begin
      plan_valid[2] = 1'b0;
    end
  end

  // Select each lane's piece with one-hot selects from registers
  piece_t next_piece [LANES];
  logic [LANES-1:0] next_valid;
  logic [PLAIN-1:0] plain_select [LANES];
  logic [DECODED-1:0] decoded_select [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      plain_select[lane] = '0;
      decoded_select[lane] = '0;
      if (~bypass_ready) begin
        if (mark_decoded[lane]) begin
          decoded_select[lane] = decoded_turn(decoded_head, decoded_before[lane]);
        end else begin
          plain_select[lane] = plain_turn(plain_head, plain_before[lane]);
        end
      end
      next_piece[lane] = bypass_ready ? x_piece[lane] : '0;
      for (int i = 0; i < PLAIN; i++) begin
        next_piece[lane] = next_piece[lane] | ({$bits(piece_t){plain_select[lane][i]}} & plain_piece[i]);
      end
      for (int i = 0; i < DECODED; i++) begin
        next_piece[lane] = next_piece[lane] | ({$bits(piece_t){decoded_select[lane][i]}} & decoded_piece[i]);
      end
    end
    next_valid = bypass_ready ? x_valid : plan_valid;
  end

  // Count what leaves the queues
  logic [1:0] order_pops;
  logic [1:0] plain_pops;
  logic [1:0] decoded_pops;

  always_comb begin
    order_pops = '0;
    plain_pops = '0;
    decoded_pops = '0;
    if (out_free & ~bypass_ready) begin
      for (int k = 0; k < 3; k++) begin
        if (plan_valid[k]) begin
          if (mark_decoded[k]) begin
            decoded_pops = decoded_pops + 2'd1;
          end else begin
            plain_pops = plain_pops + 2'd1;
          end
          if (~plan_stop[k]) begin
            order_pops = order_pops + 2'd1;
          end
        end
      end
    end
  end

  // Output registers
  logic clk_out;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else if (out_free) begin
      out_valid <= next_valid;
    end
  end

  clock_gate u_gate_out (
    .clk(clk),
    .enable(out_free & (|next_valid)),
    .test_enable(scan_en),
    .gated_clk(clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_piece <= next_piece;
  end

  // Escape decoder, fed from the slow queue's first entry
  logic engine_ready;
  logic engine_take;
  logic engine_valid;
  logic engine_final;
  logic engine_emit;
  logic engine_busy;
  piece_t engine_piece;

  align_escape u_escape (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(slow_entry[0].data),
    .in_len(slow_entry[0].len),
    .in_backslash(slow_entry[0].backslash),
    .in_first_backslash(slow_entry[0].first_backslash),
    .in_first(slow_entry[0].first),
    .in_last(slow_entry[0].last),
    .in_sep(slow_entry[0].sep),
    .in_err(slow_entry[0].err),
    .in_valid(slow_count != 2'd0),
    .in_ready(engine_ready),
    .out_piece(engine_piece),
    .out_valid(engine_valid),
    .out_final(engine_final),
    .out_take(engine_emit),
    .busy(engine_busy)
  );

  assign engine_take = (slow_count != 2'd0) & engine_ready;
  assign engine_emit = engine_valid & decoded_room;

  // Order queue: one mark for each piece of stage X that is queued
  always_ff @(posedge clk) begin
    if (queue_x) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (x_valid[lane]) begin
          order_decoded[order_tail + ORDER_W'(lane)] <= x_slow[lane];
          order_first[order_tail + ORDER_W'(lane)] <= x_piece[lane].first;
        end
      end
    end
  end

  // Plain queue: write the plain lanes at the tail
  logic [PLAIN-1:0] plain_load;
  piece_t plain_fill [PLAIN];

  always_comb begin
    logic [PLAIN-1:0] target [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      target[lane] = (x_valid[lane] & ~x_slow[lane]) ? plain_turn(plain_tail, plain_rank[lane]) : '0;
    end
    for (int i = 0; i < PLAIN; i++) begin
      plain_load[i] = queue_x & (target[0][i] | target[1][i] | target[2][i]);
      plain_fill[i] = target[0][i] ? x_piece[0] : (target[1][i] ? x_piece[1] : x_piece[2]);
    end
  end

  for (genvar i = 0; i < PLAIN; i++) begin : g_plain
    logic clk_plain;
    piece_t stored;

    clock_gate u_gate_plain (
      .clk(clk),
      .enable(plain_load[i]),
      .test_enable(scan_en),
      .gated_clk(clk_plain)
    );

    always_ff @(posedge clk_plain) begin
      stored <= plain_fill[i];
    end

    assign plain_piece[i] = stored;
  end

  // Slow queue: move up by the decoder's take and write the slow lanes behind
  logic [SLOW-1:0] slow_load;
  slow_t slow_fill [SLOW];
  slow_t slow_lane [LANES];

  always_comb begin
    logic [1:0] left;
    for (int lane = 0; lane < LANES; lane++) begin
      slow_lane[lane].data = x_piece[lane].data;
      slow_lane[lane].len = x_piece[lane].len;
      slow_lane[lane].backslash = x_backslash[lane];
      slow_lane[lane].first_backslash = x_first[lane];
      slow_lane[lane].first = x_piece[lane].first;
      slow_lane[lane].last = x_piece[lane].last;
      slow_lane[lane].sep = x_piece[lane].sep;
      slow_lane[lane].err = x_piece[lane].err_syntax;
    end
    left = slow_count - 2'(engine_take);
    for (int i = 0; i < SLOW; i++) begin
      logic [LANES-1:0] write;
      for (int lane = 0; lane < LANES; lane++) begin
        write[lane] = queue_x & x_valid[lane] & x_slow[lane] & (2'(i) == left + slow_rank[lane]);
      end
      slow_load[i] = engine_take | (|write);
      if (write[0]) begin
        slow_fill[i] = slow_lane[0];
      end else if (write[1]) begin
        slow_fill[i] = slow_lane[1];
      end else if (write[2]) begin
        slow_fill[i] = slow_lane[2];
      end else if (i + 1 < SLOW) begin
        slow_fill[i] = slow_entry[i + 1 < SLOW ? i + 1 : i];
      end else begin
        slow_fill[i] = slow_entry[i];
      end
    end
  end

  for (genvar i = 0; i < SLOW; i++) begin : g_slow
    logic clk_slow;
    slow_t stored;

    clock_gate u_gate_slow (
      .clk(clk),
      .enable(slow_load[i]),
      .test_enable(scan_en),
      .gated_clk(clk_slow)
    );

    always_ff @(posedge clk_slow) begin
      stored <= slow_fill[i];
    end

    assign slow_entry[i] = stored;
  end

  // Decoded queue: the decoder's pieces at the tail
  for (genvar i = 0; i < DECODED; i++) begin : g_decoded
    logic clk_decoded;
    piece_t stored;
    logic stored_final;

    clock_gate u_gate_decoded (
      .clk(clk),
      .enable(engine_emit & decoded_tail[i]),
      .test_enable(scan_en),
      .gated_clk(clk_decoded)
    );

    always_ff @(posedge clk_decoded) begin
      stored <= engine_piece;
      stored_final <= engine_final;
    end

    assign decoded_piece[i] = stored;
    assign decoded_final[i] = stored_final;
  end

  // Pointers, counts and room for the next cycle
  logic [ORDER_W:0] order_count_next;
  logic [$clog2(PLAIN+1)-1:0] plain_count_next;
  logic [1:0] slow_count_next;
  logic [1:0] decoded_count_next;

  always_comb begin
    order_count_next = order_count - (ORDER_W + 1)'(order_pops) + (queue_x ? (ORDER_W + 1)'(need_all) : '0);
    plain_count_next = plain_count - $bits(plain_count)'(plain_pops) + (queue_x ? $bits(plain_count)'(need_plain) : '0);
    slow_count_next = slow_count - 2'(engine_take) + (queue_x ? need_slow : 2'd0);
    decoded_count_next = decoded_count - decoded_pops + 2'(engine_emit);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      order_room <= '1;
      plain_head <= PLAIN'(1);
      plain_tail <= PLAIN'(1);
      plain_count <= '0;
      plain_room <= '1;
      slow_count <= '0;
      slow_room <= '1;
      decoded_head <= DECODED'(1);
      decoded_tail <= DECODED'(1);
      decoded_count <= '0;
      decoded_room <= 1'b1;
    end else begin
      order_head <= order_head + ORDER_W'(order_pops);
      plain_head <= plain_turn(plain_head, plain_pops);
      decoded_head <= decoded_turn(decoded_head, decoded_pops);
      if (queue_x) begin
        order_tail <= order_tail + ORDER_W'(need_all);
        plain_tail <= plain_turn(plain_tail, need_plain);
      end
      if (engine_emit) begin
        decoded_tail <= decoded_turn(decoded_tail, 2'd1);
      end
      order_count <= order_count_next;
      plain_count <= plain_count_next;
      slow_count <= slow_count_next;
      decoded_count <= decoded_count_next;
      for (int k = 1; k <= 3; k++) begin
        order_room[k] <= order_count_next <= (ORDER_W + 1)'(ORDER - k);
        plain_room[k] <= plain_count_next <= $bits(plain_count)'(PLAIN - k);
        slow_room[k] <= slow_count_next <= 2'(SLOW - k);
      end
      decoded_room <= decoded_count_next != 2'(DECODED);
    end
  end

  assign busy = head_valid | valid_w | valid_x | (|out_valid) | engine_busy | slow_token | ~order_empty;

endmodule

// String escape decoder

module align_escape
  import cyanite_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [255:0] in_data,
  input  logic [5:0] in_len,
  input  logic [31:0] in_backslash,
  input  logic [31:0] in_first_backslash,
  input  logic in_first,
  input  logic in_last,
  input  logic [1:0] in_sep,
  input  logic in_err,
  input  logic in_valid,
  output logic in_ready,
  output piece_t out_piece,
  output logic out_valid,
  output logic out_final,
  input  logic out_take,
  output logic busy
);

  localparam int BYTES = 40;

  // Work buffer: decoded bytes below mark, raw bytes up to len, raw tail held back at the end
  logic work_valid;
  logic [8*BYTES-1:0] work_data;
  logic [5:0] work_len;
  logic [5:0] work_mark;
  logic [5:0] work_end;
  logic [2:0] work_tail;
  logic [4:0] work_tail_pending;
  logic [4:0] work_tail_backslash;
  logic [39:0] work_tail_bytes;
  logic [BYTES-1:0] work_pending;
  logic [BYTES-1:0] work_next;
  logic work_split;
  logic work_more;
  logic work_first;
  logic work_last;
  logic [1:0] work_sep;
  logic work_err_syntax;
  logic work_err_bson;
  logic work_has_nul;

  // Decoded escape waiting to be written, in the work buffer's frame
  logic write_valid;
  logic [BYTES-1:0] write_at;
  logic [BYTES-1:0] write_below;
  logic [5:0] write_position;
  logic [2:0] write_count;
  logic [7:0] write_bytes [4];
  logic [5:0] write_shift;
  logic [2:0] write_drop;

  // String state between pieces
  logic [39:0] carry_data;
  logic [2:0] carry_len;
  logic [2:0] carry_mark;
  logic high_valid;
  logic [9:0] high_bits;

  // E1 reads the new piece once the work buffer has no escape left to read.
  // work_more mirrors a live work_next, so the select of the E1 source comes
  // straight from a register.
  logic done;
  logic take_input;

  assign done = work_valid & ~work_more;
  assign take_input = ~work_valid | done;
  assign out_valid = done;

  // Pick the carry for a new piece from registers only, because a load implies the handover
  logic [2:0] leftover;
  logic overflow;
  logic [39:0] carry_next;
  logic [39:0] carry_handover;
  logic [2:0] carry_mark_next;
  logic [2:0] carry_len_now;
  logic [2:0] carry_mark_now;
  logic [39:0] carry_data_now;
  logic carry_free;
  logic load;
  logic load_direct;
  logic load_join;
  logic load_carry;

  // Hold a new piece back while a carry would come from a write in flight, to keep
  // E2 off the join. Only a joined piece of over 32 decoded bytes waits.
  assign in_ready = ~work_valid | (out_take & out_final & carry_free & ~(write_valid & overflow));
  assign load = in_valid & in_ready;

  always_comb begin
    if (work_valid & ~work_last) begin
      carry_len_now = leftover;
      carry_mark_now = carry_mark_next;
      carry_data_now = carry_handover;
    end else if (work_valid) begin
      carry_len_now = 3'd0;
      carry_mark_now = 3'd0;
      carry_data_now = carry_handover;
    end else begin
      carry_len_now = carry_len;
      carry_mark_now = carry_mark;
      carry_data_now = carry_data;
    end
  end

  // Find a carry of raw bytes only, whose escape E1 reads in the cycle the piece is taken.
  // raw_ready says that the held tail is the carry, so the tail registers stay valid
  // after the piece has left and the select of the E1 source comes from registers.
  logic raw_ready;
  logic [2:0] raw_len;
  logic [39:0] tail_aligned;

  assign raw_len = raw_ready ? work_tail : 3'd0;
  assign tail_aligned = work_tail_bytes >> (8 * (3'd5 - work_tail));
  assign load_join = load & (raw_len != 3'd0) & ~(work_valid & overflow);
  assign load_direct = load & (carry_len_now == 3'd0);
  assign load_carry = load & (carry_len_now != 3'd0) & ~load_join;

  // E1 source: the work buffer, or a new piece taken straight in
  logic [255:0] lane_data;
  logic [31:0] lane_first;
  logic join_first;
  logic [BYTES-1:0] work_first_escape;
  logic [5:0] read_len;
  logic [5:0] read_mark;
  logic read_last;
  logic [BYTES-1:0] read_pending;
  logic [BYTES-1:0] read_next;
  logic [BYTES-1:0] read_base;
  logic [4:0] read_tail_pending;
  logic [4:0] in_tail_pending;

  assign lane_data = in_data;

  // Take the backslashes of the last five bytes, nearest the end first
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      in_tail_pending[k] = in_backslash[31-k];
    end
  end

  always_comb begin
    logic [BYTES-1:0] raw_backslash;
    raw_backslash = '0;
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; i + k < 5; k++) begin
        if (raw_len == 3'(i + k + 1)) begin
          raw_backslash[i] = work_tail_backslash[k];
        end
      end
    end
    join_first = take_input & (raw_len != 3'd0);
    lane_first = (take_input & (raw_len == 3'd0)) ? in_first_backslash : 32'd0;
    work_first_escape = take_input ? '0 : work_next;
    read_base = work_first_escape | {8'd0, lane_first};
    read_next = read_base | {39'd0, join_first};
    if (take_input) begin
      read_len = 6'(raw_len) + in_len;
      read_mark = 6'd0;
      read_last = in_last;
      read_pending = ({8'd0, in_backslash} << raw_len) | raw_backslash;
      read_tail_pending = in_tail_pending;
    end else begin
      read_len = work_len;
      read_mark = work_mark;
      read_last = work_last;
      read_pending = work_pending;
      read_tail_pending = work_tail_pending;
    end
  end

  logic edit;
  logic edit_input;

  assign edit_input = load_join | (load_direct & (|in_first_backslash));
  assign edit = edit_input | ~take_input;

  // Read the escape window after the next backslash, from the input and the work buffer
  logic [8*(BYTES+6)-1:0] work_wide;
  logic [8*38-1:0] lane_wide;
  logic [7:0] join_window [1:5];
  logic [7:0] window [1:5];
  logic [5:0] position;

  assign work_wide = {48'd0, work_data};
  assign lane_wide = {48'd0, in_data};

  // Place a carried escape in front of the piece's first bytes
  always_comb begin
    logic [79:0] joined_front;
    joined_front = {lane_data[39:0], 40'd0} >> (8 * (3'd5 - raw_len));
    joined_front[39:0] = joined_front[39:0] | tail_aligned;
    for (int j = 1; j < 6; j++) begin
      join_window[j] = joined_front[8*j +: 8];
    end
  end

  always_comb begin
    for (int j = 1; j < 6; j++) begin
      window[j] = {8{join_first}} & join_window[j];
      for (int i = 0; i < BYTES; i++) begin
        window[j] = window[j] | ({8{work_first_escape[i]}} & work_wide[8*(i+j) +: 8]);
      end
      for (int i = 0; i < 32; i++) begin
        window[j] = window[j] | ({8{lane_first[i]}} & lane_wide[8*(i+j) +: 8]);
      end
    end
    position = '0;
    for (int i = 0; i < BYTES; i++) begin
      position = position | ({6{read_next[i]}} & 6'(i));
    end
  end

  // Decode the escape
  function automatic logic [8:0] simple_escape(input logic [7:0] letter);
    case (letter)
      8'h22: return {1'b1, 8'h22};
      8'h5C: return {1'b1, 8'h5C};
      8'h2F: return {1'b1, 8'h2F};
      8'h62: return {1'b1, 8'h08};
      8'h66: return {1'b1, 8'h0C};
      8'h6E: return {1'b1, 8'h0A};
      8'h72: return {1'b1, 8'h0D};
      8'h74: return {1'b1, 8'h09};
      default: return {1'b0, 8'h00};
    endcase
  endfunction

  function automatic logic [4:0] hex_digit(input logic [7:0] value);
    if ((value >= 8'h30) & (value <= 8'h39)) begin
      return {1'b1, value[3:0]};
    end else if (((value >= 8'h41) & (value <= 8'h46)) | ((value >= 8'h61) & (value <= 8'h66))) begin
      return {1'b1, value[3:0] + 4'd9};
    end else begin
      return 5'd0;
    end
  endfunction

  logic is_u;
  logic [9:0] end_hit;
  logic [5:0] join_len;
  logic [2:0] held_len;
  logic complete;
  logic in_tail;
  logic held;
  logic [8:0] simple;
  logic [4:0] digit [4];
  logic hex_ok;
  logic [15:0] code;
  logic is_high;
  logic is_low;
  logic adjacent;
  logic [10:0] plane;
  logic [2:0] decoded_count;
  logic [7:0] decoded [4];
  logic [2:0] shift;
  logic new_syntax;
  logic new_bson;
  logic new_nul;
  logic high_set;
  logic high_clear;

  assign is_u = window[1] == 8'h75;
  assign simple = simple_escape(window[1]);
  assign plane = {1'b0, high_bits} + 11'h040;

  // Mark where the escape lies among the last ten bytes, bit k at k + 1 bytes from the end.
  // Masks from the length keep an encoder and a subtraction off the E1 path. A carried
  // escape starts at byte 0 of a joined piece, and the lane frame leaves it out.
  always_comb begin
    logic [5:0] base_len;
    base_len = take_input ? in_len : work_len;
    for (int k = 0; k < 10; k++) begin
      end_hit[k] = 1'b0;
      for (int i = 0; i < BYTES; i++) begin
        if (i + k + 1 < 64) begin
          end_hit[k] = end_hit[k] | (read_base[i] & (base_len == 6'(i + k + 1)));
        end
      end
    end
  end

  assign join_len = 6'(raw_len) + in_len;

  // Hold back an escape that starts in the last five bytes of a piece that is not the
  // string's last. Its raw bytes go in front of the next piece, which is always 32 raw
  // bytes long here, so it never has to be found cut and read again.
  always_comb begin
    if (join_first) begin
      complete = is_u ? (join_len > 6'd5) : (join_len > 6'd1);
      in_tail = 1'b0;
      held_len = 3'(join_len);
    end else begin
      complete = is_u ? ~(|end_hit[4:0]) : ~end_hit[0];
      in_tail = ~read_last & (|end_hit[4:0]);
      held_len = 3'd0;
      for (int k = 0; k < 5; k++) begin
        if (end_hit[k]) begin
          held_len = 3'(k + 1);
        end
      end
    end
  end

  assign held = read_last ? ~complete : in_tail;

  // Find a low half right after a high half, still raw behind its pending write
  always_comb begin
    hex_ok = 1'b1;
    for (int j = 0; j < 4; j++) begin
      digit[j] = hex_digit(window[j+2]);
      hex_ok = hex_ok & digit[j][4];
    end
    code = {digit[0][3:0], digit[1][3:0], digit[2][3:0], digit[3][3:0]};
    is_high = code[15:10] == 6'b110110;
    is_low = code[15:10] == 6'b110111;
    if (write_valid & ~take_input) begin
      adjacent = high_valid & (|(read_next & (write_at << 6)));
    end else begin
      adjacent = high_valid & (|(read_next & (40'd1 << read_mark)));
    end
  end

  always_comb begin
    decoded_count = 3'd0;
    decoded[0] = 8'd0;
    decoded[1] = 8'd0;
    decoded[2] = 8'd0;
    decoded[3] = 8'd0;
    new_syntax = 1'b0;
    new_bson = 1'b0;
    new_nul = 1'b0;
    high_set = 1'b0;
    high_clear = high_valid;
    if (~is_u) begin
      new_bson = high_valid;
      new_syntax = ~simple[8];
      decoded_count = {2'd0, simple[8]};
      decoded[0] = simple[7:0];
    end else if (~hex_ok) begin
      new_bson = high_valid;
      new_syntax = 1'b1;
    end else if (adjacent & is_low) begin
      decoded_count = 3'd4;
      decoded[0] = {5'b11110, plane[10:8]};
      decoded[1] = {2'b10, plane[7:2]};
      decoded[2] = {2'b10, plane[1:0], code[9:6]};
      decoded[3] = {2'b10, code[5:0]};
    end else begin
      new_bson = high_valid | is_low;
      if (is_high) begin
        high_set = 1'b1;
      end else if (is_low) begin
        decoded_count = 3'd0;
      end else if (code[15:7] == 9'd0) begin
        decoded_count = 3'd1;
        decoded[0] = code[7:0];
        new_nul = code[6:0] == 7'd0;
      end else if (code[15:11] == 5'd0) begin
        decoded_count = 3'd2;
        decoded[0] = {3'b110, code[10:6]};
        decoded[1] = {2'b10, code[5:0]};
      end else begin
        decoded_count = 3'd3;
        decoded[0] = {4'b1110, code[15:12]};
        decoded[1] = {2'b10, code[11:6]};
        decoded[2] = {2'b10, code[5:0]};
      end
    end
    shift = (is_u ? 3'd6 : 3'd2) - decoded_count;
  end

  // Lengths and mark once the pending write is done
  logic [5:0] post_len;
  logic [5:0] post_end;
  logic [5:0] post_mark;

  always_comb begin
    if (write_valid) begin
      post_len = work_len - 6'(write_drop);
      post_end = work_end - 6'(write_drop);
      post_mark = write_position + 6'(write_count);
    end else begin
      post_len = work_len;
      post_end = work_end;
      post_mark = work_mark;
    end
  end

  // Drop the escapes' backslashes and find the next one
  logic [BYTES-1:0] rest_pending;
  logic [BYTES-1:0] rest_first;
  logic rest_more;
  logic [4:0] rest_tail;
  logic [2:0] rest_tail_len;
  logic [5:0] rest_end;

  // Take the length of a piece that is not the string's last from registers, since such a
  // piece holds 32 raw bytes behind its carry. Only such a piece holds a tail back.
  logic [5:0] body_len;
  logic [5:0] body_end;

  assign body_len = take_input ? {3'b100, raw_len} : work_len;
  assign body_end = take_input ? {3'b100, raw_len} : post_len;

  always_comb begin
    logic [BYTES-1:0] cover_2;
    logic [BYTES-1:0] cover_6;
    logic [BYTES-1:0] left_2;
    logic [BYTES-1:0] left_6;
    logic [BYTES-1:0] head;
    logic [4:0] tail_2;
    logic [4:0] tail_6;
    logic more_2;
    logic more_6;
    logic [2:0] tail_len_2;
    logic [2:0] tail_len_6;
    cover_2 = read_next | (read_next << 1);
    cover_6 = cover_2 | (read_next << 2) | (read_next << 3) | (read_next << 4) | (read_next << 5);
    left_2 = read_pending & ~cover_2;
    left_6 = read_pending & ~cover_6;
    rest_pending = is_u ? left_6 : left_2;
    rest_first = is_u ? (left_6 & (~left_6 + 1'b1)) : (left_2 & (~left_2 + 1'b1));

    // Split the rest into the head and the last five bytes, counted from the end, for both
    // lengths of escape, so that is_u chooses last
    for (int i = 0; i < BYTES; i++) begin
      head[i] = 6'(i) + 6'd5 < body_len;
    end
    more_2 = |(left_2 & head);
    more_6 = |(left_6 & head);
    for (int k = 0; k < 5; k++) begin
      tail_2[k] = read_tail_pending[k] & ~(|end_hit[k +: 2]);
      tail_6[k] = read_tail_pending[k] & ~(|end_hit[k +: 6]);
    end

    // Hold back the tail from its first backslash. While an escape is left before it, a
    // later E1 finds the tail again, and it counts only once the piece is done.
    tail_len_2 = 3'd0;
    tail_len_6 = 3'd0;
    for (int k = 0; k < 5; k++) begin
      if (tail_2[k]) begin
        tail_len_2 = 3'(k + 1);
      end
      if (tail_6[k]) begin
        tail_len_6 = 3'(k + 1);
      end
    end

    rest_tail = is_u ? tail_6 : tail_2;
    if (read_last) begin
      rest_more = |rest_pending;
      rest_tail_len = 3'd0;
      rest_end = take_input ? read_len : post_len;
    end else begin
      rest_more = is_u ? more_6 : more_2;
      rest_tail_len = is_u ? tail_len_6 : tail_len_2;
      rest_end = is_u ? body_end - 6'(tail_len_6) : body_end - 6'(tail_len_2);
    end
  end

  // Move E1 results into the frame after the pending write
  logic [2:0] moved_by;
  logic [BYTES-1:0] moved_at;
  logic [BYTES-1:0] moved_below;
  logic [BYTES-1:0] moved_pending;
  logic [BYTES-1:0] moved_next;
  logic [5:0] moved_position;

  assign moved_by = (write_valid & ~take_input) ? write_drop : 3'd0;
  assign moved_at = read_next >> moved_by;
  assign moved_below = (read_next - 1'b1) >> moved_by;
  assign moved_pending = rest_pending >> moved_by;
  assign moved_next = rest_first >> moved_by;
  assign moved_position = position - 6'(moved_by);

  // E2: write the decoded bytes and pull the rest down by the bytes saved
  logic [8*BYTES-1:0] edit_data;

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      logic [7:0] insert;
      logic inserting;
      logic [7:0] pulled;
      insert = 8'd0;
      inserting = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (i >= k) begin
          if (write_at[i >= k ? i-k : 0] & (3'(k) < write_count)) begin
            inserting = 1'b1;
            insert = insert | write_bytes[k];
          end
        end
      end
      pulled = 8'd0;
      for (int s = 1; s <= 6; s++) begin
        pulled = pulled | ({8{write_shift[s-1]}} & work_wide[8*(i+s) +: 8]);
      end
      if (~write_valid | write_below[i]) begin
        edit_data[8*i +: 8] = work_data[8*i +: 8];
      end else if (inserting) begin
        edit_data[8*i +: 8] = insert;
      end else begin
        edit_data[8*i +: 8] = pulled;
      end
    end
  end

  // Output: the decoded bytes, at most 32 of them
  logic [5:0] out_len;
  logic high_open;

  assign overflow = work_end > {3'b100, write_valid ? write_drop : 3'd0};
  assign out_len = overflow ? 6'd32 : post_end;
  assign out_final = ~(overflow & work_last);
  assign leftover = 3'(post_len - out_len);
  assign high_open = high_valid & (work_last | (post_end != post_mark));
  assign carry_free = ~high_open;

  // Leave the bytes past the length as they are, since only len counts downstream
  always_comb begin
    out_piece.data = edit_data[255:0];
    out_piece.kind = PK_STRING;
    out_piece.first = work_first;
    out_piece.last = work_last & ~overflow;
    out_piece.sep = work_sep;
    out_piece.len = out_len;
    out_piece.err_syntax = work_err_syntax | (work_last & work_split);
    out_piece.err_bson = work_err_bson | high_open;
    out_piece.has_nul = work_has_nul;
  end

  // Keep the bytes past the output for the next piece of the string
  always_comb begin
    if (overflow) begin
      carry_next = edit_data[8*32 +: 40];
      carry_mark_next = 3'(post_end - 6'd32);
    end else begin
      carry_next = tail_aligned;
      carry_mark_next = 3'd0;
    end
  end

  assign carry_handover = overflow ? work_data[8*32 +: 40] : tail_aligned;

  // Prepend the carried bytes to a new piece
  logic [8*BYTES-1:0] joined_data;
  logic [BYTES-1:0] joined_pending;
  logic [BYTES-1:0] joined_next;

  always_comb begin
    logic [BYTES-1:0] carry_backslash;
    joined_data = {64'd0, lane_data} << (8 * carry_len_now);
    for (int i = 0; i < 5; i++) begin
      if (3'(i) < carry_len_now) begin
        joined_data[8*i +: 8] = carry_data_now[8*i +: 8];
      end
    end
    carry_backslash = '0;
    for (int i = 0; i < 5; i++) begin
      carry_backslash[i] = (carry_data_now[8*i +: 8] == 8'h5C) & (3'(i) >= carry_mark_now) & (3'(i) < carry_len_now);
    end
    joined_pending = ({8'd0, in_backslash} << carry_len_now) | carry_backslash;
    joined_next = joined_pending & (~joined_pending + 1'b1);
  end

  // Keep the work buffer
  logic work_clk;
  logic emit;
  logic hold_now;
  logic write_now;

  assign emit = out_take & done;
  assign hold_now = edit & held;
  assign write_now = edit & ~held;

  clock_gate u_gate_work (
    .clk(clk),
    .enable(load | edit | emit | write_valid),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (load_carry) begin
      work_data <= joined_data;
      work_len <= 6'(carry_len_now) + in_len;
      work_mark <= 6'(carry_mark_now);
      work_end <= 6'(carry_len_now) + in_len;
      work_tail <= 3'd0;
      work_tail_pending <= in_tail_pending;
      work_pending <= joined_pending;
      work_next <= joined_next;
      work_split <= 1'b0;
      work_more <= |joined_pending;
    end else if (load) begin
      work_data <= joined_data;
      work_len <= read_len;
      work_mark <= 6'd0;
      work_end <= hold_now ? position : (write_now ? rest_end : read_len);
      work_tail <= hold_now ? held_len : (write_now ? rest_tail_len : 3'd0);
      work_tail_pending <= write_now ? rest_tail : in_tail_pending;
      work_pending <= write_now ? rest_pending : '0;
      work_next <= write_now ? rest_first : '0;
      work_split <= hold_now;
      work_more <= write_now & rest_more;
    end else if (emit) begin
      work_data <= {256'd0, edit_data[8*BYTES-1:256]};
      work_len <= post_len - 6'd32;
      work_mark <= post_mark;
      work_end <= post_end - 6'd32;
    end else begin
      work_data <= edit_data;
      work_len <= post_len;
      work_mark <= post_mark;
      work_end <= post_end;
      if (hold_now) begin
        work_end <= moved_position;
        work_tail <= held_len;
        work_split <= 1'b1;
        work_more <= 1'b0;
      end else if (write_now) begin
        work_end <= rest_end;
        work_tail <= rest_tail_len;
        work_tail_pending <= rest_tail;
        work_pending <= moved_pending;
        work_next <= moved_next;
        work_more <= rest_more;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (load) begin
      work_first <= in_first;
      work_last <= in_last;
      work_sep <= in_sep;
      work_tail_bytes <= lane_data[8*27 +: 40];
      work_tail_backslash <= in_tail_pending;
    end else if (emit) begin
      work_first <= 1'b0;
    end
  end

  // Keep the decoded escape for E2. The registers load on every E1, because they count only
  // while write_valid is set, and this keeps the decode out of the gate's enable.
  logic write_clk;

  clock_gate u_gate_write (
    .clk(clk),
    .enable(edit),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_at <= moved_at;
    write_below <= moved_below;
    write_position <= moved_position;
    write_count <= decoded_count;
    write_bytes <= decoded;
    write_drop <= shift;
    for (int s = 1; s <= 6; s++) begin
      write_shift[s-1] <= shift == 3'(s);
    end
  end

  // Keep control state and the flags of the piece being built
  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 1'b0;
      write_valid <= 1'b0;
      work_err_syntax <= 1'b0;
      work_err_bson <= 1'b0;
      work_has_nul <= 1'b0;
      carry_len <= '0;
      carry_mark <= '0;
      raw_ready <= 1'b0;
      high_valid <= 1'b0;
      high_bits <= '0;
    end else begin
      write_valid <= write_now;

      if (emit) begin
        work_err_syntax <= 1'b0;
        work_err_bson <= 1'b0;
        work_has_nul <= 1'b0;
        if (out_final) begin
          work_valid <= 1'b0;
          if (work_last) begin
            carry_len <= '0;
            carry_mark <= '0;
            raw_ready <= 1'b0;
            high_valid <= 1'b0;
          end else begin
            carry_len <= leftover;
            carry_mark <= carry_mark_next;
            raw_ready <= ~overflow;
            if (high_open) begin
              high_valid <= 1'b0;
            end
          end
        end
      end

      if (load) begin
        work_valid <= 1'b1;
        carry_len <= '0;
        carry_mark <= '0;
        raw_ready <= ~in_last;
        work_err_syntax <= in_err;
        work_err_bson <= 1'b0;
        work_has_nul <= 1'b0;
      end

      if (write_now) begin
        work_err_syntax <= work_err_syntax & ~load | in_err & load | new_syntax;
        work_err_bson <= work_err_bson & ~load | new_bson;
        work_has_nul <= work_has_nul & ~load | new_nul;
        if (high_set) begin
          high_valid <= 1'b1;
          high_bits <= code[9:0];
        end else if (high_clear) begin
          high_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit & out_final & ~work_last) begin
      carry_data <= carry_next;
    end
  end

  assign busy = work_valid | (carry_len != 3'd0) | high_valid;

endmodule

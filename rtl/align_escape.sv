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

  // Work buffer: decoded bytes below mark, raw bytes up to len
  logic work_valid;
  logic [8*BYTES-1:0] work_data;
  logic [5:0] work_len;
  logic [5:0] work_mark;
  logic [5:0] work_end;
  logic [BYTES-1:0] work_pending;
  logic [BYTES-1:0] work_next;
  logic work_split;
  logic work_first;
  logic work_last;
  logic [1:0] work_sep;
  logic work_err_syntax;
  logic work_err_bson;
  logic work_has_nul;
  logic work_done;

  // String state between pieces
  logic [39:0] carry_data;
  logic [2:0] carry_len;
  logic [2:0] carry_mark;
  logic high_valid;
  logic [9:0] high_bits;

  // Source of the edit: the work buffer, or a new piece taken straight in
  logic load;
  logic load_direct;
  logic load_carry;
  logic [8*BYTES-1:0] source_data;
  logic [5:0] source_len;
  logic [5:0] source_mark;
  logic [BYTES-1:0] source_pending;
  logic [BYTES-1:0] source_next;
  logic edit;
  logic has_escape;
  logic carry_free;

  assign work_done = work_valid & (work_split | (work_next == '0));
  assign out_valid = work_done;
  // Take a new piece once the string state for it is settled, with the carry made this cycle
  logic [2:0] carry_len_now;
  logic [2:0] carry_mark_now;
  logic [39:0] carry_data_now;
  logic handover;

  assign handover = work_valid & out_take & out_final & ~work_last;
  assign carry_free = ~(high_valid & (work_last | (work_end != work_mark)));
  assign in_ready = ~work_valid | (out_take & out_final & carry_free);
  assign load = in_valid & in_ready;
  assign carry_len_now = handover ? leftover : carry_len;
  assign carry_mark_now = handover ? carry_mark_next : carry_mark;
  assign carry_data_now = handover ? carry_next : carry_data;
  assign load_direct = load & (carry_len_now == 3'd0);
  assign load_carry = load & (carry_len_now != 3'd0);

  always_comb begin
    if (load_direct) begin
      source_data = {64'd0, in_data};
      source_len = in_len;
      source_mark = 6'd0;
      source_pending = {8'd0, in_backslash};
      source_next = {8'd0, in_first_backslash};
    end else begin
      source_data = work_data;
      source_len = work_len;
      source_mark = work_mark;
      source_pending = work_pending;
      source_next = work_next;
    end
  end

  assign has_escape = |source_next;
  assign edit = (load_direct | (work_valid & ~work_done)) & has_escape;

  // Read the escape window at the next backslash
  logic [8*(BYTES+6)-1:0] source_wide;
  logic [7:0] window [6];
  logic [5:0] position;
  logic [BYTES-1:0] below;
  logic [BYTES-1:0] in_range;

  assign source_wide = {48'd0, source_data};
  assign below = source_next - 1'b1;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      window[j] = 8'd0;
      for (int i = 0; i < BYTES; i++) begin
        window[j] = window[j] | ({8{source_next[i]}} & source_wide[8*(i+j) +: 8]);
      end
    end
    position = '0;
    for (int i = 0; i < BYTES; i++) begin
      position = position | ({6{source_next[i]}} & 6'(i));
    end
    for (int i = 0; i < BYTES; i++) begin
      in_range[i] = 6'(i) < source_len;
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
  logic complete;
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

  always_comb begin
    logic reach_2;
    logic reach_6;
    reach_2 = 1'b0;
    reach_6 = 1'b0;
    for (int i = 0; i < BYTES; i++) begin
      if (i + 1 < BYTES) begin
        reach_2 = reach_2 | (source_next[i] & in_range[i + 1 < BYTES ? i+1 : 0]);
      end
      if (i + 5 < BYTES) begin
        reach_6 = reach_6 | (source_next[i] & in_range[i + 5 < BYTES ? i+5 : 0]);
      end
    end
    complete = is_u ? reach_6 : reach_2;
  end

  always_comb begin
    hex_ok = 1'b1;
    for (int j = 0; j < 4; j++) begin
      digit[j] = hex_digit(window[j+2]);
      hex_ok = hex_ok & digit[j][4];
    end
    code = {digit[0][3:0], digit[1][3:0], digit[2][3:0], digit[3][3:0]};
    is_high = code[15:10] == 6'b110110;
    is_low = code[15:10] == 6'b110111;
    adjacent = high_valid & (position == source_mark);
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

  // Write the decoded bytes in place and pull the rest down by the saved bytes
  logic [8*BYTES-1:0] edit_data;
  logic [BYTES-1:0] edit_pending;
  logic [BYTES-1:0] edit_next;
  logic [BYTES-1:0] rest_pending;
  logic [BYTES-1:0] rest_first;
  logic [BYTES+5:0] pending_wide;
  logic [BYTES+5:0] first_wide;

  always_comb begin
    logic [BYTES-1:0] cover_2;
    logic [BYTES-1:0] cover_6;
    logic [BYTES-1:0] left_2;
    logic [BYTES-1:0] left_6;
    cover_2 = source_next | (source_next << 1);
    cover_6 = cover_2 | (source_next << 2) | (source_next << 3) | (source_next << 4) | (source_next << 5);
    left_2 = source_pending & ~cover_2;
    left_6 = source_pending & ~cover_6;
    rest_pending = is_u ? left_6 : left_2;
    rest_first = is_u ? (left_6 & (~left_6 + 1'b1)) : (left_2 & (~left_2 + 1'b1));
  end

  assign pending_wide = {6'd0, rest_pending};
  assign first_wide = {6'd0, rest_first};

  always_comb begin
    for (int i = 0; i < BYTES; i++) begin
      logic [7:0] insert;
      logic inserting;
      logic [7:0] pulled;
      insert = 8'd0;
      inserting = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (i >= k) begin
          if (source_next[i >= k ? i-k : 0] & (3'(k) < decoded_count)) begin
            inserting = 1'b1;
            insert = insert | decoded[k];
          end
        end
      end
      pulled = 8'd0;
      edit_pending[i] = 1'b0;
      edit_next[i] = 1'b0;
      for (int s = 1; s <= 6; s++) begin
        if (shift == 3'(s)) begin
          pulled = source_wide[8*(i+s) +: 8];
          edit_pending[i] = pending_wide[i+s];
          edit_next[i] = first_wide[i+s];
        end
      end
      if (below[i]) begin
        edit_data[8*i +: 8] = source_data[8*i +: 8];
      end else if (inserting) begin
        edit_data[8*i +: 8] = insert;
      end else begin
        edit_data[8*i +: 8] = pulled;
      end
    end
  end

  // Output: the decoded bytes, at most 32 of them
  logic overflow;
  logic [5:0] out_len;
  logic [2:0] leftover;
  logic [39:0] carry_next;
  logic [2:0] carry_mark_next;

  assign overflow = work_end > 6'd32;
  assign out_len = overflow ? 6'd32 : work_end;
  assign out_final = ~(overflow & work_last);
  assign leftover = 3'(work_len - out_len);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_piece.data[8*i +: 8] = (6'(i) < out_len) ? work_data[8*i +: 8] : 8'd0;
    end
    out_piece.kind = PK_STRING;
    out_piece.first = work_first;
    out_piece.last = work_last & ~overflow;
    out_piece.sep = work_sep;
    out_piece.len = out_len;
    out_piece.err_syntax = work_err_syntax | (work_last & work_split);
    out_piece.err_bson = work_err_bson | (high_valid & (work_last | (work_end != work_mark)));
    out_piece.has_nul = work_has_nul;
  end

  // Keep the bytes past the output for the next piece of the string
  always_comb begin
    if (overflow) begin
      carry_next = work_data[8*32 +: 40];
      carry_mark_next = 3'(work_end - 6'd32);
    end else begin
      carry_next = {window[4], window[3], window[2], window[1], window[0]};
      carry_mark_next = 3'd0;
    end
  end

  // Prepend the carried bytes to a new piece
  logic [8*BYTES-1:0] joined_data;
  logic [BYTES-1:0] joined_pending;
  logic [BYTES-1:0] joined_next;

  always_comb begin
    logic [BYTES-1:0] carry_backslash;
    joined_data = {64'd0, in_data} << (8 * carry_len_now);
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

  assign emit = out_take & work_done;

  clock_gate u_gate_work (
    .clk(clk),
    .enable(load | edit | emit),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (load_carry) begin
      work_data <= joined_data;
      work_len <= 6'(carry_len_now) + in_len;
      work_mark <= 6'(carry_mark_now);
      work_end <= 6'(carry_len_now) + in_len;
      work_pending <= joined_pending;
      work_next <= joined_next;
      work_split <= 1'b0;
    end else if (edit & complete) begin
      work_data <= edit_data;
      work_len <= source_len - 6'(shift);
      work_mark <= position + 6'(decoded_count);
      work_end <= source_len - 6'(shift);
      work_pending <= edit_pending;
      work_next <= edit_next;
      work_split <= 1'b0;
    end else if (edit) begin
      work_data <= source_data;
      work_len <= source_len;
      work_mark <= source_mark;
      work_end <= position;
      work_pending <= source_pending;
      work_next <= source_next;
      work_split <= 1'b1;
    end else if (load_direct) begin
      work_data <= source_data;
      work_len <= source_len;
      work_mark <= 6'd0;
      work_end <= source_len;
      work_pending <= '0;
      work_next <= '0;
      work_split <= 1'b0;
    end else if (emit) begin
      work_data <= {256'd0, work_data[8*BYTES-1:256]};
      work_len <= work_len - 6'd32;
      work_end <= work_end - 6'd32;
    end
  end

  always_ff @(posedge work_clk) begin
    if (load) begin
      work_first <= in_first;
      work_last <= in_last;
      work_sep <= in_sep;
    end else if (emit) begin
      work_first <= 1'b0;
    end
  end

  // Keep control state and the flags of the piece being built
  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 1'b0;
      work_err_syntax <= 1'b0;
      work_err_bson <= 1'b0;
      work_has_nul <= 1'b0;
      carry_len <= '0;
      carry_mark <= '0;
      high_valid <= 1'b0;
      high_bits <= '0;
    end else begin
      if (emit) begin
        work_err_syntax <= 1'b0;
        work_err_bson <= 1'b0;
        work_has_nul <= 1'b0;
        if (out_final) begin
          work_valid <= 1'b0;
          if (work_last) begin
            carry_len <= '0;
            carry_mark <= '0;
            high_valid <= 1'b0;
          end else begin
            carry_len <= leftover;
            carry_mark <= carry_mark_next;
            if (high_valid & (work_end != work_mark)) begin
              high_valid <= 1'b0;
            end
          end
        end
      end

      if (load) begin
        work_valid <= 1'b1;
        carry_len <= '0;
        carry_mark <= '0;
        work_err_syntax <= in_err;
        work_err_bson <= 1'b0;
        work_has_nul <= 1'b0;
      end

      if (edit & complete) begin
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

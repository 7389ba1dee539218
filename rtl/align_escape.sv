// String escape decoder

module align_escape
  import cyanite_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [255:0] in_data,
  input  logic [5:0] in_len,
  input  logic in_first,
  input  logic in_last,
  input  logic [1:0] in_sep,
  input  logic in_err,
  input  logic in_valid,
  output logic in_ready,
  output piece_t out_piece,
  output logic out_valid,
  input  logic out_ready,
  output logic busy
);

  typedef enum logic [2:0] {
    ESC_TEXT,
    ESC_BACKSLASH,
    ESC_HEX,
    ESC_WANT_BACKSLASH,
    ESC_WANT_U
  } escape_t;

  // Raw bytes of the piece being read, one a cycle
  logic [255:0] raw;
  logic [5:0] raw_left;
  logic raw_last;
  logic working;

  // Decoded bytes of the piece being built
  logic [255:0] text;
  logic [5:0] text_count;
  logic text_first;
  logic [1:0] text_sep;
  logic text_err_syntax;
  logic text_err_bson;
  logic text_has_nul;

  // Escape state, kept from piece to piece of one string
  escape_t state;
  logic [15:0] hex_value;
  logic [1:0] hex_count;
  logic after_high;
  logic [9:0] high_bits;

  // Bytes of a multi-byte character waiting to be written
  logic [23:0] spill;
  logic [1:0] spill_count;

  logic take;
  logic emit;
  logic emit_last;
  logic write_spill;
  logic consume;
  logic finish;
  logic advance;

  assign in_ready = ~working;
  assign take = in_valid & ~working;
  assign advance = working & out_ready;

  // Choose this cycle's action
  always_comb begin
    emit = 1'b0;
    emit_last = 1'b0;
    write_spill = 1'b0;
    consume = 1'b0;
    finish = 1'b0;
    if (advance) begin
      if ((text_count == 6'd32) & ((spill_count != 2'd0) | (raw_left != 6'd0))) begin
        emit = 1'b1;
      end else if (spill_count != 2'd0) begin
        write_spill = 1'b1;
      end else if (raw_left != 6'd0) begin
        consume = 1'b1;
      end else begin
        finish = 1'b1;
        emit = raw_last;
        emit_last = raw_last;
      end
    end
  end

  // Decode one raw byte
  logic [7:0] byte_in;
  logic [3:0] nibble;
  logic is_hex;
  logic [15:0] code;
  logic [20:0] point;
  logic put_byte;
  logic [7:0] put_value;
  logic put_point;
  logic new_err_syntax;
  logic new_err_bson;
  escape_t state_next;
  logic [15:0] hex_next;
  logic [1:0] hex_count_next;
  logic after_high_next;
  logic [9:0] high_next;

  assign byte_in = raw[7:0];

  always_comb begin
    is_hex = 1'b1;
    nibble = 4'd0;
    if ((byte_in >= 8'h30) & (byte_in <= 8'h39)) begin
      nibble = byte_in[3:0];
    end else if (((byte_in >= 8'h41) & (byte_in <= 8'h46)) | ((byte_in >= 8'h61) & (byte_in <= 8'h66))) begin
      nibble = byte_in[3:0] + 4'd9;
    end else begin
      is_hex = 1'b0;
    end
  end

  assign code = {hex_value[11:0], nibble};

  // Map a simple escape letter to its byte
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

  always_comb begin
    logic [8:0] simple;
    state_next = state;
    hex_next = hex_value;
    hex_count_next = hex_count;
    after_high_next = after_high;
    high_next = high_bits;
    put_byte = 1'b0;
    put_value = byte_in;
    put_point = 1'b0;
    point = {5'd0, code};
    new_err_syntax = 1'b0;
    new_err_bson = 1'b0;
    simple = simple_escape(byte_in);
    case (state)
      ESC_TEXT: begin
        if (byte_in == 8'h5C) begin
          state_next = ESC_BACKSLASH;
        end else begin
          put_byte = 1'b1;
        end
      end
      ESC_BACKSLASH, ESC_WANT_U: begin
        if ((state == ESC_WANT_U) & (byte_in == 8'h75)) begin
          state_next = ESC_HEX;
          hex_count_next = 2'd0;
          after_high_next = 1'b1;
        end else if (byte_in == 8'h75) begin
          state_next = ESC_HEX;
          hex_count_next = 2'd0;
          after_high_next = 1'b0;
        end else begin
          new_err_bson = (state == ESC_WANT_U);
          state_next = ESC_TEXT;
          put_byte = simple[8];
          put_value = simple[7:0];
          new_err_syntax = ~simple[8];
        end
      end
      ESC_HEX: begin
        if (~is_hex) begin
          new_err_syntax = 1'b1;
          new_err_bson = after_high;
          state_next = ESC_TEXT;
        end else if (hex_count != 2'd3) begin
          hex_next = code;
          hex_count_next = hex_count + 2'd1;
        end else begin
          state_next = ESC_TEXT;
          if (after_high & (code[15:10] == 6'b110111)) begin
            put_point = 1'b1;
            point = 21'h10000 + {1'b0, high_bits, code[9:0]};
          end else begin
            new_err_bson = after_high;
            if (code[15:10] == 6'b110110) begin
              state_next = ESC_WANT_BACKSLASH;
              high_next = code[9:0];
            end else if (code[15:10] == 6'b110111) begin
              new_err_bson = 1'b1;
            end else begin
              put_point = 1'b1;
            end
          end
          after_high_next = 1'b0;
        end
      end
      ESC_WANT_BACKSLASH: begin
        if (byte_in == 8'h5C) begin
          state_next = ESC_WANT_U;
        end else begin
          new_err_bson = 1'b1;
          state_next = ESC_TEXT;
          put_byte = 1'b1;
        end
      end
      default: begin
        state_next = ESC_TEXT;
      end
    endcase
  end

  // Encode a code point as UTF-8, the first byte now and the rest spilled
  logic [7:0] lead_byte;
  logic [23:0] tail_bytes;
  logic [1:0] tail_count;

  always_comb begin
    if (point < 21'h80) begin
      lead_byte = point[7:0];
      tail_bytes = '0;
      tail_count = 2'd0;
    end else if (point < 21'h800) begin
      lead_byte = {3'b110, point[10:6]};
      tail_bytes = {16'd0, 2'b10, point[5:0]};
      tail_count = 2'd1;
    end else if (point < 21'h10000) begin
      lead_byte = {4'b1110, point[15:12]};
      tail_bytes = {8'd0, 2'b10, point[5:0], 2'b10, point[11:6]};
      tail_count = 2'd2;
    end else begin
      lead_byte = {5'b11110, point[20:18]};
      tail_bytes = {2'b10, point[5:0], 2'b10, point[11:6], 2'b10, point[17:12]};
      tail_count = 2'd3;
    end
  end

  logic write_now;
  logic [7:0] write_value;

  assign write_now = write_spill | (consume & (put_byte | put_point));
  assign write_value = write_spill ? spill[7:0] : (put_point ? lead_byte : put_value);

  // Keep control state
  always_ff @(posedge clk) begin
    if (rst) begin
      working <= 1'b0;
      raw_left <= '0;
      raw_last <= 1'b0;
      text_count <= '0;
      text_first <= 1'b0;
      text_sep <= SEP_NONE;
      text_err_syntax <= 1'b0;
      text_err_bson <= 1'b0;
      text_has_nul <= 1'b0;
      state <= ESC_TEXT;
      hex_value <= '0;
      hex_count <= '0;
      after_high <= 1'b0;
      high_bits <= '0;
      spill_count <= '0;
    end else begin
      if (take) begin
        working <= 1'b1;
        raw_left <= in_len;
        raw_last <= in_last;
        text_err_syntax <= text_err_syntax | in_err;
        if (in_first) begin
          text_first <= 1'b1;
          text_sep <= in_sep;
        end
      end

      if (consume) begin
        raw_left <= raw_left - 6'd1;
        state <= state_next;
        hex_value <= hex_next;
        hex_count <= hex_count_next;
        after_high <= after_high_next;
        high_bits <= high_next;
        text_err_syntax <= text_err_syntax | new_err_syntax;
        text_err_bson <= text_err_bson | new_err_bson;
        if (put_point & (tail_count != 2'd0)) begin
          spill_count <= tail_count;
        end
      end

      if (write_spill) begin
        spill_count <= spill_count - 2'd1;
      end

      if (write_now) begin
        text_count <= text_count + 6'd1;
        if (write_value == 8'h00) begin
          text_has_nul <= 1'b1;
        end
      end

      if (emit) begin
        text_count <= '0;
        text_first <= 1'b0;
        text_err_syntax <= 1'b0;
        text_err_bson <= 1'b0;
        text_has_nul <= 1'b0;
      end

      if (finish) begin
        working <= 1'b0;
        if (raw_last) begin
          state <= ESC_TEXT;
          after_high <= 1'b0;
        end
      end
    end
  end

  // Keep the spilled bytes, first one lowest
  always_ff @(posedge clk) begin
    if (consume & put_point) begin
      spill <= tail_bytes;
    end else if (write_spill) begin
      spill <= {8'd0, spill[23:8]};
    end
  end

  // Load or shift the raw bytes
  logic raw_clk;

  clock_gate u_gate_raw (
    .clk(clk),
    .enable(take | consume),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (take) begin
      raw <= in_data;
    end else begin
      raw <= {8'd0, raw[255:8]};
    end
  end

  // Write decoded bytes at the fill point, clear on emit
  logic text_clk;

  clock_gate u_gate_text (
    .clk(clk),
    .enable(write_now | emit),
    .test_enable(scan_en),
    .gated_clk(text_clk)
  );

  always_ff @(posedge text_clk) begin
    for (int i = 0; i < 32; i++) begin
      if (emit) begin
        text[8*i +: 8] <= 8'd0;
      end else if (write_now & (text_count == 6'(i))) begin
        text[8*i +: 8] <= write_value;
      end
    end
  end

  // Close the string, a cut escape or a lone high surrogate is a fault
  logic end_syntax;
  logic end_bson;

  assign end_syntax = emit_last & ((state == ESC_BACKSLASH) | (state == ESC_HEX) | (state == ESC_WANT_U));
  assign end_bson = emit_last & ((state == ESC_WANT_BACKSLASH) | (state == ESC_WANT_U) | ((state == ESC_HEX) & after_high));

  always_comb begin
    out_piece.kind = PK_STRING;
    out_piece.first = text_first;
    out_piece.last = emit_last;
    out_piece.sep = text_sep;
    out_piece.len = text_count;
    out_piece.data = text;
    out_piece.err_syntax = text_err_syntax | end_syntax;
    out_piece.err_bson = text_err_bson | end_bson;
    out_piece.has_nul = text_has_nul;
  end

  assign out_valid = emit;
  assign busy = working | (text_count != 6'd0) | (state != ESC_TEXT);

endmodule

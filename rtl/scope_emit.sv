// Scope emit stage

module scope_emit
  import cyanite_pkg::*;
  import back_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] lane_pending,
  input  lane_t lane_a,
  input  lane_t lane_b,
  output logic [1:0] lane_take,
  output logic [1:0] hdr_write,
  output logic [1:0][6:0] hdr_level,
  output logic [1:0][16:0] hdr_offset,
  output emit_t out_emit,
  output logic out_valid,
  input  logic out_ready,
  output logic in_doc
);

  // Text value, a string or a number kept as its text
  function automatic logic text_kind(input logic [2:0] kind, input logic [1:0] num_enc);
    return (kind == PK_STRING) || ((kind == PK_NUMBER) && (num_enc == NUM_TEXT));
  endfunction

  // Bytes of one piece
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic slot_t build_slot(input lane_t lane);
    slot_t slot;
    logic text;
    logic first;
    logic last;
    text = text_kind(lane.held.piece.kind, lane.held.num_enc);
    first = lane.held.piece.first;
    last = lane.held.piece.last;
    slot = '0;
    slot.type_byte = lane.type_byte;
    slot.index = lane.index;
    slot.digits = lane.digits;
    case (lane.role)
      ROLE_NAME: begin
        slot.elem = first ? ELEM_TYPE : ELEM_NONE;
        slot.type_byte = 8'h00;
        slot.payload = lane.held.piece.data;
        slot.payload_len = lane.held.piece.len;
      end
      ROLE_VALUE: begin
        slot.elem = (first && lane.in_array) ? ELEM_INDEX : ELEM_NONE;
        if (text) begin
          slot.has_int = first;
          slot.int_value = (first && last) ? {11'd0, lane.held.piece.len} + 17'd1 : 17'd0;
          slot.payload = lane.held.piece.data;
          slot.payload_len = lane.held.piece.len;
        end else if (lane.held.piece.kind == PK_NUMBER) begin
          slot.payload = {192'd0, lane.held.num_value};
          slot.payload_len = (lane.held.num_enc == NUM_INT32) ? 6'd4 : 6'd8;
        end else begin
          slot.payload = {248'd0, 7'd0, (lane.held.piece.data[7:0] == 8'h74)};
          slot.payload_len = (lane.held.piece.data[7:0] == 8'h6E) ? 6'd0 : 6'd1;
        end
      end
      ROLE_OPEN: begin
        slot.elem = lane.in_array ? ELEM_INDEX : ELEM_NONE;
        slot.has_int = 1'b1;
      end
      default: begin
      end
    endcase
    slot.length = lane.length;
    case (slot.elem)
      ELEM_TYPE: slot.payload_at = 4'd1;
      ELEM_INDEX: slot.payload_at = {1'b0, slot.digits} + 4'd2;
      default: slot.payload_at = 4'd0;
    endcase
    if (slot.has_int) begin
      slot.payload_at = slot.payload_at + 4'd4;
    end
    return slot;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage state
  logic dropped;
  logic over;
  logic [16:0] offset;
  logic [17:0] room;
  logic acc_syntax;
  logic acc_bson;
  logic [16:0] string_offset;
  logic type_pending;
  logic [16:0] type_offset;
  logic flag;
  logic carry_valid;
  logic carry_lone;
  slot_t carry;
  logic [1:0] prev_write;
  logic [1:0][6:0] prev_level;
  logic [1:0][16:0] prev_offset;
  logic [1:0] older_write;
  logic [1:0][6:0] older_level;
  logic [1:0][16:0] older_offset;

  logic advance;
  logic take_a;
  logic take_b;
  slot_t slot_a;
  slot_t slot_b;
  slot_t held_slot;
  logic use_a;
  logic use_b;
  logic live_a;
  logic live_b;
  logic fold_a;
  logic fold_b;
  logic own_a;
  logic own_b;
  logic sent_b;
  logic lone_a;
  logic lone_b;
  logic last_a;
  logic last_b;
  logic end_a;
  logic end_b;
  logic [16:0] end_offset_a;
  logic [16:0] end_offset_b;
  logic over_a;
  logic over_b;
  logic fault_a;
  logic fault_b;
  logic [1:0] reason_a;
  logic [1:0] reason_b;
  logic syntax_a;
  logic bson_a;
  logic syntax_b;
  logic bson_b;
  logic merge_length;
  logic [6:0] pair_length;

  logic dropped_next;
  logic over_next;
  logic [16:0] offset_next;
  logic [17:0] room_next;
  logic acc_syntax_next;
  logic acc_bson_next;
  logic [16:0] string_offset_next;
  logic type_pending_next;
  logic [16:0] type_offset_next;
  logic flag_next;
  logic carry_valid_next;
  logic carry_lone_next;
  logic carry_load;
  slot_t carry_next;
  emit_t emit_next;
  logic emit_any;
  logic [16:0] hdr_a;
  logic [16:0] hdr_close_a;
  logic [16:0] hdr_close_b;

  assign advance = !out_valid || out_ready;
  assign end_a = lane_pending[0] && (lane_a.role == ROLE_END);
  assign take_a = advance && lane_pending[0];
  assign take_b = advance && lane_pending[1] && !end_a;
  assign lane_take = {take_b, take_a};

  // Header offset of a closing scope, from the stack unless written since its read
  function automatic logic [16:0] find_header(
    input logic [6:0] level,
    input logic [16:0] stack_offset,
    input logic [1:0] write,
    input logic [1:0][6:0] write_level,
    input logic [1:0][16:0] write_offset
  );
    logic [16:0] result;
    result = stack_offset;
    if (write[0] && (write_level[0] == level)) begin
      result = write_offset[0];
    end
    if (write[1] && (write_level[1] == level)) begin
      result = write_offset[1];
    end
    return result;
  endfunction

  always_comb begin
    slot_a = build_slot(lane_a);
    slot_b = build_slot(lane_b);
    end_b = take_b && (lane_b.role == ROLE_END);
    use_a = lane_pending[0] && !dropped && (lane_a.role != ROLE_SKIP) && (lane_a.role != ROLE_END);
    use_b = lane_pending[1] && !end_a && !dropped && (lane_b.role != ROLE_SKIP) && (lane_b.role != ROLE_END);
    live_a = advance && use_a;
    live_b = advance && use_b;
    lone_a = (lane_a.role == ROLE_NAME) && lane_a.held.piece.first && lane_a.held.piece.last;
    lone_b = (lane_b.role == ROLE_NAME) && lane_b.held.piece.first && lane_b.held.piece.last;

    // Fold a piece into the slot ahead of it when its bytes are only zeros: an object member's
    // open into its held name, and a close into the piece before it
    fold_a = carry_valid && use_a && (carry_lone ? (lane_a.role == ROLE_OPEN) : (lane_a.role == ROLE_CLOSE));
    fold_b = use_a && use_b && !lone_a && (lane_b.role == ROLE_CLOSE);
    own_a = use_a && !fold_a;
    own_b = use_b && !fold_b;
    held_slot = carry;
    held_slot.length = carry.length + (fold_a ? lane_a.length : 6'd0) + ((fold_a && fold_b) ? lane_b.length : 6'd0);
    if (carry_lone) begin
      held_slot.type_byte = lane_a.type_byte;
    end
    if (fold_b && !fold_a) begin
      slot_a.length = slot_a.length + lane_b.length;
    end
    if (lone_a) begin
      slot_a.type_byte = lane_b.type_byte;
    end
    last_a = lane_a.held.piece.last || (lane_a.role == ROLE_END) || (lane_a.role == ROLE_SKIP);
    last_b = lane_b.held.piece.last || (lane_b.role == ROLE_END) || (lane_b.role == ROLE_SKIP);

    // Write a two-piece string's length at once
    merge_length = live_a && live_b && (lane_a.role == ROLE_VALUE)
                 && text_kind(lane_a.held.piece.kind, lane_a.held.num_enc) && lane_a.held.piece.first && !lane_a.held.piece.last
                 && (lane_b.role == ROLE_VALUE) && !lane_b.held.piece.first && lane_b.held.piece.last;
    if (merge_length) begin
      slot_a.int_value = {11'd0, lane_a.held.piece.len} + {11'd0, lane_b.held.piece.len} + 17'd1;
    end

    // Running size against the limit
    end_offset_a = offset + {11'd0, live_a ? lane_a.length : 6'd0};
    pair_length = {1'b0, live_a ? lane_a.length : 6'd0} + {1'b0, live_b ? lane_b.length : 6'd0};
    end_offset_b = offset + {10'd0, pair_length};
    over_a = over || ({12'd0, lane_a.length} > room);
    over_b = over || (({12'd0, lane_a.length} + {12'd0, lane_b.length}) > room);

    // Drop reason of each lane, in token order
    syntax_a = acc_syntax || lane_a.err_syntax;
    bson_a = acc_bson || lane_a.err_bson;
    fault_a = take_a && !dropped && (syntax_a
            || (last_a && (bson_a || lane_a.err_depth || (live_a && over_a))));
    reason_a = syntax_a ? DROP_SYNTAX : bson_a ? DROP_BSON : lane_a.err_depth ? DROP_DEPTH : DROP_SIZE;
    syntax_b = (last_a ? 1'b0 : syntax_a) || lane_b.err_syntax;
    bson_b = (last_a ? 1'b0 : bson_a) || lane_b.err_bson;
    fault_b = take_b && !dropped && !fault_a && (syntax_b
            || (last_b && (bson_b || lane_b.err_depth || (live_b && over_b))));
    reason_b = syntax_b ? DROP_SYNTAX : bson_b ? DROP_BSON : lane_b.err_depth ? DROP_DEPTH : DROP_SIZE;
  end

  // Accounting, patches and pairing
  always_comb begin
    dropped_next = dropped;
    over_next = over;
    offset_next = offset;
    room_next = room;
    acc_syntax_next = acc_syntax;
    acc_bson_next = acc_bson;
    string_offset_next = string_offset;
    type_pending_next = type_pending;
    type_offset_next = type_offset;
    flag_next = flag;
    carry_valid_next = carry_valid;
    carry_lone_next = carry_lone;
    carry_next = slot_a;
    carry_load = 1'b0;
    sent_b = 1'b0;
    emit_next = '0;
    hdr_write = 2'b00;
    hdr_level[0] = lane_a.level;
    hdr_level[1] = lane_b.level;
    hdr_a = end_offset_a - 17'd4;
    hdr_offset[0] = hdr_a;
    hdr_offset[1] = end_offset_b - 17'd4;
    hdr_close_a = find_header(lane_a.level, lane_a.pop_offset, older_write, older_level, older_offset);
    hdr_close_a = find_header(lane_a.level, hdr_close_a, prev_write, prev_level, prev_offset);
    hdr_close_b = find_header(lane_b.level, lane_b.pop_offset, older_write, older_level, older_offset);
    hdr_close_b = find_header(lane_b.level, hdr_close_b, prev_write, prev_level, prev_offset);
    if ((lane_a.role == ROLE_OPEN) && (lane_a.level == lane_b.level)) begin
      hdr_close_b = hdr_a;
    end

    if (take_a) begin
      // Token fault state
      acc_syntax_next = last_a ? 1'b0 : syntax_a;
      acc_bson_next = last_a ? 1'b0 : bson_a;
      if (take_b) begin
        acc_syntax_next = last_b ? 1'b0 : syntax_b;
        acc_bson_next = last_b ? 1'b0 : bson_b;
      end

      // Offsets and size
      offset_next = end_offset_b;
      room_next = room - {11'd0, pair_length};
      over_next = (live_a && over_a) || (live_b && over_b) || over;

      // Lane a fields written ahead of their value
      if (live_a) begin
        if (lane_a.role == ROLE_OPEN) begin
          hdr_write[0] = 1'b1;
        end
        if (lane_a.role == ROLE_CLOSE) begin
          emit_next.patch_valid[0] = 1'b1;
          emit_next.patch[0].offset = hdr_close_a;
          emit_next.patch[0].value = end_offset_a;
          emit_next.patch[0].from_end = 1'b1;
        end
        if ((lane_a.role == ROLE_NAME) && lane_a.held.piece.first && !lane_a.held.piece.last) begin
          type_pending_next = 1'b1;
          type_offset_next = offset;
        end
        if (((lane_a.role == ROLE_VALUE) || (lane_a.role == ROLE_OPEN)) && lane_a.held.piece.first
            && type_pending) begin
          type_pending_next = 1'b0;
          emit_next.patch_valid[0] = 1'b1;
          emit_next.patch[0].offset = type_offset;
          emit_next.patch[0].value = {9'd0, lane_a.type_byte};
          emit_next.patch[0].kind_type_byte = 1'b1;
        end
        if ((lane_a.role == ROLE_VALUE) && text_kind(lane_a.held.piece.kind, lane_a.held.num_enc)) begin
          if (lane_a.held.piece.first) begin
            string_offset_next = offset + (lane_a.in_array ? {14'd0, slot_a.digits} + 17'd2 : 17'd0);
          end
          if (!lane_a.held.piece.first && lane_a.held.piece.last) begin
            emit_next.patch_valid[0] = 1'b1;
            emit_next.patch[0].offset = string_offset;
            emit_next.patch[0].value = end_offset_a;
            emit_next.patch[0].from_end = 1'b1;
            emit_next.patch[0].string_length = 1'b1;
          end
        end
        if ((lane_a.role == ROLE_VALUE) && lane_a.held.piece.first && (lane_a.held.piece.kind == PK_NUMBER)
            && (lane_a.held.num_enc == NUM_TEXT)) begin
          flag_next = 1'b1;
        end
      end

      // Lane b, after lane a
      if (live_b) begin
        if (lane_b.role == ROLE_OPEN) begin
          hdr_write[1] = 1'b1;
        end
        if (lane_b.role == ROLE_CLOSE) begin
          emit_next.patch_valid[1] = 1'b1;
          emit_next.patch[1].offset = hdr_close_b;
          emit_next.patch[1].value = end_offset_b;
          emit_next.patch[1].from_end = 1'b1;
        end
        if ((lane_b.role == ROLE_NAME) && lane_b.held.piece.first && !lane_b.held.piece.last) begin
          type_pending_next = 1'b1;
          type_offset_next = end_offset_a;
        end
        if (((lane_b.role == ROLE_VALUE) || (lane_b.role == ROLE_OPEN)) && lane_b.held.piece.first
            && type_pending_next) begin
          type_pending_next = 1'b0;
          emit_next.patch_valid[1] = 1'b1;
          emit_next.patch[1].offset = type_offset_next;
          emit_next.patch[1].value = {9'd0, lane_b.type_byte};
          emit_next.patch[1].kind_type_byte = 1'b1;
        end
        if ((lane_b.role == ROLE_VALUE) && text_kind(lane_b.held.piece.kind, lane_b.held.num_enc)) begin
          if (lane_b.held.piece.first) begin
            string_offset_next = end_offset_a + (lane_b.in_array ? {14'd0, slot_b.digits} + 17'd2 : 17'd0);
          end
          if (!lane_b.held.piece.first && lane_b.held.piece.last && !merge_length) begin
            emit_next.patch_valid[1] = 1'b1;
            emit_next.patch[1].offset = string_offset_next;
            emit_next.patch[1].value = end_offset_b;
            emit_next.patch[1].from_end = 1'b1;
            emit_next.patch[1].string_length = 1'b1;
          end
        end
        if ((lane_b.role == ROLE_VALUE) && lane_b.held.piece.first && (lane_b.held.piece.kind == PK_NUMBER)
            && (lane_b.held.num_enc == NUM_TEXT)) begin
          flag_next = 1'b1;
        end
      end

      // Send the pieces in order, two at most, and hold the last one while it is a lone name or
      // the third
      if (carry_valid && (!carry_lone || use_a)) begin
        emit_next.slot_valid = 3'b001;
        emit_next.slot[0] = held_slot;
        carry_valid_next = 1'b0;
        if (own_a && own_b) begin
          emit_next.slot_valid = 3'b011;
          emit_next.slot[1] = slot_a;
          carry_valid_next = 1'b1;
          carry_lone_next = lone_b;
          carry_next = slot_b;
          carry_load = 1'b1;
        end else if (own_a && lone_a) begin
          carry_valid_next = 1'b1;
          carry_lone_next = 1'b1;
          carry_next = slot_a;
          carry_load = 1'b1;
        end else if (own_a) begin
          emit_next.slot_valid = 3'b011;
          emit_next.slot[1] = slot_a;
        end else if (own_b && lone_b) begin
          carry_valid_next = 1'b1;
          carry_lone_next = 1'b1;
          carry_next = slot_b;
          carry_load = 1'b1;
        end else if (own_b) begin
          emit_next.slot_valid = 3'b011;
          emit_next.slot[1] = slot_b;
          sent_b = 1'b1;
        end
      end else if (!carry_valid) begin
        if (own_a && own_b && lone_b) begin
          emit_next.slot_valid = 3'b001;
          emit_next.slot[0] = slot_a;
          carry_valid_next = 1'b1;
          carry_lone_next = 1'b1;
          carry_next = slot_b;
          carry_load = 1'b1;
        end else if (own_a && own_b) begin
          emit_next.slot_valid = 3'b011;
          emit_next.slot[0] = slot_a;
          emit_next.slot[1] = slot_b;
          sent_b = 1'b1;
        end else if (own_a && lone_a) begin
          carry_valid_next = 1'b1;
          carry_lone_next = 1'b1;
          carry_next = slot_a;
          carry_load = 1'b1;
        end else if (own_a) begin
          emit_next.slot_valid = 3'b001;
          emit_next.slot[0] = slot_a;
        end
      end

      // Keep bytes past the size limit out of the store
      if (over_a && live_a) begin
        emit_next.slot_valid = 3'b000;
        carry_valid_next = 1'b0;
      end
      if (over_b && live_b) begin
        emit_next.slot_valid[1] = emit_next.slot_valid[1] && !sent_b;
        carry_valid_next = 1'b0;
      end

      // Document end, released or dropped
      emit_next.flag = flag_next;
      if (fault_a || fault_b) begin
        emit_next = '0;
        emit_next.done = 1'b1;
        emit_next.drop = 1'b1;
        emit_next.reason = fault_a ? reason_a : reason_b;
        hdr_write = 2'b00;
        carry_valid_next = 1'b0;
        dropped_next = 1'b1;
      end else if ((end_a || end_b) && !dropped) begin
        emit_next.done = 1'b1;
      end

      // Start the next document after its end
      if (end_a || end_b) begin
        dropped_next = 1'b0;
        over_next = 1'b0;
        offset_next = '0;
        room_next = 18'd65536;
        acc_syntax_next = 1'b0;
        acc_bson_next = 1'b0;
        type_pending_next = 1'b0;
        flag_next = 1'b0;
        carry_valid_next = 1'b0;
      end
      if (dropped_next) begin
        hdr_write = 2'b00;
      end
    end else if (advance && carry_valid && !carry_lone) begin
      // Flush a held piece while no lanes wait
      emit_next.slot_valid = 3'b001;
      emit_next.slot[0] = carry;
      emit_next.flag = flag;
      carry_valid_next = 1'b0;
    end

    emit_any = (emit_next.slot_valid != 3'b000) || (emit_next.patch_valid != 3'b000) || emit_next.done;
  end

  // Output and state registers
  logic out_clk;
  logic out_load;
  logic carry_clk;

  assign out_load = advance && ((lane_pending != 2'b00) || carry_valid);

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  clock_gate u_carry_gate (
    .clk(clk),
    .enable(carry_load),
    .test_enable(scan_en),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge out_clk) begin
    out_emit <= emit_next;
  end

  always_ff @(posedge carry_clk) begin
    carry <= carry_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      dropped <= 1'b0;
      over <= 1'b0;
      offset <= '0;
      room <= 18'd65536;
      acc_syntax <= 1'b0;
      acc_bson <= 1'b0;
      type_pending <= 1'b0;
      flag <= 1'b0;
      carry_valid <= 1'b0;
      carry_lone <= 1'b0;
      prev_write <= 2'b00;
      older_write <= 2'b00;
    end else begin
      if (advance) begin
        out_valid <= emit_any;
      end
      dropped <= dropped_next;
      over <= over_next;
      offset <= offset_next;
      room <= room_next;
      acc_syntax <= acc_syntax_next;
      acc_bson <= acc_bson_next;
      type_pending <= type_pending_next;
      flag <= flag_next;
      carry_valid <= carry_valid_next;
      carry_lone <= carry_lone_next;
      if (take_a) begin
        prev_write <= hdr_write;
        older_write <= prev_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    string_offset <= string_offset_next;
    type_offset <= type_offset_next;
    if (take_a) begin
      prev_level <= hdr_level;
      prev_offset <= hdr_offset;
      older_level <= prev_level;
      older_offset <= prev_offset;
    end
  end

  assign in_doc = carry_valid || dropped || (offset != 17'd0);

endmodule

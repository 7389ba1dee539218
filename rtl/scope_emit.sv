// Scope emit stage

module scope_emit
  import cyanite_pkg::*;
  import back_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [2:0] lane_pending,
  input  lane_t lane [3],
  output logic [2:0] lane_take,
  output logic [2:0] hdr_write,
  output logic [2:0][6:0] hdr_level,
  output logic [2:0][16:0] hdr_offset,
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
  function automatic slot_t build_slot(input lane_t record);
    slot_t slot;
    logic text;
    logic first;
    logic last;
    text = text_kind(record.held.piece.kind, record.held.num_enc);
    first = record.held.piece.first;
    last = record.held.piece.last;
    slot = '0;
    slot.type_byte = record.type_byte;
    slot.index = record.index;
    slot.digits = record.digits;
    case (record.role)
      ROLE_NAME: begin
        slot.elem = first ? ELEM_TYPE : ELEM_NONE;
        slot.type_byte = 8'h00;
        slot.payload = record.held.piece.data;
        slot.payload_len = record.held.piece.len;
      end
      ROLE_VALUE: begin
        slot.elem = (first && record.in_array) ? ELEM_INDEX : ELEM_NONE;
        if (text) begin
          slot.has_int = first;
          slot.int_value = (first && last) ? {11'd0, record.held.piece.len} + 17'd1 : 17'd0;
          slot.payload = record.held.piece.data;
          slot.payload_len = record.held.piece.len;
        end else if (record.held.piece.kind == PK_NUMBER) begin
          slot.payload = {192'd0, record.held.num_value};
          slot.payload_len = (record.held.num_enc == NUM_INT32) ? 6'd4 : 6'd8;
        end else begin
          slot.payload = {248'd0, 7'd0, (record.held.piece.data[7:0] == 8'h74)};
          slot.payload_len = (record.held.piece.data[7:0] == 8'h6E) ? 6'd0 : 6'd1;
        end
      end
      ROLE_OPEN: begin
        slot.elem = record.in_array ? ELEM_INDEX : ELEM_NONE;
        slot.has_int = 1'b1;
      end
      default: begin
      end
    endcase
    slot.length = record.length;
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

  // Header offset of a closing scope, from the stack unless written since its read
  function automatic logic [16:0] find_header(
    input logic [6:0] level,
    input logic [16:0] stack_offset,
    input logic [2:0] write,
    input logic [2:0][6:0] write_level,
    input logic [2:0][16:0] write_offset
  );
    logic [16:0] result;
    result = stack_offset;
    for (int w = 0; w < 3; w++) begin
      if (write[w] && (write_level[w] == level)) begin
        result = write_offset[w];
      end
    end
    return result;
  endfunction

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
  logic [2:0] prev_write;
  logic [2:0][6:0] prev_level;
  logic [2:0][16:0] prev_offset;
  logic [2:0] older_write;
  logic [2:0][6:0] older_level;
  logic [2:0][16:0] older_offset;

  // Lanes taken, up to and including a packet end
  logic advance;
  logic [2:0] end_here;
  logic [2:0] before_end;
  logic [2:0] take;
  logic [2:0] use_lane;
  logic [2:0] live;
  logic [2:0] lone;
  logic [2:0] last;
  logic [2:0] text;
  logic [2:0] merged;
  slot_t slot [3];

  assign advance = !out_valid || out_ready;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      end_here[k] = lane_pending[k] && (lane[k].role == ROLE_END);
    end
    before_end[0] = 1'b0;
    before_end[1] = end_here[0];
    before_end[2] = end_here[0] || end_here[1];
    for (int k = 0; k < 3; k++) begin
      take[k] = advance && lane_pending[k] && !before_end[k];
      use_lane[k] = lane_pending[k] && !before_end[k] && !dropped && (lane[k].role != ROLE_SKIP)
                  && (lane[k].role != ROLE_END);
      live[k] = advance && use_lane[k];
      lone[k] = (lane[k].role == ROLE_NAME) && lane[k].held.piece.first && lane[k].held.piece.last;
      last[k] = lane[k].held.piece.last || (lane[k].role == ROLE_END) || (lane[k].role == ROLE_SKIP);
      text[k] = (lane[k].role == ROLE_VALUE) && text_kind(lane[k].held.piece.kind, lane[k].held.num_enc);
    end
  end

  assign lane_take = take;

  // Write the length of a string whose pieces all come in this cycle at once
  logic [16:0] merge_value;
  logic merge_first;

  always_comb begin
    merged = 3'b000;
    merge_first = 1'b0;
    merge_value = '0;
    if (use_lane[0] && use_lane[1] && text[0] && lane[0].held.piece.first && !lane[0].held.piece.last
        && text[1] && !lane[1].held.piece.first) begin
      if (lane[1].held.piece.last) begin
        merged = 3'b010;
        merge_first = 1'b1;
        merge_value = {11'd0, lane[0].held.piece.len} + {11'd0, lane[1].held.piece.len} + 17'd1;
      end else if (use_lane[2] && text[2] && !lane[2].held.piece.first && lane[2].held.piece.last) begin
        merged = 3'b110;
        merge_first = 1'b1;
        merge_value = {11'd0, lane[0].held.piece.len} + {11'd0, lane[1].held.piece.len}
                    + {11'd0, lane[2].held.piece.len} + 17'd1;
      end
    end else if (use_lane[1] && use_lane[2] && text[1] && lane[1].held.piece.first
                 && !lane[1].held.piece.last && text[2] && !lane[2].held.piece.first
                 && lane[2].held.piece.last) begin
      merged = 3'b100;
      merge_value = {11'd0, lane[1].held.piece.len} + {11'd0, lane[2].held.piece.len} + 17'd1;
    end
  end

  // Slot bytes, with a lone name taking the type byte of the value behind it
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot[k] = build_slot(lane[k]);
    end
    if (lone[0]) begin
      slot[0].type_byte = lane[1].type_byte;
    end
    if (lone[1]) begin
      slot[1].type_byte = lane[2].type_byte;
    end
    if (merged[1]) begin
      slot[0].int_value = merge_value;
    end else if (merged[2]) begin
      slot[1].int_value = merge_value;
    end
    if (merge_first && merged[2]) begin
      slot[0].int_value = merge_value;
    end
  end

  // Running size against the limit, and each lane's start and end offsets. Lengths are summed
  // from registers alone: a skipped lane or a packet end has length 0, and the lanes behind a
  // packet end change nothing that the end does not reset.
  logic [2:0][16:0] start_at;
  logic [2:0][16:0] end_at;
  logic [2:0][16:0] string_start;
  logic [2:0][5:0] live_length;
  logic [2:0][7:0] live_sum;
  logic [2:0][7:0] sum_length;
  logic [2:0][7:0] string_skip;
  logic [2:0] over_at;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      live_length[k] = (lane_pending[k] && !dropped) ? lane[k].length : 6'd0;
      string_skip[k] = lane[k].in_array ? {5'd0, lane[k].digits} + 8'd2 : 8'd0;
    end
    live_sum[0] = {2'd0, live_length[0]};
    live_sum[1] = {2'd0, live_length[0]} + {2'd0, live_length[1]};
    live_sum[2] = {2'd0, live_length[0]} + {2'd0, live_length[1]} + {2'd0, live_length[2]};
    sum_length[0] = {2'd0, lane[0].length};
    sum_length[1] = {2'd0, lane[0].length} + {2'd0, lane[1].length};
    sum_length[2] = {2'd0, lane[0].length} + {2'd0, lane[1].length} + {2'd0, lane[2].length};
    for (int k = 0; k < 3; k++) begin
      end_at[k] = offset + {9'd0, live_sum[k]};
    end
    start_at[0] = offset;
    start_at[1] = end_at[0];
    start_at[2] = end_at[1];
    string_start[0] = offset + {9'd0, string_skip[0]};
    string_start[1] = offset + {9'd0, live_sum[0] + string_skip[1]};
    string_start[2] = offset + {9'd0, live_sum[1] + string_skip[2]};
    for (int k = 0; k < 3; k++) begin
      over_at[k] = over || ({10'd0, sum_length[k]} > room);
    end
  end

  // Drop reason of each lane, in token order
  logic [2:0] syntax;
  logic [2:0] bson;
  logic [2:0] fault;
  logic [2:0][1:0] reason;
  logic fault_any;
  logic [1:0] fault_reason;

  always_comb begin
    logic carry_syntax;
    logic carry_bson;
    logic faulted;
    carry_syntax = acc_syntax;
    carry_bson = acc_bson;
    faulted = 1'b0;
    fault_reason = DROP_SYNTAX;
    for (int k = 0; k < 3; k++) begin
      syntax[k] = carry_syntax || lane[k].err_syntax;
      bson[k] = carry_bson || lane[k].err_bson;
      fault[k] = take[k] && !dropped && !faulted
               && (syntax[k] || (last[k] && (bson[k] || lane[k].err_depth || (live[k] && over_at[k]))));
      reason[k] = syntax[k] ? DROP_SYNTAX : bson[k] ? DROP_BSON : lane[k].err_depth ? DROP_DEPTH : DROP_SIZE;
      if (fault[k]) begin
        fault_reason = reason[k];
      end
      faulted = faulted || fault[k];
      carry_syntax = last[k] ? 1'b0 : syntax[k];
      carry_bson = last[k] ? 1'b0 : bson[k];
    end
    fault_any = faulted;
  end

  // Slots in order behind the held piece: at most three leave, a fourth is held, and a lone name
  // that comes last is held until its value arrives
  logic [2:0] send;
  logic [2:0] hold_lane;
  logic send_carry;
  logic [2:0] used_count;

  always_comb begin
    used_count = {2'd0, use_lane[0]} + {2'd0, use_lane[1]} + {2'd0, use_lane[2]};
    send = use_lane;
    hold_lane = 3'b000;
    send_carry = carry_valid && (!carry_lone || use_lane[0]);
    if (carry_valid && (used_count == 3'd3)) begin
      send[2] = 1'b0;
      hold_lane[2] = 1'b1;
    end else if (use_lane[2] && lone[2]) begin
      send[2] = 1'b0;
      hold_lane[2] = 1'b1;
    end else if (use_lane[1] && !use_lane[2] && lone[1]) begin
      send[1] = 1'b0;
      hold_lane[1] = 1'b1;
    end else if (use_lane[0] && !use_lane[1] && lone[0]) begin
      send[0] = 1'b0;
      hold_lane[0] = 1'b1;
    end
  end

  // Accounting, patches and the emit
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
  logic [2:0][16:0] hdr_close;
  logic any_take;
  logic any_end;
  logic over_live;

  logic [16:0] string_at;
  logic pending_type;
  logic [16:0] pending_at;
  slot_t held_slot;

  always_comb begin
    held_slot = carry;
    any_take = take[0];
    any_end = (take & end_here) != 3'b000;
    dropped_next = dropped;
    over_next = over;
    offset_next = offset;
    room_next = room;
    acc_syntax_next = acc_syntax;
    acc_bson_next = acc_bson;
    flag_next = flag;
    carry_valid_next = carry_valid;
    carry_lone_next = carry_lone;
    carry_next = slot[2];
    carry_load = 1'b0;
    emit_next = '0;
    over_live = 1'b0;

    // Write each header into the window while its record waits here, not only when it is taken.
    // The offset holds while the emit waits, so the write does not wait for out_ready.
    for (int k = 0; k < 3; k++) begin
      hdr_write[k] = use_lane[k] && (lane[k].role == ROLE_OPEN);
    end

    for (int k = 0; k < 3; k++) begin
      hdr_level[k] = lane[k].level;
      hdr_offset[k] = offset + ({9'd0, live_sum[k]} - 17'd4);
      hdr_close[k] = find_header(lane[k].level, lane[k].pop_offset, older_write, older_level, older_offset);
      hdr_close[k] = find_header(lane[k].level, hdr_close[k], prev_write, prev_level, prev_offset);
    end
    if ((lane[0].role == ROLE_OPEN) && (lane[0].level == lane[1].level)) begin
      hdr_close[1] = hdr_offset[0];
    end
    if ((lane[0].role == ROLE_OPEN) && (lane[0].level == lane[2].level)) begin
      hdr_close[2] = hdr_offset[0];
    end
    if ((lane[1].role == ROLE_OPEN) && (lane[1].level == lane[2].level)) begin
      hdr_close[2] = hdr_offset[1];
    end

    string_at = string_offset;
    pending_type = type_pending;
    pending_at = type_offset;

    if (any_take) begin
      // Token fault state after the last lane taken
      for (int k = 0; k < 3; k++) begin
        if (take[k]) begin
          acc_syntax_next = last[k] ? 1'b0 : syntax[k];
          acc_bson_next = last[k] ? 1'b0 : bson[k];
        end
      end

      // Offsets and size
      offset_next = end_at[2];
      room_next = room - {10'd0, live_sum[2]};
      for (int k = 0; k < 3; k++) begin
        over_live = over_live || (live[k] && over_at[k]);
      end
      over_next = over || over_live;

      // Fields written ahead of their value, lane by lane
      for (int k = 0; k < 3; k++) begin
        if (live[k]) begin
          if (lane[k].role == ROLE_CLOSE) begin
            emit_next.patch_valid[k] = 1'b1;
            emit_next.patch[k].offset = hdr_close[k];
            emit_next.patch[k].value = end_at[k];
            emit_next.patch[k].from_end = 1'b1;
          end
          if ((lane[k].role == ROLE_NAME) && lane[k].held.piece.first && !lane[k].held.piece.last) begin
            pending_type = 1'b1;
            pending_at = start_at[k];
          end
          if (((lane[k].role == ROLE_VALUE) || (lane[k].role == ROLE_OPEN)) && lane[k].held.piece.first
              && pending_type) begin
            pending_type = 1'b0;
            emit_next.patch_valid[k] = 1'b1;
            emit_next.patch[k].offset = pending_at;
            emit_next.patch[k].value = {9'd0, lane[k].type_byte};
            emit_next.patch[k].kind_type_byte = 1'b1;
          end
          if (text[k]) begin
            if (lane[k].held.piece.first) begin
              string_at = string_start[k];
            end
            if (!lane[k].held.piece.first && lane[k].held.piece.last && !merged[k]) begin
              emit_next.patch_valid[k] = 1'b1;
              emit_next.patch[k].offset = string_at;
              emit_next.patch[k].value = end_at[k];
              emit_next.patch[k].from_end = 1'b1;
              emit_next.patch[k].string_length = 1'b1;
            end
            if (lane[k].held.piece.first && (lane[k].held.piece.kind == PK_NUMBER)) begin
              flag_next = 1'b1;
            end
          end
        end
      end

      // Send the held piece and the lanes in order
      if (carry_lone) begin
        held_slot.type_byte = lane[0].type_byte;
      end
      if (send_carry) begin
        emit_next.slot[0] = held_slot;
        emit_next.slot[1] = slot[0];
        emit_next.slot[2] = slot[1];
        emit_next.slot_valid = {send[1], send[0], 1'b1};
      end else begin
        emit_next.slot = {slot[2], slot[1], slot[0]};
        emit_next.slot_valid = send;
      end
      if (send_carry || !carry_valid) begin
        carry_valid_next = 1'b0;
      end
      if (hold_lane != 3'b000) begin
        carry_valid_next = 1'b1;
        carry_lone_next = (hold_lane[2] && lone[2]) || hold_lane[1] || hold_lane[0];
        carry_next = hold_lane[2] ? slot[2] : hold_lane[1] ? slot[1] : slot[0];
        carry_load = 1'b1;
      end

      // Keep bytes past the size limit out of the store
      if (over_live) begin
        emit_next.slot_valid = 3'b000;
        carry_valid_next = 1'b0;
      end

      // Document end, released or dropped
      emit_next.flag = flag_next;
      if (fault_any) begin
        emit_next = '0;
        emit_next.done = 1'b1;
        emit_next.drop = 1'b1;
        emit_next.reason = fault_reason;
        carry_valid_next = 1'b0;
        dropped_next = 1'b1;
      end else if (any_end && !dropped) begin
        emit_next.done = 1'b1;
      end

      // Start the next document after its end
      if (any_end) begin
        dropped_next = 1'b0;
        over_next = 1'b0;
        offset_next = '0;
        room_next = 18'd65536;
        acc_syntax_next = 1'b0;
        acc_bson_next = 1'b0;
        pending_type = 1'b0;
        flag_next = 1'b0;
        carry_valid_next = 1'b0;
      end
    end else if (advance && carry_valid && !carry_lone) begin
      // Flush a held piece while no lanes wait
      emit_next.slot_valid = 3'b001;
      emit_next.slot[0] = carry;
      emit_next.flag = flag;
      carry_valid_next = 1'b0;
    end

    string_offset_next = string_at;
    type_pending_next = pending_type;
    type_offset_next = pending_at;
    emit_any = (emit_next.slot_valid != 3'b000) || (emit_next.patch_valid != 3'b000) || emit_next.done;
  end

  // Output and state registers
  logic out_clk;
  logic out_load;
  logic carry_clk;

  assign out_load = advance && ((lane_pending != 3'b000) || carry_valid);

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
      prev_write <= 3'b000;
      older_write <= 3'b000;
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
      if (any_take) begin
        prev_write <= hdr_write;
        older_write <= prev_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    string_offset <= string_offset_next;
    type_offset <= type_offset_next;
    if (any_take) begin
      prev_level <= hdr_level;
      prev_offset <= hdr_offset;
      older_level <= prev_level;
      older_offset <= prev_offset;
    end
  end

  assign in_doc = carry_valid || dropped || (offset != 17'd0);

endmodule

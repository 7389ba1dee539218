// Scope stack

module scope
  import cyanite_pkg::*;
  import back_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  held_t in_held [3],
  input  held_group_t in_group,
  input  logic [2:0] in_valid,
  output logic in_ready,
  output emit_t out_emit,
  output logic out_valid,
  input  logic out_ready,
  output logic busy
);

  // Lane group with the decode that the hold queue registers beside it
  typedef struct packed {
    logic [2:0] valid;
    held_group_t decode;
    logic [2:0][5:0] name_length;
    logic [2:0][5:0] plain_length;
    held_t [2:0] held;
  } group_t;

  // Scope fields of a stack level
  typedef struct packed {
    logic [1:0] scope_type;
    logic [1:0] state;
    logic [19:0] index;
  } scope_t;

  // Close check of the grammar loop, the only term that a trailing comma changes
  function automatic logic close_allowed(input logic [1:0] state, input logic [1:0] sep);
    return (sep == SEP_NONE) && ((state == ST_OPEN) || (state == ST_VALUE));
  endfunction

  // Grammar of one token against its scope level, as {fault, role}
  function automatic logic [3:0] grammar(
    input logic [1:0] scope_type,
    input logic [1:0] state,
    input logic [7:0] kind,
    input logic [3:0] sep_hot
  );
    logic is_open;
    logic is_value;
    logic close_match;
    logic member_sep;
    logic [1:0] sep;
    logic [3:0] result;
    is_open = kind[PK_OPEN_OBJ] || kind[PK_OPEN_ARR];
    is_value = is_open || kind[PK_STRING] || kind[PK_NUMBER] || kind[PK_LITERAL];
    close_match = ((scope_type == SCOPE_OBJ) && kind[PK_CLOSE_OBJ])
                || ((scope_type == SCOPE_ARR) && kind[PK_CLOSE_ARR]);
    member_sep = (state == ST_OPEN) ? sep_hot[SEP_NONE] : sep_hot[SEP_COMMA];
    sep = sep_hot[SEP_NONE] ? SEP_NONE : sep_hot[SEP_COMMA] ? SEP_COMMA
        : sep_hot[SEP_COLON] ? SEP_COLON : SEP_MANY;
    result = {1'b1, ROLE_SKIP};
    if (scope_type == SCOPE_ROOT) begin
      if ((state == ST_OPEN) && is_open && sep_hot[SEP_NONE]) begin
        result = {1'b0, ROLE_OPEN};
      end else if ((state == ST_VALUE) && kind[PK_END] && sep_hot[SEP_NONE]) begin
        result = {1'b0, ROLE_END};
      end
    end else if ((scope_type == SCOPE_OBJ) && (state == ST_NAME)) begin
      if (is_value && sep_hot[SEP_COLON]) begin
        result = {1'b0, is_open ? ROLE_OPEN : ROLE_VALUE};
      end
    end else if (scope_type == SCOPE_OBJ) begin
      if (kind[PK_STRING] && member_sep) begin
        result = {1'b0, ROLE_NAME};
      end else if (close_match && close_allowed(state, sep)) begin
        result = {1'b0, ROLE_CLOSE};
      end
    end else begin
      if (is_value && (state != ST_NAME) && member_sep) begin
        result = {1'b0, is_open ? ROLE_OPEN : ROLE_VALUE};
      end else if (close_match && close_allowed(state, sep)) begin
        result = {1'b0, ROLE_CLOSE};
      end
    end
    return result;
  endfunction

  // Decimal increment of a five-digit BCD index
  function automatic logic [19:0] bcd_inc(input logic [19:0] value);
    logic [19:0] result;
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 5; i++) begin
      if (carry && (value[4*i +: 4] == 4'd9)) begin
        result[4*i +: 4] = 4'd0;
      end else begin
        result[4*i +: 4] = value[4*i +: 4] + {3'd0, carry};
        carry = 1'b0;
      end
    end
    return result;
  endfunction

  // Digit count of a BCD index
  function automatic logic [2:0] digit_count(input logic [19:4] index);
    logic [2:0] result;
    if (index[19:16] != 4'd0) begin
      result = 3'd5;
    end else if (index[15:12] != 4'd0) begin
      result = 3'd4;
    end else if (index[11:8] != 4'd0) begin
      result = 3'd3;
    end else if (index[7:4] != 4'd0) begin
      result = 3'd2;
    end else begin
      result = 3'd1;
    end
    return result;
  endfunction

  // Bytes of a value piece without its array element prefix
  function automatic logic [5:0] value_length(
    input logic [2:0] kind,
    input logic first,
    input logic last,
    input logic [5:0] len,
    input logic [1:0] num_enc,
    input logic [7:0] first_byte
  );
    logic [5:0] result;
    logic text;
    text = (kind == PK_STRING) || ((kind == PK_NUMBER) && (num_enc == NUM_TEXT));
    if (text) begin
      result = len + (first ? 6'd4 : 6'd0) + {5'd0, last};
    end else if (kind == PK_NUMBER) begin
      result = (num_enc == NUM_INT32) ? 6'd4 : 6'd8;
    end else if (kind == PK_LITERAL) begin
      result = (first_byte == 8'h6E) ? 6'd0 : 6'd1;
    end else if ((kind == PK_OPEN_OBJ) || (kind == PK_OPEN_ARR)) begin
      result = 6'd4;
    end else begin
      result = 6'd1;
    end
    return result;
  endfunction

  // Type byte of a value piece
  function automatic logic [7:0] type_of(input logic [2:0] kind, input logic [1:0] num_enc,
                                         input logic [7:0] first_byte);
    logic [7:0] result;
    case (kind)
      PK_OPEN_OBJ: result = BSON_DOCUMENT;
      PK_OPEN_ARR: result = BSON_ARRAY;
      PK_NUMBER: begin
        case (num_enc)
          NUM_INT32: result = BSON_INT32;
          NUM_INT64: result = BSON_INT64;
          NUM_DOUBLE: result = BSON_DOUBLE;
          default: result = BSON_STRING;
        endcase
      end
      PK_LITERAL: result = (first_byte == 8'h6E) ? BSON_NULL : BSON_BOOL;
      default: result = BSON_STRING;
    endcase
    return result;
  endfunction

  // Input skid register, bypassed while empty, so that in_ready can come from a register. The
  // group arrives decoded from the hold queue's output register, so the loop starts from it.
  group_t offer;
  group_t skid_group;
  logic [2:0] skid_lanes;
  held_group_t skid_decode;
  logic [2:0][5:0] skid_name_length;
  logic [2:0][5:0] skid_plain_length;
  held_t [2:0] skid_held;
  group_t head;
  logic skid_valid;
  logic skid_load;
  logic skid_clk;
  logic take;
  logic fire;

  assign offer.valid = in_valid;
  assign offer.decode = in_group;
  // Find the piece lengths of every role ahead of the skid select
  for (genvar k = 0; k < 3; k++) begin : g_in
    assign offer.held[k] = in_held[k];
    assign offer.name_length[k] = in_held[k].piece.len + {5'd0, in_held[k].piece.first}
                                + {5'd0, in_held[k].piece.last};
    assign offer.plain_length[k] = value_length(in_held[k].piece.kind, in_held[k].piece.first,
                                                in_held[k].piece.last, in_held[k].piece.len,
                                                in_held[k].num_enc, in_held[k].piece.data[7:0]);
  end
  assign take = in_ready && in_valid[0];
  assign skid_load = take && !fire;

  // Select the lane data and the lengths under copies of skid_valid, keeping their loads off the
  // loop's inputs
  logic skid_data_valid;
  logic skid_length_valid;

  always_comb begin
    head = skid_valid ? skid_group : offer;
    head.held = skid_data_valid ? skid_group.held : offer.held;
    head.name_length = skid_length_valid ? skid_group.name_length : offer.name_length;
    head.plain_length = skid_length_valid ? skid_group.plain_length : offer.plain_length;
    if (!skid_valid && !take) begin
      head.valid = 3'b000;
    end
  end

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_lanes <= offer.valid;
    skid_held <= offer.held;
  end

  // Load the decode under an enable rather than the skid clock gate, so that it launches on the
  // ungated clock at the head of the grammar loop. It loads in every cycle in which the skid
  // register is empty, under a copy of skid_valid, which keeps the late fire off its enable and
  // the enable's load off the loop's select.
  logic skid_empty;

  always_ff @(posedge clk) begin
    if (skid_empty) begin
      skid_decode <= offer.decode;
      skid_name_length <= offer.name_length;
      skid_plain_length <= offer.plain_length;
    end
  end

  assign skid_group.valid = skid_lanes;
  assign skid_group.decode = skid_decode;
  assign skid_group.name_length = skid_name_length;
  assign skid_group.plain_length = skid_plain_length;
  assign skid_group.held = skid_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_data_valid <= 1'b0;
      skid_length_valid <= 1'b0;
      skid_empty <= 1'b1;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || take) && !fire;
      skid_data_valid <= (skid_valid || take) && !fire;
      skid_length_valid <= (skid_valid || take) && !fire;
      skid_empty <= !((skid_valid || take) && !fire);
      in_ready <= !((skid_valid || take) && !fire);
    end
  end

  // Stack state
  logic [6:0] depth;
  logic [6:0] low;
  logic skip;
  logic cont;
  logic cont_name;
  logic [1:0] t0_type;
  logic [1:0] t0_state;
  logic [19:0] t0_index;
  logic [1:0] t1_type;
  logic [1:0] t1_state;
  logic [19:0] t1_index;
  scope_t window_scope [8];
  logic [16:0] window_offset [8];
  entry_t entry [8];
  logic window_pending;
  logic parent_pending;
  logic [19:0] parent_index;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    assign entry[i] = '{scope_type: window_scope[i].scope_type, state: window_scope[i].state,
                        index: window_scope[i].index, offset: window_offset[i]};
  end

  // Read the levels below the top two off the registered depth
  logic [2:0] slot_d0;
  logic [2:0] slot_d1;
  logic [2:0] slot_d2;
  logic [2:0] slot_d3;
  logic [1:0] below2_type;
  logic [1:0] below2_state;
  logic [19:0] below2_index;
  logic [1:0] below3_type;
  logic [1:0] below3_state;
  logic [19:0] below3_index;
  logic [16:0] offset_d0;
  logic [16:0] offset_d1;

  assign slot_d0 = depth[2:0];
  assign slot_d1 = depth[2:0] - 3'd1;
  assign slot_d2 = depth[2:0] - 3'd2;
  assign slot_d3 = depth[2:0] - 3'd3;

  always_comb begin
    below2_type = entry[slot_d2].scope_type;
    below2_state = entry[slot_d2].state;
    below2_index = entry[slot_d2].index;
    below3_type = entry[slot_d3].scope_type;
    below3_state = entry[slot_d3].state;
    below3_index = entry[slot_d3].index;
    offset_d0 = entry[slot_d0].offset;
    offset_d1 = entry[slot_d1].offset;
    if (parent_pending) begin
      below2_state = ST_VALUE;
      below2_index = parent_index;
    end
    if (depth == 7'd2) begin
      below2_type = SCOPE_ROOT;
      below2_state = ST_VALUE;
    end
    if (depth == 7'd3) begin
      below3_type = SCOPE_ROOT;
      below3_state = ST_VALUE;
    end
  end

  // Depths after every change, ahead of the loop's choice
  logic [6:0] depth_up1;
  logic [6:0] depth_up2;
  logic [6:0] depth_down1;
  logic [6:0] depth_down2;
  logic depth_full;
  logic depth_near;

  assign depth_up1 = depth + 7'd1;
  assign depth_up2 = depth + 7'd2;
  assign depth_down1 = depth - 7'd1;
  assign depth_down2 = depth - 7'd2;
  assign depth_full = (depth == 7'd64);
  assign depth_near = (depth == 7'd63);

  // Precompute element indexes
  logic [19:0] t0_index_inc1;
  logic [19:0] t0_index_inc2;
  logic [19:0] t1_index_inc1;

  assign t0_index_inc1 = bcd_inc(t0_index);
  assign t0_index_inc2 = bcd_inc(t0_index_inc1);
  assign t1_index_inc1 = bcd_inc(t1_index);

  // Window presence for pops
  logic [6:0] span;
  logic low_one;
  logic span_ge2;
  logic span_ge3;

  assign span = depth - low;
  assign low_one = (low == 7'd1);
  assign span_ge2 = (span >= 7'd2) && (span <= 7'd8);
  assign span_ge3 = (span >= 7'd3) && (span <= 7'd8);

  // Grammar loop, two first pieces a cycle
  lead_t step_a;
  lead_t step_b;
  logic [2:0] head_valid;

  assign step_a = head.decode.step_a;
  assign step_b = head.decode.step_b;
  assign head_valid = head.valid;

  lane_t lane_rec [3];
  lane_t r1 [3];
  logic r1_free;

  // Step a against the registered top
  logic skip_pre;
  logic [3:0] rule_a;
  logic a_end;
  logic a_seq_fault;
  logic a_stop;
  logic [2:0] a_role;
  logic a_depth_fault;
  logic a_syntax;

  // State after step a
  logic [6:0] depth_a;
  logic [6:0] depth_a_up;
  logic [6:0] depth_a_down;
  logic full_a;
  logic [1:0] top_a_type;
  logic [1:0] top_a_state;
  logic [19:0] top_a_index;
  logic [19:0] top_a_index_inc;
  logic [1:0] second_a_type;
  logic [1:0] second_a_state;
  logic [19:0] second_a_index;
  logic skip_a;

  // Step b against the state after step a
  logic skip_mid;
  logic [3:0] rule_b;
  logic b_end;
  logic b_seq_fault;
  logic b_stop;
  logic [2:0] b_role;
  logic b_depth_fault;
  logic b_syntax;
  logic skip_b;

  // Next state
  logic [6:0] depth_next;
  logic [1:0] t0_type_next;
  logic [1:0] t0_state_next;
  logic [19:0] t0_index_next;
  logic [1:0] t1_type_next;
  logic [1:0] t1_state_next;
  logic [19:0] t1_index_next;
  logic skip_next;
  logic cont_next;
  logic cont_name_next;
  logic present;
  logic doc_reset;
  logic parent_write;

  // Lane 0 as a later piece, checked against the token state
  logic lane0_fault;

  assign lane0_fault = head.decode.later[0] && (!cont || head.decode.later_fault[0]);

  always_comb begin
    // Step a
    skip_pre = skip || head.decode.pre_fault || (head.decode.later[0] && lane0_fault);
    rule_a = grammar(t0_type, t0_state, step_a.kind, step_a.sep);
    a_end = step_a.valid && step_a.kind[PK_END];
    a_seq_fault = step_a.lane[0] ? cont : step_a.open_before;
    a_role = ROLE_SKIP;
    a_syntax = 1'b0;
    a_depth_fault = 1'b0;
    if (step_a.valid && !skip_pre) begin
      a_role = rule_a[2:0];
      a_syntax = a_seq_fault || rule_a[3] || step_a.err_syntax;
      a_depth_fault = (a_role == ROLE_OPEN) && depth_full;
    end
    a_stop = a_syntax || a_depth_fault;
    if (a_end) begin
      a_role = ROLE_END;
    end else if (a_stop) begin
      a_role = ROLE_SKIP;
    end

    // State after step a, with the grammar of step b for each such state
    depth_a = depth;
    depth_a_up = depth_up1;
    depth_a_down = depth_down1;
    full_a = depth_full;
    rule_b = grammar(t0_type, t0_state, step_b.kind, step_b.sep);
    top_a_type = t0_type;
    top_a_state = t0_state;
    top_a_index = t0_index;
    top_a_index_inc = t0_index_inc1;
    second_a_type = t1_type;
    second_a_state = t1_state;
    second_a_index = t1_index;
    skip_a = skip_pre || (a_stop && !a_end);
    if (a_end) begin
      depth_a = 7'd0;
      depth_a_up = 7'd1;
      depth_a_down = 7'd0;
      full_a = 1'b0;
      rule_b = grammar(SCOPE_ROOT, ST_OPEN, step_b.kind, step_b.sep);
      top_a_type = SCOPE_ROOT;
      top_a_state = ST_OPEN;
      top_a_index = '0;
      top_a_index_inc = 20'd1;
      skip_a = 1'b0;
    end else if (!skip_a && step_a.valid) begin
      case (a_role)
        ROLE_NAME: begin
          top_a_state = ST_NAME;
          rule_b = grammar(t0_type, ST_NAME, step_b.kind, step_b.sep);
        end
        ROLE_VALUE: begin
          top_a_state = ST_VALUE;
          rule_b = grammar(t0_type, ST_VALUE, step_b.kind, step_b.sep);
          if (t0_type == SCOPE_ARR) begin
            top_a_index = t0_index_inc1;
            top_a_index_inc = t0_index_inc2;
          end
        end
        ROLE_OPEN: begin
          depth_a = depth_up1;
          depth_a_up = depth_up2;
          depth_a_down = depth;
          full_a = depth_near;
          rule_b = grammar(step_a.kind[PK_OPEN_OBJ] ? SCOPE_OBJ : SCOPE_ARR, ST_OPEN,
                           step_b.kind, step_b.sep);
          top_a_type = step_a.kind[PK_OPEN_OBJ] ? SCOPE_OBJ : SCOPE_ARR;
          top_a_state = ST_OPEN;
          top_a_index = '0;
          top_a_index_inc = 20'd1;
          second_a_type = t0_type;
          second_a_state = ST_VALUE;
          second_a_index = (t0_type == SCOPE_ARR) ? t0_index_inc1 : t0_index;
        end
        ROLE_CLOSE: begin
          depth_a = depth_down1;
          depth_a_up = depth;
          depth_a_down = depth_down2;
          full_a = 1'b0;
          rule_b = grammar(t1_type, t1_state, step_b.kind, step_b.sep);
          top_a_type = t1_type;
          top_a_state = t1_state;
          top_a_index = t1_index;
          top_a_index_inc = t1_index_inc1;
          second_a_type = below2_type;
          second_a_state = below2_state;
          second_a_index = below2_index;
        end
        default: begin
        end
      endcase
    end

    // Step b
    skip_mid = skip_a || head.decode.mid_fault;
    b_end = step_b.valid && step_b.kind[PK_END];
    b_seq_fault = step_b.open_before;
    b_role = ROLE_SKIP;
    b_syntax = 1'b0;
    b_depth_fault = 1'b0;
    if (step_b.valid && !skip_mid) begin
      b_role = rule_b[2:0];
      b_syntax = b_seq_fault || rule_b[3] || step_b.err_syntax;
      b_depth_fault = (b_role == ROLE_OPEN) && full_a;
    end
    b_stop = b_syntax || b_depth_fault;
    if (b_end) begin
      b_role = ROLE_END;
    end else if (b_stop) begin
      b_role = ROLE_SKIP;
    end
    skip_b = b_end ? 1'b0 : (skip_mid || b_stop);

    // Next state after step b
    depth_next = depth_a;
    t0_type_next = top_a_type;
    t0_state_next = top_a_state;
    t0_index_next = top_a_index;
    t1_type_next = second_a_type;
    t1_state_next = second_a_state;
    t1_index_next = second_a_index;
    parent_write = 1'b0;
    if (b_end) begin
      depth_next = 7'd0;
      t0_type_next = SCOPE_ROOT;
      t0_state_next = ST_OPEN;
      t0_index_next = '0;
    end else if (!skip_b && step_b.valid) begin
      case (b_role)
        ROLE_NAME: begin
          t0_state_next = ST_NAME;
        end
        ROLE_VALUE: begin
          t0_state_next = ST_VALUE;
          if (top_a_type == SCOPE_ARR) begin
            t0_index_next = top_a_index_inc;
          end
        end
        ROLE_OPEN: begin
          depth_next = depth_a_up;
          t0_type_next = step_b.kind[PK_OPEN_OBJ] ? SCOPE_OBJ : SCOPE_ARR;
          t0_state_next = ST_OPEN;
          t0_index_next = '0;
          t1_type_next = top_a_type;
          t1_state_next = ST_VALUE;
          t1_index_next = (top_a_type == SCOPE_ARR) ? top_a_index_inc : top_a_index;
          parent_write = (a_role == ROLE_OPEN) && !a_end;
        end
        ROLE_CLOSE: begin
          depth_next = depth_a_down;
          t0_type_next = second_a_type;
          t0_state_next = second_a_state;
          t0_index_next = second_a_index;
          if (a_role == ROLE_OPEN) begin
            t1_type_next = t1_type;
            t1_state_next = t1_state;
            t1_index_next = t1_index;
          end else if (a_role == ROLE_CLOSE) begin
            t1_type_next = below3_type;
            t1_state_next = below3_state;
            t1_index_next = below3_index;
          end else begin
            t1_type_next = below2_type;
            t1_state_next = below2_state;
            t1_index_next = below2_index;
          end
        end
        default: begin
        end
      endcase
    end

    doc_reset = a_end || b_end;
  end

  // Require the two new top levels in the window for every close piece, whether or not the
  // grammar takes it, so that the fire comes from the pieces and the registered window alone
  logic [1:0] close_count;

  assign close_count = head.decode.closes;
  assign present = low_one || (close_count == 2'd0) || ((close_count == 2'd1) && span_ge2) || span_ge3;

  assign fire = head_valid[0] && r1_free && present;

  // Skip and token kind entering each lane, for the later pieces
  logic [3:0] skip_at;
  logic [3:0] name_at;
  logic [2:0] step_at_a;
  logic [2:0] step_at_b;
  logic [2:0] fault_at;

  always_comb begin
    skip_at[0] = skip;
    name_at[0] = cont_name;
    for (int k = 0; k < 3; k++) begin
      step_at_a[k] = step_a.lane[k];
      step_at_b[k] = step_b.lane[k];
      fault_at[k] = (k == 0) ? lane0_fault : head.decode.later_fault[k];
      if (step_at_a[k]) begin
        skip_at[k+1] = skip_a;
        name_at[k+1] = (a_role == ROLE_NAME);
      end else if (step_at_b[k]) begin
        skip_at[k+1] = skip_b;
        name_at[k+1] = (b_role == ROLE_NAME);
      end else begin
        skip_at[k+1] = skip_at[k] || (head.decode.later[k] && fault_at[k]);
        name_at[k+1] = name_at[k];
      end
    end
    skip_next = skip_at[3];
    cont_next = head.decode.cont_after;
    cont_name_next = name_at[3];
  end

  // Piece lengths for every role, ahead of the loop's choice
  logic [5:0] name_length [3];
  logic [5:0] plain_length [3];
  logic [5:0] element_length [3];
  logic [5:0] element_t0 [3];
  logic [5:0] element_t0_inc1 [3];
  logic [5:0] element_t1 [3];
  logic [5:0] element_one [3];
  logic [5:0] element_b [3];
  logic [2:0] digits_t0;
  logic [2:0] digits_t0_inc1;
  logic [2:0] digits_t1;
  logic [2:0] digits_b;

  for (genvar k = 0; k < 3; k++) begin : g_length
    assign name_length[k] = head.name_length[k];
    assign plain_length[k] = head.plain_length[k];
  end

  assign digits_t0 = digit_count(t0_index[19:4]);
  assign digits_t0_inc1 = digit_count(t0_index_inc1[19:4]);
  assign digits_t1 = digit_count(t1_index[19:4]);

  // Add the element prefix for every index that step b can see, so no adder follows the grammar
  for (genvar k = 0; k < 3; k++) begin : g_element
    assign element_t0[k] = plain_length[k] + {3'd0, digits_t0} + 6'd2;
    assign element_t0_inc1[k] = plain_length[k] + {3'd0, digits_t0_inc1} + 6'd2;
    assign element_t1[k] = plain_length[k] + {3'd0, digits_t1} + 6'd2;
    assign element_one[k] = plain_length[k] + 6'd3;
  end

  always_comb begin
    digits_b = digits_t0;
    for (int k = 0; k < 3; k++) begin
      element_b[k] = element_t0[k];
    end
    if (a_end || (a_role == ROLE_OPEN)) begin
      digits_b = 3'd1;
      element_b = element_one;
    end else if (a_role == ROLE_CLOSE) begin
      digits_b = digits_t1;
      element_b = element_t1;
    end else if (a_role == ROLE_VALUE) begin
      if (t0_type == SCOPE_ARR) begin
        digits_b = digits_t0_inc1;
        element_b = element_t0_inc1;
      end
    end
  end

  // Lane records for the emit stage: step a, step b or a later piece
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      lane_t rec;
      held_t held;
      logic is_b;
      held = head.held[k];
      is_b = step_at_b[k];
      rec = '0;
      rec.valid = head_valid[k];
      rec.held = held;
      rec.type_byte = type_of(held.piece.kind, held.num_enc, held.piece.data[7:0]);
      if (head.decode.first[k]) begin
        rec.role = is_b ? b_role : a_role;
        rec.in_array = is_b ? (top_a_type == SCOPE_ARR) : (t0_type == SCOPE_ARR);
        rec.index = is_b ? top_a_index : t0_index;
        rec.digits = is_b ? digits_b : digits_t0;
        if (is_b) begin
          rec.level = (b_role == ROLE_OPEN) ? depth_a_up : depth_a;
          rec.pop_offset = (a_role == ROLE_CLOSE) ? offset_d1 : offset_d0;
        end else begin
          rec.level = (a_role == ROLE_OPEN) ? depth_up1 : depth;
          rec.pop_offset = offset_d0;
        end
        rec.err_syntax = is_b ? b_syntax : a_syntax;
        rec.err_depth = is_b ? b_depth_fault : a_depth_fault;
        rec.err_bson = ((is_b ? (b_syntax || b_end) : (a_syntax || a_end))) ? 1'b0
                     : (held.piece.err_bson || ((rec.role == ROLE_NAME) && held.piece.has_nul));
      end else begin
        rec.err_syntax = !skip_at[k] && fault_at[k];
        rec.role = (skip_at[k] || fault_at[k]) ? ROLE_SKIP : name_at[k] ? ROLE_NAME : ROLE_VALUE;
        rec.err_bson = rec.err_syntax ? 1'b0
                     : (held.piece.err_bson || ((rec.role == ROLE_NAME) && held.piece.has_nul));
      end
      element_length[k] = is_b ? element_b[k] : element_t0[k];
      case (rec.role)
        ROLE_NAME: rec.length = name_length[k];
        ROLE_VALUE: rec.length = (held.piece.first && rec.in_array) ? element_length[k] : plain_length[k];
        ROLE_OPEN: rec.length = rec.in_array ? element_length[k] : plain_length[k];
        ROLE_CLOSE: rec.length = 6'd1;
        default: rec.length = 6'd0;
      endcase
      lane_rec[k] = rec;
    end
  end

  // Stack window and macros
  logic [6:0] low_after;
  logic [1:0] evict;
  logic [1:0] write_pending;
  logic [4:0] write_addr [2];
  entry_t write_data [2];
  logic [6:0] frontier;
  logic read_issue;
  logic [6:0] read_hi;
  logic [6:0] read_lo;
  logic land_valid;
  logic [6:0] land_hi;
  entry_t land_entry [2];
  logic [6:0] land_lo;
  logic [6:0] land_gap;
  logic [2:0] land_fits;
  logic land_fit;
  logic land_accept;
  logic kill;
  logic [2:0] hdr_write;
  logic [2:0][6:0] hdr_level;
  logic [2:0][16:0] hdr_offset;
  logic [45:0] macro_rdata [2];
  logic [45:0] macro_wdata [2];
  logic [4:0] macro_addr [2];
  logic [1:0] macro_ce;
  logic [1:0] macro_we;

  // Drop levels out of the window when pushes overflow it. The opens and closes are counted by
  // kind, so the eviction does not wait for the grammar. The counts differ from the grammar's
  // pushes and pops only in a group that faults, and the document is then ignored up to its end.
  logic [1:0] pushes;
  logic [1:0] pops;

  assign pushes = head.decode.opens;
  assign pops = head.decode.closes;

  always_comb begin
    evict = 2'b00;
    low_after = low;
    if (fire && !doc_reset) begin
      if ((pushes == 2'd2) && (pops == 2'd0)) begin
        evict[0] = (span >= 7'd6) && (span <= 7'd7);
        evict[1] = (span == 7'd7);
      end else if ((pushes == 2'd1) && (pops == 2'd0)) begin
        evict[0] = (span == 7'd7);
      end
    end
    low_after = low + {6'd0, evict[0]} + {6'd0, evict[1]};
  end

  // Issue refill reads below the pair in flight, from registered state only
  assign land_lo = (land_hi == 7'd1) ? 7'd1 : land_hi - 7'd1;
  assign frontier = land_valid ? land_lo : low;
  assign read_hi = frontier - 7'd1;
  assign read_lo = frontier - 7'd2;
  assign read_issue = (frontier > 7'd1) && (write_pending == 2'b00) && ((depth - frontier) <= 7'd6);

  // Check the landing pair's fit against the opens of the group and no pops. That never lands a
  // pair that would not fit, and keeps the grammar's choice off the fit.
  logic [1:0] opens;

  assign land_gap = depth - land_lo;
  assign land_fits = {land_gap <= 7'd5, land_gap <= 7'd6, land_gap <= 7'd7};

  always_comb begin
    opens = head.decode.opens;
    land_fit = land_fits[0];
    if (fire && (opens == 2'd1)) begin
      land_fit = land_fits[1];
    end else if (fire && (opens == 2'd2)) begin
      land_fit = land_fits[2];
    end
  end

  assign land_accept = land_valid && land_fit && !(fire && doc_reset);
  assign land_entry[0] = land_hi[0] ? macro_rdata[1][40:0] : macro_rdata[0][40:0];
  assign land_entry[1] = land_hi[0] ? macro_rdata[0][40:0] : macro_rdata[1][40:0];
  assign kill = (fire && doc_reset) || (evict != 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      depth <= 7'd0;
      low <= 7'd1;
      skip <= 1'b0;
      cont <= 1'b0;
      cont_name <= 1'b0;
      t0_type <= SCOPE_ROOT;
      t0_state <= ST_OPEN;
      t0_index <= '0;
      t1_type <= SCOPE_ROOT;
      t1_state <= ST_VALUE;
      t1_index <= '0;
      land_valid <= 1'b0;
      write_pending <= 2'b00;
    end else begin
      if (fire) begin
        depth <= depth_next;
        skip <= skip_next;
        cont <= cont_next;
        cont_name <= cont_name_next;
        t0_type <= t0_type_next;
        t0_state <= t0_state_next;
        t0_index <= t0_index_next;
        t1_type <= t1_type_next;
        t1_state <= t1_state_next;
        t1_index <= t1_index_next;
      end

      // Window bounds
      if (fire && doc_reset) begin
        low <= 7'd1;
      end else if (evict != 2'b00) begin
        low <= low_after;
      end else if (land_accept) begin
        low <= land_lo;
      end

      // Refill pipeline, dropping a read behind a refused pair
      land_valid <= read_issue && !kill && !(land_valid && !land_accept);
      write_pending[low[0]] <= evict[0];
      write_pending[~low[0]] <= evict[1];
    end
  end

  // Refill and eviction registers
  always_ff @(posedge clk) begin
    if (read_issue) begin
      land_hi <= read_hi;
    end
    if (evict[0]) begin
      write_data[low[0]] <= entry[low[2:0]];
      write_addr[low[0]] <= 5'((low - 7'd1) >> 1);
    end
    if (evict[1]) begin
      write_data[~low[0]] <= entry[low[2:0] + 3'd1];
      write_addr[~low[0]] <= 5'(low >> 1);
    end
  end

  // Macro ports, index 0 even levels and index 1 odd levels
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_ce[m] = write_pending[m] || read_issue;
      macro_we[m] = write_pending[m];
      macro_wdata[m] = {5'd0, write_data[m]};
      if (write_pending[m]) begin
        macro_addr[m] = write_addr[m];
      end else if (read_hi[0] == m[0]) begin
        macro_addr[m] = 5'((read_hi - 7'd1) >> 1);
      end else begin
        macro_addr[m] = 5'((read_lo - 7'd1) >> 1);
      end
    end
  end

  sram_32x46 u_stack_even (
    .clk(clk),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata[0]),
    .rdata(macro_rdata[0])
  );

  sram_32x46 u_stack_odd (
    .clk(clk),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata[1]),
    .rdata(macro_rdata[1])
  );

  // Window entries, indexed by level modulo 8. The top two levels and a parent behind two pushes
  // are written one cycle after the loop changes them, from the shadow registers, which keeps the
  // slot decode off the loop. Only the parent can be read in that cycle, as the level below the
  // top two, so the read takes it from the parent registers.
  logic [2:0] slot_p0;
  logic [2:0] slot_p1;
  logic [2:0] slot_p2;
  logic [7:0] scope_load;
  logic [7:0] offset_load;
  scope_t scope_next [8];
  logic [16:0] offset_next [8];
  logic [7:0] land_here;
  entry_t land_pick [8];

  assign slot_p0 = depth[2:0];
  assign slot_p1 = depth[2:0] - 3'd1;
  assign slot_p2 = depth[2:0] - 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
      parent_pending <= 1'b0;
    end else begin
      window_pending <= fire && !b_end;
      parent_pending <= fire && !b_end && parent_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      parent_index <= second_a_index;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      scope_next[i] = window_scope[i];
      scope_load[i] = 1'b0;
      offset_next[i] = window_offset[i];
      offset_load[i] = 1'b0;
      land_here[i] = land_accept
                   && ((land_hi[2:0] == i[2:0]) || ((land_hi != 7'd1) && (land_lo[2:0] == i[2:0])));
      land_pick[i] = (land_hi[2:0] == i[2:0]) ? land_entry[0] : land_entry[1];

      // Write the levels that the last fire changed
      if (parent_pending && (slot_p2 == i[2:0])) begin
        scope_next[i].state = ST_VALUE;
        scope_next[i].index = parent_index;
        scope_load[i] = 1'b1;
      end
      if (window_pending && (depth != 7'd0) && (slot_p0 == i[2:0])) begin
        scope_next[i] = '{scope_type: t0_type, state: t0_state, index: t0_index};
        scope_load[i] = 1'b1;
      end
      if (window_pending && (depth > 7'd1) && (slot_p1 == i[2:0])) begin
        scope_next[i] = '{scope_type: t1_type, state: t1_state, index: t1_index};
        scope_load[i] = 1'b1;
      end

      // Let a landing level win its slot, which a level popped in this cycle may share
      if (land_here[i]) begin
        scope_next[i] = '{scope_type: land_pick[i].scope_type, state: land_pick[i].state,
                          index: land_pick[i].index};
        scope_load[i] = 1'b1;
      end

      // Skip the header of a level that is already closed, since its slot may hold a lower level
      for (int w = 0; w < 3; w++) begin
        if (hdr_write[w] && (hdr_level[w][2:0] == i[2:0]) && (hdr_level[w] <= depth)) begin
          offset_next[i] = hdr_offset[w];
          offset_load[i] = 1'b1;
        end
      end

      // Keep a landing level's offset over a header write, which can still name a level closed in
      // this cycle whose slot the landing level takes
      if (land_here[i]) begin
        offset_next[i] = land_pick[i].offset;
        offset_load[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (scope_load[i]) begin
        window_scope[i] <= scope_next[i];
      end
      if (offset_load[i]) begin
        window_offset[i] <= offset_next[i];
      end
    end
  end

  // Loop output registers. Lanes behind a packet end wait here and move down once the lanes
  // ahead of them are taken.
  logic [2:0] r1_pending;
  logic [2:0] r1_remaining;
  logic [2:0] lane_take;
  logic [2:0] r1_load;
  logic [2:0] r1_clk;
  logic [1:0] r1_shift;
  lane_t r1_next [3];
  logic emit_in_doc;

  assign r1_remaining = r1_pending & ~lane_take;
  assign r1_free = (r1_remaining == 3'b000);

  // Count the lanes taken ahead of the first one left
  always_comb begin
    r1_shift = 2'd0;
    if (!r1_free) begin
      r1_shift = r1_remaining[0] ? 2'd0 : r1_remaining[1] ? 2'd1 : 2'd2;
    end
  end

  assign r1_load[0] = fire || (r1_shift != 2'd0);
  assign r1_load[1] = fire || (r1_shift == 2'd1);
  assign r1_load[2] = fire;
  // Select by the shift, which comes early: lanes move down only while the loop cannot fire
  assign r1_next[0] = (r1_shift == 2'd0) ? lane_rec[0] : (r1_shift == 2'd1) ? r1[1] : r1[2];
  assign r1_next[1] = (r1_shift == 2'd0) ? lane_rec[1] : r1[2];
  assign r1_next[2] = lane_rec[2];

  for (genvar i = 0; i < 3; i++) begin : g_r1
    clock_gate u_gate (
      .clk(clk),
      .enable(r1_load[i]),
      .test_enable(scan_en),
      .gated_clk(r1_clk[i])
    );

    lane_t stored;

    always_ff @(posedge r1_clk[i]) begin
      stored <= r1_next[i];
    end

    assign r1[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_pending <= 3'b000;
    end else if (fire) begin
      r1_pending <= head_valid;
    end else begin
      r1_pending <= r1_remaining >> r1_shift;
    end
  end

  scope_emit u_emit (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lane_pending(r1_pending),
    .lane(r1),
    .lane_take(lane_take),
    .hdr_write(hdr_write),
    .hdr_level(hdr_level),
    .hdr_offset(hdr_offset),
    .out_emit(out_emit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .in_doc(emit_in_doc)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= skid_valid || (r1_pending != 3'b000) || (depth != 7'd0) || skip || emit_in_doc
           || out_valid;
    end
  end

endmodule

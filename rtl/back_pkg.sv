// Back-end types

package back_pkg;

  // Element prefix ahead of a slot's value bytes
  localparam logic [1:0] ELEM_NONE = 2'd0;
  localparam logic [1:0] ELEM_TYPE = 2'd1;
  localparam logic [1:0] ELEM_INDEX = 2'd2;

  // Grammar state of a scope level
  localparam logic [1:0] ST_OPEN = 2'd0;
  localparam logic [1:0] ST_NAME = 2'd1;
  localparam logic [1:0] ST_VALUE = 2'd2;

  // Scope type of a level
  localparam logic [1:0] SCOPE_ROOT = 2'd0;
  localparam logic [1:0] SCOPE_OBJ = 2'd1;
  localparam logic [1:0] SCOPE_ARR = 2'd2;

  // Piece role chosen by the grammar
  localparam logic [2:0] ROLE_SKIP = 3'd0;
  localparam logic [2:0] ROLE_NAME = 3'd1;
  localparam logic [2:0] ROLE_VALUE = 3'd2;
  localparam logic [2:0] ROLE_OPEN = 3'd3;
  localparam logic [2:0] ROLE_CLOSE = 3'd4;
  localparam logic [2:0] ROLE_END = 3'd5;

  // Bytes of one piece: prefix, int32, payload, closing 0x00
  typedef struct packed {
    logic [1:0] elem;
    logic [7:0] type_byte;
    logic [19:0] index;
    logic [2:0] digits;
    logic has_int;
    logic [3:0] payload_at;
    logic [16:0] int_value;
    logic [5:0] payload_len;
    logic [255:0] payload;
    logic [5:0] length;
  } slot_t;

  // Patch as the scope sends it, with the value still to be taken from the end offset
  typedef struct packed {
    logic [16:0] offset;
    logic [16:0] value;
    logic kind_type_byte;
    logic from_end;
    logic string_length;
  } field_t;

  // Element bytes, scope stack to output packer, slots valid from slot 0 upward
  typedef struct packed {
    logic [2:0] slot_valid;
    slot_t [2:0] slot;
    logic [2:0] patch_valid;
    field_t [2:0] patch;
    logic done;
    logic drop;
    logic [1:0] reason;
    logic flag;
  } emit_t;

  // Piece with its grammar role, scope loop to emit stage
  typedef struct packed {
    logic valid;
    logic [2:0] role;
    logic in_array;
    logic [19:0] index;
    logic [2:0] digits;
    logic [6:0] level;
    logic [16:0] pop_offset;
    logic [5:0] length;
    logic err_syntax;
    logic err_bson;
    logic err_depth;
    logic [7:0] type_byte;
    cyanite_pkg::held_t held;
  } lane_t;

  // Last piece of its token, counting single-piece kinds whatever their flag
  function automatic logic piece_ends(input logic [2:0] kind, input logic last);
    return last || !((kind == cyanite_pkg::PK_STRING) || (kind == cyanite_pkg::PK_NUMBER)
                     || (kind == cyanite_pkg::PK_LITERAL));
  endfunction

  // Decode a lane group for the grammar: its first pieces in lane order as two steps, and its
  // later pieces checked against the piece ahead. The hold queue registers this beside the
  // pieces, so the scope stack's loop starts from decoded signals.
  function automatic cyanite_pkg::held_group_t group_decode(input cyanite_pkg::piece_t [2:0] piece,
                                                           input logic [2:0] valid);
    cyanite_pkg::held_group_t group;
    logic [2:0] first;
    logic [2:0] ends;
    logic [2:0] opening;
    logic [2:0] closing;
    logic [2:0] place_a;
    logic [2:0] place_b;
    logic [2:0] at_a;
    logic [2:0] at_b;
    group = '0;
    for (int k = 0; k < 3; k++) begin
      first[k] = piece[k].first;
      ends[k] = piece_ends(piece[k].kind, piece[k].last);
      opening[k] = (piece[k].kind == cyanite_pkg::PK_OPEN_OBJ) || (piece[k].kind == cyanite_pkg::PK_OPEN_ARR);
      closing[k] = (piece[k].kind == cyanite_pkg::PK_CLOSE_OBJ) || (piece[k].kind == cyanite_pkg::PK_CLOSE_ARR);
    end

    // Place both steps by the first flags alone, then keep those on valid lanes
    place_a = {!first[0] && !first[1] && first[2], !first[0] && first[1], first[0]};
    place_b = {first[2] && (first[0] ^ first[1]), first[0] && first[1], 1'b0};
    at_a = place_a & valid;
    at_b = place_b & valid;

    // Step fields, selected by place so that the valid lanes come in only at the end
    group.step_a.valid = |at_a;
    group.step_a.lane = at_a;
    group.step_b.valid = |at_b;
    group.step_b.lane = at_b;
    for (int k = 0; k < 3; k++) begin
      if (place_a[k]) begin
        group.step_a.kind = 8'(1) << piece[k].kind;
        group.step_a.sep = 4'(1) << piece[k].sep;
        group.step_a.err_syntax = piece[k].err_syntax;
      end
      if (place_b[k]) begin
        group.step_b.kind = 8'(1) << piece[k].kind;
        group.step_b.sep = 4'(1) << piece[k].sep;
        group.step_b.err_syntax = piece[k].err_syntax;
      end
    end
    group.step_a.open_before = (place_a[1] && !ends[0]) || (place_a[2] && !ends[1]);
    group.step_b.open_before = (place_b[1] && !ends[0]) || (place_b[2] && !ends[1]);

    // Lane 0's order check needs the token state, so only its own fault is kept here
    group.first = first & valid;
    group.later = ~first & valid;
    group.later_fault[0] = group.later[0] && piece[0].err_syntax;
    group.later_fault[1] = group.later[1] && (ends[0] || piece[1].err_syntax);
    group.later_fault[2] = group.later[2] && (ends[1] || piece[2].err_syntax);
    group.pre_fault = (group.later_fault[1] && !first[0])
                    || (group.later_fault[2] && !first[0] && !first[1]);
    group.mid_fault = group.later_fault[1] && first[0];
    group.cont_after = valid[2] ? !ends[2] : valid[1] ? !ends[1] : !ends[0];

    // Count opens and closes by kind, for the stack window ahead of the grammar
    group.opens = 2'(|(at_a & opening)) + 2'(|(at_b & opening));
    group.closes = 2'(|(at_a & closing)) + 2'(|(at_b & closing));
    return group;
  endfunction

  // Stack entry, as held in the macros
  typedef struct packed {
    logic [1:0] scope_type;
    logic [1:0] state;
    logic [19:0] index;
    logic [16:0] offset;
  } entry_t;

endpackage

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

  // Stack entry, as held in the macros
  typedef struct packed {
    logic [1:0] scope_type;
    logic [1:0] state;
    logic [19:0] index;
    logic [16:0] offset;
  } entry_t;

endpackage

// Cyanite-ENC shared types

package cyanite_pkg;

  // Stream and store sizes
  localparam int WORD_BYTES = 32;
  localparam int WORD_BITS = 256;
  localparam int DOC_MAX_BYTES = 65536;
  localparam int DEPTH_MAX = 64;
  localparam int STORE_WORDS = 2048;
  localparam int TABLE_ENTRIES = 768;
  localparam int TABLE_OFFSET = 342;

  // Token kinds, as carried by pieces
  localparam logic [2:0] PK_OPEN_OBJ = 3'd0;
  localparam logic [2:0] PK_OPEN_ARR = 3'd1;
  localparam logic [2:0] PK_CLOSE_OBJ = 3'd2;
  localparam logic [2:0] PK_CLOSE_ARR = 3'd3;
  localparam logic [2:0] PK_STRING = 3'd4;
  localparam logic [2:0] PK_NUMBER = 3'd5;
  localparam logic [2:0] PK_LITERAL = 3'd6;
  localparam logic [2:0] PK_END = 3'd7;

  // Separator in front of a token
  localparam logic [1:0] SEP_NONE = 2'd0;
  localparam logic [1:0] SEP_COMMA = 2'd1;
  localparam logic [1:0] SEP_COLON = 2'd2;
  localparam logic [1:0] SEP_MANY = 2'd3;

  // Number encodings chosen by the converter
  localparam logic [1:0] NUM_INT32 = 2'd0;
  localparam logic [1:0] NUM_INT64 = 2'd1;
  localparam logic [1:0] NUM_DOUBLE = 2'd2;
  localparam logic [1:0] NUM_TEXT = 2'd3;

  // BSON type bytes
  localparam logic [7:0] BSON_DOUBLE = 8'h01;
  localparam logic [7:0] BSON_STRING = 8'h02;
  localparam logic [7:0] BSON_DOCUMENT = 8'h03;
  localparam logic [7:0] BSON_ARRAY = 8'h04;
  localparam logic [7:0] BSON_BOOL = 8'h08;
  localparam logic [7:0] BSON_NULL = 8'h0A;
  localparam logic [7:0] BSON_INT32 = 8'h10;
  localparam logic [7:0] BSON_INT64 = 8'h12;

  // Drop reasons, one counter each
  localparam logic [1:0] DROP_SYNTAX = 2'd0;
  localparam logic [1:0] DROP_BSON = 2'd1;
  localparam logic [1:0] DROP_DEPTH = 2'd2;
  localparam logic [1:0] DROP_SIZE = 2'd3;

  // Input word, ingress to classifier
  typedef struct packed {
    logic [255:0] data;
    logic [5:0] count;
    logic last;
    logic bad;
  } word_t;

  // Piece of a token, aligner to hold queue
  typedef struct packed {
    logic [2:0] kind;
    logic first;
    logic last;
    logic [1:0] sep;
    logic [5:0] len;
    logic [255:0] data;
    logic err_syntax;
    logic err_bson;
    logic has_nul;
  } piece_t;

  // Piece with its final encoding, hold queue to scope stack
  typedef struct packed {
    piece_t piece;
    logic [1:0] num_enc;
    logic [63:0] num_value;
    logic num_beyond_int64;
  } held_t;

  // First piece of a lane group, decoded for the scope stack's grammar
  typedef struct packed {
    logic valid;
    logic [2:0] lane;
    logic [7:0] kind;
    logic [3:0] sep;
    logic err_syntax;
    logic open_before;
  } lead_t;

  // Lane group decode, registered beside the held pieces
  typedef struct packed {
    lead_t step_a;
    lead_t step_b;
    logic [2:0] first;
    logic [2:0] later;
    logic [2:0] later_fault;
    logic pre_fault;
    logic mid_fault;
    logic cont_after;
    logic [1:0] opens;
    logic [1:0] closes;
  } held_group_t;

  // Patch of a field written ahead of its value
  typedef struct packed {
    logic [16:0] offset;
    logic [16:0] value;
    logic kind_type_byte;
  } patch_t;

endpackage

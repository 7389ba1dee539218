// Number converter types

package number_pkg;

  // Queue position of a hold queue entry
  localparam int TAG_BITS = 5;

  // Number text on its way to the converter, tagged with its result slot and queue position
  typedef struct packed {
    logic valid;
    logic binary;
    logic bank;
    logic [TAG_BITS-1:0] tag;
    logic [31:0] used;
    logic [255:0] data;
  } request_t;

  // Conversion requests, hold queue to converter, slot 0 for the first number of a transfer
  typedef struct packed {
    request_t [1:0] slot;
  } req_t;

  // Encoding of a number that needs no binary64 conversion, written back to its queue entry
  typedef struct packed {
    logic valid;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] enc;
    logic [63:0] value;
    logic beyond_int64;
    logic err_syntax;
  } result_t;

  // Binary64 conversion of a number, text where the conversion gives up
  typedef struct packed {
    logic valid;
    logic bank;
    logic [TAG_BITS-1:0] tag;
    logic text;
    logic [63:0] value;
  } binary64_t;

  // Conversion results, converter to hold queue, slot k for the requests that name it
  typedef struct packed {
    result_t [1:0] slot;
    binary64_t binary64;
  } res_t;

endpackage

// Number converter types

package number_pkg;

  // Entry index within one bank of the hold queue
  localparam int TAG_BITS = 4;

  // Number text on its way to the converter
  typedef struct packed {
    logic valid;
    logic binary;
    logic [TAG_BITS-1:0] tag;
    logic [31:0] used;
    logic [255:0] data;
  } request_t;

  // Conversion requests, hold queue to converter, slot k for bank k
  typedef struct packed {
    request_t [1:0] slot;
  } req_t;

  // Encoding of one number, written back to its queue entry
  typedef struct packed {
    logic valid;
    logic [TAG_BITS-1:0] tag;
    logic [1:0] enc;
    logic [63:0] value;
    logic beyond_int64;
    logic err_syntax;
  } result_t;

  // Conversion results, converter to hold queue, slot k for bank k
  typedef struct packed {
    result_t [1:0] slot;
  } res_t;

endpackage

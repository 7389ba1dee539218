// Number converter types

package number_pkg;

  // Conversion requests, hold queue to converter
  typedef struct packed {
    logic [1:0] valid;
    logic [511:0] data;
  } req_t;

  // Conversion results, converter to hold queue
  typedef struct packed {
    logic [1:0] valid;
    logic [255:0] data;
  } res_t;

endpackage

// Back-end types

package back_pkg;

  // Element bytes, scope stack to output packer
  typedef struct packed {
    logic [1:0] valid;
    logic [511:0] data;
  } emit_t;

endpackage

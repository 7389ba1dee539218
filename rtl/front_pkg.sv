// Front-end types

package front_pkg;

  // Classified word, classifier to token scanner
  typedef struct packed {
    cyanite_pkg::word_t word;
    logic open_string;
    logic [31:0] quote_open;
    logic [31:0] quote_close;
    logic [31:0] content;
    logic [31:0] scalar;
    logic [31:0] open;
    logic [31:0] close;
    logic [31:0] array;
    logic [31:0] comma;
    logic [31:0] colon;
    logic [31:0] fault;
  } class_t;

  // One piece boundary, positions count from the first byte of the oldest word
  typedef struct packed {
    logic valid;
    logic [2:0] kind;
    logic first;
    logic last;
    logic [1:0] sep;
    logic err;
    logic [6:0] start;
    logic [5:0] len;
  } bound_t;

  // Boundaries of one scanner step and the word history update behind them. A new word
  // goes to the third slot of the window when fill_third is set, else to the second.
  typedef struct packed {
    bound_t [2:0] bound;
    logic shift;
    logic fill;
    logic fill_third;
    logic [255:0] data;
  } token_t;

endpackage

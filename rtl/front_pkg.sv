// Front-end types

package front_pkg;

  // Classified word, classifier to token scanner
  typedef struct packed {
    cyanite_pkg::word_t word;
    logic [31:0] quote;
    logic [31:0] in_string;
    logic [31:0] structural;
    logic [31:0] space;
    logic [31:0] fault;
  } class_t;

  // Token boundaries of one word, token scanner to aligner
  typedef struct packed {
    logic [1:0] valid;
    logic [255:0] data;
  } token_t;

endpackage

// Backfill patch dispatcher

module backfill_dispatch (
  // Queue head
  input  logic head_valid,
  input  logic [33:0] head_entry,
  input  logic [10:0] head_offset,
  input  logic head_open,
  input  logic [9:0] read_ptr,
  output logic pop,

  // Document end in the input register
  input  logic end_valid,
  input  logic end_drop,

  // Words taken for the open document
  input  logic [11:0] open_words,

  // Patch slots, one a bank
  input  logic [7:0] slot_free,
  input  logic [7:0] slot_merge,
  input  logic [7:0][7:0] slot_row,

  // Parts to the slots
  output logic [7:0] load,
  output logic [7:0][7:0] load_row,
  output logic [7:0] load_next,
  output logic [22:0] load_field,
  output logic load_open,
  output logic [9:0] load_seq
);

  // Unpack the head
  logic [15:0] address;
  logic [16:0] value;
  logic type_byte;

  assign address = head_entry[15:0];
  assign value = head_entry[32:16];
  assign type_byte = head_entry[33];

  // Split the field at the word boundary
  logic [4:0] lane;
  logic [10:0] word;
  logic [10:0] next_word;
  logic [2:0] bank;
  logic [2:0] next_bank;
  logic [7:0] row;
  logic [7:0] next_row;
  logic crossing;

  assign lane = address[4:0];
  assign word = address[15:5];
  assign next_word = word + 11'd1;
  assign bank = word[2:0];
  assign next_bank = next_word[2:0];
  assign row = word[10:3];
  assign next_row = next_word[10:3];
  assign crossing = !type_byte && lane > 5'd28;

  // Pass the field on whole, the slot's merge forms its lanes
  assign load_field = {type_byte, lane, value};

  // Check which words the packer has handed over
  // A patch of an ended document finds all its words written. For the open
  // document a word counts once its write handshake is done, and a byte in
  // a later word was merged by the packer.
  logic written;
  logic next_written;
  logic stall;

  assign written = !head_open || end_valid || {1'b0, head_offset} < open_words;
  assign next_written = !head_open || end_valid || {1'b0, head_offset} + 12'd1 < open_words;

  // Take nothing in the cycle of a drop, while the queue rewinds
  assign stall = end_valid && end_drop;

  // Place the parts where a slot is free or holds the same word
  logic need;
  logic next_need;
  logic take;
  logic next_take;

  assign need = written;
  assign next_need = crossing && next_written;
  assign take = slot_free[bank] || (slot_merge[bank] && slot_row[bank] == row);
  assign next_take = slot_free[next_bank] || (slot_merge[next_bank] && slot_row[next_bank] == next_row);
  assign pop = head_valid && !stall && (!need || take) && (!next_need || next_take);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      load[b] = pop && ((need && bank == 3'(b)) || (next_need && next_bank == 3'(b)));
      load_row[b] = bank == 3'(b) ? row : next_row;
      load_next[b] = bank != 3'(b);
    end
  end

  assign load_open = head_open && !(end_valid && !end_drop);
  assign load_seq = read_ptr;

endmodule

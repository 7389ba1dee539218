// Hold queue

module hold
  import cyanite_pkg::*;
  import number_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  piece_t in_piece [2],
  input  logic [1:0] in_valid,
  output logic in_ready,

  output req_t conv_req,
  // The input pacing already keeps requests off a converter that is not ready
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic conv_req_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  input  res_t conv_res,

  output held_t out_held [2],
  output logic [1:0] out_valid,
  input  logic out_ready,

  output logic busy
);

  // Entries of each bank, even and odd queue positions
  localparam int BANK_ENTRIES = 13;
  localparam int DEPTH = 2 * BANK_ENTRIES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Piece fields that only the input writes
  typedef struct packed {
    logic [2:0] kind;
    logic first;
    logic last;
    logic [1:0] sep;
    logic [5:0] len;
    logic [255:64] data;
    logic err_bson;
    logic has_nul;
  } fixed_t;

  // Fields that a conversion result rewrites
  typedef struct packed {
    logic [63:0] data;
    logic err_syntax;
    logic [1:0] enc;
    logic beyond_int64;
    logic converted;
  } result_fields_t;

  // Step a queue position
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] position,
                                                      input logic [1:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, position} + {{(POINTER_BITS-1){1'b0}}, step};
    if (sum >= (POINTER_BITS + 1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS + 1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  logic head_bank;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic accept;
  logic [1:0] push;
  logic [1:0] pop;

  assign accept = in_ready & in_valid[0];
  assign push = accept ? (in_valid[1] ? 2'd2 : 2'd1) : 2'd0;

  // Classify the incoming pieces
  logic [1:0] single_number;
  logic [1:0] long_number;
  logic [1:0] binary;
  logic [1:0][31:0] used;

  for (genvar l = 0; l < 2; l++) begin : g_class
    logic [31:0] marks;
    logic [5:0] digits;

    for (genvar i = 0; i < 32; i++) begin : g_byte
      logic [7:0] char;
      assign char = in_piece[l].data[8*i+:8];
      assign used[l][i] = 6'(i) < in_piece[l].len;
      assign marks[i] = used[l][i] & ((char == 8'h2E) | (char == 8'h65) | (char == 8'h45));
    end

    assign single_number[l] = in_valid[l] & (in_piece[l].kind == PK_NUMBER) & in_piece[l].first
                            & in_piece[l].last;
    assign long_number[l] = in_valid[l] & (in_piece[l].kind == PK_NUMBER) & ~(in_piece[l].first
                            & in_piece[l].last);
    assign digits = in_piece[l].len - 6'(in_piece[l].data[7:0] == 8'h2D);
    assign binary[l] = (|marks) | (digits >= 6'd19);
  end

  // Entries of lanes 0 and 1 and their banks
  logic [POINTER_BITS-1:0] tail_next;
  logic [1:0] write_lane;
  logic [1:0][TAG_BITS-1:0] write_index;
  logic [1:0] write_valid;
  fixed_t [1:0] write_fixed;
  result_fields_t [1:0] write_result;
  logic [1:0] write_pending;

  assign tail_next = advance(tail, 2'd1);

  for (genvar b = 0; b < 2; b++) begin : g_write
    logic [POINTER_BITS-1:0] position;
    piece_t piece;

    assign write_lane[b] = (tail[0] == 1'(b)) ? 1'b0 : 1'b1;
    assign position = write_lane[b] ? tail_next : tail;
    assign write_index[b] = TAG_BITS'(position >> 1);
    assign write_valid[b] = accept & in_valid[write_lane[b]];
    assign piece = in_piece[write_lane[b]];
    assign write_fixed[b].kind = piece.kind;
    assign write_fixed[b].first = piece.first;
    assign write_fixed[b].last = piece.last;
    assign write_fixed[b].sep = piece.sep;
    assign write_fixed[b].len = piece.len;
    assign write_fixed[b].data = piece.data[255:64];
    assign write_fixed[b].err_bson = piece.err_bson;
    assign write_fixed[b].has_nul = piece.has_nul;
    assign write_result[b].data = piece.data[63:0];
    assign write_result[b].err_syntax = piece.err_syntax;
    assign write_result[b].enc = long_number[write_lane[b]] ? NUM_TEXT : NUM_INT32;
    assign write_result[b].beyond_int64 = 1'b0;
    assign write_result[b].converted = 1'b0;
    assign write_pending[b] = single_number[write_lane[b]] | (long_number[write_lane[b]] & piece.last);
  end

  // Check numbers of several pieces, finishing a cycle after their last piece
  logic [1:0] take;
  logic [1:0] take_bank;
  logic [1:0][TAG_BITS-1:0] take_index;
  logic long_done;
  logic long_bank;
  logic [TAG_BITS-1:0] long_index;
  logic long_fault;
  logic long_whole;

  for (genvar l = 0; l < 2; l++) begin : g_take
    assign take[l] = accept & in_valid[l];
    assign take_bank[l] = write_lane[0] == 1'(l) ? 1'b0 : 1'b1;
    assign take_index[l] = write_index[take_bank[l]];
  end

  hold_long u_long (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_piece(in_piece),
    .in_take(take),
    .in_bank(take_bank),
    .in_index(take_index),
    .done(long_done),
    .done_bank(long_bank),
    .done_index(long_index),
    .done_fault(long_fault),
    .done_whole(long_whole)
  );

  // Entries, even ones in bank 0 and odd ones in bank 1
  fixed_t [1:0][BANK_ENTRIES-1:0] fixed;
  result_fields_t [1:0][BANK_ENTRIES-1:0] result;
  logic [1:0][BANK_ENTRIES-1:0] pending;
  logic [1:0][BANK_ENTRIES-1:0] long_err;
  logic [1:0][BANK_ENTRIES-1:0] long_beyond;

  // Results of each bank, the early one of the integer lane and the binary64 one
  result_t [1:0][1:0] returned;
  logic [1:0][1:0] returned_value;

  for (genvar b = 0; b < 2; b++) begin : g_returned
    assign returned[b][0] = conv_res.slot[b];
    assign returned[b][1].valid = conv_res.binary64.valid & (conv_res.binary64.bank == 1'(b));
    assign returned[b][1].tag = conv_res.binary64.tag;
    assign returned[b][1].enc = conv_res.binary64.text ? NUM_TEXT : NUM_DOUBLE;
    assign returned[b][1].value = conv_res.binary64.value;
    assign returned[b][1].beyond_int64 = 1'b0;
    assign returned[b][1].err_syntax = 1'b0;
    assign returned_value[b][0] = conv_res.slot[b].enc != NUM_TEXT;
    assign returned_value[b][1] = ~conv_res.binary64.text;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < BANK_ENTRIES; i++) begin : g_entry
      logic load_input;
      logic [1:0] hit;
      logic load_result;
      logic load_data;
      logic load_long;
      logic clk_fixed;
      logic clk_data;
      logic clk_flags;

      assign load_input = write_valid[b] & (write_index[b] == TAG_BITS'(i));
      assign hit[0] = returned[b][0].valid & (returned[b][0].tag == TAG_BITS'(i));
      assign hit[1] = returned[b][1].valid & (returned[b][1].tag == TAG_BITS'(i));
      assign load_result = |hit;
      assign load_data = load_input | (|(hit & returned_value[b]));
      assign load_long = long_done & (long_bank == 1'(b)) & (long_index == TAG_BITS'(i));

      logic pending_q;
      logic long_err_q;
      logic long_beyond_q;
      fixed_t fixed_q;
      logic [63:0] data_q;
      logic err_syntax_q;
      logic [1:0] enc_q;
      logic beyond_q;
      logic converted_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          pending_q <= 1'b0;
        end else if (load_input) begin
          pending_q <= write_pending[b];
        end else if (load_result | load_long) begin
          pending_q <= 1'b0;
        end
      end

      // The long check is the only other writer of these flags
      always_ff @(posedge clk) begin
        if (load_input | load_long) begin
          long_err_q <= load_long & long_fault;
          long_beyond_q <= load_long & ~long_fault & long_whole;
        end
      end

      clock_gate u_gate_fixed (
        .clk(clk),
        .enable(load_input),
        .test_enable(scan_en),
        .gated_clk(clk_fixed)
      );

      clock_gate u_gate_data (
        .clk(clk),
        .enable(load_data),
        .test_enable(scan_en),
        .gated_clk(clk_data)
      );

      clock_gate u_gate_flags (
        .clk(clk),
        .enable(load_input | load_result),
        .test_enable(scan_en),
        .gated_clk(clk_flags)
      );

      always_ff @(posedge clk_fixed) begin
        fixed_q <= write_fixed[b];
      end

      // The data loads only from the input or from a converted value, so a text result keeps the text
      always_ff @(posedge clk_data) begin
        data_q <= ({64{load_input}} & write_result[b].data) | ({64{hit[0]}} & returned[b][0].value)
                | ({64{hit[1]}} & returned[b][1].value);
      end

      always_ff @(posedge clk_flags) begin
        if (load_input) begin
          err_syntax_q <= write_result[b].err_syntax;
          enc_q <= write_result[b].enc;
          beyond_q <= 1'b0;
          converted_q <= 1'b0;
        end else begin
          err_syntax_q <= err_syntax_q | (|(hit & {returned[b][1].err_syntax, returned[b][0].err_syntax}));
          enc_q <= hit[0] ? returned[b][0].enc : returned[b][1].enc;
          beyond_q <= hit[0] & returned[b][0].beyond_int64;
          converted_q <= |(hit & returned_value[b]);
        end
      end

      assign pending[b][i] = pending_q;
      assign long_err[b][i] = long_err_q;
      assign long_beyond[b][i] = long_beyond_q;
      assign fixed[b][i] = fixed_q;
      assign result[b][i].data = data_q;
      assign result[b][i].err_syntax = err_syntax_q;
      assign result[b][i].enc = enc_q;
      assign result[b][i].beyond_int64 = beyond_q;
      assign result[b][i].converted = converted_q;
    end
  end

  // Read both banks at the head, taking a result that arrives this cycle
  logic [1:0][BANK_ENTRIES-1:0] read_select;
  fixed_t [1:0] read_fixed;
  result_fields_t [1:0] read_result;
  logic [1:0] read_ready;
  logic [1:0] read_long_err;
  logic [1:0] read_long_beyond;

  for (genvar b = 0; b < 2; b++) begin : g_read
    result_fields_t stored;
    logic [1:0] hit;

    // Select the head entry of the bank
    always_comb begin
      stored = '0;
      read_fixed[b] = '0;
      read_long_err[b] = 1'b0;
      read_long_beyond[b] = 1'b0;
      read_ready[b] = 1'b0;
      hit = '0;
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        if (read_select[b][i]) begin
          stored = stored | result[b][i];
          read_fixed[b] = read_fixed[b] | fixed[b][i];
          read_long_err[b] = read_long_err[b] | long_err[b][i];
          read_long_beyond[b] = read_long_beyond[b] | long_beyond[b][i];
          read_ready[b] = read_ready[b] | ~pending[b][i];
          for (int k = 0; k < 2; k++) begin
            hit[k] = hit[k] | (returned[b][k].tag == TAG_BITS'(i));
          end
        end
      end
      hit = hit & {returned[b][1].valid, returned[b][0].valid};
      read_ready[b] = read_ready[b] | (|hit);
    end

    always_comb begin
      read_result[b] = stored;
      for (int k = 0; k < 2; k++) begin
        if (hit[k]) begin
          read_result[b].err_syntax = stored.err_syntax | returned[b][k].err_syntax;
          read_result[b].enc = returned[b][k].enc;
          read_result[b].beyond_int64 = returned[b][k].beyond_int64;
          if (returned_value[b][k]) begin
            read_result[b].data = returned[b][k].value;
            read_result[b].converted = 1'b1;
          end
        end
      end
    end
  end

  // Release up to two pieces in order
  logic load_out;
  logic [1:0] release_lane;

  assign load_out = ~out_valid[0] | out_ready;
  assign release_lane[0] = (count != '0) & read_ready[head_bank];
  assign release_lane[1] = release_lane[0] & (count >= COUNT_BITS'(2)) & read_ready[~head_bank];
  assign pop = load_out ? 2'(release_lane[0]) + 2'(release_lane[1]) : 2'd0;

  piece_t [1:0] release_piece;
  logic [1:0][1:0] release_enc;
  logic [1:0] release_beyond;
  logic [1:0] release_converted;

  for (genvar l = 0; l < 2; l++) begin : g_out
    logic bank;
    fixed_t fixed_part;
    result_fields_t result_part;
    logic number;

    assign bank = (l == 0) ? head_bank : ~head_bank;
    assign fixed_part = read_fixed[bank];
    assign result_part = read_result[bank];
    assign number = fixed_part.kind == PK_NUMBER;
    assign release_piece[l].kind = fixed_part.kind;
    assign release_piece[l].first = fixed_part.first;
    assign release_piece[l].last = fixed_part.last;
    assign release_piece[l].sep = fixed_part.sep;
    assign release_piece[l].len = fixed_part.len;
    assign release_piece[l].data = {fixed_part.data, result_part.data};
    assign release_piece[l].err_syntax = result_part.err_syntax | read_long_err[bank];
    assign release_piece[l].err_bson = fixed_part.err_bson;
    assign release_piece[l].has_nul = fixed_part.has_nul;
    assign release_enc[l] = number ? result_part.enc : NUM_INT32;
    assign release_converted[l] = result_part.converted;
    assign release_beyond[l] = result_part.beyond_int64 | read_long_beyond[bank];
  end

  logic clk_out;

  clock_gate u_gate_out (
    .clk(clk),
    .enable(load_out),
    .test_enable(scan_en),
    .gated_clk(clk_out)
  );

  // Register the value only as the low data bits, which hold it for a converted number
  piece_t [1:0] out_piece;
  logic [1:0][1:0] out_enc;
  logic [1:0] out_beyond;
  logic [1:0] out_converted;

  always_ff @(posedge clk_out) begin
    for (int l = 0; l < 2; l++) begin
      out_piece[l] <= release_piece[l];
      out_enc[l] <= release_enc[l];
      out_beyond[l] <= release_beyond[l];
      out_converted[l] <= release_converted[l];
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_value
    assign out_held[l].piece = out_piece[l];
    assign out_held[l].num_enc = out_enc[l];
    assign out_held[l].num_value = out_converted[l] ? out_piece[l].data[63:0] : 64'd0;
    assign out_held[l].num_beyond_int64 = out_beyond[l];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else if (load_out) begin
      out_valid <= release_lane;
    end
  end

  // Queue pointers and the registered input ready. The backlog of the binary64 lane is counted as
  // the converter counts it, so that a pair is never offered when it could overfill the lane.
  logic [COUNT_BITS-1:0] count_next;
  logic [1:0] binary_take;
  logic [1:0] backlog;
  logic [2:0] backlog_sum;
  logic [1:0] backlog_next;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign binary_take = {2{accept}} & single_number & binary;
  assign backlog_sum = 3'(backlog) + 3'(binary_take[0]) + 3'(binary_take[1]);
  assign backlog_next = (backlog_sum == 3'd0) ? 2'd0 : 2'(backlog_sum - 3'd1);

  // Step the read pointer of every bank that gives up its head entry
  logic [1:0] bank_pop;

  assign bank_pop[0] = (pop == 2'd2) | ((pop == 2'd1) & ~head_bank);
  assign bank_pop[1] = (pop == 2'd2) | ((pop == 2'd1) & head_bank);

  for (genvar b = 0; b < 2; b++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        read_select[b] <= BANK_ENTRIES'(1);
      end else if (bank_pop[b]) begin
        read_select[b] <= {read_select[b][BANK_ENTRIES-2:0], read_select[b][BANK_ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= 1'b0;
      tail <= '0;
      count <= '0;
      backlog <= '0;
      in_ready <= 1'b0;
    end else begin
      head_bank <= head_bank ^ pop[0];
      tail <= advance(tail, push);
      count <= count_next;
      backlog <= backlog_next;
      in_ready <= (count_next <= COUNT_BITS'(DEPTH - 2)) & ~backlog_next[1];
    end
  end

  // Number texts straight to the converter, slot k for input lane k
  for (genvar l = 0; l < 2; l++) begin : g_request
    assign conv_req.slot[l].valid = take[l] & single_number[l];
    assign conv_req.slot[l].binary = binary[l];
    assign conv_req.slot[l].bank = take_bank[l];
    assign conv_req.slot[l].tag = take_index[l];
    assign conv_req.slot[l].used = used[l];
    assign conv_req.slot[l].data = in_piece[l].data;
  end

  // Busy while any piece is held
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (count_next != '0) | accept | (|out_valid);
    end
  end

endmodule

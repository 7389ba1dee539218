// Hold queue

module hold
  import cyanite_pkg::*;
  import number_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  piece_t in_piece [3],
  input  logic [2:0] in_valid,
  output logic in_ready,

  output req_t conv_req,
  // The input pacing already keeps requests off a converter that is not ready
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic conv_req_ready,
  input  res_t conv_res,
  /* verilator lint_on UNUSEDSIGNAL */

  output held_t out_held [3],
  output held_group_t out_group,
  output logic [2:0] out_valid,
  input  logic out_ready,

  output logic busy
);

  // Three banks, queue position p in bank p mod 3 at entry p / 3
  localparam int LANES = 3;
  localparam int BANKS = 3;
  localparam int BANK_ENTRIES = 9;
  localparam int DEPTH = BANKS * BANK_ENTRIES;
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
  function automatic logic [TAG_BITS-1:0] advance(input logic [TAG_BITS-1:0] position,
                                                  input logic [1:0] step);
    logic [TAG_BITS:0] sum;
    sum = {1'b0, position} + (TAG_BITS + 1)'(step);
    if (sum >= (TAG_BITS + 1)'(DEPTH)) begin
      sum = sum - (TAG_BITS + 1)'(DEPTH);
    end
    return sum[TAG_BITS-1:0];
  endfunction

  // Step a bank
  function automatic logic [1:0] rotate(input logic [1:0] bank, input logic [1:0] step);
    logic [2:0] sum;
    sum = 3'(bank) + 3'(step);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Lane of bank b in a group that starts at bank base
  function automatic logic [1:0] lane_of(input logic [1:0] bank, input logic [1:0] base);
    return rotate(bank, (base == 2'd0) ? 2'd0 : 2'(2'd3 - base));
  endfunction

  logic [1:0] head_bank;
  logic [1:0] tail_bank;
  logic [TAG_BITS-1:0] tail;
  logic [COUNT_BITS-1:0] count;
  logic [LANES-1:0] available;
  logic accept;
  logic [1:0] push;
  logic [1:0] pop;

  assign accept = in_ready & in_valid[0];
  assign push = accept ? 2'(in_valid[0]) + 2'(in_valid[1]) + 2'(in_valid[2]) : 2'd0;

  // Classify the incoming pieces
  logic [LANES-1:0] single_number;
  logic [LANES-1:0] long_number;
  logic [LANES-1:0] binary;
  logic [LANES-1:0][31:0] used;

  for (genvar l = 0; l < LANES; l++) begin : g_class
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

  // Positions of the lanes, and the lane that each bank takes
  logic [LANES-1:0] take;
  logic [LANES-1:0][TAG_BITS-1:0] take_position;
  logic [BANKS-1:0] write_valid;
  fixed_t [BANKS-1:0] write_fixed;
  result_fields_t [BANKS-1:0] write_result;
  logic [BANKS-1:0] write_pending;

  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign take[l] = accept & in_valid[l];
    assign take_position[l] = advance(tail, 2'(l));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_write
    piece_t piece;
    logic [1:0] lane;

    assign lane = lane_of(2'(b), tail_bank);
    assign write_valid[b] = take[lane];
    assign piece = in_piece[lane];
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
    assign write_result[b].enc = long_number[lane] ? NUM_TEXT : NUM_INT32;
    assign write_result[b].beyond_int64 = 1'b0;
    assign write_result[b].converted = 1'b0;
    assign write_pending[b] = single_number[lane] | (long_number[lane] & piece.last);
  end

  // Check numbers of several pieces, finishing a cycle after their last piece
  logic [1:0] long_done;
  logic [1:0][TAG_BITS-1:0] long_position;
  logic [1:0] long_fault;
  logic [1:0] long_whole;

  hold_long u_long (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_piece(in_piece),
    .in_take(take),
    .in_position(take_position),
    .done(long_done),
    .done_position(long_position),
    .done_fault(long_fault),
    .done_whole(long_whole)
  );

  // Results of both integer slots and of the binary64 lane, tagged by queue position
  localparam int SOURCES = 3;
  result_t [SOURCES-1:0] returned;
  logic [SOURCES-1:0] returned_value;

  assign returned[0] = conv_res.slot[0];
  assign returned[1] = conv_res.slot[1];
  assign returned[2].valid = conv_res.binary64.valid;
  assign returned[2].tag = conv_res.binary64.tag;
  assign returned[2].enc = conv_res.binary64.text ? NUM_TEXT : NUM_DOUBLE;
  assign returned[2].value = conv_res.binary64.value;
  assign returned[2].beyond_int64 = 1'b0;
  assign returned[2].err_syntax = 1'b0;
  assign returned_value[0] = conv_res.slot[0].enc != NUM_TEXT;
  assign returned_value[1] = conv_res.slot[1].enc != NUM_TEXT;
  assign returned_value[2] = ~conv_res.binary64.text;

  // Entries
  logic [BANKS-1:0][BANK_ENTRIES-1:0] write_select;
  fixed_t [BANKS-1:0][BANK_ENTRIES-1:0] fixed;
  result_fields_t [BANKS-1:0][BANK_ENTRIES-1:0] result;
  logic [BANKS-1:0][BANK_ENTRIES-1:0] pending;
  logic [BANKS-1:0][BANK_ENTRIES-1:0] long_err;
  logic [BANKS-1:0][BANK_ENTRIES-1:0] long_beyond;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar i = 0; i < BANK_ENTRIES; i++) begin : g_entry
      localparam logic [TAG_BITS-1:0] POSITION = TAG_BITS'(BANKS * i + b);

      logic load_input;
      logic [SOURCES-1:0] hit;
      logic load_result;
      logic load_data;
      logic [1:0] long_hit;
      logic load_long;
      logic clk_fixed;
      logic clk_data;
      logic clk_flags;

      assign load_input = write_valid[b] & write_select[b][i];
      for (genvar k = 0; k < SOURCES; k++) begin : g_hit
        assign hit[k] = returned[k].valid & (returned[k].tag == POSITION);
      end
      assign load_result = |hit;
      assign load_data = load_input | (|(hit & returned_value));
      assign long_hit[0] = long_done[0] & (long_position[0] == POSITION);
      assign long_hit[1] = long_done[1] & (long_position[1] == POSITION);
      assign load_long = |long_hit;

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
          long_err_q <= |(long_hit & long_fault);
          long_beyond_q <= |(long_hit & ~long_fault & long_whole);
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
        data_q <= ({64{load_input}} & write_result[b].data) | ({64{hit[0]}} & returned[0].value)
                | ({64{hit[1]}} & returned[1].value) | ({64{hit[2]}} & returned[2].value);
      end

      always_ff @(posedge clk_flags) begin
        if (load_input) begin
          err_syntax_q <= write_result[b].err_syntax;
          enc_q <= write_result[b].enc;
          beyond_q <= 1'b0;
          converted_q <= 1'b0;
        end else begin
          err_syntax_q <= err_syntax_q | (|(hit & {returned[2].err_syntax, returned[1].err_syntax,
                                                   returned[0].err_syntax}));
          enc_q <= hit[0] ? returned[0].enc : (hit[1] ? returned[1].enc : returned[2].enc);
          beyond_q <= (hit[0] & returned[0].beyond_int64) | (hit[1] & returned[1].beyond_int64);
          converted_q <= |(hit & returned_value);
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

  // Read every bank at its head, taking a result that arrives this cycle
  logic [BANKS-1:0][BANK_ENTRIES-1:0] read_select;
  logic [BANKS-1:0][TAG_BITS-1:0] head_position;
  fixed_t [BANKS-1:0] read_fixed;
  result_fields_t [BANKS-1:0] read_result;
  logic [BANKS-1:0] read_ready;
  logic [BANKS-1:0] read_long_err;
  logic [BANKS-1:0] read_long_beyond;

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    result_fields_t stored;
    logic [SOURCES-1:0] hit;
    logic waiting;

    // Select the head entry of the bank
    always_comb begin
      stored = '0;
      read_fixed[b] = '0;
      read_long_err[b] = 1'b0;
      read_long_beyond[b] = 1'b0;
      waiting = 1'b0;
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        if (read_select[b][i]) begin
          stored = stored | result[b][i];
          read_fixed[b] = read_fixed[b] | fixed[b][i];
          read_long_err[b] = read_long_err[b] | long_err[b][i];
          read_long_beyond[b] = read_long_beyond[b] | long_beyond[b][i];
          waiting = waiting | pending[b][i];
        end
      end
    end

    for (genvar k = 0; k < SOURCES; k++) begin : g_hit
      assign hit[k] = returned[k].valid & (returned[k].tag == head_position[b]);
    end
    assign read_ready[b] = ~waiting | (|hit);

    always_comb begin
      read_result[b] = stored;
      for (int k = 0; k < SOURCES; k++) begin
        if (hit[k]) begin
          read_result[b].err_syntax = stored.err_syntax | returned[k].err_syntax;
          read_result[b].enc = returned[k].enc;
          read_result[b].beyond_int64 = returned[k].beyond_int64;
          if (returned_value[k]) begin
            read_result[b].data = returned[k].value;
            read_result[b].converted = 1'b1;
          end
        end
      end
    end
  end

  // Release up to three pieces in order, at most two of them first pieces
  logic load_out;
  logic [LANES-1:0][1:0] release_bank;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] release_lane;
  logic [LANES-1:0] pop_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign release_bank[l] = rotate(head_bank, 2'(l));
    assign lane_ready[l] = read_ready[release_bank[l]];
    assign lane_first[l] = read_fixed[release_bank[l]].first;
  end

  assign load_out = ~out_valid[0] | out_ready;
  assign release_lane[0] = available[0] & lane_ready[0];
  assign release_lane[1] = release_lane[0] & available[1] & lane_ready[1];
  assign release_lane[2] = release_lane[1] & available[2] & lane_ready[2] & ~(&lane_first);
  assign pop_lane = {LANES{load_out}} & release_lane;
  assign pop = 2'(pop_lane[0]) + 2'(pop_lane[1]) + 2'(pop_lane[2]);

  piece_t [LANES-1:0] release_piece;
  logic [LANES-1:0][1:0] release_enc;
  logic [LANES-1:0] release_beyond;
  logic [LANES-1:0] release_converted;

  for (genvar l = 0; l < LANES; l++) begin : g_out
    fixed_t fixed_part;
    result_fields_t result_part;
    logic number;

    assign fixed_part = read_fixed[release_bank[l]];
    assign result_part = read_result[release_bank[l]];
    assign number = fixed_part.kind == PK_NUMBER;
    assign release_piece[l].kind = fixed_part.kind;
    assign release_piece[l].first = fixed_part.first;
    assign release_piece[l].last = fixed_part.last;
    assign release_piece[l].sep = fixed_part.sep;
    assign release_piece[l].len = fixed_part.len;
    assign release_piece[l].data = {fixed_part.data, result_part.data};
    assign release_piece[l].err_syntax = result_part.err_syntax | read_long_err[release_bank[l]];
    assign release_piece[l].err_bson = fixed_part.err_bson;
    assign release_piece[l].has_nul = fixed_part.has_nul;
    assign release_enc[l] = number ? result_part.enc : NUM_INT32;
    assign release_converted[l] = result_part.converted;
    assign release_beyond[l] = result_part.beyond_int64 | read_long_beyond[release_bank[l]];
  end

  logic clk_out;

  clock_gate u_gate_out (
    .clk(clk),
    .enable(load_out),
    .test_enable(scan_en),
    .gated_clk(clk_out)
  );

  // Register the value only as the low data bits, which hold it for a converted number
  piece_t [LANES-1:0] out_piece;
  logic [LANES-1:0][1:0] out_enc;
  logic [LANES-1:0] out_beyond;
  logic [LANES-1:0] out_converted;

  always_ff @(posedge clk_out) begin
    for (int l = 0; l < LANES; l++) begin
      out_piece[l] <= release_piece[l];
      out_enc[l] <= release_enc[l];
      out_beyond[l] <= release_beyond[l];
      out_converted[l] <= release_converted[l];
    end
  end

  // Register the group decode with the pieces, so the scope stack's grammar loop starts from it.
  // It loads under an enable rather than the output clock gate, so it launches on the ungated
  // clock like the loop's own registers.
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_group <= back_pkg::group_decode(release_piece, release_lane);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_value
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

  // Send the first number of a transfer on slot 0 and the second on slot 1. A transfer holds at most
  // two first pieces, so slot 0 serves lanes 0 and 1 and slot 1 lanes 1 and 2.
  logic [1:0] request_valid;
  logic [1:0][1:0] request_lane;

  assign request_lane[0] = single_number[0] ? 2'd0 : 2'd1;
  assign request_lane[1] = single_number[2] ? 2'd2 : 2'd1;
  assign request_valid[0] = accept & (single_number[0] | single_number[1]);
  assign request_valid[1] = accept & (single_number[2] | (single_number[0] & single_number[1]));

  for (genvar s = 0; s < 2; s++) begin : g_request
    assign conv_req.slot[s].valid = request_valid[s];
    assign conv_req.slot[s].binary = binary[request_lane[s]];
    assign conv_req.slot[s].bank = 1'(s);
    assign conv_req.slot[s].tag = take_position[request_lane[s]];
    assign conv_req.slot[s].used = used[request_lane[s]];
    assign conv_req.slot[s].data = in_piece[request_lane[s]].data;
  end

  // Queue pointers and the registered input ready. The backlog of the binary64 lane is counted as
  // the converter counts it, so that a pair is never offered when it could overfill the lane.
  logic [COUNT_BITS-1:0] count_next;
  logic [1:0] binary_take;
  logic [1:0] backlog;
  logic [2:0] backlog_sum;
  logic [1:0] backlog_next;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign binary_take[0] = request_valid[0] & binary[request_lane[0]];
  assign binary_take[1] = request_valid[1] & binary[request_lane[1]];
  assign backlog_sum = 3'(backlog) + 3'(binary_take[0]) + 3'(binary_take[1]);
  assign backlog_next = (backlog_sum == 3'd0) ? 2'd0 : 2'(backlog_sum - 3'd1);

  // Step the pointers of every bank that takes a piece or gives up its head entry
  logic [BANKS-1:0] bank_pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_pointer
    assign bank_pop[b] = pop_lane[lane_of(2'(b), head_bank)];

    always_ff @(posedge clk) begin
      if (rst) begin
        read_select[b] <= BANK_ENTRIES'(1);
        head_position[b] <= TAG_BITS'(b);
      end else if (bank_pop[b]) begin
        read_select[b] <= {read_select[b][BANK_ENTRIES-2:0], read_select[b][BANK_ENTRIES-1]};
        head_position[b] <= advance(head_position[b], 2'd3);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_select[b] <= BANK_ENTRIES'(1);
      end else if (write_valid[b]) begin
        write_select[b] <= {write_select[b][BANK_ENTRIES-2:0], write_select[b][BANK_ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= 2'd0;
      tail_bank <= 2'd0;
      tail <= '0;
      count <= '0;
      available <= '0;
      backlog <= '0;
      in_ready <= 1'b0;
    end else begin
      head_bank <= rotate(head_bank, pop);
      tail_bank <= rotate(tail_bank, push);
      tail <= advance(tail, push);
      count <= count_next;
      for (int k = 0; k < LANES; k++) begin
        available[k] <= count_next > COUNT_BITS'(k);
      end
      backlog <= backlog_next;
      in_ready <= (count_next <= COUNT_BITS'(DEPTH - LANES)) & ~backlog_next[1];
    end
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

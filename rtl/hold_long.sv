// Grammar check of numbers longer than one piece

module hold_long
  import cyanite_pkg::*;
  import number_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  piece_t in_piece [3],
  input  logic [2:0] in_take,
  input  logic [2:0][TAG_BITS-1:0] in_position,

  output logic [1:0] done,
  output logic [1:0][TAG_BITS-1:0] done_position,
  output logic [1:0] done_fault,
  output logic [1:0] done_whole
);

  // Character at the end of the previous piece
  typedef struct packed {
    logic digit;
    logic point;
    logic exp;
    logic sign;
  } edge_t;

  // What one piece tells the next
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic [TAG_BITS-1:0] position;
    logic fault;
    logic any_point;
    logic any_exp;
    edge_t head;
    logic head_minus;
    logic head_plus;
    logic next_digit;
    edge_t tail;
  } summary_t;

  // Stage 1, the checks that need nothing from other pieces
  summary_t [2:0] summary;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0] valid;
    logic [33:0] is_digit;
    logic [33:0] is_zero;
    logic [31:0] is_point;
    logic [31:0] is_exp;
    logic [31:0] is_minus;
    logic [31:0] is_plus;
    logic [31:0] is_other;
    logic [31:0] exp_seen;
    logic [31:0] point_seen;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0] fault;
    logic start_fault;
    logic final_piece;

    for (genvar i = 0; i < 32; i++) begin : g_class
      logic [7:0] char;
      assign char = in_piece[l].data[8*i+:8];
      assign valid[i] = 6'(i) < in_piece[l].len;
      assign is_digit[i] = valid[i] & (char[7:4] == 4'h3) & (char[3:0] <= 4'd9);
      assign is_zero[i] = valid[i] & (char == 8'h30);
      assign is_point[i] = valid[i] & (char == 8'h2E);
      assign is_exp[i] = valid[i] & ((char == 8'h65) | (char == 8'h45));
      assign is_minus[i] = valid[i] & (char == 8'h2D);
      assign is_plus[i] = valid[i] & (char == 8'h2B);
      assign is_other[i] = valid[i] & ~(is_digit[i] | is_point[i] | is_exp[i] | is_minus[i] | is_plus[i]);
    end

    assign valid[33:32] = '0;
    assign is_digit[33:32] = '0;
    assign is_zero[33:32] = '0;
    assign final_piece = in_piece[l].last;

    number_prefix #(.WIDTH(32)) u_exp_seen (
      .in_bits(is_exp),
      .out_bits(exp_seen)
    );

    number_prefix #(.WIDTH(32)) u_point_seen (
      .in_bits(is_point),
      .out_bits(point_seen)
    );

    // Position 0 waits for the previous piece, and the last position of a full piece for the next
    for (genvar i = 0; i < 32; i++) begin : g_rule
      logic interior;
      logic ahead;
      logic after_exp;
      logic after_digit;
      logic before_point;
      logic before_exp;
      if (i == 0) begin : g_head
        assign interior = 1'b0;
        assign after_exp = 1'b0;
        assign after_digit = 1'b0;
        assign before_point = 1'b0;
        assign before_exp = 1'b0;
      end else begin : g_body
        assign interior = 1'b1;
        assign after_exp = is_exp[i-1];
        assign after_digit = is_digit[i-1];
        assign before_point = point_seen[i-1];
        assign before_exp = exp_seen[i-1];
      end
      assign ahead = valid[i+1] | final_piece;
      assign fault[i] = is_other[i]
                      | (is_point[i] & (before_point | before_exp | (interior & ~after_digit)
                                        | (ahead & ~is_digit[i+1])))
                      | (is_exp[i] & (before_exp | (interior & ~after_digit)
                                      | (ahead & ~(is_digit[i+1] | is_minus[(i<31)?i+1:31] & (i < 31)
                                                   | is_plus[(i<31)?i+1:31] & (i < 31)))))
                      | (is_minus[i] & interior & ~after_exp)
                      | (is_plus[i] & interior & ~after_exp)
                      | ((is_minus[i] | is_plus[i]) & interior & ahead & ~is_digit[i+1])
                      | (final_piece & valid[i] & ~valid[i+1] & ~is_digit[i]);
    end

    // The number's first piece starts with a digit, and no other digit follows a leading zero
    assign start_fault = in_piece[l].first & (is_minus[0] ? (~is_digit[1] | (is_zero[1] & is_digit[2]))
                                                          : (~is_digit[0] | (is_zero[0] & is_digit[1])));

    assign summary[l].valid = in_take[l] & (in_piece[l].kind == PK_NUMBER) & ~(in_piece[l].first
                              & in_piece[l].last);
    assign summary[l].first = in_piece[l].first;
    assign summary[l].last = final_piece;
    assign summary[l].position = in_position[l];
    assign summary[l].fault = (|fault) | start_fault;
    assign summary[l].any_point = |is_point;
    assign summary[l].any_exp = |is_exp;
    assign summary[l].head.digit = is_digit[0];
    assign summary[l].head.point = is_point[0];
    assign summary[l].head.exp = is_exp[0];
    assign summary[l].head.sign = is_minus[0] | is_plus[0];
    assign summary[l].head_minus = is_minus[0];
    assign summary[l].head_plus = is_plus[0];
    assign summary[l].next_digit = is_digit[1] | (~valid[1] & ~final_piece);
    assign summary[l].tail.digit = is_digit[31];
    assign summary[l].tail.point = is_point[31];
    assign summary[l].tail.exp = is_exp[31];
    assign summary[l].tail.sign = is_minus[31] | is_plus[31];
  end

  logic [2:0] taken;
  logic clk_summary;
  summary_t [2:0] summary_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
    end else begin
      taken <= {summary[2].valid, summary[1].valid, summary[0].valid};
    end
  end

  clock_gate u_gate_summary (
    .clk(clk),
    .enable(summary[0].valid | summary[1].valid | summary[2].valid),
    .test_enable(scan_en),
    .gated_clk(clk_summary)
  );

  always_ff @(posedge clk_summary) begin
    summary_q <= summary;
  end

  // Stage 2, join the pieces in order
  typedef struct packed {
    edge_t tail;
    logic point;
    logic exp;
    logic fault;
  } state_t;

  state_t state;
  state_t [3:0] chain;
  logic [2:0] finish;

  assign chain[0] = state;

  for (genvar l = 0; l < 3; l++) begin : g_join
    /* verilator lint_off UNUSEDSIGNAL */
    summary_t piece;
    /* verilator lint_on UNUSEDSIGNAL */
    state_t prior;
    logic joint_fault;

    assign piece = summary_q[l];
    assign prior = piece.first ? '0 : chain[l];

    // Rules across the joint and across pieces
    assign joint_fault = (prior.tail.point & ~piece.head.digit)
                       | (prior.tail.sign & ~piece.head.digit)
                       | (prior.tail.exp & ~(piece.head.digit | piece.head.sign))
                       | (piece.head.point & (~prior.tail.digit | prior.point | prior.exp))
                       | (piece.head.exp & (~prior.tail.digit | prior.exp))
                       | (piece.head_minus & ~piece.first & ~prior.tail.exp)
                       | (piece.head_plus & ~prior.tail.exp)
                       | (piece.head.sign & ~piece.next_digit)
                       | (piece.any_point & (prior.point | prior.exp))
                       | (piece.any_exp & prior.exp);

    always_comb begin
      chain[l+1] = chain[l];
      if (taken[l]) begin
        chain[l+1].tail = piece.tail;
        chain[l+1].point = prior.point | piece.any_point;
        chain[l+1].exp = prior.exp | piece.any_exp;
        chain[l+1].fault = prior.fault | piece.fault | joint_fault;
      end
    end

    assign finish[l] = taken[l] & piece.last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else begin
      state <= chain[3];
    end
  end

  // Report a number that ends in lane 0 or 1 on port 0, and one that ends in lane 2 on port 1. After
  // a number ends in lane 0, lane 1 holds a first piece, which ends no number of several pieces.
  logic lane_1_ends;

  assign lane_1_ends = finish[1];
  assign done[0] = finish[0] | finish[1];
  assign done_position[0] = summary_q[lane_1_ends].position;
  assign done_fault[0] = chain[32'(lane_1_ends)+1].fault;
  assign done_whole[0] = ~chain[32'(lane_1_ends)+1].point & ~chain[32'(lane_1_ends)+1].exp;
  assign done[1] = finish[2];
  assign done_position[1] = summary_q[2].position;
  assign done_fault[1] = chain[3].fault;
  assign done_whole[1] = ~chain[3].point & ~chain[3].exp;

endmodule

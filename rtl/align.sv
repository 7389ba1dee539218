// Token aligner

module align
  import cyanite_pkg::*;
  import front_pkg::*;
#(
  parameter int WINDOW_BYTES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  token_t in_token,
  input  logic in_valid,
  output logic in_ready,
  output piece_t out_piece [2],
  output logic [1:0] out_valid,
  input  logic out_ready,
  output logic busy
);

  localparam int TOKEN_W = $bits(token_t);

  // Pipeline handshakes
  logic ready_w;
  logic ready_x;
  logic valid_w;
  logic valid_x;
  logic load_w;
  logic load_x;
  logic x_taken;

  // Input skid buffer
  token_t head;
  logic [TOKEN_W-1:0] head_bits;
  logic head_valid;

  front_skid #(
    .WIDTH(TOKEN_W)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(in_token),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(head_bits),
    .out_valid(head_valid),
    .out_ready(ready_w)
  );

  assign head = token_t'(head_bits);

  // Stage W: pick the two-word window and shift it by 16 and 8 bytes
  logic [255:0] history_0;
  logic [255:0] history_1;
  logic [255:0] history_2;
  logic [311:0] coarse [2];
  logic history_clk [3];
  logic [2:0] history_load;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [503:0] window;
      logic [375:0] half;
      case (head.bound[lane].start[6:5])
        2'd0: window = {history_1[247:0], history_0};
        2'd1: window = {history_2[247:0], history_1};
        default: window = {248'd0, history_2};
      endcase
      half = head.bound[lane].start[4] ? window[503:128] : window[375:0];
      coarse[lane] = head.bound[lane].start[3] ? half[375:64] : half[311:0];
    end
  end

  assign ready_w = ~valid_w | ready_x;
  assign load_w = ready_w & head_valid;

  // Shift the word history once the step's pieces are taken
  assign history_load[0] = load_w & head.shift;
  assign history_load[1] = load_w & head.shift;
  assign history_load[2] = load_w & (head.shift | head.fill);

  for (genvar i = 0; i < 3; i++) begin : g_history
    clock_gate u_gate_history (
      .clk(clk),
      .enable(history_load[i]),
      .test_enable(scan_en),
      .gated_clk(history_clk[i])
    );
  end

  always_ff @(posedge history_clk[0]) begin
    history_0 <= history_1;
  end

  always_ff @(posedge history_clk[1]) begin
    history_1 <= history_2;
  end

  always_ff @(posedge history_clk[2]) begin
    history_2 <= head.data;
  end

  bound_t w_bound [2];
  logic [311:0] w_coarse [2];
  logic clk_w;

  clock_gate u_gate_w (
    .clk(clk),
    .enable(load_w),
    .test_enable(scan_en),
    .gated_clk(clk_w)
  );

  always_ff @(posedge clk_w) begin
    w_bound[0] <= head.bound[0];
    w_bound[1] <= head.bound[1];
    w_coarse <= coarse;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_w <= 1'b0;
    end else if (ready_w) begin
      valid_w <= head_valid;
    end
  end

  // Stage X: finish the shift, clear bytes past the end, check literals
  piece_t fine [2];
  logic [1:0] fine_valid;
  logic [1:0] fine_slow;
  logic [31:0] fine_backslash [2];
  logic [31:0] fine_first [2];
  logic [1:0] lane_number;
  logic scalar_number;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [279:0] step_4;
      logic [263:0] step_2;
      logic [255:0] step_1;
      logic [255:0] bytes;
      logic [31:0] used;
      logic [31:0] backslash;
      logic literal_ok;
      logic number_start;
      logic [7:0] lead;
      step_4 = w_bound[lane].start[2] ? w_coarse[lane][311:32] : w_coarse[lane][279:0];
      step_2 = w_bound[lane].start[1] ? step_4[279:16] : step_4[263:0];
      step_1 = w_bound[lane].start[0] ? step_2[263:8] : step_2[255:0];
      for (int i = 0; i < 32; i++) begin
        used[i] = 6'(i) < w_bound[lane].len;
        bytes[8*i +: 8] = used[i] ? step_1[8*i +: 8] : 8'd0;
        backslash[i] = used[i] & (step_1[8*i +: 8] == 8'h5C);
      end
      lead = step_1[7:0];
      number_start = (lead == 8'h2D) | ((lead >= 8'h30) & (lead <= 8'h39));
      literal_ok = w_bound[lane].first & w_bound[lane].last
                 & (((w_bound[lane].len == 6'd4) & (step_1[31:0] == 32'h6575_7274))
                 | ((w_bound[lane].len == 6'd5) & (step_1[39:0] == 40'h65_736C_6166))
                 | ((w_bound[lane].len == 6'd4) & (step_1[31:0] == 32'h6C6C_756E)));
      if (lane == 0) begin
        lane_number[lane] = w_bound[lane].first ? number_start : scalar_number;
      end else begin
        lane_number[lane] = w_bound[lane].first ? number_start : (w_bound[0].valid ? lane_number[0] : scalar_number);
      end
      fine[lane].kind = w_bound[lane].kind;
      fine[lane].first = w_bound[lane].first;
      fine[lane].last = w_bound[lane].last;
      fine[lane].sep = w_bound[lane].sep;
      fine[lane].len = w_bound[lane].len;
      fine[lane].data = bytes;
      fine[lane].err_syntax = w_bound[lane].err;
      fine[lane].err_bson = 1'b0;
      fine[lane].has_nul = 1'b0;
      if (w_bound[lane].kind == PK_NUMBER) begin
        if (~lane_number[lane]) begin
          fine[lane].kind = PK_LITERAL;
          fine[lane].err_syntax = w_bound[lane].err | ~literal_ok;
        end
      end
      fine_valid[lane] = w_bound[lane].valid;
      fine_slow[lane] = (w_bound[lane].kind == PK_STRING) & (|backslash);
      fine_backslash[lane] = backslash;
      fine_first[lane] = backslash & (~backslash + 1'b1);
    end
  end

  assign ready_x = ~valid_x | x_taken;
  assign load_x = ready_x & valid_w;

  // Remember whether a long scalar began as a number
  always_ff @(posedge clk) begin
    if (rst) begin
      scalar_number <= 1'b0;
    end else if (load_x) begin
      if (fine_valid[1] & (w_bound[1].kind == PK_NUMBER)) begin
        scalar_number <= lane_number[1];
      end else if (fine_valid[0] & (w_bound[0].kind == PK_NUMBER)) begin
        scalar_number <= lane_number[0];
      end
    end
  end

  piece_t x_piece [2];
  logic [1:0] x_valid;
  logic [1:0] x_slow;
  logic [31:0] x_backslash [2];
  logic [31:0] x_first [2];
  logic clk_x;

  clock_gate u_gate_x (
    .clk(clk),
    .enable(load_x),
    .test_enable(scan_en),
    .gated_clk(clk_x)
  );

  always_ff @(posedge clk_x) begin
    x_piece <= fine;
    x_valid <= fine_valid;
    x_slow <= fine_slow;
    x_backslash <= fine_backslash;
    x_first <= fine_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_x <= 1'b0;
    end else if (ready_x) begin
      valid_x <= valid_w;
    end
  end

  // Stage R: fast pieces out, strings with escapes through the decoder
  logic lane0_done;
  logic slow_token;
  logic out_free;
  logic engine_busy;
  logic engine_holding;
  logic engine_take;
  logic engine_ready;
  logic engine_lane;
  piece_t engine_piece;
  logic engine_valid;
  logic engine_final;
  logic engine_out;
  logic [1:0] lane_slow;
  logic [1:0] lane_live;
  piece_t next_piece [2];
  logic [1:0] next_valid;
  logic out_load;
  logic lane0_done_next;
  logic slow_token_next;

  assign out_free = ~(|out_valid) | out_ready;
  assign lane_live[0] = valid_x & x_valid[0] & ~lane0_done;
  assign lane_live[1] = valid_x & x_valid[1];
  assign lane_slow[0] = (x_piece[0].kind == PK_STRING) & (x_slow[0] | slow_token);
  assign lane_slow[1] = (x_piece[1].kind == PK_STRING)
                      & (x_slow[1] | (lane0_done ? slow_token : (lane_slow[0] & ~x_piece[0].last)));

  logic [255:0] engine_data [2];

  assign engine_data[0] = x_piece[0].data;
  assign engine_data[1] = x_piece[1].data;

  align_escape u_escape (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(engine_data),
    .in_lane(engine_lane),
    .in_len(x_piece[engine_lane].len),
    .in_backslash(x_backslash[engine_lane]),
    .in_first_backslash(x_first),
    .in_first(x_piece[engine_lane].first),
    .in_last(x_piece[engine_lane].last),
    .in_sep(x_piece[engine_lane].sep),
    .in_err(x_piece[engine_lane].err_syntax),
    .in_valid(engine_take),
    .in_ready(engine_ready),
    .out_piece(engine_piece),
    .out_valid(engine_valid),
    .out_final(engine_final),
    .out_take(engine_out),
    .holding(engine_holding),
    .busy(engine_busy)
  );

  // Queue fast pieces around the decoder's piece, so that stage X can move on while it
  // works. The first queue_ahead entries come before the decoder's piece, the rest after it.
  localparam int QUEUE = 4;
  localparam int COUNT_W = $clog2(QUEUE + 1);

  piece_t queue_piece [QUEUE];
  logic [COUNT_W-1:0] queue_count;
  logic [COUNT_W-1:0] queue_ahead;
  logic [COUNT_W-1:0] queue_count_next;
  logic [COUNT_W-1:0] queue_ahead_next;
  logic [QUEUE-1:0] queue_load;
  piece_t queue_fill [QUEUE];

  // Plan the output lanes as if they are free, so that out_ready steers no data.
  // Lane 0 takes the first queued piece, the decoder's piece or stage X lane 0, and
  // lane 1 what follows it. A fast piece of stage X leaves at once only behind nothing.
  logic plan0_queue;
  logic plan0_engine;
  logic plan0_lane;
  logic plan1_queue1;
  logic plan1_engine;
  logic plan1_queue0;
  logic plan1_lane;

  assign plan0_queue = queue_ahead != '0;
  assign plan0_engine = (queue_ahead == '0) & engine_valid;
  assign plan0_lane = (queue_count == '0) & ~engine_holding & lane_live[0] & ~lane_slow[0];
  assign plan1_queue1 = queue_ahead >= COUNT_W'(2);
  assign plan1_engine = (queue_ahead == COUNT_W'(1)) & engine_valid;
  assign plan1_queue0 = (queue_ahead == '0) & (queue_count != '0) & engine_valid & engine_final;
  assign plan1_lane = plan0_lane & lane_live[1] & ~lane_slow[1];
  assign engine_out = out_free & (plan0_engine | plan1_engine);

  // Find room in the queue from registers, with out_free taken last, because it leads to
  // the decoder's take and the E1 path behind it
  logic [COUNT_W-1:0] planned_pops;
  logic room_one;
  logic room_two;

  assign planned_pops = COUNT_W'(plan0_queue) + COUNT_W'(plan1_queue1) + COUNT_W'(plan1_queue0);
  assign room_one = out_free ? (queue_count - planned_pops != COUNT_W'(QUEUE))
                             : (queue_count != COUNT_W'(QUEUE));
  assign room_two = out_free ? (queue_count - planned_pops < COUNT_W'(QUEUE - 1))
                             : (queue_count < COUNT_W'(QUEUE - 1));

  always_comb begin
    next_piece[0] = ({$bits(piece_t){plan0_queue}} & queue_piece[0])
                  | ({$bits(piece_t){plan0_engine}} & engine_piece)
                  | ({$bits(piece_t){plan0_lane}} & x_piece[0]);
    next_piece[1] = ({$bits(piece_t){plan1_queue1}} & queue_piece[1])
                  | ({$bits(piece_t){plan1_engine}} & engine_piece)
                  | ({$bits(piece_t){plan1_queue0}} & queue_piece[0])
                  | ({$bits(piece_t){plan1_lane}} & x_piece[1]);
    next_valid[0] = plan0_queue | plan0_engine | plan0_lane;
    next_valid[1] = plan1_queue1 | plan1_engine | plan1_queue0 | plan1_lane;
  end

  // Move stage X's pieces into the decoder, out, or into the queue
  always_comb begin
    logic engine_stays;
    logic [COUNT_W-1:0] queue_pops;
    logic [COUNT_W-1:0] queue_left;
    logic [COUNT_W-1:0] pushes;
    logic lane0_queued;
    logic lane0_gone;
    logic lane0_engine;
    logic lane1_gone;
    logic lane1_engine;
    engine_take = 1'b0;
    x_taken = ~valid_x;
    lane0_done_next = lane0_done;
    slow_token_next = slow_token;
    queue_pops = out_free ? planned_pops : '0;
    queue_left = queue_count - queue_pops;
    engine_stays = engine_holding & ~(engine_out & engine_final);
    pushes = '0;
    lane0_queued = 1'b0;

    lane0_gone = ~lane_live[0];
    lane0_engine = 1'b0;
    if (lane_live[0]) begin
      if (lane_slow[0]) begin
        if (engine_ready) begin
          engine_take = 1'b1;
          slow_token_next = ~x_piece[0].last;
          lane0_gone = 1'b1;
          lane0_engine = 1'b1;
        end
      end else if (out_free & plan0_lane) begin
        lane0_gone = 1'b1;
      end else if (room_one) begin
        pushes = COUNT_W'(1);
        lane0_queued = 1'b1;
        lane0_gone = 1'b1;
      end
    end

    lane1_gone = ~lane_live[1];
    lane1_engine = 1'b0;
    if (lane_live[1] & lane0_gone) begin
      if (lane_slow[1]) begin
        if (engine_ready & ~lane0_engine) begin
          engine_take = 1'b1;
          slow_token_next = ~x_piece[1].last;
          lane1_gone = 1'b1;
          lane1_engine = 1'b1;
        end
      end else if (out_free & plan1_lane) begin
        lane1_gone = 1'b1;
      end else if (lane0_queued ? room_two : room_one) begin
        pushes = pushes + COUNT_W'(1);
        lane1_gone = 1'b1;
      end
    end

    if (valid_x) begin
      x_taken = lane0_gone & lane1_gone;
      lane0_done_next = lane0_gone & ~lane1_gone;
    end

    // Shift the queue down by the pieces sent and append the new ones
    queue_count_next = queue_left + pushes;
    for (int i = 0; i < QUEUE; i++) begin
      queue_fill[i] = (COUNT_W'(i) == queue_left) ? (lane0_queued ? x_piece[0] : x_piece[1]) : x_piece[1];
      for (int j = 1; j <= 2 && i + j < QUEUE; j++) begin
        if ((COUNT_W'(i) < queue_left) & (queue_pops == COUNT_W'(j))) begin
          queue_fill[i] = queue_piece[i + j];
        end
      end
      queue_load[i] = (COUNT_W'(i) < queue_left) ? (queue_pops != '0) : (COUNT_W'(i) < queue_count_next);
    end

    // Count the entries ahead of the decoder's piece
    if (engine_take) begin
      queue_ahead_next = queue_left + COUNT_W'(lane0_queued & lane1_engine);
    end else if (engine_stays) begin
      queue_ahead_next = queue_ahead - queue_pops;
    end else begin
      queue_ahead_next = queue_count_next;
    end
  end

  assign out_load = out_free;

  // Keep the decoder's lane in a register, built from the next state of what picks it.
  // It equals ~(lane_live[0] & lane_slow[0]) every cycle, and keeps the handshake and
  // that logic off the decoder's data path.
  logic engine_lane_next;

  always_comb begin
    logic live_next;
    logic string_next;
    logic slow_next;
    logic done_next;
    live_next = ready_x ? (valid_w & fine_valid[0]) : (valid_x & x_valid[0]);
    string_next = load_x ? (fine[0].kind == PK_STRING) : (x_piece[0].kind == PK_STRING);
    slow_next = load_x ? fine_slow[0] : x_slow[0];
    done_next = (x_taken & valid_x) ? 1'b0 : lane0_done_next;
    engine_lane_next = ~(live_next & ~done_next & string_next & (slow_next | slow_token_next));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_lane <= 1'b1;
    end else begin
      engine_lane <= engine_lane_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_done <= 1'b0;
      slow_token <= 1'b0;
      out_valid <= 2'b00;
    end else begin
      if (x_taken & valid_x) begin
        lane0_done <= 1'b0;
      end else begin
        lane0_done <= lane0_done_next;
      end
      slow_token <= slow_token_next;
      if (out_load) begin
        out_valid <= next_valid;
      end
    end
  end

  logic clk_out;

  clock_gate u_gate_out (
    .clk(clk),
    .enable(out_load & (|next_valid)),
    .test_enable(scan_en),
    .gated_clk(clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_piece[0] <= next_piece[0];
    out_piece[1] <= next_piece[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_ahead <= '0;
    end else begin
      queue_count <= queue_count_next;
      queue_ahead <= queue_ahead_next;
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic clk_queue;
    piece_t stored;

    clock_gate u_gate_queue (
      .clk(clk),
      .enable(queue_load[i]),
      .test_enable(scan_en),
      .gated_clk(clk_queue)
    );

    always_ff @(posedge clk_queue) begin
      stored <= queue_fill[i];
    end

    assign queue_piece[i] = stored;
  end

  assign busy = head_valid | valid_w | valid_x | (|out_valid) | engine_busy | slow_token | (queue_count != '0);

endmodule

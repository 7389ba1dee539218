// Hold queue and converter testbench top

module tb_number
  import cyanite_pkg::*;
  import number_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [2:0] in_valid,
  output logic in_ready,
  input  logic [2:0][2:0] in_kind,
  input  logic [2:0] in_first,
  input  logic [2:0] in_last,
  input  logic [2:0][1:0] in_sep,
  input  logic [2:0][5:0] in_len,
  input  logic [2:0][255:0] in_data,
  input  logic [2:0] in_err_syntax,
  input  logic [2:0] in_err_bson,
  input  logic [2:0] in_has_nul,

  output logic [2:0] out_valid,
  input  logic out_ready,
  output logic [2:0][2:0] out_kind,
  output logic [2:0] out_first,
  output logic [2:0] out_last,
  output logic [2:0][1:0] out_sep,
  output logic [2:0][5:0] out_len,
  output logic [2:0][255:0] out_data,
  output logic [2:0] out_err_syntax,
  output logic [2:0] out_err_bson,
  output logic [2:0] out_has_nul,
  output logic [2:0][1:0] out_enc,
  output logic [2:0][63:0] out_value,
  output logic [2:0] out_beyond,

  input  logic table_we,
  input  logic [9:0] table_index,
  input  logic [127:0] table_data,

  output logic request_refused,
  output logic group_mismatch,
  output logic soft_int64,
  output logic busy_hold,
  output logic busy_number
);

  piece_t piece [3];
  held_t held [3];
  held_group_t group;
  piece_t [2:0] held_piece;
  req_t conv_req;
  logic conv_req_ready;
  res_t conv_res;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    assign piece[l].kind = in_kind[l];
    assign piece[l].first = in_first[l];
    assign piece[l].last = in_last[l];
    assign piece[l].sep = in_sep[l];
    assign piece[l].len = in_len[l];
    assign piece[l].data = in_data[l];
    assign piece[l].err_syntax = in_err_syntax[l];
    assign piece[l].err_bson = in_err_bson[l];
    assign piece[l].has_nul = in_has_nul[l];
    assign out_kind[l] = held[l].piece.kind;
    assign out_first[l] = held[l].piece.first;
    assign out_last[l] = held[l].piece.last;
    assign out_sep[l] = held[l].piece.sep;
    assign out_len[l] = held[l].piece.len;
    assign out_data[l] = held[l].piece.data;
    assign out_err_syntax[l] = held[l].piece.err_syntax;
    assign out_err_bson[l] = held[l].piece.err_bson;
    assign out_has_nul[l] = held[l].piece.has_nul;
    assign out_enc[l] = held[l].num_enc;
    assign out_value[l] = held[l].num_value;
    assign out_beyond[l] = held[l].num_beyond_int64;
  end

  // Flag a request that the converter is not ready for
  assign request_refused = (conv_req.slot[0].valid | conv_req.slot[1].valid) & ~conv_req_ready;

  // Flag a group decode that does not match the pieces released with it
  for (genvar l = 0; l < 3; l++) begin : g_held_piece
    assign held_piece[l] = held[l].piece;
  end
  assign group_mismatch = out_valid[0] & (group != back_pkg::group_decode(held_piece, out_valid));

  hold u_hold (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_piece(piece),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .conv_req(conv_req),
    .conv_req_ready(conv_req_ready),
    .conv_res(conv_res),
    .out_held(held),
    .out_group(group),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .busy(busy_hold)
  );

  number u_number (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .conv_req(conv_req),
    .conv_req_ready(conv_req_ready),
    .conv_res(conv_res),
    .table_we(table_we),
    .table_index(table_index),
    .table_data(table_data),
    .soft_int64(soft_int64),
    .busy(busy_number)
  );

endmodule

// Front-end testbench top

module front_tb (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic [255:0] s_tdata,
  input  logic [31:0] s_tkeep,
  input  logic s_tlast,
  input  logic s_tvalid,
  output logic s_tready,
  output logic [2:0] kind [2],
  output logic [1:0] first_last [2],
  output logic [1:0] piece_sep [2],
  output logic [5:0] len [2],
  output logic [255:0] data [2],
  output logic [2:0] flags [2],
  output logic [1:0] piece_valid,
  input  logic piece_ready,
  output logic [8:0] stored_words,
  output logic busy
);

  import cyanite_pkg::*;

  word_t word;
  logic word_valid;
  logic word_ready;
  front_pkg::class_t classed;
  logic classed_valid;
  logic classed_ready;
  front_pkg::token_t token;
  logic token_valid;
  logic token_ready;
  piece_t piece [2];
  logic [3:0] unit_busy;

  ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .enable(enable),
    .s_tdata(s_tdata),
    .s_tkeep(s_tkeep),
    .s_tlast(s_tlast),
    .s_tvalid(s_tvalid),
    .s_tready(s_tready),
    .out_word(word),
    .out_valid(word_valid),
    .out_ready(word_ready),
    .busy(unit_busy[0])
  );

  classify u_classify (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_word(word),
    .in_valid(word_valid),
    .in_ready(word_ready),
    .out_class(classed),
    .out_valid(classed_valid),
    .out_ready(classed_ready),
    .busy(unit_busy[1])
  );

  scan #(
    .WINDOW_BYTES(32)
  ) u_scan (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_class(classed),
    .in_valid(classed_valid),
    .in_ready(classed_ready),
    .out_token(token),
    .out_valid(token_valid),
    .out_ready(token_ready),
    .busy(unit_busy[2])
  );

  align #(
    .WINDOW_BYTES(32)
  ) u_align (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_token(token),
    .in_valid(token_valid),
    .in_ready(token_ready),
    .out_piece(piece),
    .out_valid(piece_valid),
    .out_ready(piece_ready),
    .busy(unit_busy[3])
  );

  // Flatten the pieces for the harness
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign kind[lane] = piece[lane].kind;
    assign first_last[lane] = {piece[lane].first, piece[lane].last};
    assign piece_sep[lane] = piece[lane].sep;
    assign len[lane] = piece[lane].len;
    assign data[lane] = piece[lane].data;
    assign flags[lane] = {piece[lane].err_syntax, piece[lane].err_bson, piece[lane].has_nul};
  end

  // Show the overflow store's fill to the harness
  assign stored_words = u_ingress.stored;

  assign busy = |unit_busy;

endmodule

// Front-end testbench top

module front_tb #(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic [255:0] s_tdata,
  input  logic [31:0] s_tkeep,
  input  logic s_tlast,
  input  logic s_tvalid,
  output logic s_tready,
  output logic [2:0] kind [LANES],
  output logic [1:0] first_last [LANES],
  output logic [1:0] piece_sep [LANES],
  output logic [5:0] len [LANES],
  output logic [255:0] data [LANES],
  output logic [2:0] flags [LANES],
  output logic [LANES-1:0] piece_valid,
  input  logic piece_ready,
  output logic [8:0] stored_words,
  output logic token_fault,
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
  piece_t piece [LANES];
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
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign kind[lane] = piece[lane].kind;
    assign first_last[lane] = {piece[lane].first, piece[lane].last};
    assign piece_sep[lane] = piece[lane].sep;
    assign len[lane] = piece[lane].len;
    assign data[lane] = piece[lane].data;
    assign flags[lane] = {piece[lane].err_syntax, piece[lane].err_bson, piece[lane].has_nul};
  end

  // Flag a scanner step with a gap in its lanes or more than two first pieces
  localparam int BOUNDS = $bits(token.bound) / $bits(front_pkg::bound_t);

  always_ff @(posedge clk) begin
    if (rst) begin
      token_fault <= 1'b0;
    end else if (token_valid & token_ready) begin
      int firsts;
      firsts = 0;
      for (int k = 0; k < BOUNDS; k++) begin
        if (token.bound[k].valid) begin
          firsts = firsts + int'(token.bound[k].first);
          if (k > 0 && !token.bound[k-1].valid) begin
            token_fault <= 1'b1;
          end
        end
      end
      if (firsts > 2) begin
        token_fault <= 1'b1;
      end
    end
  end

  // Show the overflow store's fill to the harness
  assign stored_words = u_ingress.stored;

  assign busy = |unit_busy;

endmodule

// Cyanite-ENC encoder engine

module cyanite_enc #(
  parameter int WINDOW_BYTES = 32
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic m_axis_tuser,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic scan_ring_in,
  output logic scan_ring_out
);

  import cyanite_pkg::*;

  // Resets
  logic core_rst;
  logic ring_rst;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_async(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

  // Register interface
  logic enable;
  logic table_we;
  logic [9:0] table_index;
  logic [127:0] table_data;
  logic doc_out;
  logic doc_flagged;
  logic drop_valid;
  logic [1:0] drop_reason;
  logic soft_int64;
  logic idle;

  // Busy flags
  logic busy_ingress;
  logic busy_classify;
  logic busy_scan;
  logic busy_align;
  logic busy_hold;
  logic busy_number;
  logic busy_scope;
  logic busy_packer;
  logic busy_backfill;
  logic busy_egress;

  // Ingress to classifier
  word_t word;
  logic word_valid;
  logic word_ready;

  ingress u_ingress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .enable(enable),
    .s_tdata(s_axis_tdata),
    .s_tkeep(s_axis_tkeep),
    .s_tlast(s_axis_tlast),
    .s_tvalid(s_axis_tvalid),
    .s_tready(s_axis_tready),
    .out_word(word),
    .out_valid(word_valid),
    .out_ready(word_ready),
    .busy(busy_ingress)
  );

  // Classifier to token scanner
  front_pkg::class_t classed;
  logic classed_valid;
  logic classed_ready;

  classify u_classify (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_word(word),
    .in_valid(word_valid),
    .in_ready(word_ready),
    .out_class(classed),
    .out_valid(classed_valid),
    .out_ready(classed_ready),
    .busy(busy_classify)
  );

  // Token scanner to aligner
  front_pkg::token_t token;
  logic token_valid;
  logic token_ready;

  scan #(
    .WINDOW_BYTES(WINDOW_BYTES)
  ) u_scan (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_class(classed),
    .in_valid(classed_valid),
    .in_ready(classed_ready),
    .out_token(token),
    .out_valid(token_valid),
    .out_ready(token_ready),
    .busy(busy_scan)
  );

  // Aligner to hold queue
  piece_t piece [3];
  logic [2:0] piece_valid;
  logic piece_ready;

  align #(
    .WINDOW_BYTES(WINDOW_BYTES)
  ) u_align (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_token(token),
    .in_valid(token_valid),
    .in_ready(token_ready),
    .out_piece(piece),
    .out_valid(piece_valid),
    .out_ready(piece_ready),
    .busy(busy_align)
  );

  // Hold queue and converter
  number_pkg::req_t conv_req;
  logic conv_req_ready;
  number_pkg::res_t conv_res;
  held_t held [3];
  held_group_t held_group;
  logic [2:0] held_valid;
  logic held_ready;

  hold u_hold (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_piece(piece),
    .in_valid(piece_valid),
    .in_ready(piece_ready),
    .conv_req(conv_req),
    .conv_req_ready(conv_req_ready),
    .conv_res(conv_res),
    .out_held(held),
    .out_group(held_group),
    .out_valid(held_valid),
    .out_ready(held_ready),
    .busy(busy_hold)
  );

  number u_number (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .conv_req(conv_req),
    .conv_req_ready(conv_req_ready),
    .conv_res(conv_res),
    .table_we(table_we),
    .table_index(table_index),
    .table_data(table_data),
    .soft_int64(soft_int64),
    .busy(busy_number)
  );

  // Scope stack to packer
  back_pkg::emit_t emit;
  logic emit_valid;
  logic emit_ready;

  scope u_scope (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_held(held),
    .in_group(held_group),
    .in_valid(held_valid),
    .in_ready(held_ready),
    .out_emit(emit),
    .out_valid(emit_valid),
    .out_ready(emit_ready),
    .busy(busy_scope)
  );

  // Packer to backfill buffer
  logic wr_valid;
  logic wr_ready;
  logic [255:0] wr_data;
  logic wr_first;
  logic wr_last;
  logic [5:0] wr_count;
  logic patch_valid;
  logic patch_ready;
  patch_t patch;
  logic doc_valid;
  logic doc_ready;
  logic doc_drop;
  logic doc_flag;

  packer u_packer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_emit(emit),
    .in_valid(emit_valid),
    .in_ready(emit_ready),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch(patch),
    .doc_valid(doc_valid),
    .doc_ready(doc_ready),
    .doc_drop(doc_drop),
    .doc_flag(doc_flag),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .busy(busy_packer)
  );

  // Backfill buffer to egress
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic out_last;
  logic [5:0] out_count;
  logic out_flag;

  backfill u_backfill (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_first(wr_first),
    .wr_last(wr_last),
    .wr_count(wr_count),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch(patch),
    .doc_valid(doc_valid),
    .doc_ready(doc_ready),
    .doc_drop(doc_drop),
    .doc_flag(doc_flag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_count(out_count),
    .out_flag(out_flag),
    .busy(busy_backfill)
  );

  egress u_egress (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data(out_data),
    .in_last(out_last),
    .in_count(out_count),
    .in_flag(out_flag),
    .m_tdata(m_axis_tdata),
    .m_tkeep(m_axis_tkeep),
    .m_tlast(m_axis_tlast),
    .m_tuser(m_axis_tuser),
    .m_tvalid(m_axis_tvalid),
    .m_tready(m_axis_tready),
    .doc_out(doc_out),
    .doc_flagged(doc_flagged),
    .busy(busy_egress)
  );

  // Idle when no unit holds a document
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(busy_ingress | busy_classify | busy_scan | busy_align | busy_hold
              | busy_number | busy_scope | busy_packer | busy_backfill | busy_egress);
    end
  end

  // Register ring node
  ring u_ring (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(scan_en),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .enable(enable),
    .table_we(table_we),
    .table_index(table_index),
    .table_data(table_data),
    .doc_out(doc_out),
    .doc_flagged(doc_flagged),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .soft_int64(soft_int64),
    .idle(idle)
  );

endmodule

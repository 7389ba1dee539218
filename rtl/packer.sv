// Output packer

module packer
  import cyanite_pkg::*;
  import back_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  emit_t in_emit,
  input  logic in_valid,
  output logic in_ready,
  output logic wr_valid,
  input  logic wr_ready,
  output logic [255:0] wr_data,
  output logic wr_first,
  output logic wr_last,
  output logic [5:0] wr_count,
  output logic patch_valid,
  input  logic patch_ready,
  output patch_t patch,
  output logic doc_valid,
  input  logic doc_ready,
  output logic doc_drop,
  output logic doc_flag,
  output logic drop_valid,
  output logic [1:0] drop_reason,
  output logic busy
);

  // Bytes and words that one placed chunk can touch: three slots of up to 46 bytes after a
  // partial word
  localparam int CHUNK_BYTES = 31 + 3 * 46;
  localparam int SPAN = 6;

  // Document end and patches that travel with the bytes
  typedef struct packed {
    logic [2:0] patch_valid;
    field_t [2:0] patch;
    logic done;
    logic drop;
    logic [1:0] reason;
    logic flag;
  } tail_t;

  typedef struct packed {
    logic [2:0] patch_valid;
    patch_t [2:0] patch;
    logic done;
    logic drop;
    logic [1:0] reason;
    logic flag;
  } chunk_tail_t;

  // Input skid register, bypassed while empty, so that in_ready can come from a register
  emit_t skid;
  emit_t head;
  logic skid_valid;
  logic skid_clk;
  logic skid_load;
  logic head_valid;
  logic take;
  logic pop;

  assign take = in_valid && in_ready;
  assign head = skid_valid ? skid : in_emit;
  assign head_valid = skid_valid || take;
  assign skid_load = take && !pop;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= in_emit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= head_valid && !pop;
      in_ready <= !(head_valid && !pop);
    end
  end

  // Slot bytes and their offsets within the chunk
  logic [351:0] fragment_next [3];
  logic [5:0] fragment_length [3];
  logic [5:0] used_length [3];
  logic frag_valid;
  logic frag_advance;
  logic frag_clk;
  logic [351:0] frag_bytes [3];
  logic [6:0] frag_at [3:1];
  logic [7:0] frag_length;
  tail_t frag_tail;
  tail_t head_tail;

  for (genvar i = 0; i < 3; i++) begin : g_fragment
    packer_fragment u_fragment (
      .slot(head.slot[i]),
      .bytes(fragment_next[i]),
      .length(fragment_length[i])
    );

    assign used_length[i] = head.slot_valid[i] ? fragment_length[i] : 6'd0;
  end

  assign head_tail.patch_valid = head.patch_valid;
  assign head_tail.patch = head.patch;
  assign head_tail.done = head.done;
  assign head_tail.drop = head.drop;
  assign head_tail.reason = head.reason;
  assign head_tail.flag = head.flag;
  assign pop = head_valid && frag_advance;

  clock_gate u_frag_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(frag_clk)
  );

  always_ff @(posedge frag_clk) begin
    for (int i = 0; i < 3; i++) begin
      frag_bytes[i] <= head.slot_valid[i] ? fragment_next[i] : '0;
    end
    frag_at[1] <= {1'b0, used_length[0]};
    frag_at[2] <= {1'b0, used_length[0]} + {1'b0, used_length[1]};
    frag_length <= {2'd0, used_length[0]} + {2'd0, used_length[1]} + {2'd0, used_length[2]};
    frag_tail <= head_tail;
  end

  // Chunk placed at the byte where the store will write it, the end of the chunk before. The
  // placement byte is tracked here, so the store needs no shifter and every shift comes from
  // registers.
  logic chunk_valid;
  logic chunk_advance;
  logic chunk_load;
  logic chunk_clk;
  logic [4:0] place_byte;
  logic [8:0] chunk_end_next;
  logic [8*CHUNK_BYTES-1:0] chunk_next;
  logic [SPAN-1:0] chunk_words_next;
  logic [8*CHUNK_BYTES-1:0] chunk_bytes;
  logic [SPAN-1:0] chunk_words;
  logic [2:0] chunk_step;
  logic [4:0] chunk_last_byte;
  chunk_tail_t chunk_tail;
  chunk_tail_t chunk_tail_next;

  assign chunk_end_next = {4'd0, place_byte} + {1'd0, frag_length};

  always_comb begin
    chunk_next = '0;
    chunk_next = {{(8*CHUNK_BYTES-352){1'b0}}, frag_bytes[0]} << (8 * place_byte);
    for (int i = 1; i < 3; i++) begin
      logic [6:0] at;
      at = {2'd0, place_byte} + frag_at[i];
      chunk_next = chunk_next | ({{(8*CHUNK_BYTES-352){1'b0}}, frag_bytes[i]} << (8 * at));
    end
    for (int w = 0; w < SPAN; w++) begin
      chunk_words_next[w] = (frag_length != 8'd0) && (chunk_end_next > 9'(32 * w));
    end
  end

  // Turn end offsets into sizes and lengths
  always_comb begin
    chunk_tail_next.patch_valid = frag_tail.patch_valid;
    chunk_tail_next.done = frag_tail.done;
    chunk_tail_next.drop = frag_tail.drop;
    chunk_tail_next.reason = frag_tail.reason;
    chunk_tail_next.flag = frag_tail.flag;
    for (int p = 0; p < 3; p++) begin
      chunk_tail_next.patch[p].offset = frag_tail.patch[p].offset;
      chunk_tail_next.patch[p].kind_type_byte = frag_tail.patch[p].kind_type_byte;
      chunk_tail_next.patch[p].value = frag_tail.patch[p].value;
      if (frag_tail.patch[p].from_end) begin
        chunk_tail_next.patch[p].value = frag_tail.patch[p].value - frag_tail.patch[p].offset
                                        - (frag_tail.patch[p].string_length ? 17'd4 : 17'd0);
      end
    end
  end

  assign chunk_load = frag_valid && chunk_advance;
  assign frag_advance = !frag_valid || chunk_advance;

  clock_gate u_chunk_gate (
    .clk(clk),
    .enable(chunk_load),
    .test_enable(scan_en),
    .gated_clk(chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_bytes <= chunk_next;
    chunk_words <= chunk_words_next;
    chunk_step <= chunk_end_next[7:5];
    chunk_last_byte <= chunk_end_next[4:0];
    chunk_tail <= chunk_tail_next;
  end

  logic chunk_take;

  assign chunk_advance = !chunk_valid || chunk_take;

  // A document end starts the next chunk on a word boundary
  always_ff @(posedge clk) begin
    if (rst) begin
      frag_valid <= 1'b0;
      chunk_valid <= 1'b0;
      place_byte <= 5'd0;
    end else begin
      if (frag_advance) begin
        frag_valid <= head_valid;
      end
      if (chunk_advance) begin
        chunk_valid <= frag_valid;
      end
      if (chunk_load) begin
        place_byte <= frag_tail.done ? 5'd0 : chunk_end_next[4:0];
      end
    end
  end

  // Staging words, patches and document ends
  logic store_busy;

  packer_store #(
    .SPAN(SPAN)
  ) u_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chunk_valid(chunk_valid),
    .chunk_bytes({{(SPAN*256-8*CHUNK_BYTES){1'b0}}, chunk_bytes}),
    .chunk_words(chunk_words),
    .chunk_step(chunk_step),
    .chunk_last_byte(chunk_last_byte),
    .chunk_patch_valid(chunk_tail.patch_valid),
    .chunk_patch(chunk_tail.patch),
    .chunk_done(chunk_tail.done),
    .chunk_drop(chunk_tail.drop),
    .chunk_reason(chunk_tail.reason),
    .chunk_flag(chunk_tail.flag),
    .chunk_take(chunk_take),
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
    .busy(store_busy)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= skid_valid || frag_valid || chunk_valid || store_busy;
    end
  end

endmodule

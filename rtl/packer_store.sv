// Packer staging words

module packer_store
  import cyanite_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic chunk_valid,
  input  logic [511:0] chunk_bytes,
  input  logic [6:0] chunk_length,
  input  logic [1:0] chunk_patch_valid,
  input  patch_t [1:0] chunk_patch,
  input  logic chunk_done,
  input  logic chunk_drop,
  input  logic [1:0] chunk_reason,
  input  logic chunk_flag,
  output logic chunk_take,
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

  // Document end waiting for its words and patches
  typedef struct packed {
    logic [11:0] end_word;
    logic [3:0] mark;
    logic drop;
    logic [1:0] reason;
    logic flag;
  } end_t;

  // Place patch bytes into one staged word that carries either part
  function automatic logic [255:0] merge_patch(
    input logic [255:0] data,
    input logic [11:0] tag,
    input logic [11:0] word,
    input logic [11:0] word_high,
    input logic [255:0] value,
    input logic [31:0] mask_low,
    input logic [31:0] mask_high
  );
    logic [255:0] result;
    logic [31:0] mask;
    result = data;
    mask = ((tag == word) ? mask_low : 32'd0) | ((tag == word_high) ? mask_high : 32'd0);
    for (int k = 0; k < 32; k++) begin
      if (mask[k]) begin
        result[8*k +: 8] = value[8*k +: 8];
      end
    end
    return result;
  endfunction

  // Staging ring of six words, each slot also tagged with its word number
  localparam int SLOTS = 6;
  localparam int SLOT_BITS = 3;

  // Step a slot pointer around the ring
  function automatic logic [SLOT_BITS-1:0] slot_step(
    input logic [SLOT_BITS-1:0] base,
    input logic [2:0] step
  );
    logic [SLOT_BITS:0] sum;
    sum = {1'b0, base} + {1'b0, step};
    return (sum >= (SLOT_BITS+1)'(SLOTS)) ? SLOT_BITS'(sum - (SLOT_BITS+1)'(SLOTS)) : SLOT_BITS'(sum);
  endfunction

  // Distance of a slot after a base slot
  function automatic logic [SLOT_BITS-1:0] slot_ahead(input logic [SLOT_BITS-1:0] slot,
                                                     input logic [SLOT_BITS-1:0] base);
    return (slot >= base) ? slot - base : SLOT_BITS'(SLOTS) + slot - base;
  endfunction

  logic [255:0] slot_data [SLOTS];
  logic [11:0] slot_tag [SLOTS];
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_last;
  logic [5:0] slot_count [SLOTS];
  logic [11:0] write_word;
  logic [4:0] write_byte;
  logic [11:0] read_word;
  logic [11:0] sent_word;
  logic [11:0] doc_word;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [SLOT_BITS-1:0] doc_slot;
  logic [SLOT_BITS-1:0] write_slot_next;
  logic [SLOT_BITS-1:0] read_slot_next;
  logic [SLOT_BITS-1:0] doc_slot_next;

  // Patches one cycle behind their chunk
  logic [1:0] late_valid;
  patch_t [1:0] late_patch;
  logic [1:0][11:0] late_word;
  logic [1:0][11:0] late_word_high;
  logic late_end;
  logic [11:0] late_end_word;
  logic late_drop;
  logic [1:0] late_reason;
  logic late_flag;

  // Patch queue
  patch_t patch_queue [8];
  logic [2:0] patch_head;
  logic [2:0] patch_tail;
  logic [3:0] patch_count;
  logic [3:0] patch_pushed;
  logic [3:0] patch_sent;

  // End queue
  end_t end_queue [4];
  logic [1:0] end_head;
  logic [1:0] end_tail;
  logic [2:0] end_count;
  logic [1:0] doc_reason;

  // Output word
  logic [11:0] out_word;

  // Chunk write
  logic [3:0] staged;
  logic accept;
  logic [767:0] shifted;
  logic [95:0] byte_enable;
  logic [2:0] word_enable;
  logic [6:0] fill;
  logic [6:0] chunk_end;
  logic [11:0] write_word_next;
  logic [4:0] write_byte_next;
  logic [11:0] doc_word_next;
  logic [11:0] read_word_next;
  logic [SLOT_BITS-1:0] last_slot;
  logic [5:0] last_count;
  logic mark_last;
  logic [11:0] end_word;
  logic record_end;

  // Count staged words on four bits, since at most eight are ever apart
  assign staged = write_word[3:0] - read_word[3:0];
  assign accept = (staged <= 4'(SLOTS - 3)) && (patch_count <= 4'd4) && (end_count <= 3'd2);
  assign chunk_take = chunk_valid && accept;
  assign shifted = {256'd0, chunk_bytes} << (8 * write_byte);
  // Find the chunk's bytes apart from the take, which comes later
  assign chunk_end = {2'd0, write_byte} + chunk_length;
  assign fill = chunk_take ? chunk_end : {2'd0, write_byte};

  always_comb begin
    for (int i = 0; i < 96; i++) begin
      byte_enable[i] = chunk_take && (7'(i) >= {2'd0, write_byte}) && (7'(i) < chunk_end);
    end
    for (int k = 0; k < 3; k++) begin
      word_enable[k] = |byte_enable[32*k +: 32];
    end
  end

  // Output word selection
  logic [3:0] ahead;
  logic eligible;
  logic out_load;
  logic out_free;
  logic end_block;

  assign ahead = write_word[3:0] - read_word[3:0];
  assign end_block = ((end_count != 3'd0) && (read_word == end_queue[end_head].end_word))
                   || (doc_valid && !doc_ready);
  assign eligible = (ahead != 4'd0) && (slot_last[read_slot] || (ahead >= 4'd2) || (write_byte != 5'd0))
                  && !end_block;
  assign out_free = !wr_valid || wr_ready;
  assign out_load = eligible && out_free;
  assign read_word_next = read_word + {11'd0, out_load};
  assign read_slot_next = out_load ? slot_step(read_slot, 3'd1) : read_slot;

  // Write pointer after the chunk and the document end
  always_comb begin
    write_word_next = write_word + {10'd0, fill[6:5]};
    write_slot_next = slot_step(write_slot, {1'b0, fill[6:5]});
    write_byte_next = fill[4:0];
    doc_word_next = doc_word;
    doc_slot_next = doc_slot;
    last_slot = write_slot_next;
    last_count = {1'b0, write_byte_next};
    mark_last = 1'b0;
    end_word = write_word_next;
    record_end = chunk_take && chunk_done;
    if (chunk_take && chunk_done && chunk_drop) begin
      // Discard the dropped document's staged words
      if ((read_word_next - doc_word) < 12'd2048) begin
        write_word_next = read_word_next;
        write_slot_next = read_slot_next;
      end else begin
        write_word_next = doc_word;
        write_slot_next = doc_slot;
      end
      write_byte_next = 5'd0;
      end_word = write_word_next;
      doc_word_next = write_word_next;
      doc_slot_next = write_slot_next;
    end else if (chunk_take && chunk_done) begin
      mark_last = 1'b1;
      if (fill[4:0] != 5'd0) begin
        write_word_next = write_word_next + 12'd1;
        write_slot_next = slot_step(write_slot, {1'b0, fill[6:5]} + 3'd1);
        write_byte_next = 5'd0;
      end else begin
        last_slot = slot_step(write_slot, {1'b0, fill[6:5]} + 3'(SLOTS - 1));
        last_count = 6'd32;
      end
      end_word = write_word_next;
      doc_word_next = write_word_next;
      doc_slot_next = write_slot_next;
    end
  end

  // Rotate each late patch to its byte position once for every staged word
  logic [1:0][255:0] late_value;
  logic [1:0][31:0] late_mask_low;
  logic [1:0][31:0] late_mask_high;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [31:0] bytes;
      logic [2:0] size;
      logic [4:0] start;
      logic [4:0] index;
      bytes = late_patch[p].kind_type_byte ? {24'd0, late_patch[p].value[7:0]} : {15'd0, late_patch[p].value};
      size = late_patch[p].kind_type_byte ? 3'd1 : 3'd4;
      start = late_patch[p].offset[4:0];
      for (int k = 0; k < 32; k++) begin
        index = 5'(k) - start;
        late_value[p][8*k +: 8] = bytes[8*index[1:0] +: 8];
        late_mask_low[p][k] = ({2'd0, index} < {4'd0, size}) && (5'(k) >= start);
        late_mask_high[p][k] = ({2'd0, index} < {4'd0, size}) && (5'(k) < start);
      end
    end
  end

  // Staging slot next state, chunk bytes first and late patches over them
  logic [255:0] slot_next [SLOTS];
  logic [11:0] slot_tag_next [SLOTS];
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_fresh;
  logic [SLOTS-1:0] slot_clk;
  logic [255:0] out_next;
  logic out_data_load;
  logic out_clk;
  logic [11:0] out_word_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [SLOT_BITS-1:0] k;
      k = slot_ahead(SLOT_BITS'(s), write_slot);
      slot_next[s] = slot_data[s];
      slot_tag_next[s] = slot_tag[s];
      slot_load[s] = 1'b0;
      slot_fresh[s] = (k <= SLOT_BITS'(2)) && word_enable[k[1:0]] && ((k != '0) || (write_byte == 5'd0));
      if ((k <= SLOT_BITS'(2)) && word_enable[k[1:0]]) begin
        slot_tag_next[s] = write_word + 12'(k);
        slot_load[s] = 1'b1;
        for (int b = 0; b < 32; b++) begin
          if (byte_enable[32*k[1:0] + b]) begin
            slot_next[s][8*b +: 8] = shifted[256*k[1:0] + 8*b +: 8];
          end
        end
      end
      // Merge into the word the slot held, unless the chunk starts a new word there
      for (int p = 0; p < 2; p++) begin
        if (late_valid[p] && !slot_fresh[s]) begin
          slot_next[s] = merge_patch(slot_next[s], slot_tag[s], late_word[p], late_word_high[p],
                                     late_value[p], late_mask_low[p], late_mask_high[p]);
          slot_load[s] = 1'b1;
        end
      end
    end

    out_next = out_load ? slot_data[read_slot] : wr_data;
    out_word_next = out_load ? read_word : out_word;
    out_data_load = out_load;
    for (int p = 0; p < 2; p++) begin
      if (late_valid[p]) begin
        out_next = merge_patch(out_next, out_word_next, late_word[p], late_word_high[p], late_value[p],
                               late_mask_low[p], late_mask_high[p]);
        out_data_load = 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[s]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[s])
    );

    logic [255:0] stored_data;
    logic [11:0] stored_tag;

    always_ff @(posedge slot_clk[s]) begin
      stored_data <= slot_next[s];
      stored_tag <= slot_tag_next[s];
    end

    assign slot_data[s] = stored_data;
    assign slot_tag[s] = stored_tag;
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_data_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    wr_data <= out_next;
  end

  // Slot flags and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      write_byte <= '0;
      read_word <= '0;
      sent_word <= '0;
      doc_word <= '0;
      write_slot <= '0;
      read_slot <= '0;
      doc_slot <= '0;
      slot_last <= '0;
      wr_valid <= 1'b0;
    end else begin
      write_word <= write_word_next;
      write_byte <= write_byte_next;
      read_word <= read_word_next;
      doc_word <= doc_word_next;
      write_slot <= write_slot_next;
      read_slot <= read_slot_next;
      doc_slot <= doc_slot_next;
      if (wr_valid && wr_ready) begin
        sent_word <= sent_word + 12'd1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        logic [SLOT_BITS-1:0] k;
        k = slot_ahead(SLOT_BITS'(s), write_slot);
        if ((k <= SLOT_BITS'(2)) && word_enable[k[1:0]]) begin
          slot_first[s] <= (write_word + 12'(k)) == doc_word;
          slot_last[s] <= 1'b0;
        end
        if (mark_last && (last_slot == SLOT_BITS'(s))) begin
          slot_last[s] <= 1'b1;
          slot_count[s] <= last_count;
        end
      end
      if (out_free) begin
        wr_valid <= eligible;
      end
      if (out_load) begin
        out_word <= read_word;
        wr_first <= slot_first[read_slot];
        wr_last <= slot_last[read_slot];
        wr_count <= slot_last[read_slot] ? slot_count[read_slot] : 6'd32;
      end
    end
  end

  // Hold patches and the end record for one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 2'b00;
      late_end <= 1'b0;
    end else begin
      late_valid <= chunk_take ? chunk_patch_valid : 2'b00;
      late_end <= record_end;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_take) begin
      late_patch <= chunk_patch;
      late_word[0] <= doc_word + chunk_patch[0].offset[16:5];
      late_word[1] <= doc_word + chunk_patch[1].offset[16:5];
      late_word_high[0] <= doc_word + chunk_patch[0].offset[16:5] + 12'd1;
      late_word_high[1] <= doc_word + chunk_patch[1].offset[16:5] + 12'd1;
      late_end_word <= end_word;
      late_drop <= chunk_drop;
      late_reason <= chunk_reason;
      late_flag <= chunk_flag;
    end
  end

  // Patch queue and output
  logic [1:0] push_count;
  logic patch_load;
  logic [3:0] patch_pushed_next;

  assign push_count = {1'b0, late_valid[0]} + {1'b0, late_valid[1]};
  logic [3:0] patch_loaded;
  logic patch_block;

  // Keep the next document's patches behind this document's end
  assign patch_block = ((end_count != 3'd0) && (patch_loaded == end_queue[end_head].mark))
                     || (doc_valid && !doc_ready);
  assign patch_load = (patch_count != 4'd0) && (!patch_valid || patch_ready) && !patch_block;
  assign patch_pushed_next = patch_pushed + {2'd0, push_count};

  always_ff @(posedge clk) begin
    if (late_valid[0]) begin
      patch_queue[patch_tail] <= late_patch[0];
    end
    if (late_valid[1]) begin
      patch_queue[patch_tail + {2'd0, late_valid[0]}] <= late_patch[1];
    end
    if (patch_load) begin
      patch <= patch_queue[patch_head];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_head <= '0;
      patch_tail <= '0;
      patch_count <= '0;
      patch_pushed <= '0;
      patch_sent <= '0;
      patch_loaded <= '0;
      patch_valid <= 1'b0;
    end else begin
      patch_tail <= patch_tail + {1'b0, push_count};
      patch_head <= patch_head + {2'd0, patch_load};
      patch_count <= patch_count + {2'd0, push_count} - {3'd0, patch_load};
      patch_pushed <= patch_pushed_next;
      if (patch_valid && patch_ready) begin
        patch_sent <= patch_sent + 4'd1;
      end
      patch_loaded <= patch_loaded + {3'd0, patch_load};
      if (!patch_valid || patch_ready) begin
        patch_valid <= patch_load;
      end
    end
  end

  // Document ends, after their words and patches
  logic release_end;
  end_t head_record;

  assign head_record = end_queue[end_head];
  assign release_end = (end_count != 3'd0) && (sent_word == head_record.end_word)
                     && (patch_sent == head_record.mark)
                     && (!doc_valid || doc_ready);

  always_ff @(posedge clk) begin
    if (late_end) begin
      end_queue[end_tail] <= '{end_word: late_end_word, mark: patch_pushed_next,
                               drop: late_drop, reason: late_reason, flag: late_flag};
    end
    if (release_end) begin
      doc_drop <= head_record.drop;
      doc_flag <= head_record.flag;
      doc_reason <= head_record.reason;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_head <= '0;
      end_tail <= '0;
      end_count <= '0;
      doc_valid <= 1'b0;
      drop_valid <= 1'b0;
      drop_reason <= '0;
    end else begin
      end_tail <= end_tail + {1'b0, late_end};
      end_head <= end_head + {1'b0, release_end};
      end_count <= end_count + {2'd0, late_end} - {2'd0, release_end};
      if (!doc_valid || doc_ready) begin
        doc_valid <= release_end;
      end
      drop_valid <= doc_valid && doc_ready && doc_drop;
      drop_reason <= doc_reason;
    end
  end

  assign busy = (write_word != read_word) || (write_byte != 5'd0) || wr_valid || (late_valid != 2'b00)
              || late_end || (patch_count != 4'd0) || patch_valid || (end_count != 3'd0) || doc_valid;

endmodule

// Packer staging words

module packer_store
  import cyanite_pkg::*;
#(
  parameter int SPAN = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic chunk_valid,
  input  logic [SPAN*256-1:0] chunk_bytes,
  input  logic [SPAN-1:0] chunk_words,
  input  logic [2:0] chunk_step,
  input  logic [4:0] chunk_last_byte,
  input  logic [2:0] chunk_patch_valid,
  input  patch_t [2:0] chunk_patch,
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

  // Staging ring of eight words, slot given by the low bits of the word number
  localparam int SLOTS = 8;
  localparam int PATCHES = 3;

  logic [255:0] slot_data [SLOTS];
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_last;
  logic [5:0] slot_count [SLOTS];
  logic [11:0] write_word;
  logic [4:0] write_byte;
  logic [11:0] read_word;
  logic [11:0] sent_word;
  logic [11:0] doc_word;
  logic [2:0] read_slot;

  assign read_slot = read_word[2:0];

  // Patch bytes merged one cycle after their chunk, so the field is always staged
  logic [PATCHES-1:0] late_valid;
  logic [PATCHES-1:0][31:0] late_value;
  logic [PATCHES-1:0][31:0] late_mask_low;
  logic [PATCHES-1:0][31:0] late_mask_high;
  logic [PATCHES-1:0][SLOTS-1:0] late_slot_low;
  logic [PATCHES-1:0][SLOTS-1:0] late_slot_high;
  logic [PATCHES-1:0] late_out_low;
  logic [PATCHES-1:0] late_out_high;
  logic [11:0] out_word;

  // Registered decodes of the write pointer: the ring position of each slot and the bytes to keep
  logic [SLOTS-1:0][SPAN-1:0] slot_window;
  logic [31:0] keep_byte;

  // Patch queue
  patch_t patch_queue [8];
  logic [2:0] patch_head;
  logic [2:0] patch_tail;
  logic [3:0] patch_count;
  logic [3:0] patch_pushed;
  logic [3:0] patch_sent;
  logic [3:0] patch_loaded;

  // End queue
  end_t end_queue [4];
  logic [1:0] end_head;
  logic [1:0] end_tail;
  logic [2:0] end_count;
  logic [1:0] doc_reason;
  end_t head_record;

  assign head_record = end_queue[end_head];

  // Take a chunk while the ring has room for every word it touches, the partial word included
  logic [3:0] staged;
  logic room;
  logic accept;
  logic [SPAN-1:0] word_enable;

  assign staged = write_word[3:0] - read_word[3:0];
  assign word_enable = chunk_words;

  always_comb begin
    room = 1'b1;
    for (int w = 0; w < SPAN; w++) begin
      if (word_enable[w] && (staged > 4'(SLOTS - 1 - w))) begin
        room = 1'b0;
      end
    end
  end

  assign accept = room && (patch_count <= 4'(8 - PATCHES)) && (end_count <= 3'd2);
  assign chunk_take = chunk_valid && accept;

  // Output word selection
  logic [3:0] ahead;
  logic end_block;
  logic eligible;
  logic out_free;
  logic out_load;
  logic [11:0] read_word_next;

  assign ahead = write_word[3:0] - read_word[3:0];
  logic [3:0] end_at_read;

  // Compare every queued end with the read pointer ahead of the head select
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      end_at_read[e] = (end_queue[e].end_word == read_word);
    end
  end

  assign end_block = ((end_count != 3'd0) && end_at_read[end_head]) || (doc_valid && !doc_ready);
  assign eligible = (ahead != 4'd0) && (slot_last[read_slot] || (ahead >= 4'd2) || (write_byte != 5'd0))
                  && !end_block;
  assign out_free = !wr_valid || wr_ready;
  assign out_load = eligible && out_free;
  assign read_word_next = read_word + {11'd0, out_load};

  // Write pointer after the chunk and the document end
  logic [11:0] write_word_next;
  logic [4:0] write_byte_next;
  logic [11:0] doc_word_next;
  logic [2:0] last_slot;
  logic [5:0] last_count;
  logic mark_last;
  logic [11:0] end_word;

  always_comb begin
    write_word_next = write_word + (chunk_take ? {9'd0, chunk_step} : 12'd0);
    write_byte_next = chunk_take ? chunk_last_byte : write_byte;
    doc_word_next = doc_word;
    last_slot = write_word_next[2:0];
    last_count = {1'b0, write_byte_next};
    mark_last = 1'b0;
    if (chunk_take && chunk_done && chunk_drop) begin
      // Discard the dropped document's staged words
      if ((read_word_next - doc_word) < 12'd2048) begin
        write_word_next = read_word_next;
      end else begin
        write_word_next = doc_word;
      end
      write_byte_next = 5'd0;
      doc_word_next = write_word_next;
    end else if (chunk_take && chunk_done) begin
      mark_last = 1'b1;
      if (chunk_last_byte != 5'd0) begin
        write_word_next = write_word_next + 12'd1;
        write_byte_next = 5'd0;
      end else begin
        last_slot = write_word_next[2:0] - 3'd1;
        last_count = 6'd32;
      end
      doc_word_next = write_word_next;
    end
    end_word = write_word_next;
  end

  // Ring slots, chunk bytes over the partial word
  logic [255:0] slot_next [SLOTS];
  logic [SLOTS-1:0] slot_write;
  logic [SLOTS-1:0] late_hit;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_clk;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write[s] = chunk_take && |(slot_window[s] & word_enable);
      slot_load[s] = slot_write[s];
      late_hit[s] = 1'b0;
      for (int p = 0; p < PATCHES; p++) begin
        late_hit[s] = late_hit[s] || late_slot_low[p][s] || late_slot_high[p][s];
      end
      slot_next[s] = slot_data[s];
      // Keep a whole word that a patch hits, unless it is the partial word
      if (slot_window[s][0] && (keep_byte[0] || !late_hit[s])) begin
        slot_next[s] = chunk_bytes[255:0];
      end
      for (int w = 1; w < SPAN; w++) begin
        if (slot_window[s][w] && !late_hit[s]) begin
          slot_next[s] = chunk_bytes[256*w +: 256];
        end
      end
      for (int b = 0; b < 32; b++) begin
        if (slot_window[s][0] && keep_byte[b]) begin
          slot_next[s][8*b +: 8] = slot_data[s][8*b +: 8];
        end
      end
      if (late_hit[s]) begin
        slot_load[s] = 1'b1;
      end
      for (int p = 0; p < PATCHES; p++) begin
        for (int b = 0; b < 32; b++) begin
          if ((late_slot_low[p][s] && late_mask_low[p][b]) || (late_slot_high[p][s] && late_mask_high[p][b])) begin
            slot_next[s][8*b +: 8] = late_value[p][8*(b % 4) +: 8];
          end
        end
      end
    end
  end

  // Output word next state, with late patches merged into the word it takes or holds
  logic [255:0] out_next;
  logic out_data_load;

  always_comb begin
    out_next = out_load ? slot_data[read_slot] : wr_data;
    out_data_load = out_load;
    for (int p = 0; p < PATCHES; p++) begin
      logic hit_low;
      logic hit_high;
      hit_low = out_load ? late_slot_low[p][read_slot] : late_out_low[p];
      hit_high = out_load ? late_slot_high[p][read_slot] : late_out_high[p];
      if (hit_low || hit_high) begin
        out_data_load = 1'b1;
      end
      for (int b = 0; b < 32; b++) begin
        if ((hit_low && late_mask_low[p][b]) || (hit_high && late_mask_high[p][b])) begin
          out_next[8*b +: 8] = late_value[p][8*(b % 4) +: 8];
        end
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

    always_ff @(posedge slot_clk[s]) begin
      stored_data <= slot_next[s];
    end

    assign slot_data[s] = stored_data;
  end

  // Output word
  logic out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_data_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    wr_data <= out_next;
  end

  // Pointers, slot flags and decodes
  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      write_byte <= '0;
      read_word <= '0;
      sent_word <= '0;
      doc_word <= '0;
      slot_last <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_window[s] <= (s < SPAN) ? SPAN'(1 << s) : '0;
      end
      keep_byte <= '0;
      wr_valid <= 1'b0;
    end else begin
      write_word <= write_word_next;
      write_byte <= write_byte_next;
      read_word <= read_word_next;
      doc_word <= doc_word_next;
      for (int s = 0; s < SLOTS; s++) begin
        logic [2:0] position;
        position = 3'(s) - write_word_next[2:0];
        for (int w = 0; w < SPAN; w++) begin
          slot_window[s][w] <= (position == 3'(w));
        end
      end
      for (int b = 0; b < 32; b++) begin
        keep_byte[b] <= (5'(b) < write_byte_next);
      end
      if (wr_valid && wr_ready) begin
        sent_word <= sent_word + 12'd1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_write[s]) begin
          slot_last[s] <= 1'b0;
        end
        if (mark_last && (last_slot == 3'(s))) begin
          slot_last[s] <= 1'b1;
        end
      end
      if (out_free) begin
        wr_valid <= eligible;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_write[s]) begin
        slot_first[s] <= (write_word + {9'd0, 3'(s) - write_word[2:0]}) == doc_word;
      end
      if (mark_last && (last_slot == 3'(s))) begin
        slot_count[s] <= last_count;
      end
    end
    if (out_load) begin
      out_word <= read_word;
      wr_first <= slot_first[read_slot];
      wr_last <= slot_last[read_slot];
      wr_count <= slot_last[read_slot] ? slot_count[read_slot] : 6'd32;
    end
  end

  // Rotate each patch to its byte lanes and find the slots and output word it touches
  logic [11:0] out_word_next;

  assign out_word_next = out_load ? read_word : out_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= '0;
      late_slot_low <= '0;
      late_slot_high <= '0;
      late_out_low <= '0;
      late_out_high <= '0;
    end else begin
      for (int p = 0; p < PATCHES; p++) begin
        logic live;
        logic straddle;
        logic [11:0] low_word;
        logic [11:0] high_word;
        logic [11:0] low_distance;
        logic [11:0] high_distance;
        live = chunk_take && chunk_patch_valid[p];
        straddle = !chunk_patch[p].kind_type_byte && (chunk_patch[p].offset[4:0] >= 5'd29);
        low_word = doc_word + chunk_patch[p].offset[16:5];
        high_word = low_word + 12'd1;
        low_distance = low_word - read_word_next;
        high_distance = high_word - read_word_next;
        late_valid[p] <= live;
        for (int s = 0; s < SLOTS; s++) begin
          late_slot_low[p][s] <= live && (low_word[2:0] == 3'(s)) && (low_distance < 12'(SLOTS));
          late_slot_high[p][s] <= live && straddle && (high_word[2:0] == 3'(s)) && (high_distance < 12'(SLOTS));
        end
        late_out_low[p] <= live && (low_word == out_word_next);
        late_out_high[p] <= live && straddle && (high_word == out_word_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATCHES; p++) begin
      logic [31:0] field;
      logic [2:0] size;
      logic [4:0] start;
      logic [4:0] index;
      field = chunk_patch[p].kind_type_byte ? {24'd0, chunk_patch[p].value[7:0]} : {15'd0, chunk_patch[p].value};
      size = chunk_patch[p].kind_type_byte ? 3'd1 : 3'd4;
      start = chunk_patch[p].offset[4:0];
      if (chunk_take && chunk_patch_valid[p]) begin
        for (int k = 0; k < 32; k++) begin
          index = 5'(k) - start;
          late_mask_low[p][k] <= ({2'd0, index} < {4'd0, size}) && (5'(k) >= start);
          late_mask_high[p][k] <= ({2'd0, index} < {4'd0, size}) && (5'(k) < start);
        end
        for (int j = 0; j < 4; j++) begin
          logic [1:0] lane;
          lane = 2'(j) - start[1:0];
          late_value[p][8*j +: 8] <= field[8*lane +: 8];
        end
      end
    end
  end

  // Patch queue
  logic [1:0] push_count;
  logic [3:0] patch_pushed_next;
  logic patch_block;
  logic patch_load;

  assign push_count = chunk_take ? {1'b0, chunk_patch_valid[0]} + {1'b0, chunk_patch_valid[1]}
                                   + {1'b0, chunk_patch_valid[2]} : 2'd0;
  assign patch_pushed_next = patch_pushed + {2'd0, push_count};

  // Keep the next document's patches behind this document's end
  assign patch_block = ((end_count != 3'd0) && (patch_loaded == head_record.mark)) || (doc_valid && !doc_ready);
  assign patch_load = (patch_count != 4'd0) && (!patch_valid || patch_ready) && !patch_block;

  // Queue the valid patches in order
  always_ff @(posedge clk) begin
    if (chunk_take && chunk_patch_valid[0]) begin
      patch_queue[patch_tail] <= chunk_patch[0];
    end
    if (chunk_take && chunk_patch_valid[1]) begin
      patch_queue[patch_tail + {2'd0, chunk_patch_valid[0]}] <= chunk_patch[1];
    end
    if (chunk_take && chunk_patch_valid[2]) begin
      patch_queue[patch_tail + {2'd0, chunk_patch_valid[0]} + {2'd0, chunk_patch_valid[1]}] <= chunk_patch[2];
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
  logic record_end;
  logic release_end;

  assign record_end = chunk_take && chunk_done;
  assign release_end = (end_count != 3'd0) && (sent_word == head_record.end_word)
                     && (patch_sent == head_record.mark)
                     && (!doc_valid || doc_ready);

  always_ff @(posedge clk) begin
    if (record_end) begin
      end_queue[end_tail] <= '{end_word: end_word, mark: patch_pushed_next,
                               drop: chunk_drop, reason: chunk_reason, flag: chunk_flag};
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
      end_tail <= end_tail + {1'b0, record_end};
      end_head <= end_head + {1'b0, release_end};
      end_count <= end_count + {2'd0, record_end} - {2'd0, release_end};
      if (!doc_valid || doc_ready) begin
        doc_valid <= release_end;
      end
      drop_valid <= doc_valid && doc_ready && doc_drop;
      drop_reason <= doc_reason;
    end
  end

  assign busy = (write_word != read_word) || (write_byte != 5'd0) || wr_valid || (patch_count != 4'd0)
              || (late_valid != '0) || patch_valid || (end_count != 3'd0) || doc_valid;

endmodule

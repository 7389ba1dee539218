// Backfill buffer

module backfill
  import cyanite_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Words from the packer
  input  logic wr_valid,
  output logic wr_ready,
  input  logic [255:0] wr_data,
  input  logic wr_first,
  input  logic wr_last,
  input  logic [5:0] wr_count,

  // Patches from the packer
  input  logic patch_valid,
  output logic patch_ready,
  input  patch_t patch,

  // Document ends from the packer
  input  logic doc_valid,
  output logic doc_ready,
  input  logic doc_drop,
  input  logic doc_flag,

  // Released words to egress
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic out_last,
  output logic [5:0] out_count,
  output logic out_flag,

  output logic busy
);

  // Handshakes
  logic word_fire;
  logic patch_fire;
  logic end_fire;

  assign word_fire = wr_valid && wr_ready;
  assign patch_fire = patch_valid && patch_ready;
  assign end_fire = doc_valid && doc_ready;

  // Word pointers, in words with a wrap bit
  // A word taken in the cycle of an end belongs to the next document when it
  // has wr_first, else to the one that ends. The increments are formed from
  // the registers alone, so the handshakes only select among them.
  logic [11:0] write_ptr;
  logic [11:0] write_step;
  logic [11:0] doc_start;
  logic [11:0] start_step;
  logic [11:0] open_words;
  logic [11:0] open_step;
  logic [5:0] last_count;
  logic [11:0] write_next;
  logic [11:0] start_next;
  logic [11:0] open_next;
  logic [11:0] end_word;
  logic [5:0] end_count;
  logic [10:0] word_addr;
  logic own_word;
  logic next_word;

  assign write_step = write_ptr + 12'd1;
  assign start_step = doc_start + 12'd1;
  assign open_step = open_words + 12'd1;
  assign own_word = word_fire && !wr_first;
  assign next_word = word_fire && wr_first;
  assign end_word = own_word ? write_step : write_ptr;
  assign end_count = own_word && wr_last ? wr_count : last_count;
  assign word_addr = end_fire && doc_drop && wr_first ? doc_start[10:0] : write_ptr[10:0];

  always_comb begin
    write_next = word_fire ? write_step : write_ptr;
    start_next = doc_start;
    open_next = word_fire ? open_step : open_words;
    if (end_fire) begin
      open_next = 12'(next_word);
    end
    if (end_fire && doc_drop) begin
      write_next = next_word ? start_step : doc_start;
    end else if (end_fire) begin
      start_next = end_word;
    end
  end

  // Stall the packer when the next word would find the store full
  // The free pointer of this cycle is used, so a word freed now counts a
  // cycle later.
  logic [11:0] free_ptr;
  logic full_next;
  logic [11:0] free_wrap;
  logic full_stay;
  logic full_step;
  logic full_start;
  logic full_start_step;

  assign free_wrap = {~free_ptr[11], free_ptr[10:0]};
  assign full_stay = write_ptr == free_wrap;
  assign full_step = write_step == free_wrap;
  assign full_start = doc_start == free_wrap;
  assign full_start_step = start_step == free_wrap;

  always_comb begin
    if (end_fire && doc_drop) begin
      full_next = next_word ? full_start_step : full_start;
    end else begin
      full_next = word_fire ? full_step : full_stay;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      doc_start <= '0;
      open_words <= '0;
      wr_ready <= 1'b0;
    end else begin
      write_ptr <= write_next;
      doc_start <= start_next;
      open_words <= open_next;
      wr_ready <= !full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_fire && wr_last) begin
      last_count <= wr_count;
    end
  end

  // Register the word
  logic word_valid;
  logic [10:0] word_reg_addr;
  logic [255:0] word_data;
  logic word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (word_fire) begin
      word_reg_addr <= word_addr;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_fire),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= wr_data;
  end

  // Register the patch with its byte address in the store
  logic patch_reg_valid;
  logic [33:0] patch_entry;
  logic [10:0] patch_offset;
  logic [10:0] patch_word;
  logic unused_offset;

  assign patch_word = doc_start[10:0] + patch.offset[15:5];
  assign unused_offset = patch.offset[16];

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_reg_valid <= 1'b0;
    end else begin
      patch_reg_valid <= patch_fire;
    end
  end

  logic patch_clk;

  clock_gate u_patch_gate (
    .clk(clk),
    .enable(patch_fire),
    .test_enable(scan_en),
    .gated_clk(patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    patch_entry <= {patch.kind_type_byte, patch.value, patch_word, patch.offset[4:0]};
    patch_offset <= patch.offset[15:5];
  end

  // Register the document end
  logic end_valid;
  logic end_drop;
  logic end_flag;
  logic [11:0] end_word_reg;
  logic [5:0] end_count_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= end_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (end_fire) begin
      end_drop <= doc_drop;
      end_flag <= doc_flag;
      end_word_reg <= end_word;
      end_count_reg <= end_count;
    end
  end

  // Patch queue and table
  logic pop;
  logic head_valid;
  logic [33:0] head_entry;
  logic [10:0] head_offset;
  logic head_open;
  logic [9:0] read_ptr;
  logic [9:0] release_ptr;
  logic [9:0] fill_patches;
  logic queue_drain;
  logic queue_held;
  logic table_ce;
  logic table_we;
  logic [7:0] table_addr;
  logic [33:0] table_wdata;
  logic [33:0] table_rdata;

  backfill_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(patch_reg_valid),
    .push_entry(patch_entry),
    .push_offset(patch_offset),
    .doc_start(doc_start[10:0]),
    .end_valid(end_valid),
    .end_drop(end_drop),
    .pop(pop),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_offset(head_offset),
    .head_open(head_open),
    .read_ptr(read_ptr),
    .release_ptr(release_ptr),
    .fill(fill_patches),
    .drain(queue_drain),
    .held(queue_held),
    .table_ce(table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata)
  );

  sram_256x34 u_patch_table (
    .clk(clk),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // Room for the patch in the register and the one after it
  // The fill leaves out this cycle's dispatch and rewind, which only free
  // room. The queue also pauses the patches while it drains the table.
  logic [1:0] patch_adds;
  logic patch_room;

  assign patch_adds = 2'(patch_fire) + 2'(patch_reg_valid);

  always_comb begin
    case (patch_adds)
      2'd0: patch_room = fill_patches < 10'd256;
      2'd1: patch_room = fill_patches < 10'd255;
      default: patch_room = fill_patches < 10'd254;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_ready <= 1'b0;
    end else begin
      patch_ready <= patch_room && !queue_drain;
    end
  end

  // Patch dispatcher
  logic [7:0] slot_idle;
  logic [7:0] slot_free;
  logic [7:0] slot_merge;
  logic [7:0][7:0] slot_row;
  logic [7:0][9:0] slot_seq;
  logic [7:0] load;
  logic [7:0][7:0] load_row;
  logic [7:0] load_next;
  logic [22:0] load_field;
  logic load_open;
  logic [9:0] load_seq;

  backfill_dispatch u_dispatch (
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_offset(head_offset),
    .head_open(head_open),
    .read_ptr(read_ptr),
    .pop(pop),
    .end_valid(end_valid),
    .end_drop(end_drop),
    .open_words(open_words),
    .slot_free(slot_free),
    .slot_merge(slot_merge),
    .slot_row(slot_row),
    .load(load),
    .load_row(load_row),
    .load_next(load_next),
    .load_field(load_field),
    .load_open(load_open),
    .load_seq(load_seq)
  );

  // Document list and egress reads
  logic credit;
  logic read_valid;
  logic [10:0] read_addr;
  logic read_grant;
  logic read_last;
  logic [5:0] read_count;
  logic read_flag;
  logic [3:0] docs_next;
  logic docs_held;

  backfill_docs u_docs (
    .clk(clk),
    .rst(rst),
    .push(end_valid && !end_drop),
    .push_end(end_word_reg),
    .push_patches(release_ptr),
    .push_flag(end_flag),
    .push_count(end_count_reg),
    .read_ptr(read_ptr),
    .slot_busy(~slot_idle),
    .slot_seq(slot_seq),
    .credit(credit),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_grant(read_grant),
    .read_last(read_last),
    .read_count(read_count),
    .read_flag(read_flag),
    .free_ptr(free_ptr),
    .docs_next(docs_next),
    .held(docs_held)
  );

  // Room for the end in the register and the one after it
  always_ff @(posedge clk) begin
    if (rst) begin
      doc_ready <= 1'b0;
    end else begin
      doc_ready <= 5'(docs_next) + 5'(end_fire) < 5'd8;
    end
  end

  // Hold the packer's word on every bank's write pins
  logic [255:0] write_data;
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= word_data;
  end

  // Give the shared patch read path to one slot a cycle
  // The turn moves on only when the read is granted, so a slot whose bank
  // the packer writes keeps its turn for the next cycle.
  logic [7:0] word_hits;
  logic [7:0] slot_request;
  logic [7:0] slot_token;
  logic [2:0] read_turn;
  logic [2:0] token_bank;
  logic token_found;

  always_comb begin
    slot_token = '0;
    token_bank = read_turn;
    token_found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (!token_found && slot_request[3'(read_turn + 3'(k))]) begin
        token_bank = 3'(read_turn + 3'(k));
        token_found = 1'b1;
      end
    end
    if (token_found) begin
      slot_token[token_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_turn <= '0;
    end else begin
      if (token_found && !word_hits[token_bank]) begin
        read_turn <= token_bank + 3'd1;
      end
    end
  end

  // Banks, word w in bank w mod 8 at row w div 8
  logic [7:0] read_grants;
  logic [7:0][255:0] bank_data;
  logic [7:0] slot_macro;
  logic [7:0] slot_write;
  logic [7:0] extra_valid;
  logic [7:0] third_valid;
  logic [7:0][23:0] first_part;
  logic [7:0][23:0] extra_part;
  logic [7:0][23:0] third_part;
  logic merge_free;
  logic [255:0] merged_data;

  // Keep the merged word while its write waits for the packer
  assign merge_free = slot_write == 8'd0;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    logic sram_ce;
    logic sram_we;
    logic sram_merged;
    logic [7:0] sram_addr;
    logic [255:0] sram_wdata;

    assign word_hits[b] = word_valid && word_reg_addr[2:0] == 3'(b);

    backfill_bank u_port (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .word_hit(word_hits[b]),
      .word_row(word_reg_addr[10:3]),
      .read_hit(read_valid && read_addr[2:0] == 3'(b)),
      .read_row(read_addr[10:3]),
      .read_grant(read_grants[b]),
      .load(load[b]),
      .load_row(load_row[b]),
      .load_part({load_next[b], load_field}),
      .load_open(load_open),
      .load_seq(load_seq),
      .cancel(end_valid && end_drop),
      .settle(end_valid && !end_drop),
      .slot_request(slot_request[b]),
      .slot_token(slot_token[b]),
      .merge_free(merge_free),
      .slot_idle(slot_idle[b]),
      .slot_free(slot_free[b]),
      .slot_merge(slot_merge[b]),
      .slot_macro(slot_macro[b]),
      .slot_write(slot_write[b]),
      .slot_row(slot_row[b]),
      .slot_seq(slot_seq[b]),
      .first_part(first_part[b]),
      .extra_part(extra_part[b]),
      .third_part(third_part[b]),
      .extra_valid(extra_valid[b]),
      .third_valid(third_valid[b]),
      .sram_ce(sram_ce),
      .sram_we(sram_we),
      .sram_merged(sram_merged),
      .sram_addr(sram_addr)
    );

    // Write the merged word for a patch, else the packer's word
    assign sram_wdata = sram_merged ? merged_data : write_data;

    sram_256x128 u_sram_lo (
      .clk(clk),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(sram_wdata[127:0]),
      .rdata(bank_data[b][127:0])
    );

    sram_256x128 u_sram_hi (
      .clk(clk),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(sram_wdata[255:128]),
      .rdata(bank_data[b][255:128])
    );
  end

  // Pick the parts of the slot whose read data is on the pins
  logic merge_load;
  logic [2:0][23:0] merge_part;
  logic [2:0] merge_valid;
  logic [255:0] merge_read;

  assign merge_load = slot_macro != 8'd0 && merge_free;

  always_comb begin
    merge_part = '0;
    merge_valid = 3'b001;
    merge_read = '0;
    for (int b = 0; b < 8; b++) begin
      merge_part[0] = merge_part[0] | (first_part[b] & {24{slot_macro[b]}});
      merge_part[1] = merge_part[1] | (extra_part[b] & {24{slot_macro[b]}});
      merge_part[2] = merge_part[2] | (third_part[b] & {24{slot_macro[b]}});
      merge_valid[1] = merge_valid[1] | (extra_valid[b] && slot_macro[b]);
      merge_valid[2] = merge_valid[2] | (third_valid[b] && slot_macro[b]);
      merge_read = merge_read | (bank_data[b] & {256{slot_macro[b]}});
    end
  end

  // Form the lanes and bytes of each part
  // A part is {next word, type byte, lane, value}. An int32 is written as
  // value[7:0], value[15:8], value[16] and 0x00, and lane i takes byte i mod 4.
  function automatic logic [31:0] part_mask(input logic next, input logic type_byte, input logic [4:0] lane);
    logic [3:0] enables;
    logic [63:0] spread;
    enables = type_byte ? 4'b0001 : 4'b1111;
    spread = {60'd0, enables} << lane;
    return next ? spread[63:32] : spread[31:0];
  endfunction

  function automatic logic [31:0] part_bytes(input logic [1:0] lane, input logic [16:0] value);
    logic [31:0] field;
    logic [31:0] bytes;
    field = {8'h00, 7'h00, value};
    for (int k = 0; k < 4; k++) begin
      bytes[8*k +: 8] = field[8*((k - int'(lane)) & 3) +: 8];
    end
    return bytes;
  endfunction

  logic [2:0][31:0] part_lanes;
  logic [2:0][31:0] part_data;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      part_lanes[p] = merge_valid[p] ? part_mask(merge_part[p][23], merge_part[p][22], merge_part[p][21:17]) : '0;
      part_data[p] = part_bytes(merge_part[p][18:17], merge_part[p][16:0]);
    end
  end

  // Merge the parts into the word read back, the later part on top
  logic [255:0] merged_next;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged_next[8*lane +: 8] = merge_read[8*lane +: 8];
      for (int p = 0; p < 3; p++) begin
        if (part_lanes[p][lane]) begin
          merged_next[8*lane +: 8] = part_data[p][8*(lane % 4) +: 8];
        end
      end
    end
  end

  logic merged_clk;

  clock_gate u_merged_gate (
    .clk(clk),
    .enable(merge_load),
    .test_enable(scan_en),
    .gated_clk(merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_data <= merged_next;
  end

  assign read_grant = read_grants != 8'd0;

  // Output queue to egress
  logic out_held;

  backfill_out u_out (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .grant(read_grant),
    .grant_bank(read_addr[2:0]),
    .grant_last(read_last),
    .grant_count(read_count),
    .grant_flag(read_flag),
    .credit(credit),
    .bank_data(bank_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_count(out_count),
    .out_flag(out_flag),
    .held(out_held)
  );

  // Busy while any part of a document is held
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= write_ptr != free_ptr || word_fire || word_valid || patch_fire || patch_reg_valid
            || end_fire || end_valid || queue_held || slot_idle != 8'hFF || docs_held || out_held;
    end
  end

endmodule

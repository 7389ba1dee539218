// Store unit testbench

module tb_store;
  import cyanite_pkg::*;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Packer side
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [255:0] wr_data = '0;
  logic wr_first = 1'b0;
  logic wr_last = 1'b0;
  logic [5:0] wr_count = '0;
  logic patch_valid = 1'b0;
  logic patch_ready;
  patch_t patch = '0;
  logic doc_valid = 1'b0;
  logic doc_ready;
  logic doc_drop = 1'b0;
  logic doc_flag = 1'b0;

  // Store to egress
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic out_last;
  logic [5:0] out_count;
  logic out_flag;
  logic busy_backfill;

  // Output stream
  logic [255:0] m_tdata;
  logic [31:0] m_tkeep;
  logic m_tlast;
  logic m_tuser;
  logic m_tvalid;
  logic m_tready = 1'b0;
  logic doc_out;
  logic doc_flagged;
  logic busy_egress;

  backfill u_backfill (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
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
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data(out_data),
    .in_last(out_last),
    .in_count(out_count),
    .in_flag(out_flag),
    .m_tdata(m_tdata),
    .m_tkeep(m_tkeep),
    .m_tlast(m_tlast),
    .m_tuser(m_tuser),
    .m_tvalid(m_tvalid),
    .m_tready(m_tready),
    .doc_out(doc_out),
    .doc_flagged(doc_flagged),
    .busy(busy_egress)
  );

  // One document as the packer would write it
  class Doc;
    int id;
    int len;
    int words;
    bit flag;
    bit drop;
    bit hurry;
    int send_words;
    int send_patches;
    byte unsigned image[];
    byte unsigned holder[];
    int field[];
    int patch_offset[$];
    int patch_value[$];
    bit patch_type[$];
    int patch_point[$];
    bit patch_sent[$];

    // Return the first and last word that a patch touches
    function int first_word(int p);
      return patch_offset[p] / 32;
    endfunction

    function int last_word(int p);
      return (patch_offset[p] + (patch_type[p] ? 1 : 4) - 1) / 32;
    endfunction

    function bit touches(int p, int w);
      return w >= first_word(p) && w <= last_word(p);
    endfunction
  endclass

  // Pick a random number below n
  function automatic int pick(int n);
    return n <= 0 ? 0 : int'($urandom % n);
  endfunction

  // Build a document of a style
  localparam int STYLE_TINY = 0;
  localparam int STYLE_NORMAL = 1;
  localparam int STYLE_BIG = 2;
  localparam int STYLE_HUGE = 3;
  localparam int STYLE_HEAVY = 4;
  localparam int STYLE_QUICK_DROP = 5;
  localparam int STYLE_CLUSTER = 6;
  localparam int STYLE_LATE_DROP = 7;

  int doc_serial = 0;

  function automatic Doc make_doc(int style);
    Doc d;
    int patches;
    int tries;
    int offset;
    int size;
    int last_offset;
    bit fits;
    d = new;
    d.id = doc_serial;
    doc_serial++;
    case (style)
      STYLE_TINY: d.len = 5 + pick(60);
      STYLE_BIG: d.len = 4000 + pick(20000);
      STYLE_HUGE: d.len = 60000 + pick(5537);
      STYLE_HEAVY: d.len = 2000 + pick(6000);
      STYLE_QUICK_DROP: d.len = 5 + pick(200);
      STYLE_LATE_DROP: d.len = 200 + pick(2000);
      default: d.len = 40 + pick(3000);
    endcase
    d.words = (d.len + 31) / 32;
    d.image = new[d.len];
    d.holder = new[d.len];
    d.field = new[d.len];
    foreach (d.image[i]) begin
      d.image[i] = 8'($urandom);
      d.field[i] = -1;
    end

    // Choose the patch count
    case (style)
      STYLE_TINY: patches = pick(3);
      STYLE_HEAVY: patches = 150 + pick(350);
      STYLE_HUGE: patches = 20 + pick(60);
      STYLE_CLUSTER: patches = 10 + pick(40);
      STYLE_QUICK_DROP: patches = pick(4);
      STYLE_LATE_DROP: patches = 5 + pick(25);
      default: patches = pick(d.len / 60 + 3);
    endcase

    // Place fields that never overlap, many across a word boundary or
    // in the word of the field before
    last_offset = 0;
    for (int p = 0; p < patches; p++) begin
      bit kind;
      kind = pick(10) < 3;
      size = kind ? 1 : 4;
      fits = 1'b0;
      for (tries = 0; tries < 20 && !fits; tries++) begin
        case (pick(4))
          0: offset = 32 * pick(d.words) + 29 + pick(3);
          1: offset = (last_offset & ~31) + pick(32);
          2: offset = style == STYLE_CLUSTER ? (last_offset & ~31) + pick(32) : pick(d.len);
          default: offset = pick(d.len);
        endcase
        fits = offset + size <= d.len;
        for (int i = 0; i < size && fits; i++) begin
          fits = d.field[offset + i] < 0;
        end
      end
      if (fits) begin
        int value;
        int index;
        value = int'($urandom & 32'h1FFFF);
        index = d.patch_offset.size();
        d.patch_offset.push_back(offset);
        d.patch_value.push_back(value);
        d.patch_type.push_back(kind);
        d.patch_sent.push_back(1'b0);
        if (kind) begin
          d.image[offset] = 8'(value);
        end else begin
          d.image[offset] = 8'(value);
          d.image[offset + 1] = 8'(value >> 8);
          d.image[offset + 2] = 8'(value >> 16);
          d.image[offset + 3] = 8'h00;
        end
        for (int i = 0; i < size; i++) begin
          d.field[offset + i] = index;
        end
        last_offset = offset;
      end
    end
    foreach (d.image[i]) begin
      d.holder[i] = d.field[i] < 0 ? d.image[i] : d.image[i] ^ 8'hA5;
    end

    // Choose when each patch leaves, after its word, at the end or before
    // its word still in the packer
    foreach (d.patch_offset[p]) begin
      int mode;
      mode = pick(10);
      if (style == STYLE_HEAVY || style == STYLE_LATE_DROP || mode < 2) begin
        d.patch_point.push_back(d.words);
      end else if (mode < 8) begin
        d.patch_point.push_back(d.last_word(p) + 1 + pick(d.words - d.last_word(p)));
      end else begin
        d.patch_point.push_back(pick(d.words + 1));
      end
    end

    // Order the patch stream by send point
    for (int i = 1; i < d.patch_point.size(); i++) begin
      for (int j = i; j > 0 && d.patch_point[j - 1] > d.patch_point[j]; j--) begin
        int t_offset;
        int t_value;
        bit t_type;
        int t_point;
        t_offset = d.patch_offset[j];
        t_value = d.patch_value[j];
        t_type = d.patch_type[j];
        t_point = d.patch_point[j];
        d.patch_offset[j] = d.patch_offset[j - 1];
        d.patch_value[j] = d.patch_value[j - 1];
        d.patch_type[j] = d.patch_type[j - 1];
        d.patch_point[j] = d.patch_point[j - 1];
        d.patch_offset[j - 1] = t_offset;
        d.patch_value[j - 1] = t_value;
        d.patch_type[j - 1] = t_type;
        d.patch_point[j - 1] = t_point;
      end
    end
    foreach (d.image[i]) begin
      d.field[i] = -1;
    end
    foreach (d.patch_offset[p]) begin
      for (int i = 0; i < (d.patch_type[p] ? 1 : 4); i++) begin
        d.field[d.patch_offset[p] + i] = p;
      end
    end

    // Choose the end
    d.flag = pick(3) == 0;
    d.drop = style == STYLE_QUICK_DROP || style == STYLE_LATE_DROP || (style != STYLE_HEAVY && pick(6) == 0);
    d.hurry = style == STYLE_LATE_DROP;
    d.send_words = d.words;
    d.send_patches = d.patch_offset.size();
    if (d.drop) begin
      d.send_words = style == STYLE_QUICK_DROP ? pick(3) : style == STYLE_LATE_DROP ? d.words : pick(d.words + 1);
      if (d.send_words > d.words) begin
        d.send_words = d.words;
      end
      d.send_patches = 0;
      while (d.send_patches < d.patch_offset.size() && d.patch_point[d.send_patches] <= d.send_words) begin
        d.send_patches++;
      end
      if (style != STYLE_LATE_DROP) begin
        d.send_patches = pick(d.send_patches + 1);
      end
    end
    return d;
  endfunction

  // Choose the next style, with a quick drop after every heavy document
  int last_style = STYLE_NORMAL;

  function automatic int next_style();
    int roll;
    if (last_style == STYLE_HEAVY) begin
      last_style = STYLE_QUICK_DROP;
      return last_style;
    end
    roll = pick(100);
    if (roll < 20) begin
      last_style = STYLE_TINY;
    end else if (roll < 55) begin
      last_style = STYLE_NORMAL;
    end else if (roll < 67) begin
      last_style = STYLE_BIG;
    end else if (roll < 69) begin
      last_style = STYLE_HUGE;
    end else if (roll < 79) begin
      last_style = STYLE_HEAVY;
    end else if (roll < 86) begin
      last_style = STYLE_CLUSTER;
    end else if (roll < 92) begin
      last_style = STYLE_LATE_DROP;
    end else begin
      last_style = STYLE_QUICK_DROP;
    end
    return last_style;
  endfunction

  // Word of a document as it leaves the packer, with the patches already
  // taken merged in
  function automatic logic [255:0] word_of(Doc d, int w);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) begin
      int index;
      index = 32 * w + i;
      if (index >= d.len) begin
        data[8*i +: 8] = 8'($urandom);
      end else if (d.field[index] >= 0 && !d.patch_sent[d.field[index]]) begin
        data[8*i +: 8] = d.holder[index];
      end else begin
        data[8*i +: 8] = d.image[index];
      end
    end
    return data;
  endfunction

  // Run settings
  int doc_total = 400;
  int seed = 1;

  // Full rate on both sides, to measure the output rate
  bit fast = 1'b0;

  // Driver state
  Doc current;
  Doc upcoming;
  Doc expected [$];
  int docs_started = 0;
  int docs_ended = 0;
  int docs_released = 0;
  int docs_dropped = 0;
  int docs_flagged = 0;
  int words_sent = 0;
  int patches_sent = 0;
  int word_index = 0;
  int patch_index = 0;
  bit word_of_upcoming = 1'b0;
  int word_rate = 90;
  int patch_rate = 70;
  int end_rate = 50;
  bit driving = 1'b0;

  // Checker state
  int beat_index = 0;
  int docs_passed = 0;
  int docs_failed = 0;
  int errors = 0;
  bit doc_error = 1'b0;
  int pulses_out = 0;
  int pulses_flagged = 0;
  logic held_valid = 1'b0;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  logic held_user;
  longint cycle = 0;
  int beats_out = 0;
  int beat_run = 0;
  int longest_run = 0;

  task automatic fail(string what);
    errors++;
    doc_error = 1'b1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Sample the handshakes, to be acted on at the falling edge
  bit fired_word = 1'b0;
  bit fired_patch = 1'b0;
  bit fired_end = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    fired_word = wr_valid && wr_ready;
    fired_patch = patch_valid && patch_ready;
    fired_end = doc_valid && doc_ready;
  end

  // Account for what was taken
  task automatic take();
    if (fired_patch) begin
      current.patch_sent[patch_index] = 1'b1;
      patch_index++;
      patches_sent++;
      patch_valid = 1'b0;
    end
    if (fired_word) begin
      words_sent++;
      if (!word_of_upcoming) begin
        word_index++;
      end
    end
    if (fired_end) begin
      docs_ended++;
      doc_valid = 1'b0;
      if (current.drop) begin
        docs_dropped++;
      end else begin
        docs_released++;
        docs_flagged += current.flag ? 1 : 0;
        expected.push_back(current);
      end
      if (docs_ended % 50 == 0) begin
        $display("progress: %0d documents ended (%0d released, %0d dropped), %0d words, %0d patches, cycle %0d",
                 docs_ended, docs_released, docs_dropped, words_sent, patches_sent, cycle);
      end
      current = upcoming;
      word_index = fired_word && word_of_upcoming ? 1 : 0;
      patch_index = 0;
      if (docs_started < doc_total) begin
        upcoming = make_doc(next_style());
        docs_started++;
      end else begin
        upcoming = null;
      end
      if (!fast && pick(8) == 0) begin
        word_rate = 30 + pick(71);
        patch_rate = 20 + pick(81);
        end_rate = 10 + pick(91);
      end
    end
    if (fired_word) begin
      wr_valid = 1'b0;
      word_of_upcoming = 1'b0;
    end
    fired_word = 1'b0;
    fired_patch = 1'b0;
    fired_end = 1'b0;
  endtask

  // Present the next word, patch or end
  always @(negedge clk) begin
    if (!rst && driving) begin
      take();
    end
    if (!rst && driving && current != null) begin
      bit word_go;
      bit patch_go;
      bit end_go;
      bit together;
      word_go = 1'b0;
      patch_go = 1'b0;
      end_go = 1'b0;

      // Word of the current document
      if (!wr_valid && word_index < current.send_words && pick(100) < word_rate) begin
        word_go = !(patch_valid && current.touches(patch_index, word_index));
      end

      // Patch once the stream has passed its point
      if (!patch_valid && patch_index < current.send_patches && current.patch_point[patch_index] <= word_index
          && pick(100) < patch_rate) begin
        patch_go = !((wr_valid || word_go) && current.touches(patch_index, word_index));
        if (patch_go && word_go && current.touches(patch_index, word_index)) begin
          patch_go = 1'b0;
        end
      end

      // End once every word and patch is taken
      if (!doc_valid && !wr_valid && !patch_valid && !word_go && !patch_go
          && word_index == current.send_words && patch_index == current.send_patches
          && (current.hurry || pick(100) < end_rate)) begin
        end_go = 1'b1;
      end

      // Hand over the last patch together with the end
      together = current.hurry || pick(4) == 0;
      if (!doc_valid && !end_go && together && patch_go && !wr_valid && !word_go && patch_ready && doc_ready
          && word_index == current.send_words && patch_index == current.send_patches - 1) begin
        end_go = 1'b1;
      end

      // Hand over a later word together with the end of its document
      if (!doc_valid && !end_go && together && word_go && !patch_valid && !patch_go && wr_ready && doc_ready
          && word_index > 0 && word_index == current.send_words - 1 && patch_index == current.send_patches) begin
        end_go = 1'b1;
      end

      if (word_go) begin
        wr_valid = 1'b1;
        wr_data = word_of(current, word_index);
        wr_first = word_index == 0;
        wr_last = word_index == current.words - 1;
        wr_count = wr_last ? 6'(current.len - 32 * word_index) : 6'd32;
      end
      if (patch_go) begin
        patch_valid = 1'b1;
        patch.offset = 17'(current.patch_offset[patch_index]);
        patch.value = 17'(current.patch_value[patch_index]);
        patch.kind_type_byte = current.patch_type[patch_index];
      end
      if (end_go) begin
        doc_valid = 1'b1;
        doc_drop = current.drop;
        doc_flag = current.flag;

        // Start the next document in the cycle of this end
        if (!wr_valid && !word_go && upcoming != null && wr_ready && doc_ready && pick(3) == 0) begin
          if (upcoming.send_words > 0) begin
            wr_valid = 1'b1;
            word_of_upcoming = 1'b1;
            wr_data = word_of(upcoming, 0);
            wr_first = 1'b1;
            wr_last = upcoming.words == 1;
            wr_count = wr_last ? 6'(upcoming.len) : 6'd32;
          end
        end
      end
    end
  end

  // Stall the output in phases, some long enough to fill the store
  int stall_left = 0;
  int ready_rate = 100;

  always @(negedge clk) begin
    if (fast) begin
      m_tready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      m_tready = 1'b0;
    end else begin
      if (pick(3000) == 0) begin
        stall_left = 500 + pick(8000);
      end else if (pick(200) == 0) begin
        ready_rate = pick(4) == 0 ? 100 : 20 + pick(81);
      end
      m_tready = pick(100) < ready_rate;
    end
  end

  // Check every beat against the expected document
  always @(posedge clk) begin
    if (rst) begin
      if (cycle > 1 && m_tvalid) begin
        fail("m_axis_tvalid high during reset");
      end
    end else begin
      if (held_valid && (!m_tvalid || m_tdata != held_data || m_tkeep != held_keep || m_tlast != held_last
                         || m_tuser != held_user)) begin
        fail("beat changed while it waited for m_axis_tready");
      end
      held_valid <= m_tvalid && !m_tready;
      held_data <= m_tdata;
      held_keep <= m_tkeep;
      held_last <= m_tlast;
      held_user <= m_tuser;

      pulses_out += doc_out ? 1 : 0;
      pulses_flagged += doc_flagged ? 1 : 0;

      beats_out += m_tvalid && m_tready ? 1 : 0;
      beat_run = m_tvalid && m_tready ? beat_run + 1 : 0;
      if (beat_run > longest_run) begin
        longest_run = beat_run;
      end
      if (m_tvalid && m_tready) begin
        if (expected.size() == 0) begin
          fail("beat with no released document");
        end else begin
          Doc d;
          int count;
          logic [31:0] keep;
          bit last;
          d = expected[0];
          count = d.len - 32 * beat_index;
          if (count > 32) begin
            count = 32;
          end
          last = 32 * (beat_index + 1) >= d.len;
          keep = last && count < 32 ? (32'd1 << count) - 32'd1 : '1;
          if (m_tkeep != keep) begin
            fail($sformatf("document %0d beat %0d: tkeep %h, expected %h", d.id, beat_index, m_tkeep, keep));
          end
          if (m_tlast != last) begin
            fail($sformatf("document %0d beat %0d: tlast %0d, expected %0d", d.id, beat_index, m_tlast, last));
          end
          if (m_tuser != d.flag) begin
            fail($sformatf("document %0d beat %0d: tuser %0d, expected %0d", d.id, beat_index, m_tuser, d.flag));
          end
          for (int i = 0; i < count; i++) begin
            if (m_tdata[8*i +: 8] != d.image[32 * beat_index + i]) begin
              fail($sformatf("document %0d (length %0d) byte %0d: %h, expected %h", d.id, d.len,
                             32 * beat_index + i, m_tdata[8*i +: 8], d.image[32 * beat_index + i]));
              break;
            end
          end
          beat_index++;
          if (m_tlast || last) begin
            void'(expected.pop_front());
            beat_index = 0;
            if (doc_error) begin
              docs_failed++;
            end else begin
              docs_passed++;
            end
            doc_error = 1'b0;
          end
        end
      end
    end
  end

  // Trace the queue on request
  bit trace = 1'b0;

  always @(posedge clk) begin
    if (trace && cycle < 400) begin
      $display("t%0d wp %0d rp %0d fp %0d cnt %0d head %0d pop %0d prdy %0d pv %0d fill %0d slots %b",
               cycle, u_backfill.u_queue.write_ptr, u_backfill.u_queue.read_ptr, u_backfill.u_queue.fetch_ptr,
               u_backfill.u_queue.count, u_backfill.head_valid, u_backfill.pop, patch_ready, patch_valid,
               u_backfill.fill_patches, u_backfill.slot_idle);
    end
  end

  always @(posedge clk) begin
    if (trace && u_backfill.end_valid) begin
      $display("t%0d end drop %0d wp %0d rp %0d ops %0d rel %0d push %0d pop %0d cnt %0d fp %0d", cycle, u_backfill.end_drop,
               u_backfill.u_queue.write_ptr, u_backfill.read_ptr, u_backfill.u_queue.open_start, u_backfill.release_ptr,
               u_backfill.patch_reg_valid, u_backfill.pop, u_backfill.u_queue.count, u_backfill.u_queue.fetch_ptr);
    end
  end

  // Count the cases that the stream reached
  int seen_merge = 0;
  int seen_cancel = 0;
  int seen_table = 0;
  int seen_full = 0;
  int seen_patch_stall = 0;
  int seen_crossing = 0;
  int seen_skip = 0;
  int seen_end_with_word = 0;
  int seen_end_with_patch = 0;

  logic [7:0] slot_open;

  for (genvar b = 0; b < 8; b++) begin : gen_open
    assign slot_open[b] = u_backfill.gen_bank[b].u_port.open;
  end

  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < 8; b++) begin
        seen_merge += u_backfill.load[b] && !u_backfill.slot_idle[b] ? 1 : 0;
      end
      if (u_backfill.end_valid && u_backfill.end_drop) begin
        for (int b = 0; b < 8; b++) begin
          seen_cancel += !u_backfill.slot_idle[b] && slot_open[b] ? 1 : 0;
        end
      end
      seen_table += u_backfill.u_queue.table_write ? 1 : 0;
      seen_full += !wr_ready ? 1 : 0;
      seen_patch_stall += patch_valid && !patch_ready ? 1 : 0;
      seen_crossing += u_backfill.pop && u_backfill.u_dispatch.need && u_backfill.u_dispatch.next_need ? 1 : 0;
      seen_skip += u_backfill.pop && (!u_backfill.u_dispatch.need
                                      || (u_backfill.u_dispatch.crossing && !u_backfill.u_dispatch.next_need)) ? 1 : 0;
      seen_end_with_word += doc_valid && doc_ready && wr_valid && wr_ready ? 1 : 0;
      seen_end_with_patch += doc_valid && doc_ready && patch_valid && patch_ready ? 1 : 0;
    end
  end

  // Run the stream and drain it
  initial begin
    int idle;
    if ($value$plusargs("docs=%d", doc_total)) begin
      $display("documents: %0d", doc_total);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed: %0d", seed);
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    fast = $test$plusargs("fast");
    if (fast) begin
      word_rate = 100;
      patch_rate = 100;
      end_rate = 100;
      $display("full rate, no output stalls");
    end

    $display("reset");
    repeat (8) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);

    $display("drive %0d documents", doc_total);
    current = make_doc(next_style());
    upcoming = make_doc(next_style());
    docs_started = 2;
    driving = 1'b1;

    idle = 0;
    while (idle < 200 && cycle < 64'd20000000) begin
      @(posedge clk);
      if (current == null && expected.size() == 0 && !busy_backfill && !busy_egress) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
    @(posedge clk);

    $display("ended %0d documents: %0d released, %0d dropped, %0d flagged; %0d words, %0d patches, %0d cycles",
             docs_ended, docs_released, docs_dropped, docs_flagged, words_sent, patches_sent, cycle);
    $display("output: %0d beats in %0d cycles, longest run of beats on consecutive cycles %0d",
             beats_out, cycle, longest_run);
    $display("cases: %0d merges, %0d cancelled parts, %0d table writes, %0d cycles store full, %0d patch stalls",
             seen_merge, seen_cancel, seen_table, seen_full, seen_patch_stall);
    $display("cases: %0d crossing patches written, %0d patches with skipped parts, %0d ends with a word, %0d ends with a patch",
             seen_crossing, seen_skip, seen_end_with_word, seen_end_with_patch);
    if (current != null) begin
      $display("stalled: word %0d of %0d, patch %0d of %0d, wr_ready %0d, patch_ready %0d, doc_ready %0d",
               word_index, current.send_words, patch_index, current.send_patches, wr_ready, patch_ready, doc_ready);
      $display("store: docs push %0d release %0d send %0d, last patch %0d, read %0d write %0d, slots idle %b, words %0d to %0d",
               u_backfill.u_docs.push_index, u_backfill.u_docs.release_index, u_backfill.u_docs.send_index,
               u_backfill.u_docs.last_patch, u_backfill.read_ptr, u_backfill.u_queue.write_ptr, u_backfill.slot_idle,
               u_backfill.free_ptr, u_backfill.write_ptr);
      $display("store: slot seq %p", u_backfill.slot_seq);
      $display("store: states %0d %0d %0d %0d %0d %0d %0d %0d", u_backfill.gen_bank[0].u_port.state,
               u_backfill.gen_bank[1].u_port.state, u_backfill.gen_bank[2].u_port.state, u_backfill.gen_bank[3].u_port.state,
               u_backfill.gen_bank[4].u_port.state, u_backfill.gen_bank[5].u_port.state, u_backfill.gen_bank[6].u_port.state,
               u_backfill.gen_bank[7].u_port.state);
    end
    if (current != null || expected.size() != 0) begin
      fail($sformatf("stream did not drain: %0d documents still expected", expected.size()));
    end
    if (pulses_out != docs_released) begin
      fail($sformatf("doc_out pulsed %0d times for %0d documents", pulses_out, docs_released));
    end
    if (pulses_flagged != docs_flagged) begin
      fail($sformatf("doc_flagged pulsed %0d times for %0d documents", pulses_flagged, docs_flagged));
    end
    if (docs_passed + docs_failed != docs_released) begin
      docs_failed += docs_released - docs_passed - docs_failed;
    end
    if (errors > 0 && docs_failed == 0) begin
      docs_failed = 1;
    end
    $display("%0d passed, %0d failed", docs_passed, docs_failed);
    if (errors == 0) begin
      $display("PASS: store unit, %0d documents checked", docs_passed);
    end else begin
      $display("FAIL: store unit, %0d errors", errors);
    end
    $finish;
  end

endmodule

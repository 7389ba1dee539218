// Cyanite-ENC top-level testbench

`timescale 1ns/1fs

module cyanite_tb;

  // Ring header types
  localparam logic [1:0] RT_READ = 2'd0;
  localparam logic [1:0] RT_WRITE = 2'd1;
  localparam logic [1:0] RT_RESP = 2'd2;
  localparam logic [1:0] RT_ERROR = 2'd3;

  // Register addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_TABLE_INDEX = 12'h00C;
  localparam logic [11:0] A_TABLE_DATA0 = 12'h010;
  localparam logic [11:0] A_TABLE_DATA3 = 12'h01C;
  localparam logic [11:0] A_DOCS_OUT = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4359454E;

  // Vector store sizes
  localparam int VEC_BEATS = 1 << 17;
  localparam int RESP_SLOTS = 8192;

  // Settings from the plusargs
  string test_name;
  real core_period;
  real ring_period;
  int unsigned seed;
  longint unsigned rng_state;
  int eco;
  logic [11:0] soft_addr;
  int soft_bit;

  // Clocks, resets and the DUT ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;
  logic scan_ring_out;

  cyanite_enc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .scan_ring_in(1'b0),
    .scan_ring_out(scan_ring_out)
  );

  // Error accounting
  int errors = 0;
  int printed = 0;

  function automatic void fail(string what);
    errors++;
    if (printed < 40) begin
      $display("ERROR [%0.1f ns] %s", $realtime, what);
      printed++;
    end else if (printed == 40) begin
      $display("ERROR: further errors are counted but not printed");
      printed++;
    end
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endfunction

  // Random numbers from the run's own seed
  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int unsigned rnd_range(int unsigned limit);
    return (limit == 0) ? 0 : rnd() % (limit + 1);
  endfunction

  // Pick the clock periods of the run
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7407;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("eco=%d", eco)) eco = 0;
    if (!$value$plusargs("soft_addr=%h", soft_addr)) soft_addr = A_STATUS;
    if (!$value$plusargs("soft_bit=%d", soft_bit)) soft_bit = 2;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    if (rng_state == 0) rng_state = 1;
    // Runs that load the whole table drive ring_clk at 2 ns to shorten the
    // load; the ring, resets and stall runs keep the nominal 10 ns.
    if (test_name == "ring" || test_name == "resets" || test_name == "stall") ring_period = 10.0;
    else ring_period = 2.0;
    if ($value$plusargs("ring_period_ns=%f", ring_period)) note($sformatf("ring_clk period %0.1f ns", ring_period));
  endtask

  // Core clock
  initial begin
    #0.001;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // Ring clock, started off the core clock's phase
  initial begin
    #0.213;
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  // Cycle counts and reset history
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int core_rst_edges = 0;
  int core_since_rst = 0;
  int ring_rst_edges = 0;
  int ring_since_rst = 0;
  bit checks_on = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (!core_rst_n) begin
      core_rst_edges <= core_rst_edges + 1;
      core_since_rst <= 0;
    end else begin
      core_rst_edges <= 0;
      core_since_rst <= core_since_rst + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_rst_edges <= ring_rst_edges + 1;
      ring_since_rst <= 0;
    end else begin
      ring_rst_edges <= 0;
      ring_since_rst <= ring_since_rst + 1;
    end
  end

  // s_axis source

  typedef struct packed {
    logic last;
    logic [31:0] keep;
    logic [255:0] data;
  } in_beat_t;

  typedef struct packed {
    logic user;
    logic last;
    logic [31:0] keep;
    logic [255:0] data;
  } out_beat_t;

  in_beat_t src_q[$];
  int src_gap_pct = 0;
  bit src_hold_off = 1'b0;
  bit src_mid = 1'b0;
  longint src_beats_taken = 0;
  longint src_docs_taken = 0;
  longint src_first_cycle[$];
  longint src_last_accept = 0;
  int src_blocked = 0;

  always @(posedge core_clk) begin
    automatic bit taken = s_axis_tvalid && s_axis_tready;
    automatic bit holding = s_axis_tvalid && !s_axis_tready;

    // Take the accepted beat off the queue
    if (taken) begin
      if (src_q.size() == 0) begin
        fail("s_axis beat accepted with nothing queued");
      end else begin
        void'(src_q.pop_front());
      end
      if (!src_mid) begin
        src_first_cycle.push_back(core_cycle);
      end
      src_mid <= !s_axis_tlast;
      src_beats_taken <= src_beats_taken + 1;
      if (s_axis_tlast) src_docs_taken <= src_docs_taken + 1;
      src_last_accept <= core_cycle;
    end
    src_blocked <= holding ? src_blocked + 1 : 0;

    // Present the next beat, with a random gap
    if (!holding || !core_rst_n) begin
      if (src_q.size() > 0 && !src_hold_off && core_rst_n && rnd_range(99) >= src_gap_pct) begin
        automatic in_beat_t beat = src_q[0];
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat.data;
        s_axis_tkeep <= beat.keep;
        s_axis_tlast <= beat.last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // Drop whatever the source holds, used when the core is reset
  task automatic src_flush();
    src_hold_off = 1'b1;
    @(posedge core_clk);
    src_q.delete();
    src_mid = 1'b0;
    @(posedge core_clk);
    src_hold_off = 1'b0;
  endtask

  // m_axis sink and checker

  out_beat_t exp_q[$];
  int sink_ready_pct = 100;
  bit sink_hold = 1'b0;
  bit sink_ignore = 1'b0;
  bit sink_mid = 1'b0;
  bit sink_user = 1'b0;
  longint sink_beats = 0;
  longint sink_docs = 0;
  realtime sink_last_time = 0;
  longint sink_first_cycle[$];
  int sink_doc_beat = 0;
  bit sink_capture = 1'b0;
  byte unsigned sink_bytes[$];
  logic stall_valid = 1'b0;
  out_beat_t stall_beat;

  function automatic logic [255:0] keep_mask(logic [31:0] keep);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++) mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  always @(posedge core_clk) begin
    automatic out_beat_t seen = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

    // Hold rule: a waiting beat stays as it is
    if (checks_on && core_rst_n && core_since_rst > 8 && stall_valid) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was taken");
      else if (seen != stall_beat) fail("m_axis beat changed while waiting for tready");
    end
    stall_valid <= m_axis_tvalid && !m_axis_tready;
    stall_beat <= seen;

    // Reset holds the output quiet
    if (checks_on && core_rst_edges >= 4 && m_axis_tvalid) begin
      fail("m_axis_tvalid high during core reset");
    end
    if (checks_on && core_rst_edges >= 4 && s_axis_tready) begin
      fail("s_axis_tready high during core reset");
    end

    // Compare each taken beat with the next expected one
    if (m_axis_tvalid && m_axis_tready && core_rst_n && !sink_ignore) begin
      if (!sink_mid) begin
        sink_first_cycle.push_back(core_cycle);
        sink_user <= m_axis_tuser;
        sink_doc_beat <= 0;
      end else begin
        sink_doc_beat <= sink_doc_beat + 1;
        if (m_axis_tuser != sink_user) fail("m_axis_tuser changed within a document");
      end
      sink_mid <= !m_axis_tlast;
      sink_beats <= sink_beats + 1;
      if (sink_capture) begin
        for (int i = 0; i < 32; i++) if (m_axis_tkeep[i]) sink_bytes.push_back(m_axis_tdata[8*i +: 8]);
      end
      if (m_axis_tlast) begin
        sink_docs <= sink_docs + 1;
        sink_last_time = $realtime;
      end
      if (exp_q.size() == 0) begin
        fail($sformatf("unexpected m_axis beat: last %0d keep %h data %h",
                       m_axis_tlast, m_axis_tkeep, m_axis_tdata));
      end else begin
        automatic out_beat_t want = exp_q.pop_front();
        automatic logic [255:0] mask = keep_mask(want.keep);
        if (m_axis_tkeep != want.keep || m_axis_tlast != want.last || m_axis_tuser != want.user
            || (m_axis_tdata & mask) != (want.data & mask)) begin
          fail($sformatf("m_axis document %0d beat %0d: got user %0d last %0d keep %h data %h",
                         sink_docs, sink_mid ? sink_doc_beat + 1 : 0, m_axis_tuser, m_axis_tlast,
                         m_axis_tkeep, m_axis_tdata & mask));
          $display("       expected user %0d last %0d keep %h data %h",
                   want.user, want.last, want.keep, want.data & mask);
        end
      end
    end
    if (!core_rst_n) sink_mid <= 1'b0;

    // Drive tready
    if (sink_hold) m_axis_tready <= 1'b0;
    else if (sink_ready_pct >= 100) m_axis_tready <= 1'b1;
    else m_axis_tready <= rnd_range(99) < sink_ready_pct;
  end

  // Ring driver, monitor and register access

  logic [32:0] ring_tx[$];

  always @(posedge ring_clk) begin
    if (ring_tx.size() > 0) begin
      automatic logic [32:0] word = ring_tx.pop_front();
      ring_in_valid <= word[32];
      ring_in_data <= word[31:0];
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= rnd();
    end
  end

  // What each arriving word must become two cycles later
  typedef enum logic [2:0] {
    X_NONE, X_ANY, X_PASS, X_RESP_HEADER, X_RESP_DATA
  } expect_kind_t;

  expect_kind_t hist_kind[2];
  logic [31:0] hist_word[2];
  logic [1:0] hist_req[2];
  bit rx_data_next = 1'b0;
  bit rx_mine = 1'b0;
  logic [1:0] rx_mine_type;
  logic [1:0] out_resp_type;
  int ring_words_checked = 0;

  // Responses, by request number
  int req_sent = 0;
  int resp_done = 0;
  logic [2:0] resp_type[RESP_SLOTS];
  logic [31:0] resp_data[RESP_SLOTS];
  bit resp_checked[RESP_SLOTS];
  logic [1:0] resp_want_type[RESP_SLOTS];
  logic [31:0] resp_want_data[RESP_SLOTS];
  bit resp_want_data_on[RESP_SLOTS];
  string resp_what[RESP_SLOTS];

  // Record a response (type 4 means lost in a ring reset)
  function automatic void deliver(logic [2:0] rtype, logic [31:0] rdata);
    automatic int slot = resp_done % RESP_SLOTS;
    resp_type[slot] = rtype;
    resp_data[slot] = rdata;
    if (resp_checked[slot] && rtype != 3'd4) begin
      if (rtype[1:0] != resp_want_type[slot]) begin
        fail($sformatf("ring %s: response type %0d, expected %0d", resp_what[slot], rtype,
                       resp_want_type[slot]));
      end else if (resp_want_data_on[slot] && rdata != resp_want_data[slot]) begin
        fail($sformatf("ring %s: data %h, expected %h", resp_what[slot], rdata,
                       resp_want_data[slot]));
      end
    end
    resp_done++;
  endfunction

  always @(posedge ring_clk) begin
    automatic expect_kind_t kind = X_NONE;
    automatic logic [31:0] want = '0;
    automatic logic [1:0] req = 2'd0;

    if (!ring_rst_n || !checks_on) begin
      // Words in flight may be lost, and frames start afresh
      if (ring_rst_edges == 0) begin
        for (int i = 0; i < 2; i++) hist_kind[i] = X_ANY;
        ring_tx.delete();
      end
      if (checks_on && hist_kind[1] == X_NONE && ring_out_valid) begin
        fail("ring_out_valid high during ring reset");
      end
      hist_kind[1] = hist_kind[0];
      hist_kind[0] = X_NONE;
      rx_data_next = 1'b0;
      rx_mine = 1'b0;
      while (resp_done < req_sent) deliver(3'd4, '0);
    end else begin
      // Classify the word arriving now
      if (ring_in_valid) begin
        if (!rx_data_next) begin
          if (ring_in_data[31:30] <= RT_WRITE && ring_in_data[29:26] == 4'd0) begin
            kind = X_RESP_HEADER;
            want = ring_in_data;
            rx_mine = 1'b1;
            rx_mine_type = ring_in_data[31:30];
          end else if (ring_in_data[31:30] <= RT_WRITE) begin
            kind = X_PASS;
            want = {ring_in_data[31:30], ring_in_data[29:26] - 4'd1, ring_in_data[25:0]};
            rx_mine = 1'b0;
          end else begin
            kind = X_PASS;
            want = ring_in_data;
            rx_mine = 1'b0;
          end
        end else begin
          kind = rx_mine ? X_RESP_DATA : X_PASS;
          want = ring_in_data;
          req = rx_mine_type;
        end
        rx_data_next = !rx_data_next;
      end

      // Check the word leaving now against the one that arrived two cycles ago
      case (hist_kind[1])
        X_NONE: begin
          if (ring_out_valid) fail($sformatf("ring_out word %h with nothing sent two cycles before",
                                             ring_out_data));
        end
        X_ANY: begin
        end
        X_PASS: begin
          if (!ring_out_valid) fail("ring word lost or late");
          else if (ring_out_data != hist_word[1]) begin
            fail($sformatf("ring word passed as %h, expected %h", ring_out_data, hist_word[1]));
          end
          ring_words_checked++;
        end
        X_RESP_HEADER: begin
          if (!ring_out_valid) fail("ring response header lost or late");
          else if (ring_out_data[31:30] < RT_RESP || ring_out_data[29:0] != hist_word[1][29:0]) begin
            fail($sformatf("ring response header %h for request %h", ring_out_data, hist_word[1]));
          end
          out_resp_type = ring_out_data[31:30];
          ring_words_checked++;
        end
        X_RESP_DATA: begin
          if (!ring_out_valid) begin
            fail("ring response data lost or late");
            deliver(3'd4, '0);
          end else begin
            if (out_resp_type == RT_ERROR && ring_out_data != 0) begin
              fail($sformatf("error response with data %h", ring_out_data));
            end
            if (out_resp_type == RT_RESP && hist_req[1] == RT_WRITE && ring_out_data != hist_word[1]) begin
              fail($sformatf("write response data %h, written %h", ring_out_data, hist_word[1]));
            end
            deliver({1'b0, out_resp_type}, ring_out_data);
          end
          ring_words_checked++;
        end
        default: ;
      endcase

      // Shift the history
      hist_kind[1] = hist_kind[0];
      hist_word[1] = hist_word[0];
      hist_req[1] = hist_req[0];
      hist_kind[0] = kind;
      hist_word[0] = want;
      hist_req[0] = req;
    end
  end

  // Queue one frame; a request with hop count zero gets a number
  task automatic ring_frame(logic [31:0] header, logic [31:0] data, int gap, output int id);
    id = -1;
    if (header[31:30] <= RT_WRITE && header[29:26] == 4'd0) begin
      id = req_sent;
      resp_checked[id % RESP_SLOTS] = 1'b0;
      req_sent++;
    end
    ring_tx.push_back({1'b1, header});
    repeat (gap) ring_tx.push_back(33'd0);
    ring_tx.push_back({1'b1, data});
  endtask

  function automatic logic [31:0] request_header(logic [1:0] kind, logic [11:0] addr);
    return {kind, 4'd0, 14'(rnd()), addr};
  endfunction

  // Wait for the response to request id
  task automatic ring_wait(int id, output logic [2:0] rtype, output logic [31:0] rdata);
    automatic int waited = 0;
    while (resp_done <= id && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (resp_done <= id) begin
      fail($sformatf("no ring response to request %0d", id));
      rtype = 3'd4;
      rdata = '0;
    end else begin
      rtype = resp_type[id % RESP_SLOTS];
      rdata = resp_data[id % RESP_SLOTS];
    end
  endtask

  task automatic reg_access(logic [1:0] kind, logic [11:0] addr, logic [31:0] wdata,
                            output logic [2:0] rtype, output logic [31:0] rdata);
    int id;
    ring_frame(request_header(kind, addr), wdata, 0, id);
    ring_wait(id, rtype, rdata);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [2:0] rtype, output logic [31:0] rdata);
    reg_access(RT_READ, addr, rnd(), rtype, rdata);
  endtask

  // Queue a checked request without waiting for it
  task automatic post(logic [1:0] kind, logic [11:0] addr, logic [31:0] wdata, logic [1:0] want_type,
                      logic [31:0] want_data, bit check_data, string what);
    int id;
    ring_frame(request_header(kind, addr), wdata, 0, id);
    resp_checked[id % RESP_SLOTS] = 1'b1;
    resp_want_type[id % RESP_SLOTS] = want_type;
    resp_want_data[id % RESP_SLOTS] = want_data;
    resp_want_data_on[id % RESP_SLOTS] = check_data;
    resp_what[id % RESP_SLOTS] = what;
  endtask

  // Issue one request and check its response
  task automatic expect_access(logic [1:0] kind, logic [11:0] addr, logic [31:0] wdata,
                               logic [1:0] want_type, logic [31:0] want_data, bit check_data,
                               string what);
    logic [2:0] rtype;
    logic [31:0] rdata;
    reg_access(kind, addr, wdata, rtype, rdata);
    if (rtype != {1'b0, want_type}) begin
      fail($sformatf("%s: response type %0d, expected %0d", what, rtype, want_type));
    end else if (check_data && rdata != want_data) begin
      fail($sformatf("%s: data %h, expected %h", what, rdata, want_data));
    end
  endtask

  task automatic ring_drain();
    automatic int waited = 0;
    while ((ring_tx.size() > 0 || resp_done < req_sent) && waited < 40000) begin
      @(posedge ring_clk);
      waited++;
    end
    if (resp_done < req_sent) fail("ring responses still missing");
    repeat (3) @(posedge ring_clk);
  endtask

  // Read STATUS until its copy is valid and shows what is asked
  task automatic wait_status(bit want_idle, bit want_enabled, int limit_ns, string what);
    logic [2:0] rtype;
    logic [31:0] rdata;
    realtime start = $realtime;
    forever begin
      reg_read(A_STATUS, rtype, rdata);
      if (rtype == 3'd2 && rdata[0] == want_idle && rdata[1] == want_enabled) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS still type %0d value %h after %0d ns", what, rtype, rdata,
                       limit_ns));
        break;
      end
      #(30.0);
    end
  endtask

  task automatic read_counters(output logic [31:0] value[6]);
    logic [2:0] rtype;
    logic [31:0] rdata;
    for (int i = 0; i < 6; i++) begin
      automatic int tries = 0;
      do begin
        reg_read(A_DOCS_OUT + 12'(4 * i), rtype, rdata);
        tries++;
        if (rtype != 3'd2) #(40.0);
      end while (rtype != 3'd2 && tries < 20);
      if (rtype != 3'd2) fail($sformatf("counter %0d not readable (type %0d)", i, rtype));
      value[i] = rdata;
    end
  endtask

  // Resets

  task automatic pulse_resets(bit core, bit ring, real length_ns);
    if (core) core_rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // Vector sets

  logic [295:0] vec_in[VEC_BEATS];
  logic [295:0] vec_out[VEC_BEATS];
  logic [31:0] vec_cnt[6];
  string loaded_set;
  int set_in_beats;
  int set_out_beats;
  int set_docs_in;
  int set_docs_out;

  // Bound terms of each input document
  int doc_beats[$];
  int doc_tokens[$];
  int doc_numbers[$];
  int doc_scopes[$];
  int doc_escapes[$];
  int doc_size[$];
  int doc_first_token[$];
  int out_words[$];

  // Tokens of every document, in order
  int token_first[$];
  int token_escapes[$];
  byte unsigned token_char[$];
  bit token_number[$];
  bit token_inner[$];

  // Expected BSON of every released document
  byte unsigned set_bson[$];
  int out_bson_first[$];
  int out_bson_size[$];

  function automatic bit file_exists(string path);
    int fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int leading_ones(logic [31:0] keep);
    int n = 0;
    while (n < 32 && keep[n]) n++;
    return n;
  endfunction

  function automatic void clear_documents();
    doc_beats.delete();
    doc_tokens.delete();
    doc_numbers.delete();
    doc_scopes.delete();
    doc_escapes.delete();
    doc_size.delete();
    doc_first_token.delete();
    out_words.delete();
    token_first.delete();
    token_escapes.delete();
    token_char.delete();
    token_number.delete();
    token_inner.delete();
    set_bson.delete();
    out_bson_first.delete();
    out_bson_size.delete();
  endfunction

  // Keep one released document's BSON
  function automatic void add_output(ref byte unsigned bytes[$]);
    out_bson_first.push_back(set_bson.size());
    out_bson_size.push_back(bytes.size());
    foreach (bytes[i]) set_bson.push_back(bytes[i]);
    out_words.push_back((bytes.size() + 31) / 32);
  endfunction

  // Count the bound terms of one document's JSON bytes and list its tokens
  byte unsigned doc_bytes[$];

  function automatic void new_token(int offset, byte unsigned c, bit inner);
    token_first.push_back(offset);
    token_escapes.push_back(0);
    token_char.push_back(c);
    token_number.push_back(1'b0);
    token_inner.push_back(inner);
  endfunction

  function automatic void scan_document();
    int state = 0;
    int tokens = 0;
    int numbers = 0;
    int opens = 0;
    int escapes = 0;
    int last;
    bit number_frac = 1'b0;
    bit number_lead = 1'b1;
    int number_digits = 0;
    int i = 0;
    doc_size.push_back(doc_bytes.size());
    doc_first_token.push_back(token_first.size());
    while (i <= doc_bytes.size()) begin
      automatic byte unsigned c = (i < doc_bytes.size()) ? doc_bytes[i] : 8'h20;
      automatic bit consume = 1'b1;
      last = token_first.size() - 1;
      case (state)
        0: begin
          if (c == "{" || c == "[") begin
            tokens++;
            new_token(i, c, opens > 0);
            opens++;
          end else if (c == "}" || c == "]") begin
            tokens++;
            new_token(i, c, 1'b0);
          end else if (c == 8'h22) begin
            tokens++;
            new_token(i, c, 1'b0);
            state = 1;
          end else if (c == "-" || (c >= "0" && c <= "9")) begin
            tokens++;
            new_token(i, c, 1'b0);
            state = 3;
            number_frac = 1'b0;
            number_lead = 1'b1;
            number_digits = 0;
            consume = (c == "-");
          end else if (c >= "a" && c <= "z") begin
            tokens++;
            new_token(i, c, 1'b0);
            state = 4;
          end
        end
        1: begin
          if (c == 8'h5C) begin
            state = 2;
            escapes++;
            if (token_escapes[last] == 0) begin
              escapes++;
              token_escapes[last] = 1;
            end
            token_escapes[last]++;
          end else if (c == 8'h22) begin
            state = 0;
          end
        end
        2: state = 1;
        3: begin
          if (c >= "0" && c <= "9") begin
            if (!(number_lead && c == "0")) begin
              number_lead = 1'b0;
              number_digits++;
            end
          end else if (c == "." || c == "e" || c == "E") begin
            number_frac = 1'b1;
          end else if (!(c == "+" || c == "-")) begin
            if (number_frac || number_digits >= 19) begin
              numbers++;
              token_number[last] = 1'b1;
            end
            state = 0;
            consume = 1'b0;
          end
        end
        default: begin
          if (!(c >= "a" && c <= "z")) begin
            state = 0;
            consume = 1'b0;
          end
        end
      endcase
      if (consume || i == doc_bytes.size()) i++;
    end
    doc_tokens.push_back(tokens);
    doc_numbers.push_back(numbers);
    doc_scopes.push_back(opens > 0 ? opens - 1 : 0);
    doc_escapes.push_back(escapes);
  endfunction

  // Pick the ECO variant of a set where the model wrote one, as its output differs from the base
  function automatic string eco_set(string name);
    string variant = $sformatf("eco%0d_%s", eco, name);
    if (eco == 0) return name;
    if (file_exists({"tests/cases/", variant, ".in.hex"})) return variant;
    return name;
  endfunction

  // Read one set's vectors and work out its documents
  task automatic load_set(string name);
    string path_in = {"tests/cases/", name, ".in.hex"};
    string path_out = {"tests/cases/", name, ".out.hex"};
    string path_cnt = {"tests/cases/", name, ".cnt.hex"};
    int beats_in_doc = 0;

    loaded_set = name;
    set_in_beats = -1;
    set_out_beats = -1;
    set_docs_in = 0;
    set_docs_out = 0;
    clear_documents();
    if (!file_exists(path_in) || !file_exists(path_out) || !file_exists(path_cnt)) begin
      fail($sformatf("vector set %s is missing", name));
      return;
    end
    for (int i = 0; i < VEC_BEATS; i++) begin
      vec_in[i] = '0;
      vec_out[i] = '0;
    end
    for (int i = 0; i < 6; i++) vec_cnt[i] = '1;
    $readmemh(path_in, vec_in);
    $readmemh(path_out, vec_out);
    $readmemh(path_cnt, vec_cnt);

    // Find the end markers
    for (int i = 0; i < VEC_BEATS; i++) begin
      if (vec_in[i][295]) begin
        set_in_beats = i;
        break;
      end
    end
    for (int i = 0; i < VEC_BEATS; i++) begin
      if (vec_out[i][295]) begin
        set_out_beats = i;
        break;
      end
    end
    if (set_in_beats < 0 || set_out_beats < 0) begin
      fail($sformatf("vector set %s has no end marker (or more than %0d beats)", name, VEC_BEATS));
      set_in_beats = 0;
      set_out_beats = 0;
      return;
    end

    // Split the input into documents
    doc_bytes.delete();
    for (int i = 0; i < set_in_beats; i++) begin
      automatic logic [31:0] keep = vec_in[i][287:256];
      automatic int used = 32;
      if (vec_in[i][288]) begin
        used = leading_ones(keep);
        if (keep != ((33'd1 << used) - 1)) used = 32;
      end
      for (int b = 0; b < used; b++) doc_bytes.push_back(vec_in[i][8*b +: 8]);
      beats_in_doc++;
      if (vec_in[i][288]) begin
        doc_beats.push_back(beats_in_doc);
        scan_document();
        doc_bytes.delete();
        beats_in_doc = 0;
        set_docs_in++;
      end
    end
    if (beats_in_doc != 0) fail($sformatf("vector set %s ends inside a packet", name));

    // Collect the BSON of each released document
    doc_bytes.delete();
    for (int i = 0; i < set_out_beats; i++) begin
      for (int b = 0; b < 32; b++) if (vec_out[i][256 + b]) doc_bytes.push_back(vec_out[i][8*b +: 8]);
      beats_in_doc++;
      if (vec_out[i][288]) begin
        add_output(doc_bytes);
        if (out_words[set_docs_out] != beats_in_doc) begin
          fail($sformatf("vector set %s output document %0d keeps %0d bytes in %0d beats", name, set_docs_out,
                         doc_bytes.size(), beats_in_doc));
        end
        doc_bytes.delete();
        beats_in_doc = 0;
        set_docs_out++;
      end
    end
    if (beats_in_doc != 0) fail($sformatf("vector set %s output ends inside a document", name));
    note($sformatf("set %s: %0d documents in %0d beats, %0d out in %0d beats", name, set_docs_in,
                   set_in_beats, set_docs_out, set_out_beats));
  endtask

  // Queue the loaded set on both sides
  task automatic queue_set();
    for (int i = 0; i < set_in_beats; i++) begin
      src_q.push_back(vec_in[i][288:0]);
    end
    for (int i = 0; i < set_out_beats; i++) begin
      exp_q.push_back(vec_out[i][289:0]);
    end
  endtask

  // Wait until every queued beat went in and every expected one came out
  task automatic wait_stream(longint limit_cycles, string what);
    longint start = core_cycle;
    longint last_progress = core_cycle;
    longint last_count = -1;
    while ((src_q.size() > 0 || exp_q.size() > 0) && core_cycle - start < limit_cycles) begin
      @(posedge core_clk);
      if (sink_beats + src_beats_taken != last_count) begin
        last_count = sink_beats + src_beats_taken;
        last_progress = core_cycle;
      end
      if (core_cycle - last_progress > 20000) break;
    end
    if (src_q.size() > 0 || exp_q.size() > 0) begin
      fail($sformatf("%s: stream stuck with %0d input beats unsent and %0d output beats missing",
                     what, src_q.size(), exp_q.size()));
      src_flush();
      exp_q.delete();
    end
  endtask

  // Wait for the engine to go idle and take the counters
  task automatic settle_counters(output logic [31:0] value[6]);
    #(300.0);
    wait_status(1'b1, 1'b1, 20000, "idle after stream");
    read_counters(value);
  endtask

  task automatic check_counter_delta(logic [31:0] count_start[6], logic [31:0] count_end[6], logic [31:0] want[6],
                                     string what);
    string names[6] = '{"DOCS_OUT", "DOCS_FLAGGED", "DROP_SYNTAX", "DROP_BSON", "DROP_DEPTH", "DROP_SIZE"};
    for (int i = 0; i < 6; i++) begin
      if (count_end[i] - count_start[i] != want[i]) begin
        fail($sformatf("%s: %s went up by %0d, expected %0d", what, names[i], count_end[i] - count_start[i],
                       want[i]));
      end
    end
    note($sformatf("%s: counters %0d %0d %0d %0d %0d %0d", what, count_end[0] - count_start[0],
                   count_end[1] - count_start[1], count_end[2] - count_start[2], count_end[3] - count_start[3],
                   count_end[4] - count_start[4], count_end[5] - count_start[5]));
  endtask

  // Read the sticky SOFT_INT64 bit, retrying while its copy is not valid
  task automatic read_soft(output bit value, output bit valid);
    logic [2:0] rtype;
    logic [31:0] rdata;
    for (int tries = 0; tries < 20; tries++) begin
      reg_read(soft_addr, rtype, rdata);
      if (rtype == 3'd2) break;
      #(40.0);
    end
    valid = (rtype == 3'd2);
    value = rdata[soft_bit];
    if (!valid) fail($sformatf("SOFT_INT64 at %h not readable (type %0d)", soft_addr, rtype));
  endtask

  // Every eco2 set sets SOFT_INT64, and no other set does
  task automatic check_soft_after_set();
    bit soft_want = (loaded_set.len() > 5) && (loaded_set.substr(0, 4) == "eco2_");
    bit soft_seen;
    bit valid;
    if (soft_addr == A_STATUS) begin
      expect_access(RT_READ, A_STATUS, 0, RT_RESP, 32'h3 | (32'(soft_want) << soft_bit), 1'b1,
                    soft_want ? "STATUS after the set, SOFT_INT64 set" : "STATUS after the set, SOFT_INT64 clear");
    end else begin
      expect_access(RT_READ, A_STATUS, 0, RT_RESP, 32'h3, 1'b1, "STATUS after the set");
      read_soft(soft_seen, valid);
      if (valid && soft_seen != soft_want) fail($sformatf("SOFT_INT64 after set %s is %0d", loaded_set, soft_seen));
    end
  endtask

  // Play the loaded set once and check the output and counters
  task automatic play_set(string what, int gap_pct, int ready_pct, int repeats);
    logic [31:0] count_start[6];
    logic [31:0] count_end[6];
    logic [31:0] want[6];
    read_counters(count_start);
    src_gap_pct = gap_pct;
    sink_ready_pct = ready_pct;
    src_first_cycle.delete();
    sink_first_cycle.delete();
    note($sformatf("%s: input gaps %0d%%, output ready %0d%%", what, gap_pct, ready_pct));
    for (int r = 0; r < repeats; r++) queue_set();
    wait_stream(longint'(set_in_beats) * repeats * 400 + 200000, what);
    src_gap_pct = 0;
    sink_ready_pct = 100;
    settle_counters(count_end);
    for (int i = 0; i < 6; i++) want[i] = vec_cnt[i] * repeats;
    check_counter_delta(count_start, count_end, want, what);
    check_soft_after_set();
  endtask

  // Documents built by the bench, with their BSON

  byte unsigned gen_json[$];
  byte unsigned gen_bson[$];

  function automatic void put_text(string text);
    for (int i = 0; i < text.len(); i++) gen_json.push_back(text[i]);
  endfunction

  function automatic void put_spaces(int count);
    for (int i = 0; i < count; i++) gen_json.push_back((i % 3 == 2) ? 8'h0A : 8'h20);
  endfunction

  function automatic void bson_int32(ref byte unsigned bytes[$], input int value);
    for (int i = 0; i < 4; i++) bytes.push_back(8'(value >> (8 * i)));
  endfunction

  function automatic void bson_cstring(ref byte unsigned bytes[$], input string text);
    for (int i = 0; i < text.len(); i++) bytes.push_back(text[i]);
    bytes.push_back(8'h00);
  endfunction

  function automatic void bson_double(ref byte unsigned bytes[$], input string name, input logic [63:0] bits);
    bytes.push_back(8'h01);
    bson_cstring(bytes, name);
    for (int i = 0; i < 8; i++) bytes.push_back(bits[8*i +: 8]);
  endfunction

  function automatic void bson_text(ref byte unsigned bytes[$], input string name, input string text);
    bytes.push_back(8'h02);
    bson_cstring(bytes, name);
    bson_int32(bytes, text.len() + 1);
    bson_cstring(bytes, text);
  endfunction

  // Embedded document or array (type 03 or 04) around its elements
  function automatic void bson_embed(ref byte unsigned bytes[$], input logic [7:0] kind, input string name,
                                     ref byte unsigned elements[$]);
    bytes.push_back(kind);
    bson_cstring(bytes, name);
    bson_int32(bytes, elements.size() + 5);
    foreach (elements[i]) bytes.push_back(elements[i]);
    bytes.push_back(8'h00);
  endfunction

  function automatic string letters(int count);
    string text = "";
    for (int i = 0; i < count; i++) text = {text, string'(8'(8'h61 + rnd_range(25)))};
    return text;
  endfunction

  // Build an object of strings, int32 values, literals and small arrays
  function automatic void gen_object(int members, int pad_max);
    byte unsigned body[$];
    gen_json.delete();
    gen_bson.delete();
    put_spaces(rnd_range(2));
    put_text("{");
    for (int m = 0; m < members; m++) begin
      automatic string name = $sformatf("%s%0d", letters(1 + rnd_range(6)), m);
      automatic int kind = rnd_range(9);
      if (m > 0) put_text(",");
      put_spaces(rnd_range(pad_max));
      put_text({"\"", name, "\""});
      put_spaces(rnd_range(1));
      put_text(":");
      put_spaces(rnd_range(1));
      if (kind <= 4) begin
        automatic string value = letters(rnd_range(kind == 4 ? 80 : 20));
        put_text({"\"", value, "\""});
        body.push_back(8'h02);
        bson_cstring(body, name);
        bson_int32(body, value.len() + 1);
        bson_cstring(body, value);
      end else if (kind <= 6) begin
        automatic int value = (kind == 5) ? int'(rnd()) : int'(rnd_range(1000)) - 500;
        put_text($sformatf("%0d", value));
        body.push_back(8'h10);
        bson_cstring(body, name);
        bson_int32(body, value);
      end else if (kind == 7) begin
        automatic int which = rnd_range(2);
        put_text(which == 0 ? "true" : which == 1 ? "false" : "null");
        body.push_back(which == 2 ? 8'h0A : 8'h08);
        bson_cstring(body, name);
        if (which < 2) body.push_back(which == 0 ? 8'h01 : 8'h00);
      end else begin
        automatic int count = rnd_range(9);
        body.push_back(8'h04);
        bson_cstring(body, name);
        bson_int32(body, 5 + 7 * count);
        put_text("[");
        for (int e = 0; e < count; e++) begin
          automatic int value = int'(rnd_range(200000)) - 100000;
          if (e > 0) put_text(",");
          put_spaces(rnd_range(1));
          put_text($sformatf("%0d", value));
          body.push_back(8'h10);
          bson_cstring(body, $sformatf("%0d", e));
          bson_int32(body, value);
        end
        put_text("]");
        body.push_back(8'h00);
      end
    end
    put_spaces(rnd_range(pad_max));
    put_text("}");
    put_spaces(rnd_range(3));
    bson_int32(gen_bson, body.size() + 5);
    foreach (body[i]) gen_bson.push_back(body[i]);
    gen_bson.push_back(8'h00);
  endfunction

  // Nested arrays, the top level being level 1
  function automatic void gen_nested(int levels);
    byte unsigned inner[$];
    gen_json.delete();
    gen_bson.delete();
    for (int i = 0; i < levels; i++) gen_json.push_back("[");
    for (int i = 0; i < levels; i++) gen_json.push_back("]");
    bson_int32(gen_bson, 5);
    gen_bson.push_back(8'h00);
    for (int level = levels - 1; level >= 1; level--) begin
      inner = gen_bson;
      gen_bson.delete();
      bson_int32(gen_bson, inner.size() + 8);
      gen_bson.push_back(8'h04);
      gen_bson.push_back("0");
      gen_bson.push_back(8'h00);
      foreach (inner[i]) gen_bson.push_back(inner[i]);
      gen_bson.push_back(8'h00);
    end
  endfunction

  // Close an outer document around its elements
  function automatic void wrap_bson(ref byte unsigned body[$]);
    gen_bson.delete();
    bson_int32(gen_bson, body.size() + 5);
    foreach (body[i]) gen_bson.push_back(body[i]);
    gen_bson.push_back(8'h00);
  endfunction

  // Array of short strings and small integers
  function automatic void gen_array(int count, int longest);
    byte unsigned body[$];
    gen_json.delete();
    put_text("[");
    for (int e = 0; e < count; e++) begin
      automatic string index = $sformatf("%0d", e);
      if (e > 0) put_text(",");
      put_spaces(rnd_range(1));
      if (rnd_range(3) != 0) begin
        automatic string value = letters(1 + rnd_range(longest - 1));
        put_text({"\"", value, "\""});
        body.push_back(8'h02);
        bson_cstring(body, index);
        bson_int32(body, value.len() + 1);
        bson_cstring(body, value);
      end else begin
        automatic int value = int'(rnd_range(2000)) - 1000;
        put_text($sformatf("%0d", value));
        body.push_back(8'h10);
        bson_cstring(body, index);
        bson_int32(body, value);
      end
    end
    put_text("]");
    wrap_bson(body);
  endfunction

  // Array of literals up to a BSON size, for index names of five digits
  function automatic void gen_literal_array(int size_limit);
    byte unsigned body[$];
    gen_json.delete();
    put_text("[");
    // Stop while the largest element (nine bytes) and the outer five still fit
    for (int e = 0; body.size() + 9 + 5 <= size_limit; e++) begin
      automatic int which = rnd_range(2);
      if (e > 0) put_text(",");
      put_text(which == 0 ? "true" : which == 1 ? "false" : "null");
      body.push_back(which == 2 ? 8'h0A : 8'h08);
      bson_cstring(body, $sformatf("%0d", e));
      if (which < 2) body.push_back(which == 0 ? 8'h01 : 8'h00);
    end
    put_text("]");
    wrap_bson(body);
  endfunction

  // Nested arrays with a few int32 values on either side of each inner level
  function automatic void gen_deep(int levels, int values);
    byte unsigned inner[$];
    byte unsigned body[$];
    gen_json.delete();
    for (int level = 1; level <= levels; level++) begin
      put_text("[");
      for (int v = 0; v < values; v++) begin
        put_text($sformatf("%0d", v));
        if (v + 1 < values || level < levels) put_text(",");
      end
    end
    for (int level = levels; level >= 1; level--) begin
      put_text("]");
      if (level > 1) for (int v = 0; v < values; v++) put_text($sformatf(",%0d", v));
    end
    for (int v = 0; v < values; v++) begin
      body.push_back(8'h10);
      bson_cstring(body, $sformatf("%0d", v));
      bson_int32(body, v);
    end
    wrap_bson(body);
    for (int level = levels - 1; level >= 1; level--) begin
      inner = gen_bson;
      body.delete();
      for (int v = 0; v < values; v++) begin
        body.push_back(8'h10);
        bson_cstring(body, $sformatf("%0d", v));
        bson_int32(body, v);
      end
      body.push_back(8'h04);
      bson_cstring(body, $sformatf("%0d", values));
      foreach (inner[i]) body.push_back(inner[i]);
      for (int v = 0; v < values; v++) begin
        body.push_back(8'h10);
        bson_cstring(body, $sformatf("%0d", values + 1 + v));
        bson_int32(body, v);
      end
      wrap_bson(body);
    end
  endfunction

  // Split JSON bytes into input beats
  function automatic void queue_json();
    for (int base = 0; base < gen_json.size() || base == 0; base += 32) begin
      automatic in_beat_t beat = '0;
      for (int i = 0; i < 32; i++) begin
        if (base + i < gen_json.size()) begin
          beat.data[8*i +: 8] = gen_json[base + i];
          beat.keep[i] = 1'b1;
        end
      end
      beat.last = base + 32 >= gen_json.size();
      src_q.push_back(beat);
    end
  endfunction

  // Split BSON bytes into expected output beats
  function automatic void expect_bson(bit user);
    for (int base = 0; base < gen_bson.size(); base += 32) begin
      automatic out_beat_t beat = '0;
      for (int i = 0; i < 32; i++) begin
        if (base + i < gen_bson.size()) begin
          beat.data[8*i +: 8] = gen_bson[base + i];
          beat.keep[i] = 1'b1;
        end
      end
      beat.last = base + 32 >= gen_bson.size();
      beat.user = user;
      exp_q.push_back(beat);
    end
  endfunction

  // One valid generated document, queued with its output
  function automatic void queue_object(int members, int pad_max);
    gen_object(members, pad_max);
    queue_json();
    expect_bson(1'b0);
  endfunction

  // A one-beat document from text, with its expected BSON if any
  function automatic void queue_text(string text);
    gen_json.delete();
    put_text(text);
    queue_json();
  endfunction

  function automatic int queued_beats();
    return src_q.size();
  endfunction

  // Power-of-ten table

  logic [127:0] pow10_table[768];

  task automatic load_table(int first, int count, string what);
    int last_id;
    if (!file_exists("model/pow10_table.hex")) begin
      fail("model/pow10_table.hex is missing");
      return;
    end
    $readmemh("model/pow10_table.hex", pow10_table);
    note($sformatf("%s: loading table entries %0d to %0d", what, first, first + count - 1));
    post(RT_WRITE, A_TABLE_INDEX, 32'(first), RT_RESP, 32'(first), 1'b1, "TABLE_INDEX write");
    for (int e = first; e < first + count; e++) begin
      for (int w = 0; w < 4; w++) begin
        post(RT_WRITE, A_TABLE_DATA0 + 12'(4 * w), pow10_table[e][32*w +: 32], RT_RESP,
             pow10_table[e][32*w +: 32], 1'b1, $sformatf("table entry %0d word %0d", e, w));
      end
    end
    ring_drain();
    expect_access(RT_READ, A_TABLE_INDEX, 0, RT_RESP, 32'(first + count), 1'b1, "TABLE_INDEX after load");
  endtask

  // Bring the engine up: resets, table, enable
  task automatic start_engine(bit full_table, bit enable = 1'b1);
    note($sformatf("test %s, seed %0d, core period %0.4f ns, ring period %0.1f ns", test_name, seed,
                   core_period, ring_period));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(20.0);
    checks_on = 1'b1;
    #(80.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_access(RT_READ, A_ID, 0, RT_RESP, ID_VALUE, 1'b1, "ID after reset");
    wait_status(1'b1, 1'b0, 5000, "idle after reset");
    if (full_table) load_table(0, 768, "start");
    if (enable) begin
      expect_access(RT_WRITE, A_CONTROL, 1, RT_RESP, 1, 1'b1, "set ENABLE");
      wait_status(1'b1, 1'b1, 5000, "enabled");
    end
  endtask

  // Throughput

  localparam int STRETCH_BYTES = 64;
  localparam int TERMS = 6;

  // BSON bytes of each token of the document being bounded
  int token_bson[$];

  // Stretches each term led, and the sum before rounding
  int lead_count[TERMS];
  int stretch_count;
  real stretch_sum;

  function automatic string term_name(int term);
    string names[TERMS] = '{"bytes", "tokens", "numbers", "escapes", "bson", "scopes"};
    return names[term];
  endfunction

  function automatic bit is_number_char(byte unsigned c);
    return c == "-" || (c >= "0" && c <= "9");
  endfunction

  function automatic int read_int32(ref byte unsigned bytes[$], input int at);
    return {bytes[at + 3], bytes[at + 2], bytes[at + 1], bytes[at]};
  endfunction

  // Walk one document's BSON along its tokens and give each token its bytes: a name its type byte,
  // name and zero, an array member the same before its own bytes, an opening bracket its size and a
  // closing one its zero
  function automatic bit walk_bson(int doc, ref byte unsigned bson[$], input string what);
    int first = doc_first_token[doc];
    int count = doc_tokens[doc];
    int t = 0;
    int pos = 0;
    int header = 0;
    bit in_array[$];
    int starts[$];
    string problem = "";
    token_bson.delete();

    // Open the top level
    if (count == 0 || !(token_char[first] == "{" || token_char[first] == "[")) begin
      problem = "finds no opening brace or bracket";
    end else if (bson.size() < 5) begin
      problem = "finds fewer than five bytes";
    end else begin
      in_array.push_back(token_char[first] == "[");
      starts.push_back(0);
      token_bson.push_back(4);
      pos = 4;
      t = 1;
    end

    while (problem == "" && in_array.size() > 0) begin
      automatic byte unsigned kind;
      automatic byte unsigned c;
      automatic int payload = 0;
      automatic int name_end;
      if (pos >= bson.size()) begin
        problem = "ends inside a document";
        break;
      end
      kind = bson[pos];
      pos++;

      // Close a scope
      if (kind == 8'h00) begin
        if (t >= count || !((in_array[$] && token_char[first + t] == "]")
                            || (!in_array[$] && token_char[first + t] == "}"))) begin
          problem = "closes a scope where the JSON does not";
        end else if (read_int32(bson, starts[$]) != pos - starts[$]) begin
          problem = $sformatf("closes a scope of %0d bytes whose size field is %0d", pos - starts[$],
                              read_int32(bson, starts[$]));
        end else begin
          token_bson.push_back(1);
          t++;
          void'(in_array.pop_back());
          void'(starts.pop_back());
        end
        continue;
      end

      // Element name
      name_end = pos;
      while (name_end < bson.size() && bson[name_end] != 8'h00) name_end++;
      if (name_end >= bson.size()) begin
        problem = "ends inside a name";
        break;
      end
      header = name_end - pos + 2;
      pos = name_end + 1;
      if (!in_array[$]) begin
        if (t >= count || token_char[first + t] != 8'h22) begin
          problem = "has a name where the JSON has none";
          break;
        end
        token_bson.push_back(header);
        t++;
        header = 0;
      end
      if (t >= count) begin
        problem = "has more values than the JSON";
        break;
      end
      c = token_char[first + t];

      // Element value
      case (kind)
        8'h01, 8'h12: begin
          payload = 8;
          if (!is_number_char(c)) problem = "has a number where the JSON has none";
        end
        8'h10: begin
          payload = 4;
          if (!is_number_char(c)) problem = "has a number where the JSON has none";
        end
        8'h08: begin
          payload = 1;
          if (c != "t" && c != "f") problem = "has a boolean where the JSON has none";
        end
        8'h0A: begin
          payload = 0;
          if (c != "n") problem = "has a null where the JSON has none";
        end
        8'h02: begin
          if (c != 8'h22 && !is_number_char(c)) problem = "has a string where the JSON has none";
          else if (pos + 4 > bson.size()) problem = "ends inside a string length";
          else if (read_int32(bson, pos) < 1) problem = "has a string length below one";
          else payload = 4 + read_int32(bson, pos);
        end
        8'h03: if (c != "{") problem = "opens an object where the JSON does not";
        8'h04: if (c != "[") problem = "opens an array where the JSON does not";
        default: problem = $sformatf("has element type %02h", kind);
      endcase
      if (problem != "") break;
      if (kind == 8'h03 || kind == 8'h04) begin
        in_array.push_back(kind == 8'h04);
        starts.push_back(pos);
        payload = 4;
      end
      if (longint'(pos) + payload > bson.size()) begin
        problem = "ends inside a value";
        break;
      end
      token_bson.push_back(header + payload);
      pos += payload;
      t++;
      header = 0;
    end

    // Every byte and every token taken once
    if (problem == "" && pos != bson.size()) problem = $sformatf("ends %0d bytes before the BSON", bson.size() - pos);
    if (problem == "" && t != count) problem = $sformatf("gives %0d of %0d tokens their bytes", t, count);
    if (problem != "") begin
      fail($sformatf("%s: BSON walk of document %0d %s (byte %0d of %0d, token %0d of %0d)", what, doc, problem,
                     pos, bson.size(), t, count));
      token_bson.delete();
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int token_end(int doc, int k);
    if (k + 1 < doc_tokens[doc]) return token_first[doc_first_token[doc] + k + 1];
    return doc_size[doc];
  endfunction

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      automatic longint r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // Sum the largest term of every 64-byte stretch, plus 8. The BSON term needs walk_bson first.
  // Each stretch counts in units of 1/(32*L), L being the lcm of the token spans that the stretch
  // cuts (at most two), so the terms compare exactly. Whole cycles add up exactly, the remainders in
  // real, and their sum is rounded up with a tolerance of 1e-9 cycles for the real error.
  function automatic int stretch_bound(int doc, bit with_bson);
    int first = doc_first_token[doc];
    int count = doc_tokens[doc];
    int size = doc_size[doc];
    longint whole = 0;
    real fraction = 0.0;
    int k0 = 0;
    for (int i = 0; i < TERMS; i++) lead_count[i] = 0;
    stretch_count = 0;

    for (int low = 0; low < size; low += STRETCH_BYTES) begin
      automatic int high = (low + STRETCH_BYTES < size) ? low + STRETCH_BYTES : size;
      automatic longint scale = 1;
      automatic longint unit;
      automatic longint term[TERMS];
      automatic int pick = 0;
      while (k0 < count && token_end(doc, k0) <= low) k0++;

      // Pick the scale from the spans cut at either end
      for (int k = k0; k < count && token_first[first + k] < high; k++) begin
        automatic int start = token_first[first + k];
        automatic int stop = token_end(doc, k);
        if (start < low || stop > high) scale = scale / gcd(scale, stop - start) * (stop - start);
      end
      unit = 32 * scale;

      // Count the terms
      for (int i = 0; i < TERMS; i++) term[i] = 0;
      term[0] = (high - low) * scale;
      for (int k = k0; k < count && token_first[first + k] < high; k++) begin
        automatic int start = token_first[first + k];
        automatic int stop = token_end(doc, k);
        automatic longint overlap = ((stop < high) ? stop : high) - ((start > low) ? start : low);
        if (start >= low) begin
          term[1] += 16 * scale;
          if (token_number[first + k]) term[2] += unit;
          if (token_inner[first + k]) term[5] += 2 * unit;
        end
        term[3] += token_escapes[first + k] * overlap * unit / (stop - start);
        if (with_bson) term[4] += token_bson[k] * overlap * scale / (stop - start);
      end

      // Take the largest
      for (int i = 1; i < TERMS; i++) if (term[i] > term[pick]) pick = i;
      lead_count[pick]++;
      stretch_count++;
      whole += term[pick] / unit;
      fraction += real'(term[pick] % unit) / real'(unit);
    end
    stretch_sum = real'(whole) + fraction;
    return int'(whole) + int'($ceil(fraction - 1e-9)) + 8;
  endfunction

  // Largest term over the whole document, plus 8
  function automatic int whole_bound(int doc, int bson_bytes);
    int bound = (doc_size[doc] + 31) / 32;
    if ((doc_tokens[doc] + 1) / 2 > bound) bound = (doc_tokens[doc] + 1) / 2;
    if (doc_numbers[doc] > bound) bound = doc_numbers[doc];
    if (doc_escapes[doc] > bound) bound = doc_escapes[doc];
    if ((bson_bytes + 31) / 32 > bound) bound = (bson_bytes + 31) / 32;
    if (2 * doc_scopes[doc] > bound) bound = 2 * doc_scopes[doc];
    return bound + 8;
  endfunction

  // Term that led the most stretches
  function automatic int leading_term();
    int pick = 0;
    for (int i = 1; i < TERMS; i++) if (lead_count[i] > lead_count[pick]) pick = i;
    return pick;
  endfunction

  // Walk and bound one released document, checked against the whole-document bound
  function automatic int document_bound(int doc, int out_doc, string what, output int whole);
    byte unsigned bson[$];
    int bound;
    for (int i = 0; i < out_bson_size[out_doc]; i++) bson.push_back(set_bson[out_bson_first[out_doc] + i]);
    whole = whole_bound(doc, bson.size());
    if (!walk_bson(doc, bson, what)) return whole;
    bound = stretch_bound(doc, 1'b1);
    if (bound < whole) fail($sformatf("%s: document %0d has a stretch bound of %0d below its whole bound of %0d",
                                      what, doc, bound, whole));
    return bound;
  endfunction

  task automatic check_bounds(string what);
    int worst = 0;
    int worst_doc = -1;
    int over = 0;
    int bounds[$];
    if (sink_first_cycle.size() != set_docs_out) begin
      fail($sformatf("%s: %0d documents timed, %0d expected", what, sink_first_cycle.size(),
                     set_docs_out));
      return;
    end
    if (set_docs_out != set_docs_in) begin
      // Drops hide which document each output belongs to: bound the whole stream, without the BSON term
      // of any document, and add every output word instead
      longint total = 0;
      longint span;
      for (int d = 0; d < set_docs_in; d++) total += stretch_bound(d, 1'b0);
      foreach (out_words[k]) total += out_words[k];
      span = sink_first_cycle[set_docs_out - 1] - sink_first_cycle[0];
      note($sformatf("%s: %0d cycles from first to last document, bound %0d", what, span, total));
      if (span > total) fail($sformatf("%s: stream took %0d cycles, bound %0d", what, span, total));
      return;
    end

    // Bound every document over its stretches
    for (int d = 0; d < set_docs_out; d++) begin
      automatic int whole;
      bounds.push_back(document_bound(d, d, what, whole));
      note($sformatf("%s: document %0d of %0d bytes, bound %0d (whole %0d), %s led %0d of %0d stretches", what,
                     d, doc_size[d], bounds[d], whole, term_name(leading_term()), lead_count[leading_term()],
                     stretch_count));
    end

    // Hold each span to the larger bound of its two documents
    for (int d = 0; d + 1 < set_docs_out; d++) begin
      automatic longint span = sink_first_cycle[d + 1] - sink_first_cycle[d];
      automatic int bound = (bounds[d + 1] > bounds[d]) ? bounds[d + 1] : bounds[d];
      if (span > bound) begin
        over++;
        if (over <= 5) begin
          fail($sformatf("%s: document %0d took %0d cycles, bound %0d (bytes %0d tokens %0d numbers %0d escapes %0d words %0d scopes %0d)",
                         what, d, span, bound, doc_size[d], doc_tokens[d], doc_numbers[d], doc_escapes[d],
                         out_words[d], doc_scopes[d]));
        end
      end
      if (span * 100 / bound > worst) begin
        worst = int'(span * 100 / bound);
        worst_doc = d;
      end
    end
    note($sformatf("%s: worst document %0d at %0d%% of its bound, %0d over", what, worst_doc, worst, over));
  endtask

  // Runs

  task automatic run_vectors(string name, int gap_pct, int ready_pct);
    start_engine(1'b1);
    load_set(eco_set(name));
    if (set_in_beats <= 0) return;
    play_set(loaded_set, gap_pct, ready_pct, 1);
  endtask

  task automatic run_workload();
    longint span;
    real cycles;
    start_engine(1'b1);
    load_set(eco_set("bench"));
    if (set_in_beats <= 0) return;
    play_set("bench", 0, 100, 1);
    if (sink_first_cycle.size() < 2) begin
      fail("workload: fewer than two documents came out");
      return;
    end
    span = sink_first_cycle[sink_first_cycle.size() - 1] - sink_first_cycle[0];
    cycles = real'(span) / real'(sink_first_cycle.size() - 1);
    note($sformatf("workload: %0d documents, %0d cycles from the first to the last, %0.2f a document",
                   sink_first_cycle.size(), span, cycles));
    $display("FIGURE doc_cycles %0d", int'(cycles + 0.5));
    if (cycles > 136.0) fail($sformatf("workload: %0.2f cycles a document, limit 136", cycles));
    check_bounds("workload");
  endtask

  task automatic run_mixed();
    start_engine(1'b1);
    load_set(eco_set("mixed"));
    if (set_in_beats <= 0) return;
    play_set("mixed with gaps", 30, 60, 1);
  endtask

  // Mixed stream at full rate, each document held to its bound
  task automatic run_rate();
    start_engine(1'b1);
    load_set(eco_set("mixed"));
    if (set_in_beats <= 0) return;
    play_set("mixed at full rate", 0, 100, 1);
    check_bounds("mixed");
  endtask

  // Deep documents at full rate, each held to its bound
  task automatic run_deep();
    int depths[5] = '{9, 16, 24, 40, 64};
    int values[3] = '{1, 3, 6};
    logic [31:0] count_start[6];
    logic [31:0] count_end[6];
    logic [31:0] want[6];
    start_engine(1'b0);
    read_counters(count_start);
    set_docs_in = 0;
    set_docs_out = 0;
    clear_documents();
    src_first_cycle.delete();
    sink_first_cycle.delete();
    src_hold_off = 1'b1;
    foreach (values[v]) begin
      foreach (depths[d]) begin
        gen_deep(depths[d], values[v]);
        queue_json();
        expect_bson(1'b0);
        doc_bytes = gen_json;
        scan_document();
        doc_beats.push_back((gen_json.size() + 31) / 32);
        add_output(gen_bson);
        set_docs_in++;
        set_docs_out++;
      end
    end
    note($sformatf("deep: %0d documents of depth 9 to 64 in %0d beats", set_docs_in, src_q.size()));
    src_hold_off = 1'b0;
    wait_stream(200000, "deep");
    settle_counters(count_end);
    want = '{set_docs_in, 0, 0, 0, 0, 0};
    check_counter_delta(count_start, count_end, want, "deep");
    check_bounds("deep");
  endtask

  // Throughput shapes

  localparam int SHAPES = 14;
  localparam int SHAPE_COPIES = 25;
  localparam int SHAPE_SETTLE = 8;

  // 12345678901234567890 as ECO 2 converts it
  localparam logic [63:0] LONG_INTEGER_BITS = 64'h43E5_6A95_319D_63E1;

  function automatic string element_name(ref int index);
    element_name = $sformatf("%0d", index);
    index++;
  endfunction

  function automatic void bson_int32_element(ref byte unsigned bytes[$], input string name, input int value);
    bytes.push_back(8'h10);
    bson_cstring(bytes, name);
    bson_int32(bytes, value);
  endfunction

  function automatic string repeated(byte unsigned letter, int count);
    string text = "";
    for (int i = 0; i < count; i++) text = {text, string'(letter)};
    return text;
  endfunction

  // Top-level array of one shape's group, repeated
  function automatic void gen_shape(int shape, output string name, output bit flagged);
    string names[SHAPES] = '{"arrays of three fractions", "two fractions and an empty array",
                             "objects of one fraction", "arrays of a long integer and a fraction",
                             "three fractions and an empty array", "fractions alone", "empty arrays alone",
                             "arrays of three integers", "strings of 40 bytes and eight integers",
                             "strings of 60 bytes and eight integers", "objects of one string of 60 bytes",
                             "objects of a string of 60 bytes and three integers",
                             "strings of four escapes and eight integers",
                             "strings of three escapes and six integers"};
    int groups[SHAPES] = '{100, 100, 100, 60, 80, 100, 100, 100, 60, 60, 100, 60, 60, 80};
    byte unsigned body[$];
    byte unsigned inner[$];
    int index = 0;
    name = names[shape];
    flagged = (shape == 3) && (eco != 2);
    gen_json.delete();
    put_text("[");
    for (int g = 0; g < groups[shape]; g++) begin
      if (g > 0) put_text(",");
      inner.delete();
      case (shape)
        0: begin
          put_text("[1.5,2.5,3.5]");
          bson_double(inner, "0", $realtobits(1.5));
          bson_double(inner, "1", $realtobits(2.5));
          bson_double(inner, "2", $realtobits(3.5));
          bson_embed(body, 8'h04, element_name(index), inner);
        end
        1: begin
          put_text("1.5,2.5,[]");
          bson_double(body, element_name(index), $realtobits(1.5));
          bson_double(body, element_name(index), $realtobits(2.5));
          bson_embed(body, 8'h04, element_name(index), inner);
        end
        2: begin
          put_text("{\"a\":1.5}");
          bson_double(inner, "a", $realtobits(1.5));
          bson_embed(body, 8'h03, element_name(index), inner);
        end
        3: begin
          put_text("[12345678901234567890,2.5]");
          if (eco == 2) bson_double(inner, "0", LONG_INTEGER_BITS);
          else bson_text(inner, "0", "12345678901234567890");
          bson_double(inner, "1", $realtobits(2.5));
          bson_embed(body, 8'h04, element_name(index), inner);
        end
        4: begin
          put_text("1.5,1.5,1.5,[]");
          for (int i = 0; i < 3; i++) bson_double(body, element_name(index), $realtobits(1.5));
          bson_embed(body, 8'h04, element_name(index), inner);
        end
        5: begin
          put_text("1.5,2.5,3.5");
          bson_double(body, element_name(index), $realtobits(1.5));
          bson_double(body, element_name(index), $realtobits(2.5));
          bson_double(body, element_name(index), $realtobits(3.5));
        end
        6: begin
          put_text("[]");
          bson_embed(body, 8'h04, element_name(index), inner);
        end
        7: begin
          put_text("[1,2,3]");
          for (int i = 0; i < 3; i++) bson_int32_element(inner, $sformatf("%0d", i), i + 1);
          bson_embed(body, 8'h04, element_name(index), inner);
        end
        8, 9: begin
          automatic string text = repeated("a", (shape == 8) ? 40 : 60);
          put_text({"\"", text, "\",1,1,1,1,1,1,1,1"});
          bson_text(body, element_name(index), text);
          for (int i = 0; i < 8; i++) bson_int32_element(body, element_name(index), 1);
        end
        10, 11: begin
          automatic string text = repeated("n", 60);
          put_text({"{\"name\":\"", text, "\""});
          bson_text(inner, "name", text);
          if (shape == 11) begin
            put_text(",\"a\":1,\"b\":2,\"c\":3");
            bson_int32_element(inner, "a", 1);
            bson_int32_element(inner, "b", 2);
            bson_int32_element(inner, "c", 3);
          end
          put_text("}");
          bson_embed(body, 8'h03, element_name(index), inner);
        end
        12: begin
          put_text("\"\\n\\t\\n\\t\",1,1,1,1,1,1,1,1");
          bson_text(body, element_name(index), "\n\t\n\t");
          for (int i = 0; i < 8; i++) bson_int32_element(body, element_name(index), 1);
        end
        default: begin
          put_text("\"\\u00e9\\n\\t\",1,2,3,4,5,6");
          bson_text(body, element_name(index), {string'(8'hC3), string'(8'hA9), "\n\t"});
          for (int i = 0; i < 6; i++) bson_int32_element(body, element_name(index), i + 1);
        end
      endcase
    end
    put_text("]");
    wrap_bson(body);
  endfunction

  // Hold the spans between first beats, after the settling documents, to the bound. Each span is
  // held on m_axis, and only their sum on s_axis, because the input store takes packets ahead of
  // the engine and bunches the first input beats even where every document meets its bound.
  task automatic check_spans(string what, string side, ref longint firsts[$], input int bound, input bit each,
                             output real average);
    int spans = SHAPE_COPIES - 1 - SHAPE_SETTLE;
    int over = 0;
    int first_over = -1;
    longint worst = 0;
    longint total;
    string line = "";
    average = 0.0;
    if (firsts.size() != SHAPE_COPIES) begin
      fail($sformatf("%s: %0d documents timed on %s, %0d sent", what, firsts.size(), side, SHAPE_COPIES));
      return;
    end
    for (int d = 0; d + 1 < SHAPE_COPIES; d++) begin
      automatic longint span = firsts[d + 1] - firsts[d];
      line = {line, $sformatf(" %0d", span)};
      if (d >= SHAPE_SETTLE) begin
        if (span > worst) worst = span;
        if (span > bound && first_over < 0) first_over = d;
        if (span > bound) over++;
      end
    end
    total = firsts[SHAPE_COPIES - 1] - firsts[SHAPE_SETTLE];
    average = real'(total) / spans;
    note($sformatf("%s: %s spans%s", what, side, line));
    note($sformatf("%s: %s %0.1f cycles a document from document %0d on, worst %0d, bound %0d", what, side,
                   real'(total) / spans, SHAPE_SETTLE, worst, bound));
    if (each && over > 0) begin
      fail($sformatf("%s: %s %0d of %0d documents over the bound of %0d cycles, document %0d took %0d", what,
                     side, over, spans, bound, first_over, firsts[first_over + 1] - firsts[first_over]));
    end else if (!each && total > longint'(spans) * bound) begin
      fail($sformatf("%s: %s %0d documents took %0d cycles, %0.1f a document against a bound of %0d", what,
                     side, spans, total, real'(total) / spans, bound));
    end
  endtask

  // Stream 25 copies and hold each to its bound
  task automatic play_copies(string name, bit flagged);
    logic [31:0] count_start[6];
    logic [31:0] count_end[6];
    logic [31:0] want[6];
    int words;
    int whole;
    int bound;
    int lead;
    real in_cycles;
    real out_cycles;

    // Count the bound terms from the document itself
    clear_documents();
    doc_bytes = gen_json;
    scan_document();
    doc_beats.push_back((gen_json.size() + 31) / 32);
    add_output(gen_bson);
    words = out_words[0];
    bound = document_bound(0, 0, name, whole);
    lead = leading_term();
    note($sformatf("%s: %0d bytes in %0d beats, %0d tokens, %0d numbers, %0d escapes, %0d words, %0d scopes, bound %0d over %0d stretches (whole %0d)",
                   name, gen_json.size(), doc_beats[0], doc_tokens[0], doc_numbers[0], doc_escapes[0], words,
                   doc_scopes[0], bound, stretch_count, whole));

    // Stream the copies at full rate
    read_counters(count_start);
    src_gap_pct = 0;
    sink_ready_pct = 100;
    src_first_cycle.delete();
    sink_first_cycle.delete();
    for (int c = 0; c < SHAPE_COPIES; c++) begin
      queue_json();
      expect_bson(flagged);
    end
    wait_stream(longint'(SHAPE_COPIES) * 4 * bound + 20000, name);
    settle_counters(count_end);
    want = '{SHAPE_COPIES, flagged ? SHAPE_COPIES : 0, 0, 0, 0, 0};
    check_counter_delta(count_start, count_end, want, name);
    check_spans(name, "s_axis", src_first_cycle, bound, 1'b0, in_cycles);
    check_spans(name, "m_axis", sink_first_cycle, bound, 1'b1, out_cycles);
    $display("RESULT %s | %0d bytes | beats %0d | tokens %0d (%0d) | numbers %0d | escapes %0d | words %0d (%0d bytes) | scopes %0d (%0d) | whole %0d | bound %0d by %s in %0d of %0d | in %0.1f | out %0.1f",
             name, gen_json.size(), doc_beats[0], doc_tokens[0], (doc_tokens[0] + 1) / 2, doc_numbers[0],
             doc_escapes[0], words, gen_bson.size(), doc_scopes[0], 2 * doc_scopes[0], whole, bound,
             term_name(lead), lead_count[lead], stretch_count, in_cycles, out_cycles);
  endtask

  // Compare the bound of a fixed document with its working by hand, worked as follows.
  // {"a":[1.5,2,"\n"],"b":"\t<76 x>\t"} is 105 bytes, so stretches 0 to 63 and 64 to 104. Its tokens
  // start at 0 1 5 6 10 12 16 18 22 104 and take 4 3 4 11 7 9 1 3 83 1 BSON bytes, 126 in all. The long
  // string spans 82 bytes, 42 of them in the first stretch, and holds two escapes plus one.
  //   first: bytes 2, tokens 9/2 = 4.5, numbers 1, escapes 2 + 3*42/82 = 3.54,
  //          bson (42 + 83*42/82)/32 = 2.64, scopes 2, so 4.5 by tokens
  //   second: bytes 41/32 = 1.28, tokens 0.5, escapes 3*40/82 = 1.46, bson (83*40/82 + 1)/32 = 1.30,
  //           so 1.46 by escapes
  // The sum is 4.5 + 120/82 = 5.96, so the bound is 14. Over the whole document it would be 13 (tokens
  // and escapes at 5). +cut_bson=N drops the last N bytes of its BSON, which the walk must refuse.
  task automatic check_bound_rule();
    byte unsigned inner[$];
    byte unsigned body[$];
    int cut;
    int whole;
    int bound;
    int errors_at_start = errors;
    if (!$value$plusargs("cut_bson=%d", cut)) cut = 0;

    // Build the document
    gen_json.delete();
    put_text({"{\"a\":[1.5,2,\"\\n\"],\"b\":\"\\t", repeated("x", 76), "\\t\"}"});
    bson_double(inner, "0", $realtobits(1.5));
    bson_int32_element(inner, "1", 2);
    bson_text(inner, "2", "\n");
    bson_embed(body, 8'h04, "a", inner);
    bson_text(body, "b", {"\t", repeated("x", 76), "\t"});
    wrap_bson(body);
    if (gen_json.size() != 105 || gen_bson.size() != 126) begin
      fail($sformatf("bound rule: document of %0d bytes and %0d BSON bytes, worked for 105 and 126",
                     gen_json.size(), gen_bson.size()));
    end
    if (cut > 0) begin
      note($sformatf("bound rule: cutting %0d bytes off the BSON", cut));
      for (int i = 0; i < cut && gen_bson.size() > 0; i++) void'(gen_bson.pop_back());
    end

    // Bound it and compare
    clear_documents();
    doc_bytes = gen_json;
    scan_document();
    add_output(gen_bson);
    bound = document_bound(0, 0, "bound rule", whole);
    if (errors != errors_at_start) return;
    if (bound != 14 || whole != 13 || stretch_count != 2 || lead_count[1] != 1 || lead_count[3] != 1
        || stretch_sum < 4.5 + 120.0 / 82.0 - 1e-9 || stretch_sum > 4.5 + 120.0 / 82.0 + 1e-9) begin
      fail($sformatf("bound rule: bound %0d (whole %0d), sum %0.9f over %0d stretches, worked as 14 (13), %0.9f over 2",
                     bound, whole, stretch_sum, stretch_count, 4.5 + 120.0 / 82.0));
    end else begin
      note($sformatf("bound rule: bound %0d (whole %0d), sum %0.6f, as worked", bound, whole, stretch_sum));
    end
  endtask

  // Identical packets of each shape at full rate, each document held to its own bound
  task automatic run_shapes();
    string name;
    bit flagged;
    check_bound_rule();
    if (errors > 0) return;
    start_engine(1'b1);
    for (int shape = 0; shape < SHAPES; shape++) begin
      gen_shape(shape, name, flagged);
      play_copies(name, flagged);
    end
  endtask

  // Random documents

  localparam int STEADY_DEPTH = 6;
  localparam logic [63:0] INT64_TOP = 64'h8000_0000_0000_0000;

  byte unsigned gen_text[$];

  // Append one code point as UTF-8
  function automatic void put_utf8(ref byte unsigned bytes[$], input int code);
    if (code < 'h80) begin
      bytes.push_back(8'(code));
    end else if (code < 'h800) begin
      bytes.push_back(8'('hC0 | (code >> 6)));
      bytes.push_back(8'('h80 | (code & 'h3F)));
    end else if (code < 'h10000) begin
      bytes.push_back(8'('hE0 | (code >> 12)));
      bytes.push_back(8'('h80 | ((code >> 6) & 'h3F)));
      bytes.push_back(8'('h80 | (code & 'h3F)));
    end else begin
      bytes.push_back(8'('hF0 | (code >> 18)));
      bytes.push_back(8'('h80 | ((code >> 12) & 'h3F)));
      bytes.push_back(8'('h80 | ((code >> 6) & 'h3F)));
      bytes.push_back(8'('h80 | (code & 'h3F)));
    end
  endfunction

  // Write \uXXXX with hex letters of either case
  function automatic void put_unicode_escape(int code);
    string hex = $sformatf("%04x", code);
    put_text("\\u");
    for (int i = 0; i < 4; i++) begin
      automatic byte unsigned c = hex[i];
      if (c >= "a" && rnd_range(1) == 1) c = c - 8'h20;
      gen_json.push_back(c);
    end
  endfunction

  // Code point of the basic plane outside the surrogates
  function automatic int plane_code(bit allow_nul);
    int code;
    case (rnd_range(3))
      0: code = rnd_range('h7F);
      1: code = 'h80 + rnd_range('h77F);
      default: code = 'h800 + rnd_range('hF7FF);
    endcase
    if (code >= 'hD800 && code <= 'hDFFF) code = code - 'h1000;
    if (code == 0 && !allow_nul) code = 'h41;
    return code;
  endfunction

  function automatic int text_length();
    int pick = rnd_range(9);
    if (pick <= 4) return rnd_range(16);
    if (pick <= 7) return 17 + rnd_range(47);
    return 65 + rnd_range(40);
  endfunction

  // Write a string of at least the given raw length, decoded into gen_text
  function automatic void put_json_string(int length, bit name);
    int start = gen_json.size();
    int pick = rnd_range(9);
    int escape_pct = (pick <= 5) ? 0 : (pick <= 8) ? 10 : 45;
    string simple = "\"\\/bfnrt";
    byte unsigned decoded[8] = '{8'h22, 8'h5C, 8'h2F, 8'h08, 8'h0C, 8'h0A, 8'h0D, 8'h09};
    gen_text.delete();
    gen_json.push_back(8'h22);
    while (gen_json.size() - start - 1 < length) begin
      pick = rnd_range(99);
      if (pick < escape_pct) begin
        automatic int kind = rnd_range(9);
        if (kind <= 4) begin
          automatic int which = rnd_range(7);
          gen_json.push_back(8'h5C);
          gen_json.push_back(simple[which]);
          gen_text.push_back(decoded[which]);
        end else if (kind <= 7) begin
          automatic int code = plane_code(!name);
          put_unicode_escape(code);
          put_utf8(gen_text, code);
        end else begin
          automatic int code = 'h10000 + rnd_range('hFFFFF);
          put_unicode_escape('hD800 + ((code - 'h10000) >> 10));
          put_unicode_escape('hDC00 + ((code - 'h10000) & 'h3FF));
          put_utf8(gen_text, code);
        end
      end else if (pick < escape_pct + 8) begin
        automatic int code = (rnd_range(3) == 0) ? 'h10000 + rnd_range('hFFFFF) : plane_code(1'b0);
        if (code < 'h80) code = 'hE9;
        put_utf8(gen_json, code);
        put_utf8(gen_text, code);
      end else begin
        automatic byte unsigned c = 8'(8'h20 + rnd_range(94));
        if (c == 8'h22 || c == 8'h5C) c = "_";
        gen_json.push_back(c);
        gen_text.push_back(c);
      end
    end
    gen_json.push_back(8'h22);
  endfunction

  // Put whitespace between tokens
  function automatic void put_blank();
    byte unsigned blanks[4] = '{8'h20, 8'h09, 8'h0A, 8'h0D};
    int pick = rnd_range(9);
    if (pick <= 5) return;
    if (pick <= 8) gen_json.push_back(8'h20);
    else for (int i = rnd_range(5); i >= 0; i--) gen_json.push_back(blanks[rnd_range(3)]);
  endfunction

  function automatic string digit_text(int count, bit leading);
    string text = "";
    for (int i = 0; i < count; i++) begin
      automatic int digit = (i == 0 && leading) ? 1 + rnd_range(8) : rnd_range(9);
      text = {text, string'(8'("0" + digit))};
    end
    return text;
  endfunction

  // Pick a number's text
  function automatic string number_text();
    int pick = rnd_range(199);
    string sign = (rnd_range(3) == 0) ? "-" : "";
    string text;
    if (pick < 60) return $sformatf("%0d", int'(rnd_range(2000)) - 1000);
    if (pick < 75) return $sformatf("%0d", int'(rnd()));
    if (pick < 90) return {sign, digit_text(10 + rnd_range(8), 1'b1)};
    if (pick < 100) begin
      // 19 digits within int64
      automatic longint unsigned magnitude = 64'd1_000_000_000_000_000_000 +
                                             {rnd(), rnd()} % 64'd8_223_372_036_854_775_808;
      return {sign, $sformatf("%0d", magnitude)};
    end
    if (pick < 102) begin
      // Beyond int64, 19 digits or zeros after the 19th, so ECO 2 always converts it
      automatic longint unsigned magnitude = INT64_TOP + 1 + {rnd(), rnd()} % 64'd776_627_963_145_224_190;
      text = {sign, $sformatf("%0d", magnitude)};
      if (rnd_range(1) == 1) text = {text, repeated("0", 1 + rnd_range(12 - sign.len()))};
      return text;
    end
    if (pick < 106) return (rnd_range(1) == 1) ? "0" : "-0";
    if (pick < 107) begin
      // Kept as text
      return (rnd_range(1) == 1) ? {sign, "0.", repeated("0", 31), "1"} : {sign, digit_text(12, 1'b1), ".", digit_text(9, 1'b0), "7"};
    end

    // Fraction or exponent
    text = {sign, (rnd_range(1) == 1) ? "0" : digit_text(1 + rnd_range(8), 1'b1)};
    pick = rnd_range(9);
    if (pick <= 6) text = {text, ".", digit_text(1 + rnd_range(9), 1'b0)};
    if (pick >= 4) begin
      automatic int power = (rnd_range(19) == 0) ? rnd_range(300) : rnd_range(30);
      text = {text, (rnd_range(1) == 1) ? "e" : "E"};
      case (rnd_range(2))
        0: text = {text, "-"};
        1: text = {text, "+"};
        default: ;
      endcase
      text = {text, $sformatf("%0d", power)};
    end
    return text;
  endfunction

  // Convert D times ten to the q as the engine does, 0 where it gives up
  function automatic bit convert_binary64(bit negative, ref byte unsigned digits[$], input int q,
                                          output logic [63:0] bits);
    logic [63:0] w = '0;
    logic [127:0] entry;
    logic [127:0] product;
    logic [64:0] sum;
    logic [63:0] high;
    logic [63:0] low;
    logic [63:0] mantissa;
    int zeros = 0;
    int upper;
    int exponent;
    int scale = q;

    bits = '0;
    if (digits.size() > 19) begin
      for (int i = 19; i < digits.size(); i++) if (digits[i] != 0) return 1'b0;
      scale += digits.size() - 19;
    end
    for (int i = 0; i < digits.size() && i < 19; i++) w = w * 10 + 64'(digits[i]);
    if (w == 0 || scale < -342) begin
      bits = {negative, 63'd0};
      return 1'b1;
    end
    if (scale > 308) return 1'b0;

    // Lemire's steps 1 to 9
    exponent = ((217706 * scale) >>> 16) + 1087;
    while (!w[63]) begin
      w = w << 1;
      zeros++;
    end
    entry = pow10_table[scale + 342];
    product = {64'd0, w} * {64'd0, entry[127:64]};
    high = product[127:64];
    low = product[63:0];
    if (high[8:0] == 9'h1FF && ({1'b0, low} + {1'b0, w}) > {1'b0, 64'hFFFF_FFFF_FFFF_FFFF}) begin
      automatic logic [127:0] second = {64'd0, w} * {64'd0, entry[63:0]};
      automatic logic [63:0] next_low;
      automatic logic [63:0] next_high;
      sum = {1'b0, low} + {1'b0, second[127:64]};
      next_low = sum[63:0];
      next_high = high + 64'(sum[64]);
      if (next_low == '1 && next_high[8:0] == 9'h1FF
          && ({1'b0, second[63:0]} + {1'b0, w}) > {1'b0, 64'hFFFF_FFFF_FFFF_FFFF}) return 1'b0;
      high = next_high;
      low = next_low;
    end
    upper = int'(high[63]);
    mantissa = high >> (upper + 9);
    zeros = zeros + 1 - upper;
    if (low == 0 && high[8:0] == 0 && mantissa[1:0] == 2'b01) return 1'b0;
    mantissa = (mantissa + 64'(mantissa[0])) >> 1;
    if (mantissa >= 64'h0020_0000_0000_0000) begin
      mantissa = 64'h0010_0000_0000_0000;
      zeros--;
    end
    exponent = exponent - zeros;
    if (exponent < 1 || exponent > 2046) return 1'b0;
    bits = {negative, 11'(exponent), mantissa[51:0]};
    return 1'b1;
  endfunction

  // Encode one number for the revision played, 1 where it stays text
  function automatic bit encode_number(string text, output logic [7:0] kind, ref byte unsigned value[$]);
    bit negative = (text[0] == "-");
    bit fraction = 1'b0;
    bit power = 1'b0;
    bit power_negative = 1'b0;
    int power_value = 0;
    int fraction_digits = 0;
    int pos = negative ? 1 : 0;
    byte unsigned digits[$];
    logic [63:0] bits;
    longint unsigned magnitude = 0;

    // Split into significant digits, fraction digits and exponent
    while (pos < text.len() && text[pos] >= "0" && text[pos] <= "9") begin
      if (digits.size() > 0 || text[pos] != "0") digits.push_back(text[pos] - "0");
      pos++;
    end
    if (pos < text.len() && text[pos] == ".") begin
      fraction = 1'b1;
      pos++;
      while (pos < text.len() && text[pos] >= "0" && text[pos] <= "9") begin
        if (digits.size() > 0 || text[pos] != "0") digits.push_back(text[pos] - "0");
        fraction_digits++;
        pos++;
      end
    end
    if (pos < text.len() && (text[pos] == "e" || text[pos] == "E")) begin
      power = 1'b1;
      pos++;
      if (text[pos] == "-" || text[pos] == "+") begin
        power_negative = (text[pos] == "-");
        pos++;
      end
      while (pos < text.len()) begin
        if (power_value < 100000) power_value = power_value * 10 + (text[pos] - "0");
        pos++;
      end
    end
    value.delete();

    // Integers within int64
    if (text.len() <= 32 && !fraction && !power && digits.size() <= 19) begin
      foreach (digits[i]) magnitude = magnitude * 10 + 64'(digits[i]);
      if (digits.size() <= 18 || magnitude < INT64_TOP || (negative && magnitude == INT64_TOP)) begin
        automatic longint signed_value = negative ? -longint'(magnitude) : longint'(magnitude);
        kind = (signed_value >= -64'sd2147483648 && signed_value <= 64'sd2147483647) ? 8'h10 : 8'h12;
        for (int i = 0; i < ((kind == 8'h10) ? 4 : 8); i++) value.push_back(8'(signed_value >> (8 * i)));
        return 1'b0;
      end
    end

    // Integers beyond int64 convert in ECO 2 alone. The generator keeps every digit after the
    // 19th at zero, so the conversion never gives up and equals the correctly rounded value.
    if (text.len() <= 32 && !fraction && !power && eco == 2) begin
      bits = $realtobits(text.atoreal());
      for (int i = 0; i < 8; i++) value.push_back(bits[8*i +: 8]);
      kind = 8'h01;
      return 1'b0;
    end

    // Fractions and exponents
    if (text.len() <= 32 && (fraction || power)
        && convert_binary64(negative, digits, (power_negative ? -power_value : power_value) - fraction_digits,
                            bits)) begin
      automatic logic [63:0] reference = $realtobits(text.atoreal());
      if (bits != reference && bits[62:0] != 0) begin
        fail($sformatf("bench conversion of %s gave %h, the C library %h", text, bits, reference));
      end
      for (int i = 0; i < 8; i++) value.push_back(bits[8*i +: 8]);
      kind = 8'h01;
      return 1'b0;
    end

    // Kept as text
    kind = 8'h02;
    bson_int32(value, text.len() + 1);
    for (int i = 0; i < text.len(); i++) value.push_back(text[i]);
    value.push_back(8'h00);
    return 1'b1;
  endfunction

  // Build a random valid document of about the given size
  function automatic void gen_random_document(int size, output bit flagged, output int deepest);
    logic [7:0] kinds[STEADY_DEPTH];
    int counts[STEADY_DEPTH];
    int offsets[STEADY_DEPTH];
    int depth = 1;
    flagged = 1'b0;
    deepest = 1;
    gen_json.delete();
    gen_bson.delete();
    put_blank();
    kinds[0] = (rnd_range(1) == 1) ? 8'h03 : 8'h04;
    counts[0] = 0;
    offsets[0] = 0;
    gen_json.push_back(kinds[0] == 8'h03 ? "{" : "[");
    bson_int32(gen_bson, 0);

    while (depth > 0) begin
      automatic int level = depth - 1;
      automatic byte unsigned name[$];
      automatic int pick;
      name.delete();

      // Close a scope
      if (gen_json.size() >= size || (depth > 1 && counts[level] > 0 && rnd_range(99) < 4 + 5 * depth)) begin
        automatic int length;
        put_blank();
        gen_json.push_back(kinds[level] == 8'h03 ? "}" : "]");
        gen_bson.push_back(8'h00);
        length = gen_bson.size() - offsets[level];
        for (int i = 0; i < 4; i++) gen_bson[offsets[level] + i] = 8'(length >> (8 * i));
        depth--;
        continue;
      end

      // Write its name
      if (counts[level] > 0) gen_json.push_back(",");
      put_blank();
      if (kinds[level] == 8'h03) begin
        put_json_string(text_length(), 1'b1);
        name = gen_text;
        put_blank();
        gen_json.push_back(":");
        put_blank();
      end else begin
        automatic string index = $sformatf("%0d", counts[level]);
        for (int i = 0; i < index.len(); i++) name.push_back(index[i]);
      end
      name.push_back(8'h00);
      counts[level]++;

      // Pick its value
      pick = rnd_range(99);
      if (pick < 16 && depth < STEADY_DEPTH) begin
        kinds[depth] = (rnd_range(1) == 1) ? 8'h03 : 8'h04;
        counts[depth] = 0;
        gen_json.push_back(kinds[depth] == 8'h03 ? "{" : "[");
        gen_bson.push_back(kinds[depth]);
        foreach (name[i]) gen_bson.push_back(name[i]);
        offsets[depth] = gen_bson.size();
        bson_int32(gen_bson, 0);
        depth++;
        if (depth > deepest) deepest = depth;
      end else if (pick < 50) begin
        put_json_string(text_length(), 1'b0);
        gen_bson.push_back(8'h02);
        foreach (name[i]) gen_bson.push_back(name[i]);
        bson_int32(gen_bson, gen_text.size() + 1);
        foreach (gen_text[i]) gen_bson.push_back(gen_text[i]);
        gen_bson.push_back(8'h00);
      end else if (pick < 88) begin
        automatic string text = number_text();
        automatic logic [7:0] kind;
        automatic byte unsigned value[$];
        if (encode_number(text, kind, value)) flagged = 1'b1;
        put_text(text);
        gen_bson.push_back(kind);
        foreach (name[i]) gen_bson.push_back(name[i]);
        foreach (value[i]) gen_bson.push_back(value[i]);
      end else begin
        automatic int which = rnd_range(2);
        put_text(which == 0 ? "true" : which == 1 ? "false" : "null");
        gen_bson.push_back(which == 2 ? 8'h0A : 8'h08);
        foreach (name[i]) gen_bson.push_back(name[i]);
        if (which < 2) gen_bson.push_back(which == 0 ? 8'h01 : 8'h00);
      end
    end
    put_blank();
  endfunction

  // Random documents of 2 to 3.5 KB, each in its own steady state
  task automatic run_steady();
    int documents;
    bit flagged;
    int deepest;
    longint unsigned clocked_state;
    longint unsigned document_state = 64'hD1B5_4A32_D192_ED03 ^ {32'd0, seed};
    if (!$value$plusargs("documents=%d", documents)) documents = 20;
    start_engine(1'b1);
    for (int d = 0; d < documents; d++) begin
      // Draw the documents from their own state, because the clocked processes take from the shared
      // one as the engine's timing allows, and every revision must play the same documents
      clocked_state = rng_state;
      rng_state = document_state;
      gen_random_document(2048 + rnd_range(1250), flagged, deepest);
      document_state = rng_state;
      rng_state = clocked_state;
      note($sformatf("steady: document %0d of %0d bytes, depth %0d%s", d, gen_json.size(), deepest,
                     flagged ? ", with numbers kept as text" : ""));
      play_copies($sformatf("random document %0d", d), flagged);
    end
  endtask

  // Join dense stretches of integers and sparse ones of one string
  function automatic void gen_stretches(int lengths[10], bit dense_first);
    byte unsigned body[$];
    int index = 0;
    bit dense = dense_first;
    gen_json.delete();
    put_text("[");
    for (int s = 0; s < 10 && lengths[s] > 0; s++) begin
      if (dense) begin
        for (int i = 0; i < lengths[s] / 2; i++) begin
          if (index > 0) put_text(",");
          put_text("1");
          bson_int32_element(body, element_name(index), 1);
        end
      end else begin
        automatic string text = repeated("a", lengths[s] - 3);
        if (index > 0) put_text(",");
        put_text({"\"", text, "\""});
        bson_text(body, element_name(index), text);
      end
      dense = !dense;
    end
    put_text("]");
    wrap_bson(body);
  endfunction

  // Uneven documents
  task automatic run_uneven();
    start_engine(1'b1);
    gen_stretches('{0: 200, 1: 1400, default: 0}, 1'b1);
    play_copies("100 integers then a string of 1400 bytes", 1'b0);
    gen_stretches('{0: 1400, 1: 200, default: 0}, 1'b0);
    play_copies("a string of 1400 bytes then 100 integers", 1'b0);
    gen_stretches('{0: 1500, 1: 1500, default: 0}, 1'b1);
    play_copies("1500 bytes of integers then a string of 1500 bytes", 1'b0);
    gen_stretches('{default: 300}, 1'b1);
    play_copies("five times 300 bytes of integers and a string of 300 bytes", 1'b0);
    gen_stretches('{0: 300, 1: 1500, 2: 1500, 3: 300, default: 0}, 1'b0);
    play_copies("strings of 300 and 1500 bytes around 1500 and 300 bytes of integers", 1'b0);
  endtask

  // Fill the engine with m_axis held off, then let it drain
  task automatic run_stall();
    logic [31:0] count_start[6];
    logic [31:0] count_end[6];
    logic [31:0] want[6];
    int docs = 0;
    int longest_block = 0;
    longint start;
    start_engine(1'b0);
    read_counters(count_start);
    sink_hold = 1'b1;
    src_gap_pct = 0;
    start = core_cycle;
    while (src_blocked < 400 && docs < 3000 && core_cycle - start < 400000) begin
      if (src_q.size() < 40) begin
        queue_object(4 + rnd_range(40), 8);
        docs++;
      end
      @(posedge core_clk);
    end
    note($sformatf("stall: s_axis_tready held low %0d cycles after %0d documents, %0d beats taken",
                   src_blocked, docs, src_beats_taken));
    if (src_blocked < 400) fail("stall: the engine never filled up");
    if (m_axis_tvalid !== 1'b1) fail("stall: no output waiting while the engine is full");
    sink_hold = 1'b0;
    sink_ready_pct = 70;
    // Keep feeding while the input store drains
    repeat (20) begin
      queue_object(2 + rnd_range(20), 4);
      docs++;
    end
    wait_stream(4000000, "stall");

    // Arrays long enough for index names of four and five digits
    note("stall: arrays of 2,500 elements and of five-digit indexes, output ready 50%");
    sink_ready_pct = 50;
    gen_array(2500, 12);
    queue_json();
    expect_bson(1'b0);
    gen_literal_array(65536);
    note($sformatf("stall: literal array of %0d BSON bytes", gen_bson.size()));
    queue_json();
    expect_bson(1'b0);
    docs += 2;
    wait_stream(400000, "long arrays");
    sink_ready_pct = 100;
    settle_counters(count_end);
    want = '{docs, 0, 0, 0, 0, 0};
    check_counter_delta(count_start, count_end, want, "stall");
  endtask

  // Tasks of the reset and ring runs

  task automatic set_enable(bit on);
    expect_access(RT_WRITE, A_CONTROL, 32'(on), RT_RESP, 32'(on), 1'b1,
                  on ? "set ENABLE" : "clear ENABLE");
  endtask

  // Offer a document while ENABLE is clear and see that none of it goes in
  task automatic check_not_taken(real length_ns, string what);
    longint taken = src_beats_taken;
    if (src_q.size() == 0) queue_object(3 + rnd_range(8), 4);
    #(length_ns);
    if (src_beats_taken != taken) begin
      fail($sformatf("%s: %0d beats accepted while disabled", what, src_beats_taken - taken));
    end
    if (s_axis_tready) fail($sformatf("%s: s_axis_tready high while disabled", what));
  endtask

  task automatic wait_docs(longint count, longint limit_cycles, string what);
    longint start = core_cycle;
    while (sink_docs < count && core_cycle - start < limit_cycles) @(posedge core_clk);
    if (sink_docs < count) fail($sformatf("%s: only %0d of %0d documents out", what, sink_docs, count));
  endtask

  // Frames for other nodes and responses passing through
  task automatic ring_pass_words(int frames);
    int id;
    for (int i = 0; i < frames; i++) begin
      automatic logic [1:0] kind = 2'(rnd_range(3));
      automatic logic [3:0] hop = (kind <= RT_WRITE) ? 4'(1 + rnd_range(14)) : 4'(rnd());
      ring_frame({kind, hop, 26'(rnd())}, rnd(), rnd_range(2), id);
      repeat (rnd_range(2)) ring_tx.push_back(33'd0);
    end
  endtask

  // Every core register refuses while the core is in reset
  task automatic core_register_errors(string what);
    post(RT_READ, A_CONTROL, 0, RT_ERROR, 0, 1'b1, {"CONTROL read ", what});
    post(RT_WRITE, A_CONTROL, 1, RT_ERROR, 0, 1'b1, {"CONTROL write ", what});
    post(RT_READ, A_STATUS, 0, RT_ERROR, 0, 1'b1, {"STATUS read ", what});
    for (int i = 0; i < 6; i++) begin
      post(RT_READ, A_DOCS_OUT + 12'(4 * i), 0, RT_ERROR, 0, 1'b1, {"counter read ", what});
    end
    for (int i = 0; i < 4; i++) begin
      post(RT_WRITE, A_TABLE_DATA0 + 12'(4 * i), rnd(), RT_ERROR, 0, 1'b1, {"table write ", what});
    end
    ring_drain();
  endtask

  // End the given resets and send a request in the next ring cycle
  task automatic release_with_access(bit core, bit ring, logic [1:0] kind, logic [11:0] addr,
                                     logic [31:0] wdata, output int id);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    // Wait for the reset to end inside the engine: three ring cycles of
    // synchronizer after ring_rst_n, four before core registers answer
    repeat (core ? 4 : 3) @(posedge ring_clk);
    #(0.1);
    ring_frame(request_header(kind, addr), wdata, 0, id);
  endtask

  task automatic check_response(int id, logic [1:0] want_type, logic [31:0] want_data, bit check_data,
                                string what);
    logic [2:0] rtype;
    logic [31:0] rdata;
    ring_wait(id, rtype, rdata);
    if (rtype != {1'b0, want_type}) begin
      fail($sformatf("%s: response type %0d, expected %0d", what, rtype, want_type));
    end else if (check_data && rdata != want_data) begin
      fail($sformatf("%s: data %h, expected %h", what, rdata, want_data));
    end
  endtask

  // A short valid document given as JSON text and BSON hex
  function automatic void queue_known(string json, string bson_hex, bit user = 1'b0);
    gen_json.delete();
    gen_bson.delete();
    put_text(json);
    for (int i = 0; i + 1 < bson_hex.len(); i += 2) begin
      gen_bson.push_back(8'(bson_hex.substr(i, i + 1).atohex()));
    end
    queue_json();
    expect_bson(user);
  endfunction

  // Table words written before a ring reset must still complete the entry after it
  task automatic check_table_over_ring_reset();
    logic [127:0] entry = 128'h83126E97_8D4FDF3B_645A1CAC_083126EA;
    string numbers[6] = '{"15e-3", "1e-3", "987654321e-3", "2.5e-2", "0.007", "123.456e-0"};
    logic [63:0] values[6] = '{64'h3F8E_B851_EB85_1EB8, 64'h3F50_624D_D2F1_A9FC, 64'h412E_240C_A45A_1CAC,
                               64'h3F99_9999_9999_999A, 64'h3F7C_AC08_3126_E979, 64'h405E_DD2F_1A9F_BE77};
    byte unsigned body[$];
    int index = 0;
    int wrong = 0;

    note("resets: table words written before a ring reset");
    set_enable(1'b0);
    wait_status(1'b1, 1'b0, 5000, "idle before the table words");
    load_table(337, 11, "entries for 10^-5 to 10^5");

    // Write the low words of 10^-3, then reset the ring alone
    for (int w = 0; w < 3; w++) begin
      expect_access(RT_WRITE, A_TABLE_DATA0 + 12'(4 * w), entry[32*w +: 32], RT_RESP, entry[32*w +: 32], 1'b1,
                    $sformatf("TABLE_DATA%0d before the ring reset", w));
    end
    note("resets: ring reset of 40 ns with TABLE_DATA0 to TABLE_DATA2 written");
    pulse_resets(1'b0, 1'b1, 40.0);
    repeat (4) @(posedge ring_clk);
    wait_status(1'b1, 1'b0, 5000, "idle and disabled after the ring reset");

    // Complete entry 339 with its top word
    expect_access(RT_WRITE, A_TABLE_INDEX, 339, RT_RESP, 339, 1'b1, "TABLE_INDEX after the ring reset");
    expect_access(RT_WRITE, A_TABLE_DATA3, entry[127:96], RT_RESP, entry[127:96], 1'b1,
                  "TABLE_DATA3 after the ring reset");
    set_enable(1'b1);

    // Convert numbers that all scale by entry 339, 10^-3
    gen_json.delete();
    put_text("[");
    foreach (numbers[i]) begin
      put_text(i == 0 ? numbers[i] : {", ", numbers[i]});
      bson_double(body, element_name(index), values[i]);
    end
    put_text("]");
    wrap_bson(body);
    sink_bytes.delete();
    sink_capture = 1'b1;
    queue_json();
    expect_bson(1'b0);
    wait_stream(20000, "numbers after the ring reset");
    sink_capture = 1'b0;

    // Name every value that came out wrong
    if (sink_bytes.size() != gen_bson.size()) begin
      fail($sformatf("numbers after the ring reset: %0d BSON bytes, expected %0d", sink_bytes.size(),
                     gen_bson.size()));
    end else begin
      foreach (values[i]) begin
        automatic logic [63:0] seen;
        for (int b = 0; b < 8; b++) seen[8*b +: 8] = sink_bytes[4 + 11 * i + 3 + b];
        if (seen != values[i]) begin
          fail($sformatf("entry 339 after a ring reset: %s gave %h, expected %h", numbers[i], seen, values[i]));
          wrong++;
        end
      end
      note($sformatf("resets: %0d of 6 numbers wrong with entry 339 completed after the ring reset", wrong));
    end
  endtask

  // Resets run

  task automatic run_resets();
    logic [31:0] count_start[6];
    logic [31:0] count_end[6];
    logic [31:0] want[6];
    longint docs_in_start;
    longint docs_out_start;
    longint firsts;
    int id;
    string modes[3] = '{"core", "ring", "both"};

    start_engine(1'b0, 1'b0);
    set_enable(1'b1);

    // Core reset in mid-traffic
    note("resets: core reset in mid-traffic");
    src_gap_pct = 10;
    sink_ready_pct = 80;
    for (int i = 0; i < 40; i++) queue_object(2 + rnd_range(14), 4);
    wait_docs(sink_docs + 6, 200000, "before core reset");
    core_rst_n = 1'b0;
    sink_ignore = 1'b1;
    src_flush();
    exp_q.delete();
    #(20.0);
    ring_pass_words(12);
    expect_access(RT_READ, A_ID, 0, RT_RESP, ID_VALUE, 1'b1, "ID during core reset");
    expect_access(RT_WRITE, A_TABLE_INDEX, 5, RT_RESP, 5, 1'b1, "TABLE_INDEX write during core reset");
    expect_access(RT_READ, A_TABLE_INDEX, 0, RT_RESP, 5, 1'b1, "TABLE_INDEX read during core reset");
    core_register_errors("during core reset");
    ring_drain();
    sink_ignore = 1'b0;
    @(posedge ring_clk);
    #(0.1);
    release_with_access(1'b1, 1'b0, RT_READ, A_CONTROL, 0, id);
    check_response(id, RT_RESP, 0, 1'b1, "CONTROL in the first cycle after core reset");
    expect_access(RT_READ, A_TABLE_INDEX, 0, RT_RESP, 5, 1'b1, "TABLE_INDEX kept over core reset");
    wait_status(1'b1, 1'b0, 5000, "idle after core reset");
    read_counters(count_end);
    for (int i = 0; i < 6; i++) if (count_end[i] != 0) fail($sformatf("counter %0d is %0d after core reset", i, count_end[i]));

    // Nothing goes in before ENABLE, and the table loads again
    check_not_taken(400.0, "after core reset");
    load_table(342, 24, "reload after core reset");
    set_enable(1'b1);
    wait_stream(200000, "first document after core reset");

    // Ring reset in mid-traffic
    note("resets: ring reset in mid-traffic");
    settle_counters(count_start);
    docs_out_start = sink_docs;
    docs_in_start = src_docs_taken;
    for (int i = 0; i < 30; i++) queue_object(2 + rnd_range(14), 4);
    wait_docs(sink_docs + 5, 200000, "before ring reset");
    ring_rst_n = 1'b0;
    #(20.0);
    repeat (3) ring_tx.push_back({1'b1, rnd()});
    #(60.0);
    @(posedge ring_clk);
    #(0.1);
    release_with_access(1'b0, 1'b1, RT_READ, A_CONTROL, 0, id);
    check_response(id, RT_RESP, 0, 1'b1, "CONTROL in the first cycle after ring reset");
    ring_drain();
    #(300.0);
    firsts = src_first_cycle.size();
    #(500.0);
    if (src_first_cycle.size() != firsts || src_mid) fail("input not stopped after ring reset");
    wait_docs(docs_out_start + (src_docs_taken - docs_in_start), 200000, "accepted before ring reset");
    note($sformatf("resets: %0d documents taken before the input stopped", src_docs_taken - docs_in_start));
    if (src_q.size() == 0) fail("ring reset came too late to stop any document");
    set_enable(1'b1);
    wait_stream(400000, "after ring reset");
    settle_counters(count_end);
    want = '{30, 0, 0, 0, 0, 0};
    check_counter_delta(count_start, count_end, want, "ring reset keeps the counters");

    // Minimum-length resets released in phases of a CONTROL crossing
    src_gap_pct = 0;
    sink_ready_pct = 100;
    for (int mode = 0; mode < 3; mode++) begin
      for (int phase = 0; phase < 4; phase++) begin
        automatic string what = $sformatf("%s reset, phase %0d", modes[mode], phase);
        note(what);
        set_enable(1'b0);
        wait_status(1'b1, 1'b0, 5000, what);
        ring_frame(request_header(RT_WRITE, A_CONTROL), 1, 0, id);
        while (ring_tx.size() > 0) @(posedge ring_clk);
        repeat (phase) @(posedge ring_clk);
        #(0.1 + 0.37 * phase + 1.3 * mode);
        if (mode != 1) core_rst_n = 1'b0;
        if (mode != 0) ring_rst_n = 1'b0;
        #(40.0);
        release_with_access(mode != 1, mode != 0, RT_READ, A_CONTROL, 0, id);
        check_response(id, RT_RESP, 0, 1'b1, {"CONTROL in the first cycle after ", what});
        check_not_taken(300.0, what);
        wait_status(1'b1, 1'b0, 5000, {"disabled after ", what});
        set_enable(1'b1);
        expect_access(RT_READ, A_CONTROL, 0, RT_RESP, 1, 1'b1, {"CONTROL after ", what});
        wait_stream(200000, what);
      end
    end

    check_table_over_ring_reset();
  endtask

  // Ring run

  task automatic run_ring();
    logic [2:0] rtype;
    logic [31:0] rdata;
    logic [31:0] count_start[6];
    logic [31:0] count_end[6];
    logic [31:0] want[6];
    int id;
    realtime accepted_at;
    bit accepted;
    int refused;
    int syntax;
    int bson;
    int good;
    string bad_syntax[18] = '{"{\"a\":}", "{\"a\" 1}", "[1,]", "{\"a\":tru}", "x", "{\"a\":1}}", "[01]",
                              "{\"a\":\"\\q\"}", "{\"a\":1", "\"str\"", "[1.]", "[-]", "{,}", "[1 2]",
                              "{\"a\":1,}", "[nul]", "", "{\"a\":\"x\001\"}"};
    string bad_bson[4] = '{"{\"a\\u0000b\":1}", "[\"\\ud800\"]", "{\"\\udc00x\":1}",
                           "[\"\\ud800\\u0041\"]"};
    string good_json[8] = '{"{}", "[]", "{\"a\":1}", "[true]", " {\"s\":\"\\u00e9\"} ",
                            "{\"n\":null,\"f\":false}", "[-2147483648]", "{\"big\":4294967296}"};
    string good_bson[8] = '{"0500000000", "0500000000", "0c0000001061000100000000", "090000000830000100",
                            "0f00000002730003000000c3a90000", "0c0000000a6e000866000000",
                            "0c0000001030000000008000", "120000001262696700000000000100000000"};

    start_engine(1'b0, 1'b0);

    // Pass-through, hop counts and fixed latency
    note("ring: words for other nodes and responses pass through");
    for (int i = 0; i < 80; i++) begin
      if (rnd_range(3) == 0) begin
        ring_frame(request_header(RT_READ, A_ID), rnd(), rnd_range(3), id);
        resp_checked[id % RESP_SLOTS] = 1'b1;
        resp_want_type[id % RESP_SLOTS] = RT_RESP;
        resp_want_data[id % RESP_SLOTS] = ID_VALUE;
        resp_want_data_on[id % RESP_SLOTS] = 1'b1;
        resp_what[id % RESP_SLOTS] = "ID read between passing frames";
      end else begin
        ring_pass_words(1);
      end
    end
    ring_drain();

    // Read after write
    note("ring: read after write");
    for (int i = 0; i < 8; i++) begin
      automatic logic [31:0] value = 32'(rnd_range(1));
      automatic logic [31:0] index = 32'(rnd_range(1023));
      post(RT_WRITE, A_CONTROL, value, RT_RESP, value, 1'b1, "CONTROL write");
      post(RT_READ, A_CONTROL, 0, RT_RESP, value, 1'b1, "CONTROL read after write");
      post(RT_WRITE, A_TABLE_INDEX, index, RT_RESP, index, 1'b1, "TABLE_INDEX write");
      post(RT_READ, A_TABLE_INDEX, 0, RT_RESP, index, 1'b1, "TABLE_INDEX read after write");
    end
    post(RT_WRITE, A_CONTROL, 0, RT_RESP, 0, 1'b1, "CONTROL clear");
    ring_drain();

    // Error responses
    note("ring: error responses");
    for (int i = 0; i < 9; i++) begin
      automatic logic [11:0] addr = (i == 0) ? 12'h038 : (i == 1) ? 12'h03C : (i == 2) ? 12'h040 :
                                    (i == 3) ? 12'h0FC : (i == 4) ? 12'h100 : (i == 5) ? 12'h400 :
                                    (i == 6) ? 12'hFFC : (i == 7) ? 12'h800 : 12'h204;
      post(RT_READ, addr, 0, RT_ERROR, 0, 1'b1, $sformatf("read of unknown address %h", addr));
      post(RT_WRITE, addr, rnd(), RT_ERROR, 0, 1'b1, $sformatf("write of unknown address %h", addr));
    end
    post(RT_WRITE, A_ID, rnd(), RT_ERROR, 0, 1'b1, "ID write");
    post(RT_WRITE, A_STATUS, rnd(), RT_ERROR, 0, 1'b1, "STATUS write");
    for (int i = 0; i < 6; i++) begin
      post(RT_WRITE, A_DOCS_OUT + 12'(4 * i), rnd(), RT_ERROR, 0, 1'b1, "counter write");
    end
    ring_drain();
    expect_access(RT_READ, A_ID, 0, RT_RESP, ID_VALUE, 1'b1, "ID after refused write");
    wait_status(1'b1, 1'b0, 5000, "STATUS after refused write");

    note("ring: core registers during core reset");
    core_rst_n = 1'b0;
    #(30.0);
    ring_pass_words(6);
    core_register_errors("during core reset");
    expect_access(RT_READ, A_ID, 0, RT_RESP, ID_VALUE, 1'b1, "ID during core reset");
    @(posedge ring_clk);
    #(0.1);
    release_with_access(1'b1, 1'b0, RT_WRITE, A_CONTROL, 0, id);
    check_response(id, RT_RESP, 0, 1'b1, "CONTROL write in the first cycle after core reset");

    note("ring: copies are invalid after a ring reset");
    wait_status(1'b1, 1'b0, 5000, "before ring reset");
    ring_rst_n = 1'b0;
    #(15.0);
    repeat (2) ring_tx.push_back({1'b1, rnd()});
    #(25.0);
    @(posedge ring_clk);
    #(0.1);
    release_with_access(1'b0, 1'b1, RT_READ, A_STATUS, 0, id);
    check_response(id, RT_ERROR, 0, 1'b1, "STATUS copy in the first cycle after ring reset");
    ring_drain();
    wait_status(1'b1, 1'b0, 5000, "after ring reset");

    // Table writes are refused while enabled
    note("ring: table writes while enabled");
    expect_access(RT_WRITE, A_TABLE_INDEX, 700, RT_RESP, 700, 1'b1, "TABLE_INDEX write");
    set_enable(1'b1);
    wait_status(1'b1, 1'b1, 5000, "enabled");
    for (int i = 0; i < 4; i++) begin
      post(RT_WRITE, A_TABLE_DATA0 + 12'(4 * i), rnd(), RT_ERROR, 0, 1'b1, "table write while enabled");
    end
    ring_drain();
    expect_access(RT_READ, A_TABLE_INDEX, 0, RT_RESP, 700, 1'b1, "TABLE_INDEX after refused writes");

    // A table write that finds the engine disabled and idle goes in
    set_enable(1'b0);
    wait_status(1'b1, 1'b0, 5000, "disabled");
    expect_access(RT_WRITE, A_TABLE_DATA3, 32'h1234_5678, RT_RESP, 32'h1234_5678, 1'b1,
                  "table write while disabled and idle");
    expect_access(RT_READ, A_TABLE_INDEX, 0, RT_RESP, 701, 1'b1, "TABLE_INDEX after a table write");
    expect_access(RT_WRITE, A_TABLE_INDEX, 700, RT_RESP, 700, 1'b1, "TABLE_INDEX write");

    // Stale idle: ENABLE set and cleared while a long packet starts
    note("ring: table writes after clearing ENABLE in a long packet");
    #(300.0);
    queue_object(70, 10);
    note($sformatf("ring: long packet of %0d beats", src_q.size()));
    src_gap_pct = 0;
    ring_frame(request_header(RT_WRITE, A_CONTROL), 1, 0, id);
    begin
      automatic longint start = core_cycle;
      while (src_beats_taken == 0 && core_cycle - start < 4000) @(posedge core_clk);
      if (src_beats_taken == 0) fail("long packet never started");
    end
    src_gap_pct = 92;
    post(RT_WRITE, A_CONTROL, 0, RT_RESP, 0, 1'b1, "CONTROL clear in a packet");
    accepted = 1'b0;
    refused = 0;
    while (!accepted && refused < 2000) begin
      reg_access(RT_WRITE, A_TABLE_DATA3, 32'hCAFE_0000 + refused, rtype, rdata);
      if (rtype == 3'd2) begin
        accepted = 1'b1;
        accepted_at = $realtime;
      end else begin
        refused++;
      end
    end
    note($sformatf("ring: %0d table writes refused before one went in", refused));
    if (!accepted) fail("table writes refused for good after clearing ENABLE");
    if (refused == 0) fail("table write accepted right after clearing ENABLE in a packet");
    if (exp_q.size() != 0 || src_q.size() != 0) begin
      fail("table write accepted while the packet was still in the engine");
    end else if (accepted_at - sink_last_time < 2.0 * ring_period) begin
      fail("table write accepted before an idle snapshot could follow the document");
    end
    expect_access(RT_READ, A_TABLE_INDEX, 0, RT_RESP, 701, 1'b1, "TABLE_INDEX after the stale case");
    wait_stream(100000, "long packet");
    src_gap_pct = 0;
    check_not_taken(400.0, "after ENABLE cleared in a packet");
    set_enable(1'b1);
    wait_stream(100000, "document after enabling again");

    // Drop bursts, one short document a beat
    note("ring: counters after drop bursts");
    settle_counters(count_start);
    syntax = 0;
    bson = 0;
    good = 0;
    src_hold_off = 1'b1;
    for (int i = 0; i < 160; i++) begin
      automatic int pick = rnd_range(9);
      if (pick <= 5) begin
        automatic int which = rnd_range(17);
        // Take a trailing comma as a valid document with ECO 1
        if (eco == 1 && bad_syntax[which] == "[1,]") begin
          queue_known(bad_syntax[which], "0c0000001030000100000000");
          good++;
        end else if (eco == 1 && bad_syntax[which] == "{\"a\":1,}") begin
          queue_known(bad_syntax[which], "0c0000001061000100000000");
          good++;
        end else begin
          queue_text(bad_syntax[which]);
          syntax++;
        end
      end else if (pick == 6) begin
        queue_text(bad_bson[rnd_range(3)]);
        bson++;
      end else if (pick == 7) begin
        gen_json.delete();
        put_text("{}");
        queue_json();
        src_q[src_q.size() - 1].keep = 32'h0000_0005;
        syntax++;
      end else begin
        automatic int which = rnd_range(7);
        queue_known(good_json[which], good_bson[which]);
        good++;
      end
    end
    gen_nested(64);
    queue_json();
    expect_bson(1'b0);
    gen_nested(65);
    queue_json();
    gen_nested(70);
    queue_json();
    good++;
    src_hold_off = 1'b0;
    wait_stream(200000, "drop bursts");
    settle_counters(count_end);
    want = '{good, 0, syntax, bson, 2, 0};
    check_counter_delta(count_start, count_end, want, "drop bursts");
  endtask

  // ECO 2 status run

  // Compare SOFT_INT64 with what it must be
  task automatic expect_soft(bit want, string what);
    bit soft_seen;
    bit valid;
    read_soft(soft_seen, valid);
    if (valid && soft_seen != want) begin
      fail($sformatf("eco2_status: SOFT_INT64 is %0d %s, expected %0d", soft_seen, what, want));
    end else if (valid) begin
      note($sformatf("eco2_status: SOFT_INT64 %0d %s", soft_seen, what));
    end
  endtask

  // Play documents that encode as in the base revision, then, if asked, ones with an integer beyond int64
  task automatic play_soft_documents(bit beyond, string what);
    queue_known("{\"v\":9223372036854775807}", "10000000127600ffffffffffffff7f00");
    if (beyond) queue_known("{\"v\":9223372036854775808}", "10000000017600000000000000e04300");
    queue_known("[-9223372036854775808,1.5]", "1b0000001230000000000000000080013100000000000000f83f00");
    if (beyond) queue_known("[-9223372036854775809]", "10000000013000000000000000e0c300");
    queue_known("{\"v\":100000000000000000000000000000000}",
                "2e000000027600220000003130303030303030303030303030303030303030303030303030303030303030300000", 1'b1);
    wait_stream(20000, what);
    #(300.0);
    wait_status(1'b1, 1'b1, 20000, {"idle after ", what});
  endtask

  // Sticky SOFT_INT64 of ECO 2: clear at first, set by a conversion, kept, cleared by software, and over
  // each reset. Its address and bit, its clear and its value after each reset default to the interface
  // and can be given as plusargs.
  task automatic run_eco2_status();
    logic [11:0] clear_addr;
    logic [31:0] clear_data;
    int after_core_reset;
    int after_ring_reset;
    logic [2:0] rtype;
    logic [31:0] rdata;

    if (!$value$plusargs("soft_clear_addr=%h", clear_addr)) clear_addr = A_CONTROL;
    if (!$value$plusargs("soft_clear_data=%h", clear_data)) clear_data = 32'h3;
    if (!$value$plusargs("soft_after_core_reset=%d", after_core_reset)) after_core_reset = 0;
    if (!$value$plusargs("soft_after_ring_reset=%d", after_ring_reset)) after_ring_reset = 1;

    start_engine(1'b1);
    note($sformatf("eco2_status: SOFT_INT64 at %h bit %0d, cleared by writing %h to %h", soft_addr, soft_bit,
                   clear_data, clear_addr));
    expect_soft(1'b0, "after reset");
    play_soft_documents(1'b0, "documents within int64 and one kept as text");
    expect_soft(1'b0, "after documents within int64 and one kept as text");

    // Set the bit and keep it over later documents
    play_soft_documents(1'b1, "documents beyond int64");
    play_soft_documents(1'b0, "documents within int64 after those beyond");
    expect_soft(1'b1, "after an integer beyond int64 and later documents");
    expect_soft(1'b1, "on a second read");

    // Clear the bit, keeping ENABLE
    reg_access(RT_WRITE, clear_addr, clear_data, rtype, rdata);
    if (rtype != 3'd2) fail($sformatf("eco2_status: clear write to %h refused (type %0d)", clear_addr, rtype));
    #(300.0);
    expect_soft(1'b0, "after the clear");
    expect_access(RT_READ, A_CONTROL, 0, RT_RESP, 1, 1'b1, "CONTROL after the clear");
    play_soft_documents(1'b0, "documents within int64 after the clear");
    expect_soft(1'b0, "after the clear and documents within int64");

    // Set it from a dropped document, whose numbers the converter still sees
    queue_text("[9223372036854775808 1]");
    wait_stream(20000, "dropped document beyond int64");
    #(300.0);
    wait_status(1'b1, 1'b1, 20000, "idle after a dropped document");
    expect_soft(1'b1, "after a dropped document with an integer beyond int64");

    // Reset the core with the bit set, then set it again and reset the ring
    pulse_resets(1'b1, 1'b0, 60.0);
    repeat (8) @(posedge ring_clk);
    expect_soft(after_core_reset[0], "after a core reset");
    load_table(0, 768, "reload after core reset");
    set_enable(1'b1);
    wait_status(1'b1, 1'b1, 5000, "enabled after core reset");
    play_soft_documents(1'b1, "documents beyond int64 before a ring reset");
    pulse_resets(1'b0, 1'b1, 60.0);
    repeat (8) @(posedge ring_clk);
    expect_soft(after_ring_reset[0], "after a ring reset");
  endtask

  // Main sequence and watchdog

  initial begin : main
    read_settings();
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "rate": run_rate();
      "deep": run_deep();
      "shapes": run_shapes();
      "steady": run_steady();
      "uneven": run_uneven();
      "drops": run_vectors("drops", 25, 60);
      "numbers": run_vectors("numbers", 25, 60);
      "long": run_vectors("long", 15, 75);
      "stall": run_stall();
      "resets": run_resets();
      "ring": run_ring();
      "eco2_status": run_eco2_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    #(200.0);
    if (exp_q.size() != 0) fail($sformatf("%0d output beats never came", exp_q.size()));
    note($sformatf("%0d ring words checked, %0d m_axis beats, %0d documents out", ring_words_checked,
                   sink_beats, sink_docs));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    real limit_us;
    string name;
    // Allow the steady and uneven runs longer
    if (!$value$plusargs("test=%s", name)) name = "";
    limit_us = (name == "steady" || name == "uneven") ? 3000.0 : 600.0;
    if ($value$plusargs("timeout_us=%f", limit_us)) $display("watchdog at %0.0f us", limit_us);
    #(limit_us * 1000.0);
    $display("ERROR: watchdog expired after %0.0f us", limit_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

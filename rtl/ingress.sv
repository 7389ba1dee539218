// Input stream and overflow store

module ingress
  import cyanite_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic [255:0] s_tdata,
  input  logic [31:0] s_tkeep,
  input  logic s_tlast,
  input  logic s_tvalid,
  output logic s_tready,
  output word_t out_word,
  output logic out_valid,
  input  logic out_ready,
  output logic busy
);

  localparam int QUEUE_DEPTH = 3;
  localparam int RECORD_DEPTH = 4;

  // Pin registers, a main entry and a spare
  logic main_valid;
  logic [255:0] main_data;
  logic [31:0] main_keep;
  logic main_last;
  logic spare_valid;
  logic [255:0] spare_data;
  logic [31:0] spare_keep;
  logic spare_last;
  logic take;
  logic main_pop;
  logic main_free;
  logic main_load;
  logic spare_load;
  logic spare_valid_next;
  logic main_clk;
  logic spare_clk;

  // Packet state at the pins
  logic in_packet;
  logic in_packet_next;
  logic bad_pending;

  // Beat checks
  logic keep_full;
  logic keep_run;
  logic keep_fault;
  logic [32:0] keep_edge;
  logic [5:0] run_count;
  word_t head_word;

  // Output queue, entry 0 drives the classifier
  logic [QUEUE_DEPTH-1:0] queue_valid;
  word_t queue_word [QUEUE_DEPTH];
  logic [1:0] queue_count;
  logic queue_pop;
  logic queue_push;
  logic queue_room;
  word_t push_word;
  logic [QUEUE_DEPTH-1:0] queue_load;
  logic [QUEUE_DEPTH-1:0] queue_clk;

  // Overflow store
  logic drain;
  logic drain_next;
  logic [8:0] stored;
  logic [7:0] write_addr;
  logic [7:0] read_addr;
  logic bypass_go;
  logic store_go;
  logic read_go;
  logic read_pending;
  logic read_last;
  logic [5:0] read_count;
  logic read_bad;
  logic store_ce;
  logic store_we;
  logic [7:0] store_addr;
  logic [255:0] store_rdata;

  // Records of last words held in the store
  logic [7:0] record_addr [RECORD_DEPTH];
  logic [5:0] record_count [RECORD_DEPTH];
  logic record_bad [RECORD_DEPTH];
  logic [1:0] record_head;
  logic [1:0] record_tail;
  logic [2:0] record_used;
  logic record_push;
  logic record_pop;
  logic record_room;
  logic record_hit;

  // Accept beats at the pins
  assign take = s_tvalid & s_tready;
  assign main_free = ~main_valid | main_pop;
  assign main_load = main_free & (spare_valid | take);
  assign spare_load = take & ~main_free;
  assign spare_valid_next = spare_valid ? ~main_free : spare_load;
  assign in_packet_next = take ? ~s_tlast : in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_packet <= 1'b0;
      s_tready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      in_packet <= in_packet_next;
      s_tready <= ~spare_valid_next & ~drain_next & (in_packet_next | enable);
    end
  end

  clock_gate u_gate_main (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_gate_spare (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    if (spare_valid) begin
      main_data <= spare_data;
      main_keep <= spare_keep;
      main_last <= spare_last;
    end else begin
      main_data <= s_tdata;
      main_keep <= s_tkeep;
      main_last <= s_tlast;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= s_tdata;
    spare_keep <= s_tkeep;
    spare_last <= s_tlast;
  end

  // Check tkeep, a run from lane 0 on the last beat
  assign keep_full = &main_keep;
  assign keep_run = ~|(main_keep[31:1] & ~main_keep[30:0]);
  assign keep_fault = main_last ? ~keep_run : ~keep_full;

  // Count the run by the position of its first zero
  always_comb begin
    keep_edge[0] = ~main_keep[0];
    for (int i = 1; i < 32; i++) begin
      keep_edge[i] = main_keep[i-1] & ~main_keep[i];
    end
    keep_edge[32] = main_keep[31];
    run_count = '0;
    for (int i = 0; i <= 32; i++) begin
      run_count = run_count | ({6{keep_edge[i]}} & 6'(i));
    end
  end

  always_comb begin
    head_word.data = main_data;
    head_word.last = main_last;
    head_word.bad = main_last & (bad_pending | keep_fault);
    head_word.count = (main_last & keep_run) ? run_count : 6'd32;
  end

  // Remember a tkeep fault until the packet's last word
  always_ff @(posedge clk) begin
    if (rst) begin
      bad_pending <= 1'b0;
    end else if (main_pop) begin
      bad_pending <= ~main_last & (bad_pending | keep_fault);
    end
  end

  // Route the head word to the queue or the store
  assign queue_pop = queue_valid[0] & out_ready;
  assign queue_room = ~queue_valid[QUEUE_DEPTH-1] | queue_pop;
  assign record_room = ~record_used[2];
  assign bypass_go = main_valid & ~drain & (stored == 9'd0) & queue_room;
  assign store_go = main_valid & ~drain & ~bypass_go & ~stored[8] & (~main_last | record_room);
  assign main_pop = bypass_go | store_go;

  // Drain once the classifier takes words again, with the input held
  always_comb begin
    drain_next = drain;
    if (~drain) begin
      drain_next = (stored != 9'd0) & ~queue_valid[QUEUE_DEPTH-1];
    end else if ((stored == 9'd0) & ~read_pending) begin
      drain_next = 1'b0;
    end
  end

  // Read ahead while the queue has room for every word in flight
  always_comb begin
    queue_count = 2'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_count = queue_count + 2'(queue_valid[i]);
    end
  end

  assign read_go = drain & (stored != 9'd0) & ((3'(queue_count) + 3'(read_pending)) < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 1'b0;
      stored <= '0;
      write_addr <= '0;
      read_addr <= '0;
      read_pending <= 1'b0;
    end else begin
      drain <= drain_next;
      read_pending <= read_go;
      if (store_go) begin
        write_addr <= write_addr + 8'd1;
      end
      if (read_go) begin
        read_addr <= read_addr + 8'd1;
      end
      if (store_go & ~read_go) begin
        stored <= stored + 9'd1;
      end else if (read_go & ~store_go) begin
        stored <= stored - 9'd1;
      end
    end
  end

  // Two macros side by side share one address
  assign store_ce = store_go | read_go;
  assign store_we = store_go;
  assign store_addr = store_go ? write_addr : read_addr;

  sram_256x128 u_store_0 (
    .clk(clk),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(main_data[127:0]),
    .rdata(store_rdata[127:0])
  );

  sram_256x128 u_store_1 (
    .clk(clk),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(main_data[255:128]),
    .rdata(store_rdata[255:128])
  );

  // Keep count and fault of stored last words beside the store
  assign record_push = store_go & main_last;
  assign record_hit = (record_used != 3'd0) & (record_addr[record_head] == read_addr);
  assign record_pop = read_go & record_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= '0;
      record_tail <= '0;
      record_used <= '0;
    end else begin
      if (record_push) begin
        record_tail <= record_tail + 2'd1;
      end
      if (record_pop) begin
        record_head <= record_head + 2'd1;
      end
      if (record_push & ~record_pop) begin
        record_used <= record_used + 3'd1;
      end else if (record_pop & ~record_push) begin
        record_used <= record_used - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_addr[record_tail] <= write_addr;
      record_count[record_tail] <= head_word.count;
      record_bad[record_tail] <= head_word.bad;
    end
  end

  // Carry the record to the cycle the read data arrives
  always_ff @(posedge clk) begin
    if (read_go) begin
      read_last <= record_hit;
      read_count <= record_hit ? record_count[record_head] : 6'd32;
      read_bad <= record_hit & record_bad[record_head];
    end
  end

  // Fill the queue from the head word or the store
  assign queue_push = bypass_go | read_pending;

  always_comb begin
    if (read_pending) begin
      push_word.data = store_rdata;
      push_word.count = read_count;
      push_word.last = read_last;
      push_word.bad = read_bad;
    end else begin
      push_word = head_word;
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_load[i] = queue_pop ? queue_valid[i] : (queue_push & ~queue_valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_pop) begin
          if (i == QUEUE_DEPTH - 1) begin
            queue_valid[i] <= queue_push & queue_valid[i];
          end else begin
            queue_valid[i] <= queue_valid[i+1] | (queue_push & queue_valid[i]);
          end
        end else if (queue_push & ~queue_valid[i] & ((i == 0) || queue_valid[i > 0 ? i-1 : 0])) begin
          queue_valid[i] <= 1'b1;
        end
      end
    end
  end

  // Register the store read data in the queue as it arrives
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    word_t entry;

    clock_gate u_gate_queue (
      .clk(clk),
      .enable(queue_load[i]),
      .test_enable(scan_en),
      .gated_clk(queue_clk[i])
    );

    if (i == QUEUE_DEPTH - 1) begin : g_top
      always_ff @(posedge queue_clk[i]) begin
        entry <= push_word;
      end
    end else begin : g_inner
      always_ff @(posedge queue_clk[i]) begin
        if (queue_pop & queue_valid[i+1]) begin
          entry <= queue_word[i+1];
        end else begin
          entry <= push_word;
        end
      end
    end

    assign queue_word[i] = entry;
  end

  assign out_word = queue_word[0];
  assign out_valid = queue_valid[0];

  assign busy = main_valid | spare_valid | in_packet | (|queue_valid) | (stored != 9'd0) | read_pending;

endmodule

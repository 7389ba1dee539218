// Backfill patch queue

module backfill_queue (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Patch with its byte address, from the input register
  input  logic push_valid,
  input  logic [33:0] push_entry,
  input  logic [10:0] push_offset,
  input  logic [10:0] doc_start,

  // Document end, from the input register
  input  logic end_valid,
  input  logic end_drop,

  // Head, taken by the dispatcher
  input  logic pop,
  output logic head_valid,
  output logic [33:0] head_entry,
  output logic [10:0] head_offset,
  output logic head_open,
  output logic [9:0] read_ptr,
  output logic [9:0] release_ptr,
  output logic [9:0] fill,
  output logic drain,
  output logic held,

  // Patch table pins
  output logic table_ce,
  output logic table_we,
  output logic [7:0] table_addr,
  output logic [33:0] table_wdata,
  input  logic [33:0] table_rdata
);

  localparam int DEPTH = 4;

  // Pointers are sequence numbers of patches, two bits wider than the table
  // so that the release check can compare them across a full table
  logic [9:0] write_ptr;
  logic [9:0] fetch_ptr;
  logic [9:0] open_start;
  logic [2:0] count;
  logic [33:0] entry [DEPTH];
  logic [10:0] offset [DEPTH];
  logic [2:0] fetch_stage;
  logic [33:0] fetched;

  // Decode the cycle's work
  logic drop;
  logic release_now;
  logic push;
  logic [1:0] inflight;
  logic direct;
  logic table_write;
  logic table_read;
  logic refill;

  assign drop = end_valid && end_drop;
  assign release_now = end_valid && !end_drop;
  assign push = push_valid && !drop;
  assign inflight = 2'(fetch_stage[0]) + 2'(fetch_stage[1]) + 2'(fetch_stage[2]);
  assign direct = push && fetch_ptr == write_ptr && inflight == 2'd0 && count < 3'(DEPTH);
  assign table_write = push && !direct;
  assign table_read = !push && !drop && fetch_ptr != write_ptr && 3'(count) + 3'(inflight) < 3'(DEPTH);
  assign refill = fetch_stage[2] && !drop;

  // Hold new patches off while the table can refill the register queue
  // A table write wins the port, so a stream of patches would otherwise keep
  // every read out. The pause also covers the reads in flight, so that the
  // next patch finds the table empty and goes straight to the register queue.
  assign drain = (fetch_ptr != write_ptr || inflight != 2'd0) && 3'(count) + 3'(inflight) < 3'(DEPTH);

  // Rewind on a drop to the later of the document's start and the read pointer
  // The open start is kept no earlier than the read pointer, so it is the
  // rewind point itself. The dispatcher takes nothing in the cycle of a drop.
  logic [9:0] read_next;
  logic [9:0] keep;
  logic cut;
  logic [2:0] count_next;
  logic [9:0] write_next;

  assign read_next = read_ptr + 10'(pop);
  assign keep = open_start - read_ptr;
  assign cut = keep < 10'(count);
  assign write_next = drop ? open_start : write_ptr + 10'(push);
  assign release_ptr = write_ptr + 10'(push);
  assign fill = write_ptr - read_ptr;

  always_comb begin
    if (drop) begin
      count_next = cut ? keep[2:0] : count;
    end else begin
      count_next = count - 3'(pop) + 3'(direct || refill);
    end
  end

  // Track whether the head belongs to the open document
  // The compares are made on the registers, and the cycle's moves only
  // select among them, to keep them off the dispatch path.
  logic empty_now;
  logic empty_after_pop;
  logic open_after_pop;
  logic head_open_next;

  assign empty_now = write_ptr == read_ptr;
  assign empty_after_pop = write_ptr == read_ptr + 10'd1;
  assign open_after_pop = open_start == read_ptr + 10'd1;

  always_comb begin
    head_open_next = head_open;
    if (release_now) begin
      if (push) begin
        head_open_next = pop && empty_now;
      end else begin
        head_open_next = pop ? empty_after_pop : empty_now;
      end
    end else if (pop && !head_open) begin
      head_open_next = open_after_pop;
    end
  end

  // Step the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      fetch_ptr <= '0;
      read_ptr <= '0;
      open_start <= '0;
      head_open <= 1'b1;
      count <= '0;
      fetch_stage <= '0;
    end else begin
      write_ptr <= write_next;
      read_ptr <= read_next;
      count <= count_next;
      head_open <= head_open_next;

      if (drop) begin
        fetch_ptr <= cut ? open_start : fetch_ptr - 10'(inflight);
      end else begin
        fetch_ptr <= fetch_ptr + 10'(table_read || direct);
      end

      if (release_now) begin
        open_start <= release_ptr;
      end else if (pop && head_open) begin
        open_start <= read_next;
      end

      // Discard table reads in flight on a drop, they are fetched again
      if (drop) begin
        fetch_stage <= '0;
      end else begin
        fetch_stage <= {fetch_stage[1:0], table_read};
      end
    end
  end

  // Register queue, a ring of entries with a copy of the head in a register
  // Each entry keeps its word's offset in the open document, which the
  // dispatcher needs only while that document is open. The head register
  // takes the insert when at most one entry is queued, else the entry after
  // the head, so the dispatch only enables it.
  logic [1:0] head;
  logic [1:0] tail;
  logic [33:0] insert_entry;
  logic [10:0] fetched_offset;
  logic [10:0] insert_offset;

  assign tail = head + count[1:0];
  assign fetched_offset = fetched[15:5] - doc_start;
  assign insert_entry = direct ? push_entry : fetched;
  assign insert_offset = direct ? push_offset : fetched_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
    end else begin
      head <= head + 2'(pop);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clk;
    logic [33:0] stored;
    logic [10:0] stored_offset;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable((direct || refill) && tail == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= insert_entry;
      stored_offset <= insert_offset;
    end

    assign entry[i] = stored;
    assign offset[i] = stored_offset;
  end

  logic head_clk;
  logic [1:0] head_after;

  assign head_after = head + 2'd1;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(pop || count == 3'd0),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count <= 3'd1) begin
      head_entry <= insert_entry;
      head_offset <= insert_offset;
    end else begin
      head_entry <= entry[head_after];
      head_offset <= offset[head_after];
    end
  end

  assign head_valid = count != 3'd0;
  assign held = write_ptr != read_ptr || fetch_stage != 3'd0;

  // Drive the table pins from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= table_write || table_read;
      table_we <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= table_write ? write_ptr[7:0] : fetch_ptr[7:0];
  end

  logic table_clk;

  clock_gate u_table_gate (
    .clk(clk),
    .enable(table_write),
    .test_enable(scan_en),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_wdata <= push_entry;
  end

  // Register the table read data before any logic
  logic fetched_clk;

  clock_gate u_fetched_gate (
    .clk(clk),
    .enable(fetch_stage[1]),
    .test_enable(scan_en),
    .gated_clk(fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched <= table_rdata;
  end

endmodule

// Backfill document list and egress reads

module backfill_docs (
  input  logic clk,
  input  logic rst,

  // Released document end, from the input register
  input  logic push,
  input  logic [11:0] push_end,
  input  logic [9:0] push_patches,
  input  logic push_flag,
  input  logic [5:0] push_count,

  // Patch progress
  input  logic [9:0] read_ptr,
  input  logic [7:0] slot_busy,
  input  logic [7:0][9:0] slot_seq,

  // Egress reads, one word a cycle
  input  logic credit,
  output logic read_valid,
  output logic [10:0] read_addr,
  input  logic read_grant,
  output logic read_last,
  output logic [5:0] read_count,
  output logic read_flag,

  // Store state, the list's fill not counting this cycle's send
  output logic [11:0] free_ptr,
  output logic [3:0] docs_next,
  output logic held
);

  localparam int DEPTH = 8;

  logic [11:0] doc_end [DEPTH];
  logic [9:0] doc_patches [DEPTH];
  logic doc_flag [DEPTH];
  logic [5:0] doc_count [DEPTH];

  // Entries are added at push_index, released at release_index and sent from
  // send_index
  logic [3:0] push_index;
  logic [3:0] release_index;
  logic [3:0] send_index;
  logic release_ok;

  // Sequence number a precedes b, for numbers less than 512 apart
  function automatic logic precedes(input logic [9:0] a, input logic [9:0] b);
    return 10'(a - b) > 10'd511;
  endfunction

  // Add a released document
  always_ff @(posedge clk) begin
    if (push) begin
      doc_end[push_index[2:0]] <= push_end;
      doc_patches[push_index[2:0]] <= push_patches;
      doc_flag[push_index[2:0]] <= push_flag;
      doc_count[push_index[2:0]] <= push_count;
    end
  end

  // Release once every patch before its end is written
  // The entry's patch pointer is registered first. It is fresh when neither
  // the index nor the entry changed in the cycle before, and the check is
  // registered again, so a release takes three cycles.
  logic [9:0] last_patch;
  logic fresh;
  logic [7:0] older;
  logic release_check;

  always_ff @(posedge clk) begin
    last_patch <= doc_patches[release_index[2:0]];
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      older[b] = slot_busy[b] && precedes(slot_seq[b], last_patch);
    end
  end

  assign release_check = fresh && release_index != push_index && !precedes(read_ptr, last_patch) && older == 8'd0;

  // Read the released documents in order
  logic [11:0] send_end;
  logic [11:0] read_ptr_next;

  assign send_end = doc_end[send_index[2:0]];
  assign read_ptr_next = free_ptr + 12'd1;
  assign read_valid = send_index != release_index && credit;
  assign read_addr = free_ptr[10:0];
  assign read_last = read_ptr_next == send_end;
  assign read_count = read_last ? doc_count[send_index[2:0]] : 6'd32;
  assign read_flag = doc_flag[send_index[2:0]];

  logic [3:0] push_index_next;
  logic [3:0] send_index_next;

  assign push_index_next = push_index + 4'(push);
  assign send_index_next = send_index + 4'(read_grant && read_last);
  assign docs_next = push_index_next - send_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_index <= '0;
      release_index <= '0;
      send_index <= '0;
      release_ok <= 1'b0;
      fresh <= 1'b0;
      free_ptr <= '0;
    end else begin
      push_index <= push_index_next;
      send_index <= send_index_next;
      release_ok <= release_check && !release_ok;
      fresh <= !release_ok && !(push && push_index[2:0] == release_index[2:0]);

      if (release_ok) begin
        release_index <= release_index + 4'd1;
      end

      if (read_grant) begin
        free_ptr <= read_ptr_next;
      end
    end
  end

  assign held = push_index != send_index;

endmodule

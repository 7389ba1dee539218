// Scope stack and packer testbench

module tb_back;

  import cyanite_pkg::*;
  import back_pkg::*;

  localparam int MAX_PIECES = 1 << 17;
  localparam int HELD_BITS = $bits(held_t);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // Stimulus and options
  logic [339:0] pieces [MAX_PIECES];
  string piece_file;
  string log_file;
  int count;
  int stall;
  int lanes_max;
  int lane_limit;
  int lane_count;
  int first_count;
  held_t candidate;
  int max_cycles;
  int log_handle;
  int cycle;
  int next_piece;
  int docs_expected;
  int docs_seen;
  int seed;
  int rate;
  int free_emit;
  int offered;

  // Units under test
  held_t in_held [3];
  piece_t [2:0] in_piece;
  held_group_t in_group;
  logic [2:0] in_valid;
  logic in_ready;
  emit_t emit;
  logic emit_valid;
  logic emit_ready;
  logic packer_ready;
  logic scope_busy;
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
  logic drop_valid;
  logic [1:0] drop_reason;
  logic packer_busy;

  // Decode each group as the hold queue's output register does
  for (genvar k = 0; k < 3; k++) begin : g_piece
    assign in_piece[k] = in_held[k].piece;
  end
  assign in_group = group_decode(in_piece, in_valid);

  scope u_scope (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_held(in_held),
    .in_group(in_group),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_emit(emit),
    .out_valid(emit_valid),
    .out_ready(emit_ready),
    .busy(scope_busy)
  );

  packer u_packer (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_emit(emit),
    .in_valid(emit_valid && (free_emit == 0)),
    .in_ready(packer_ready),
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
    .busy(packer_busy)
  );

  // Take every emit at once in scope-only runs, leaving the packer idle
  assign emit_ready = (free_emit != 0) || packer_ready;

  // Load the pieces
  initial begin
    if (!$value$plusargs("pieces=%s", piece_file)) begin
      $fatal(1, "FAIL: no +pieces file");
    end
    if (!$value$plusargs("log=%s", log_file)) begin
      $fatal(1, "FAIL: no +log file");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "FAIL: no +count");
    end
    if (!$value$plusargs("docs=%d", docs_expected)) begin
      $fatal(1, "FAIL: no +docs");
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rate=%d", rate)) begin
      rate = 0;
    end
    if (!$value$plusargs("free_emit=%d", free_emit)) begin
      free_emit = 0;
    end
    if (!$value$plusargs("lanes=%d", lanes_max)) begin
      lanes_max = 3;
    end
    if (!$value$plusargs("cycles=%d", max_cycles)) begin
      max_cycles = 2000000;
    end
    if (count > MAX_PIECES) begin
      $fatal(1, "FAIL: too many pieces");
    end
    $readmemh(piece_file, pieces, 0, count - 1);
    log_handle = $fopen(log_file, "w");
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
  end

  // Offer up to three pieces a cycle, at most two of them first pieces, holding them until taken.
  // Stress runs cut each group at a random lane count.
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 3'b000;
      next_piece <= 0;
      for (int k = 0; k < 3; k++) begin
        in_held[k] <= '0;
      end
      offered <= 0;
    end else if (!in_valid[0] || in_ready) begin
      offered <= next_piece;
      lane_limit = (stall == 0) ? lanes_max : 1 + int'($urandom % lanes_max);
      lane_count = 0;
      first_count = 0;
      if ((next_piece < count) && ((stall == 0) || ($urandom % 5 != 0))) begin
        for (int k = 0; k < 3; k++) begin
          candidate = pieces[next_piece + k][HELD_BITS-1:0];
          if ((lane_count == k) && (k < lane_limit) && (next_piece + k < count)
              && (first_count + int'(candidate.piece.first) <= 2)) begin
            lane_count = lane_count + 1;
            first_count = first_count + int'(candidate.piece.first);
          end
        end
        for (int k = 0; k < 3; k++) begin
          in_held[k] <= (k < lane_count) ? held_t'(pieces[next_piece + k][HELD_BITS-1:0]) : '0;
        end
        in_valid <= 3'((1 << lane_count) - 1);
        next_piece <= next_piece + lane_count;
      end else begin
        in_valid <= 3'b000;
      end
    end
  end

  // Count the lane groups taken by shape
  int groups_full;
  int later_in_lane [3];

  always @(posedge clk) begin
    if (rst) begin
      groups_full <= 0;
      for (int k = 0; k < 3; k++) begin
        later_in_lane[k] <= 0;
      end
    end else if (in_valid[0] && in_ready) begin
      if (in_valid[2]) begin
        groups_full <= groups_full + 1;
      end
      for (int k = 0; k < 3; k++) begin
        if (in_valid[k] && !in_held[k].piece.first) begin
          later_in_lane[k] <= later_in_lane[k] + 1;
        end
      end
    end
  end

  // Stall the store interface in stress runs
  always @(posedge clk) begin
    wr_ready <= (stall == 0) || ($urandom % 3 != 0);
    patch_ready <= (stall == 0) || ($urandom % 3 != 0);
    doc_ready <= (stall == 0) || ($urandom % 4 != 0);
  end

  // Trace the scope loop on request
  int trace;

  initial begin
    if (!$value$plusargs("trace=%d", trace)) begin
      trace = 0;
    end
  end

  always @(posedge clk) begin
    if ((trace != 0) && !rst) begin
      $display({"%0d fire=%0d depth=%0d low=%0d front=%0d t0=%0d/%0d t1=%0d/%0d land=%0d/%0d acc=%0d",
                " issue=%0d wp=%b valid=%b roles=%0d,%0d,%0d skip=%0d syn=%0d%0d%0d"},
               cycle, u_scope.fire, u_scope.depth, u_scope.low, u_scope.frontier, u_scope.t0_type,
               u_scope.t0_state, u_scope.t1_type, u_scope.t1_state, u_scope.land_valid, u_scope.land_hi,
               u_scope.land_accept, u_scope.read_issue, u_scope.write_pending, u_scope.head_valid,
               u_scope.lane_rec[0].role, u_scope.lane_rec[1].role, u_scope.lane_rec[2].role, u_scope.skip,
               u_scope.lane_rec[0].err_syntax, u_scope.lane_rec[1].err_syntax, u_scope.lane_rec[2].err_syntax);
    end
  end

  // Record what reaches the store
  always @(posedge clk) begin
    if (rst) begin
      cycle <= 0;
      docs_seen <= 0;
    end else begin
      cycle <= cycle + 1;
      if (wr_valid && wr_ready) begin
        $fwrite(log_handle, "W %0d %0d %0d %0d %064x\n", cycle, wr_first, wr_last, wr_count, wr_data);
      end
      if (patch_valid && patch_ready) begin
        $fwrite(log_handle, "P %0d %0d %0d %0d\n", cycle, patch.offset, patch.value, patch.kind_type_byte);
      end
      if (doc_valid && doc_ready) begin
        $fwrite(log_handle, "E %0d %0d %0d\n", cycle, doc_drop, doc_flag);
        docs_seen <= docs_seen + 1;
      end
      if ((free_emit != 0) && emit_valid && emit.done) begin
        docs_seen <= docs_seen + 1;
      end
      if (drop_valid) begin
        $fwrite(log_handle, "X %0d %0d\n", cycle, drop_reason);
      end
      // Log each offered pair as taken or held, for the rate check
      if ((rate != 0) && in_valid[0]) begin
        $fwrite(log_handle, "%s %0d %0d %0d\n", in_ready ? "A" : "S", cycle, offered,
                int'(in_valid[0]) + int'(in_valid[1]) + int'(in_valid[2]));
      end
      if ((docs_seen == docs_expected) && !scope_busy && !packer_busy && !drop_valid) begin
        $fwrite(log_handle, "DONE %0d\n", cycle);
        $fclose(log_handle);
        $display("tb_back: %0d documents in %0d cycles", docs_seen, cycle);
        $display("tb_back: %0d groups of three lanes, later pieces in lanes 0, 1, 2: %0d, %0d, %0d",
                 groups_full, later_in_lane[0], later_in_lane[1], later_in_lane[2]);
        $finish;
      end
      if (cycle >= max_cycles) begin
        $fclose(log_handle);
        $display("FAIL: timeout after %0d cycles with %0d of %0d documents", cycle, docs_seen, docs_expected);
        $display({"busy: scope %0d (skid %0d lanes %0d depth %0d skip %0d emit %0d out %0d),",
                  " packer %0d (store %0d)"},
                 scope_busy, u_scope.skid_valid, u_scope.r1_pending, u_scope.depth, u_scope.skip,
                 u_scope.emit_in_doc, emit_valid, packer_busy, u_packer.store_busy);
        $finish;
      end
    end
  end

endmodule

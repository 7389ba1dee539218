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
  int lane_two;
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
  held_t in_held [2];
  logic [1:0] in_valid;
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

  scope u_scope (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_held(in_held),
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

  // Offer up to two pieces a cycle, holding them until taken
  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 2'b00;
      next_piece <= 0;
      in_held[0] <= '0;
      in_held[1] <= '0;
      offered <= 0;
    end else if (!in_valid[0] || in_ready) begin
      offered <= next_piece;
      lane_two = int'((stall == 0) || ($urandom % 4 != 0));
      if ((next_piece < count) && ((stall == 0) || ($urandom % 5 != 0))) begin
        in_held[0] <= pieces[next_piece][HELD_BITS-1:0];
        if ((next_piece + 1 < count) && (lane_two != 0)) begin
          in_held[1] <= pieces[next_piece + 1][HELD_BITS-1:0];
          in_valid <= 2'b11;
          next_piece <= next_piece + 2;
        end else begin
          in_held[1] <= '0;
          in_valid <= 2'b01;
          next_piece <= next_piece + 1;
        end
      end else begin
        in_valid <= 2'b00;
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
                " issue=%0d wp=%b roles=%0d,%0d skip=%0d syn=%0d%0d"},
               cycle, u_scope.fire, u_scope.depth, u_scope.low, u_scope.frontier, u_scope.t0_type,
               u_scope.t0_state, u_scope.t1_type, u_scope.t1_state, u_scope.land_valid, u_scope.land_hi,
               u_scope.land_accept, u_scope.read_issue, u_scope.write_pending, u_scope.lane_a.role,
               u_scope.lane_b.role, u_scope.skip, u_scope.lane_a.err_syntax, u_scope.lane_b.err_syntax);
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
        $fwrite(log_handle, "%s %0d %0d %0d\n", in_ready ? "A" : "S", cycle, offered, in_valid[1] ? 2 : 1);
      end
      if ((docs_seen == docs_expected) && !scope_busy && !packer_busy && !drop_valid) begin
        $fwrite(log_handle, "DONE %0d\n", cycle);
        $fclose(log_handle);
        $display("tb_back: %0d documents in %0d cycles", docs_seen, cycle);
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

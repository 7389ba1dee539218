// Ring node testbench

module tb_ring;

  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TABLE_INDEX = 12'h00C;
  localparam logic [11:0] TABLE_DATA0 = 12'h010;
  localparam logic [11:0] TABLE_DATA1 = 12'h014;
  localparam logic [11:0] TABLE_DATA2 = 12'h018;
  localparam logic [11:0] TABLE_DATA3 = 12'h01C;
  localparam logic [11:0] DOCS_OUT = 12'h020;
  localparam logic [11:0] DOCS_FLAGGED = 12'h024;
  localparam logic [11:0] DROP_SYNTAX = 12'h028;
  localparam logic [11:0] DROP_BSON = 12'h02C;
  localparam logic [11:0] DROP_DEPTH = 12'h030;
  localparam logic [11:0] DROP_SIZE = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4359_454E;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst = 1'b1;
  logic ring_rst = 1'b1;

  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  logic enable;
  logic table_we;
  logic [9:0] table_index;
  logic [127:0] table_data;

  logic doc_out = 1'b0;
  logic doc_flagged = 1'b0;
  logic drop_valid = 1'b0;
  logic [1:0] drop_reason = '0;
  logic soft_int64 = 1'b0;
  logic idle = 1'b1;

  int failures = 0;
  int checks = 0;

  ring dut (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .scan_en(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .enable(enable),
    .table_we(table_we),
    .table_index(table_index),
    .table_data(table_data),
    .doc_out(doc_out),
    .doc_flagged(doc_flagged),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .soft_int64(soft_int64),
    .idle(idle)
  );

  // Run the clocks apart, 1.35 GHz against 100 MHz
  always begin
    #370;
    core_clk = 1'b1;
    #371;
    core_clk = 1'b0;
  end

  initial begin
    #1234;
    forever begin
      #5000;
      ring_clk = ~ring_clk;
    end
  end

  // Log every ring cycle, inputs at the rising edge and outputs at the falling one
  int edges = 0;
  logic in_valid_log [int];
  logic [31:0] in_data_log [int];
  logic rst_log [int];
  logic out_valid_log [int];
  logic [31:0] out_data_log [int];
  int words_in = 0;
  int words_out = 0;

  always @(posedge ring_clk) begin
    in_valid_log[edges] = ring_in_valid;
    in_data_log[edges] = ring_in_data;
    rst_log[edges] = ring_rst;
    edges = edges + 1;
  end

  // Check that every word leaves exactly two cycles after it came in
  always @(negedge ring_clk) begin
    out_valid_log[edges] = ring_out_valid;
    out_data_log[edges] = ring_out_data;
    if (ring_out_valid) begin
      words_out = words_out + 1;
    end
    if (edges >= 3) begin
      if (rst_log[edges-2] || rst_log[edges-1]) begin
        check(!ring_out_valid, $sformatf("ring_out_valid low in reset, cycle %0d", edges));
      end else begin
        check(ring_out_valid == in_valid_log[edges-2],
              $sformatf("two-cycle latency of ring_out_valid, cycle %0d", edges));
        if (in_valid_log[edges-2]) begin
          words_in = words_in + 1;
        end
      end
    end
  end

  // Record table writes and check that each lasts one cycle
  int table_writes = 0;
  logic [9:0] last_table_index;
  logic [127:0] last_table_data;
  logic table_we_before = 1'b0;

  always @(negedge core_clk) begin
    if (table_we) begin
      check(!table_we_before, "table_we high for one cycle only");
      table_writes = table_writes + 1;
      last_table_index = table_index;
      last_table_data = table_data;
    end
    table_we_before = table_we;
  end

  // Check that ENABLED outlasts enable by seven core cycles
  int cycles_disabled = 100;

  always @(negedge core_clk) begin
    if (dut.core_cross_rst) begin
      cycles_disabled = 100;
    end else if (enable) begin
      cycles_disabled = 0;
    end else if (cycles_disabled < 100) begin
      cycles_disabled = cycles_disabled + 1;
    end
    if (!dut.core_cross_rst) begin
      check(dut.u_core.status[1] == (cycles_disabled <= 7), "ENABLED outlasts enable by seven cycles");
    end
  end

  // Measure the snapshot period on the ring side
  realtime last_snapshot = 0;
  realtime longest_period = 0;
  logic acknowledge_before = 1'b0;

  always @(negedge ring_clk) begin
    if (dut.u_snapshot.acknowledge != acknowledge_before && !ring_rst && !dut.core_down) begin
      if (last_snapshot > 0 && $realtime - last_snapshot > longest_period) begin
        longest_period = $realtime - last_snapshot;
      end
      last_snapshot = $realtime;
    end
    if (ring_rst || dut.core_down) begin
      last_snapshot = 0;
    end
    acknowledge_before = dut.u_snapshot.acknowledge;
  end

  task automatic check(input bit condition, input string name);
    checks = checks + 1;
    if (!condition) begin
      failures = failures + 1;
      $display("FAIL: %s (time %0t)", name, $time);
    end
  endtask

  task automatic wait_ns(input int nanoseconds);
    #(nanoseconds * 1000);
  endtask

  // Send one frame and collect the two words it turns into
  task automatic frame(input logic [31:0] header, input logic [31:0] data, input int gap,
                       input bit aligned, output logic [31:0] header_out,
                       output logic [31:0] data_out);
    int header_cycle;
    int data_cycle;
    if (!aligned) begin
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b1;
    ring_in_data = header;
    header_cycle = edges;
    for (int i = 0; i < gap; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = $urandom;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = data;
    data_cycle = edges;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    while (edges < data_cycle + 3) begin
      @(posedge ring_clk);
    end
    #1;
    check(out_valid_log[header_cycle + 2] && out_valid_log[data_cycle + 2],
          "both words of a frame leave");
    header_out = out_data_log[header_cycle + 2];
    data_out = out_data_log[data_cycle + 2];
  endtask

  // Access a register of this node and check the response
  task automatic access(input logic [1:0] kind, input logic [11:0] address,
                        input logic [31:0] data, input logic [1:0] response,
                        input logic [31:0] value, input string name, input bit aligned = 1'b0);
    logic [31:0] header;
    logic [31:0] header_out;
    logic [31:0] data_out;
    logic [13:0] reserved;
    reserved = 14'($urandom);
    header = {kind, 4'd0, reserved, address};
    frame(header, data, $urandom_range(0, 2), aligned, header_out, data_out);
    check(header_out == {response, 4'd0, reserved, address},
          $sformatf("%s: header %08x, expected type %0d", name, header_out, response));
    check(data_out == value,
          $sformatf("%s: data %08x, expected %08x", name, data_out, value));
  endtask

  task automatic read_ok(input logic [11:0] address, input logic [31:0] value, input string name);
    access(READ, address, $urandom, RESPONSE, value, name);
  endtask

  task automatic read_error(input logic [11:0] address, input string name);
    access(READ, address, $urandom, ERROR, 32'd0, name);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value, input string name);
    access(WRITE, address, value, RESPONSE, value, name);
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] value,
                             input string name);
    access(WRITE, address, value, ERROR, 32'd0, name);
  endtask

  // Pass a frame that is not for this node
  task automatic pass_frame(input logic [1:0] kind, input logic [3:0] hops, input int gap);
    logic [31:0] header;
    logic [31:0] data;
    logic [31:0] header_out;
    logic [31:0] data_out;
    logic [31:0] expected;
    header = {kind, hops, 26'($urandom)};
    data = $urandom;
    frame(header, data, gap, 1'b0, header_out, data_out);
    expected = header;
    if (kind == READ || kind == WRITE) begin
      expected[29:26] = hops - 4'd1;
    end
    check(header_out == expected,
          $sformatf("forward header %08x gave %08x, expected %08x", header, header_out, expected));
    check(data_out == data, "forward data word unchanged");
  endtask

  // Drive core events
  task automatic core_events(input int count, input logic out, input logic flagged,
                             input logic drop, input logic [1:0] reason);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      doc_out = out;
      doc_flagged = flagged;
      drop_valid = drop;
      drop_reason = reason;
      @(negedge core_clk);
      doc_out = 1'b0;
      doc_flagged = 1'b0;
      drop_valid = 1'b0;
    end
  endtask

  task automatic read_counters(input logic [31:0] docs, input logic [31:0] flagged,
                               input logic [31:0] syntax, input logic [31:0] bson,
                               input logic [31:0] depth, input logic [31:0] size,
                               input string name);
    read_ok(DOCS_OUT, docs, {name, " DOCS_OUT"});
    read_ok(DOCS_FLAGGED, flagged, {name, " DOCS_FLAGGED"});
    read_ok(DROP_SYNTAX, syntax, {name, " DROP_SYNTAX"});
    read_ok(DROP_BSON, bson, {name, " DROP_BSON"});
    read_ok(DROP_DEPTH, depth, {name, " DROP_DEPTH"});
    read_ok(DROP_SIZE, size, {name, " DROP_SIZE"});
  endtask

  task automatic table_entry(input logic [127:0] entry, input string name);
    write_ok(TABLE_DATA0, entry[31:0], {name, " TABLE_DATA0"});
    wait_ns(100);
    write_ok(TABLE_DATA1, entry[63:32], {name, " TABLE_DATA1"});
    wait_ns(100);
    write_ok(TABLE_DATA2, entry[95:64], {name, " TABLE_DATA2"});
    wait_ns(100);
    write_ok(TABLE_DATA3, entry[127:96], {name, " TABLE_DATA3"});
    wait_ns(100);
  endtask

  task automatic phase(input string name);
    $display("[%0t ps] %s (checks so far %0d, failures %0d)", $time, name, checks, failures);
  endtask

  int writes_before;
  logic [127:0] entry;

  initial begin
    phase("reset both domains");
    repeat (6) @(negedge ring_clk);
    fork
      begin
        @(negedge core_clk);
        core_rst = 1'b0;
      end
      begin
        @(negedge ring_clk);
        ring_rst = 1'b0;
        check(!dut.copy_valid, "copies invalid at the end of both resets");
        access(READ, ID, 32'd0, RESPONSE, ID_VALUE, "ID in the first cycle after both resets", 1'b1);
      end
    join
    read_ok(TABLE_INDEX, 32'd0, "TABLE_INDEX after reset");
    wait_ns(100);
    read_ok(STATUS, 32'd1, "STATUS after the first snapshot");
    read_counters(0, 0, 0, 0, 0, 0, "counters after reset");
    read_ok(CONTROL, 32'd0, "CONTROL after reset");

    phase("hop counts and forwarding");
    pass_frame(READ, 4'd1, 0);
    pass_frame(WRITE, 4'd1, 0);
    pass_frame(READ, 4'd15, 1);
    pass_frame(WRITE, 4'd8, 3);
    pass_frame(RESPONSE, 4'd0, 0);
    pass_frame(ERROR, 4'd0, 2);
    pass_frame(RESPONSE, 4'd5, 0);
    for (int i = 0; i < 300; i++) begin
      logic [1:0] kind;
      logic [3:0] hops;
      kind = 2'($urandom);
      hops = 4'($urandom_range(1, 15));
      if (i % 7 == 3) begin
        read_ok(ID, ID_VALUE, "ID between passing frames");
      end else begin
        pass_frame(kind, (kind >= RESPONSE) ? 4'($urandom) : hops, $urandom_range(0, 4));
      end
    end

    phase("read after write");
    write_ok(CONTROL, 32'd1, "CONTROL write");
    read_ok(CONTROL, 32'd1, "CONTROL read right after the write");
    wait_ns(20);
    check(enable, "enable follows CONTROL.ENABLE");
    wait_ns(100);
    read_ok(STATUS, 32'd3, "STATUS shows ENABLED");
    write_ok(CONTROL, 32'hFFFF_FFFE, "CONTROL write of zero ENABLE");
    read_ok(CONTROL, 32'd0, "CONTROL reads zero");
    wait_ns(20);
    check(!enable, "enable falls with CONTROL.ENABLE");
    write_ok(TABLE_INDEX, 32'h0000_0123, "TABLE_INDEX write");
    read_ok(TABLE_INDEX, 32'h0000_0123, "TABLE_INDEX read back");
    write_ok(TABLE_INDEX, 32'hFFFF_FFFF, "TABLE_INDEX write of all ones");
    read_ok(TABLE_INDEX, 32'h0000_03FF, "TABLE_INDEX keeps ten bits");

    phase("error responses");
    read_error(12'h038, "read of unknown address 0x038");
    read_error(12'h03C, "read of unknown address 0x03C");
    read_error(12'h040, "read of unknown address 0x040");
    read_error(12'hFFC, "read of unknown address 0xFFC");
    read_error(12'h005, "read of unaligned address 0x005");
    write_error(12'h102, 32'h1, "write to unknown address 0x102");
    write_error(ID, 32'h1, "write to ID");
    write_error(STATUS, 32'h1, "write to STATUS");
    write_error(DOCS_OUT, 32'h1, "write to DOCS_OUT");
    write_error(DOCS_FLAGGED, 32'h1, "write to DOCS_FLAGGED");
    write_error(DROP_SYNTAX, 32'h1, "write to DROP_SYNTAX");
    write_error(DROP_BSON, 32'h1, "write to DROP_BSON");
    write_error(DROP_DEPTH, 32'h1, "write to DROP_DEPTH");
    write_error(DROP_SIZE, 32'h1, "write to DROP_SIZE");
    read_ok(TABLE_DATA0, 32'd0, "TABLE_DATA0 reads zero");
    read_ok(TABLE_DATA3, 32'd0, "TABLE_DATA3 reads zero");

    phase("table write rules");
    wait_ns(100);
    write_ok(TABLE_INDEX, 32'd5, "TABLE_INDEX to 5");
    entry = {32'hDDDD_0003, 32'hCCCC_0002, 32'hBBBB_0001, 32'hAAAA_0000};
    writes_before = table_writes;
    table_entry(entry, "entry 5");
    check(table_writes == writes_before + 1, "one table write for entry 5");
    check(last_table_index == 10'd5, "table_index of entry 5");
    check(last_table_data == entry, "table_data of entry 5");
    read_ok(TABLE_INDEX, 32'd6, "TABLE_INDEX steps after TABLE_DATA3");
    entry = {32'h1234_5678, 32'h9ABC_DEF0, 32'h0F1E_2D3C, 32'h4B5A_6978};
    table_entry(entry, "entry 6");
    check(table_writes == writes_before + 2, "one table write for entry 6");
    check(last_table_index == 10'd6, "table_index of entry 6");
    check(last_table_data == entry, "table_data of entry 6");

    writes_before = table_writes;
    write_ok(CONTROL, 32'd1, "set ENABLE");
    write_error(TABLE_DATA0, 32'h1, "table write refused while ENABLE is set");
    wait_ns(100);
    write_error(TABLE_DATA3, 32'h1, "table write refused while ENABLE is set and applied");
    write_ok(CONTROL, 32'd0, "clear ENABLE");
    write_error(TABLE_DATA1, 32'h1, "table write refused before the clear is applied");
    wait_ns(100);
    write_ok(TABLE_DATA1, 32'h1, "table write accepted once the clear is seen");
    wait_ns(100);

    idle = 1'b0;
    wait_ns(100);
    write_error(TABLE_DATA2, 32'h1, "table write refused while not idle");
    read_ok(STATUS, 32'd0, "STATUS shows not idle");
    idle = 1'b1;
    wait_ns(100);
    write_ok(TABLE_DATA2, 32'h1, "table write accepted when idle again");
    wait_ns(100);

    // The stale-idle case: the copy shows idle and disabled, but a write is
    // still on its way to the core.
    write_ok(CONTROL, 32'd1, "ENABLE set");
    write_ok(CONTROL, 32'd0, "ENABLE cleared at once");
    write_error(TABLE_DATA0, 32'h1, "table write refused on a stale idle snapshot");
    write_ok(CONTROL, 32'd0, "CONTROL rewritten with zero");
    write_error(TABLE_DATA0, 32'h1, "table write refused until the write is applied");
    wait_ns(100);
    write_ok(TABLE_DATA0, 32'h1, "table write accepted");
    wait_ns(100);
    write_ok(TABLE_DATA0, 32'h2, "back-to-back table write");
    write_ok(TABLE_DATA1, 32'h2, "table writes need no fresh snapshot of their own");
    wait_ns(20);
    check(table_writes == writes_before, "no table write from refused or partial entries");

    phase("counters");
    core_events(7, 1'b1, 1'b0, 1'b0, 2'd0);
    core_events(3, 1'b1, 1'b1, 1'b0, 2'd0);
    core_events(2, 1'b0, 1'b0, 1'b1, 2'd0);
    core_events(4, 1'b0, 1'b0, 1'b1, 2'd1);
    core_events(1, 1'b0, 1'b0, 1'b1, 2'd2);
    core_events(5, 1'b1, 1'b0, 1'b1, 2'd3);
    wait_ns(100);
    read_counters(15, 3, 2, 4, 1, 5, "counters");
    core_events(1, 1'b1, 1'b0, 1'b0, 2'd0);
    @(negedge core_clk);
    force dut.u_core.drop_size = 32'hFFFF_FFFF;
    @(negedge core_clk);
    release dut.u_core.drop_size;
    core_events(2, 1'b0, 1'b0, 1'b1, 2'd3);
    wait_ns(100);
    read_ok(DOCS_OUT, 32'd16, "DOCS_OUT after one more document");
    read_ok(DROP_SIZE, 32'd1, "DROP_SIZE wraps through zero");
    soft_int64 = 1'b1;
    wait_ns(100);
    read_ok(STATUS, 32'd5, "STATUS shows SOFT_INT64");
    soft_int64 = 1'b0;

    phase("core reset alone");
    write_ok(CONTROL, 32'd1, "ENABLE before the core reset");
    write_ok(TABLE_INDEX, 32'd9, "TABLE_INDEX before the core reset");
    wait_ns(50);
    @(negedge core_clk);
    core_rst = 1'b1;
    wait_ns(40);
    check(!enable, "enable low in core reset");
    pass_frame(WRITE, 4'd2, 1);
    pass_frame(RESPONSE, 4'd0, 0);
    read_ok(ID, ID_VALUE, "ID in core reset");
    read_ok(TABLE_INDEX, 32'd9, "TABLE_INDEX in core reset");
    read_error(CONTROL, "CONTROL read in core reset");
    write_error(CONTROL, 32'd1, "CONTROL write in core reset");
    read_error(STATUS, "STATUS read in core reset");
    read_error(DOCS_OUT, "DOCS_OUT read in core reset");
    write_error(TABLE_DATA0, 32'd1, "TABLE_DATA0 write in core reset");
    read_error(TABLE_DATA0, "TABLE_DATA0 read in core reset");
    @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge ring_clk);
    check(!dut.copy_valid, "copies invalid at the end of the core reset");
    access(READ, ID, 32'd0, RESPONSE, ID_VALUE, "ID in the first cycle after the core reset", 1'b1);
    wait_ns(100);
    read_ok(CONTROL, 32'd0, "CONTROL cleared by the core reset");
    read_ok(TABLE_INDEX, 32'd9, "TABLE_INDEX kept through the core reset");
    read_ok(STATUS, 32'd1, "STATUS after the core reset");
    read_counters(0, 0, 0, 0, 0, 0, "counters after the core reset");
    check(!enable, "enable low after the core reset");

    // Core registers stay refused until the ring has seen the core leave reset
    @(negedge core_clk);
    core_rst = 1'b1;
    wait_ns(40);
    @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge ring_clk);
    access(READ, CONTROL, 32'd0, ERROR, 32'd0, "CONTROL in the first cycle after a core reset", 1'b1);
    write_ok(CONTROL, 32'd0, "CONTROL write once the core is seen out of reset");
    wait_ns(100);
    read_ok(STATUS, 32'd1, "STATUS after the second core reset");

    phase("ring reset alone");
    core_events(3, 1'b1, 1'b1, 1'b1, 2'd2);
    write_ok(CONTROL, 32'd1, "ENABLE before the ring reset");
    wait_ns(50);
    check(enable, "enable high before the ring reset");
    @(negedge ring_clk);
    ring_rst = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = {READ, 4'd0, 14'd0, ID};
    repeat (3) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    check(!enable, "CONTROL cleared in the core by the ring reset");
    @(negedge ring_clk);
    ring_rst = 1'b0;
    access(WRITE, CONTROL, 32'd1, RESPONSE, 32'd1, "CONTROL write in the first cycle after the ring reset", 1'b1);
    read_ok(TABLE_INDEX, 32'd0, "TABLE_INDEX cleared by the ring reset");
    wait_ns(20);
    check(enable, "CONTROL write from the first cycle reaches the core");
    wait_ns(100);
    read_ok(STATUS, 32'd3, "STATUS after the ring reset");
    read_counters(3, 3, 0, 0, 3, 0, "counters kept through the ring reset");
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_rst = 1'b0;
    access(READ, STATUS, 32'd0, ERROR, 32'd0, "STATUS in the first cycle after the ring reset", 1'b1);
    read_ok(CONTROL, 32'd0, "CONTROL cleared in the ring by the ring reset");
    wait_ns(100);
    read_ok(STATUS, 32'd1, "STATUS disabled after the ring reset");

    phase("both resets together");
    write_ok(CONTROL, 32'd1, "ENABLE before both resets");
    write_ok(TABLE_INDEX, 32'd77, "TABLE_INDEX before both resets");
    wait_ns(50);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    core_rst = 1'b1;
    wait_ns(40);
    @(negedge ring_clk);
    check(!enable, "enable low in both resets");
    fork
      begin
        @(negedge core_clk);
        core_rst = 1'b0;
      end
      begin
        @(negedge ring_clk);
        ring_rst = 1'b0;
        check(!dut.copy_valid, "copies invalid at the end of both resets");
        access(READ, TABLE_INDEX, 32'd0, RESPONSE, 32'd0,
               "TABLE_INDEX in the first cycle after both resets", 1'b1);
      end
    join
    wait_ns(100);
    read_ok(STATUS, 32'd1, "STATUS after both resets");
    read_ok(CONTROL, 32'd0, "CONTROL after both resets");
    read_counters(0, 0, 0, 0, 0, 0, "counters after both resets");
    wait_ns(50);

    phase("shortest resets");
    write_ok(CONTROL, 32'd1, "ENABLE before a short core reset");
    wait_ns(50);
    core_events(2, 1'b1, 1'b0, 1'b0, 2'd0);
    write_ok(TABLE_INDEX, 32'd33, "TABLE_INDEX before a short core reset");
    write_ok(CONTROL, 32'd1, "CONTROL write just before a short core reset");
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (30) @(negedge core_clk);
    core_rst = 1'b0;
    wait_ns(120);
    check(!enable, "enable low after a 22 ns core reset");
    read_ok(CONTROL, 32'd0, "CONTROL cleared by a 22 ns core reset");
    read_ok(STATUS, 32'd1, "STATUS after a 22 ns core reset");
    read_counters(0, 0, 0, 0, 0, 0, "counters after a 22 ns core reset");
    read_ok(TABLE_INDEX, 32'd33, "TABLE_INDEX kept through a 22 ns core reset");
    write_ok(CONTROL, 32'd1, "ENABLE after a 22 ns core reset");
    wait_ns(20);
    check(enable, "enable follows after a 22 ns core reset");
    @(negedge ring_clk);
    ring_rst = 1'b1;
    @(negedge ring_clk);
    ring_rst = 1'b0;
    access(READ, TABLE_INDEX, 32'd0, RESPONSE, 32'd0,
           "TABLE_INDEX in the first cycle after a one-cycle ring reset", 1'b1);
    check(!enable, "enable cleared by a one-cycle ring reset");
    read_ok(CONTROL, 32'd0, "CONTROL cleared by a one-cycle ring reset");
    write_ok(CONTROL, 32'd1, "ENABLE after a one-cycle ring reset");
    wait_ns(20);
    check(enable, "enable follows after a one-cycle ring reset");
    wait_ns(100);
    read_ok(STATUS, 32'd3, "STATUS after a one-cycle ring reset");

    phase("summary");
    $display("words in %0d, words out %0d, table writes %0d", words_in, words_out, table_writes);
    $display("longest snapshot period %0.1f ns", longest_period / 1000.0);
    check(words_in == words_out, "every word left the node");
    check(longest_period > 0 && longest_period < 100000.0, "snapshot period under 100 ns");
    if (failures == 0) begin
      $display("PASS: ring unit tests, %0d checks", checks);
    end else begin
      $display("FAIL: ring unit tests, %0d of %0d checks failed", failures, checks);
    end
    $finish;
  end

endmodule

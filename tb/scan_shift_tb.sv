// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_ring_in = 1'b0;
  logic [15:0] scan_out;
  logic scan_ring_out;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic ring_out_valid;
  logic [31:0] ring_out_data;

  // Chain table, with the ring chain at index 16
  string chain_name [CHAINS];
  string in_port [CHAINS];
  string out_port [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit stream [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  logic [31:0] lfsr [CHAINS];

  cyanite_enc dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .s_axis_tdata(256'd0),
    .s_axis_tkeep(32'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_ring_in(scan_ring_in),
    .scan_ring_out(scan_ring_out)
  );

  // Drive both shift clocks at 10 ns, in phase
  always #5.0 core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // Read the chain table: name, input port, output port, flops, inversion
  task automatic read_chains(input string path);
    int fd;
    int count = 0;
    string name, source, sink, polarity;
    int flops;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "scan_shift: cannot open %s", path);
    void'($fscanf(fd, "%s %s %s %s %s", name, source, sink, polarity, polarity));
    while ($fscanf(fd, "%s %s %s %d %s", name, source, sink, flops, polarity) == 5) begin
      int index = (name == "ring") ? 16 : name.atoi();
      if (index < 0 || index >= CHAINS || (name != "ring" && index == 16))
        $fatal(1, "scan_shift: unknown chain %s in %s", name, path);
      if (polarity != "inverted" && polarity != "true")
        $fatal(1, "scan_shift: chain %s has inversion '%s'", name, polarity);
      chain_name[index] = name;
      in_port[index] = source;
      out_port[index] = sink;
      length[index] = flops;
      inverted[index] = (polarity == "inverted");
      count++;
    end
    $fclose(fd);
    if (count != CHAINS) $fatal(1, "scan_shift: %0d chains in %s, expected %0d", count, path, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) $fatal(1, "scan_shift: chain %0d missing or empty in %s", chain, path);
    end
  endtask

  // Step a 32-bit Galois LFSR (taps 32, 22, 2, 1) and return the bit shifted out
  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (out ? 32'h8020_0003 : 32'h0);
    return out;
  endfunction

  function automatic logic output_of(int chain);
    return (chain == 16) ? scan_ring_out : scan_out[chain];
  endfunction

  task automatic drive();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value = next_bit(chain);
      stream[chain].push_back(value);
      if (chain == 16) scan_ring_in = value;
      else scan_in[chain] = value;
    end
  endtask

  // Compare each filled chain with its input, delayed by its length and inverted if it inverts
  task automatic check(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic observed;
      logic expected;
      if (shifts < length[chain]) continue;
      observed = output_of(chain);
      expected = stream[chain][shifts - length[chain]] ^ inverted[chain];
      checked[chain]++;
      if (observed !== expected) begin
        mismatches[chain]++;
        if ($isunknown(observed)) unknowns[chain]++;
        if (mismatches[chain] <= 3)
          $display("scan_shift: chain %s after %0d shifts: %b, expected %b", chain_name[chain], shifts, observed, expected);
      end
    end
  endtask

  initial begin
    string path;
    int margin;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_shift: no +chains=FILE");
    if (!$value$plusargs("margin=%d", margin)) margin = 100;
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'hACE1_0000 ^ (32'h9E37_79B9 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    cycles = longest + margin;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d bits at 10 ns", CHAINS, longest, cycles);

    // Drive on each falling edge and check after each rising edge
    drive();
    for (int shifts = 1; shifts <= cycles; shifts++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      check(shifts);
      if (shifts < cycles) drive();
      if (shifts % 500 == 0) $display("scan_shift: %0d of %0d shifts at %0d ns", shifts, cycles, $time);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit pass = (mismatches[chain] == 0) && (checked[chain] > margin);
      if (!pass) failed++;
      $display("scan_shift: chain %s (%s to %s), %0d flops, %s: %0d bits checked, %0d wrong, %0d unknown: %s",
               chain_name[chain], in_port[chain], out_port[chain], length[chain],
               inverted[chain] ? "inverted" : "true", checked[chain], mismatches[chain], unknowns[chain],
               pass ? "PASS" : "FAIL");
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule

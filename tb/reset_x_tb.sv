// Reset check in four states

`timescale 1ns/1fs

module reset_x_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;
  logic scan_ring_out;
  int unknown = 0;
  bit checking = 1'b0;

  cyanite_enc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_ring_in(1'b0),
    .scan_ring_out(scan_ring_out)
  );

  // Clocks at their nominal periods
  always #0.37035 core_clk = ~core_clk;

  initial begin
    #0.213;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Look at every control output on each edge once the resets end
  always @(posedge core_clk) begin
    if (checking && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
      unknown++;
      if (unknown <= 10) begin
        $error("core outputs unknown at %0.3f ns: tready %b tvalid %b tlast %b tuser %b", $realtime,
               s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      unknown++;
      if (unknown <= 10) $error("ring_out_valid unknown at %0.3f ns", $realtime);
    end
  end

  // Hold both resets for the minimum length, then watch
  initial begin
    $display("reset_x: both resets low for 40 ns");
    #40.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    #500.0;
    if (unknown == 0) begin
      $display("reset_x: no control output unknown in 500 ns after reset");
      $display("RESET X PASS");
    end else begin
      $error("reset_x: %0d edges with unknown control outputs", unknown);
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule

// Egress

module egress (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Released words from the backfill buffer
  input  logic in_valid,
  output logic in_ready,
  input  logic [255:0] in_data,
  input  logic in_last,
  input  logic [5:0] in_count,
  input  logic in_flag,

  // Output stream
  output logic [255:0] m_tdata,
  output logic [31:0] m_tkeep,
  output logic m_tlast,
  output logic m_tuser,
  output logic m_tvalid,
  input  logic m_tready,

  // Events for the counters
  output logic doc_out,
  output logic doc_flagged,

  output logic busy
);

  logic in_fire;

  assign in_fire = in_valid && in_ready;

  // Keep the software flag of a document's first word on every beat
  logic first;
  logic flag_held;
  logic user;

  assign user = first ? in_flag : flag_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b1;
    end else if (in_fire) begin
      first <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire && first) begin
      flag_held <= in_flag;
    end
  end

  // Mark the used bytes of the last word
  logic [31:0] keep;

  always_comb begin
    keep = '1;
    if (in_last && in_count < 6'd32) begin
      keep = (32'd1 << in_count) - 32'd1;
    end
  end

  // Skid buffer
  // m_tready reaches only the load enables of the two registers and the
  // valid flags, because its input budget leaves little of the cycle.
  logic [289:0] beat;
  logic [289:0] skid;
  logic skid_valid;
  logic out_open;
  logic out_load;
  logic skid_load;
  logic skid_valid_next;
  logic out_valid_next;

  assign beat = {user, in_last, keep, in_data};
  assign out_open = !m_tvalid || m_tready;
  assign out_load = out_open && (skid_valid || in_fire);
  assign skid_load = in_fire && !out_open;
  assign skid_valid_next = skid_valid ? !out_open : skid_load;
  assign out_valid_next = out_open ? skid_valid || in_fire : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
      doc_out <= 1'b0;
      doc_flagged <= 1'b0;
      busy <= 1'b0;
    end else begin
      m_tvalid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
      doc_out <= m_tvalid && m_tready && m_tlast;
      doc_flagged <= m_tvalid && m_tready && m_tlast && m_tuser;
      busy <= out_valid_next || skid_valid_next;
    end
  end

  logic skid_clk;
  logic out_clk;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= beat;
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {m_tkeep, m_tdata} <= skid_valid ? skid[287:0] : beat[287:0];
  end

  // Reset the beat's control bits, which must be known after a reset
  always_ff @(posedge clk) begin
    if (rst) begin
      m_tuser <= 1'b0;
      m_tlast <= 1'b0;
    end else if (out_load) begin
      {m_tuser, m_tlast} <= skid_valid ? skid[289:288] : beat[289:288];
    end
  end

endmodule

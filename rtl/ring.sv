// Register ring node

module ring (
  input  logic core_clk,
  input  logic core_rst,
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic scan_en,

  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic enable,
  output logic table_we,
  output logic [9:0] table_index,
  output logic [127:0] table_data,

  input  logic doc_out,
  input  logic doc_flagged,
  input  logic drop_valid,
  input  logic [1:0] drop_reason,
  input  logic soft_int64,
  input  logic idle
);

  localparam int WRITE_WIDTH = 45;
  localparam int SNAPSHOT_WIDTH = 203;

  logic core_down;
  logic ring_down;
  logic [4:0] core_settle;
  logic ring_cross_rst;
  logic core_cross_rst;

  logic push;
  logic [2:0] push_kind;
  logic [31:0] push_data;
  logic [9:0] push_index;
  logic full;
  logic write_valid;
  logic [WRITE_WIDTH-1:0] write_entry;

  logic [2:0] source_status;
  logic [31:0] source_docs_out;
  logic [31:0] source_docs_flagged;
  logic [31:0] source_drop_syntax;
  logic [31:0] source_drop_bson;
  logic [31:0] source_drop_depth;
  logic [31:0] source_drop_size;
  logic [7:0] source_applied;

  logic copy_valid;
  logic [SNAPSHOT_WIDTH-1:0] copy_data;

  // Scan shift needs no action here, since the unit has no clock gates
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Bring each reset into the other domain. These synchronizers have no
  // reset of their own, so they follow the other reset through a reset of
  // their own domain.
  sync_bit u_core_down_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .async_in(core_rst),
    .sync_out(core_down)
  );

  sync_bit u_ring_down_sync (
    .clk(core_clk),
    .rst(1'b0),
    .async_in(ring_rst),
    .sync_out(ring_down)
  );

  // Hold the core side of the crossings in reset for 31 cycles after the core
  // reset, so that the ring side, which sees the core reset up to four ring
  // cycles late, is in reset before the core side leaves it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_settle <= 5'd31;
    end else if (core_settle != 5'd0) begin
      core_settle <= core_settle - 5'd1;
    end
  end

  assign ring_cross_rst = ring_rst | core_down;
  assign core_cross_rst = core_rst | ring_down | (core_settle != 5'd0);

  // Protocol and ring registers
  ring_node u_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .cross_rst(ring_cross_rst),
    .core_down(core_down),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .copy_valid(copy_valid),
    .status(copy_data[2:0]),
    .docs_out(copy_data[34:3]),
    .docs_flagged(copy_data[66:35]),
    .drop_syntax(copy_data[98:67]),
    .drop_bson(copy_data[130:99]),
    .drop_depth(copy_data[162:131]),
    .drop_size(copy_data[194:163]),
    .applied(copy_data[202:195]),
    .push(push),
    .push_kind(push_kind),
    .push_data(push_data),
    .push_index(push_index),
    .full(full)
  );

  // Configuration writes to the core
  ring_fifo #(
    .WIDTH(WRITE_WIDTH)
  ) u_fifo (
    .write_clk(ring_clk),
    .write_rst(ring_cross_rst),
    .push(push),
    .push_data({push_kind, push_index, push_data}),
    .full(full),
    .read_clk(core_clk),
    .read_rst(core_cross_rst),
    .pop_valid(write_valid),
    .pop_data(write_entry)
  );

  // Core registers and counters
  ring_core u_core (
    .clk(core_clk),
    .rst(core_rst),
    .cross_rst(core_cross_rst),
    .write_valid(write_valid),
    .write_kind(write_entry[44:42]),
    .write_index(write_entry[41:32]),
    .write_data(write_entry[31:0]),
    .enable(enable),
    .table_we(table_we),
    .table_index(table_index),
    .table_data(table_data),
    .doc_out(doc_out),
    .doc_flagged(doc_flagged),
    .drop_valid(drop_valid),
    .drop_reason(drop_reason),
    .soft_int64(soft_int64),
    .idle(idle),
    .status(source_status),
    .docs_out(source_docs_out),
    .docs_flagged(source_docs_flagged),
    .drop_syntax(source_drop_syntax),
    .drop_bson(source_drop_bson),
    .drop_depth(source_drop_depth),
    .drop_size(source_drop_size),
    .applied(source_applied)
  );

  // Snapshots to the ring copies
  ring_snapshot #(
    .WIDTH(SNAPSHOT_WIDTH)
  ) u_snapshot (
    .source_clk(core_clk),
    .source_rst(core_cross_rst),
    .source_data({source_applied, source_drop_size, source_drop_depth, source_drop_bson,
                  source_drop_syntax, source_docs_flagged, source_docs_out, source_status}),
    .copy_clk(ring_clk),
    .copy_rst(ring_cross_rst),
    .copy_valid(copy_valid),
    .copy_data(copy_data)
  );

endmodule

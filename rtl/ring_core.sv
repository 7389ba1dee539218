// Ring node, core side

module ring_core
  import cyanite_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cross_rst,

  input  logic write_valid,
  input  logic [2:0] write_kind,
  input  logic [31:0] write_data,
  input  logic [9:0] write_index,

  output logic enable,
  output logic table_we,
  output logic [9:0] table_index,
  output logic [127:0] table_data,

  input  logic doc_out,
  input  logic doc_flagged,
  input  logic drop_valid,
  input  logic [1:0] drop_reason,
  input  logic soft_int64,
  input  logic idle,

  output logic [2:0] status,
  output logic [31:0] docs_out,
  output logic [31:0] docs_flagged,
  output logic [31:0] drop_syntax,
  output logic [31:0] drop_bson,
  output logic [31:0] drop_depth,
  output logic [31:0] drop_size,
  output logic [7:0] applied
);

  localparam logic [2:0] KIND_CONTROL = 3'd1;
  localparam logic [2:0] KIND_DATA0 = 3'd4;
  localparam logic [2:0] KIND_DATA1 = 3'd5;
  localparam logic [2:0] KIND_DATA2 = 3'd6;
  localparam logic [2:0] KIND_DATA3 = 3'd7;

  logic [2:0] enabled_hold;

  // Apply queued writes
  always_ff @(posedge clk) begin
    if (cross_rst) begin
      enable <= 1'b0;
      table_we <= 1'b0;
      applied <= '0;
    end else begin
      table_we <= write_valid && write_kind == KIND_DATA3;
      if (write_valid && write_kind == KIND_CONTROL) begin
        applied <= applied + 8'd1;
      end
      if (write_valid && write_kind == KIND_CONTROL) begin
        enable <= write_data[0];
      end
    end
  end

  // Assemble the table entry. A ring reset keeps the words, so only a core reset clears them.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_data <= '0;
      table_index <= '0;
    end else if (write_valid) begin
      case (write_kind)
        KIND_DATA0: table_data[31:0] <= write_data;
        KIND_DATA1: table_data[63:32] <= write_data;
        KIND_DATA2: table_data[95:64] <= write_data;
        KIND_DATA3: begin
          table_data[127:96] <= write_data;
          table_index <= write_index;
        end
        default: ;
      endcase
    end
  end

  // Keep ENABLED high for seven cycles after enable falls, so that a packet
  // taken on the old enable is already busy when ENABLED shows zero.
  always_ff @(posedge clk) begin
    if (cross_rst) begin
      enabled_hold <= '0;
    end else begin
      if (enable) begin
        enabled_hold <= 3'd7;
      end else if (enabled_hold != 3'd0) begin
        enabled_hold <= enabled_hold - 3'd1;
      end
    end
  end

  assign status = {soft_int64, enable || enabled_hold != 3'd0, idle};

  // Count events
  always_ff @(posedge clk) begin
    if (rst) begin
      docs_out <= '0;
      docs_flagged <= '0;
      drop_syntax <= '0;
      drop_bson <= '0;
      drop_depth <= '0;
      drop_size <= '0;
    end else begin
      if (doc_out) begin
        docs_out <= docs_out + 32'd1;
      end
      if (doc_flagged) begin
        docs_flagged <= docs_flagged + 32'd1;
      end
      if (drop_valid && drop_reason == DROP_SYNTAX) begin
        drop_syntax <= drop_syntax + 32'd1;
      end
      if (drop_valid && drop_reason == DROP_BSON) begin
        drop_bson <= drop_bson + 32'd1;
      end
      if (drop_valid && drop_reason == DROP_DEPTH) begin
        drop_depth <= drop_depth + 32'd1;
      end
      if (drop_valid && drop_reason == DROP_SIZE) begin
        drop_size <= drop_size + 32'd1;
      end
    end
  end

endmodule

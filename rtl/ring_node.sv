// Ring node, ring side

module ring_node (
  input  logic clk,
  input  logic rst,
  input  logic cross_rst,
  input  logic core_down,

  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  input  logic copy_valid,
  input  logic [2:0] status,
  input  logic [31:0] docs_out,
  input  logic [31:0] docs_flagged,
  input  logic [31:0] drop_syntax,
  input  logic [31:0] drop_bson,
  input  logic [31:0] drop_depth,
  input  logic [31:0] drop_size,
  input  logic [7:0] applied,

  output logic push,
  output logic [2:0] push_kind,
  output logic [31:0] push_data,
  output logic [9:0] push_index,
  input  logic full
);

  // Register numbers, byte address over four
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CONTROL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_TABLE_INDEX = 4'd3;
  localparam logic [3:0] REG_TABLE_DATA0 = 4'd4;
  localparam logic [3:0] REG_TABLE_DATA3 = 4'd7;
  localparam logic [3:0] REG_DOCS_OUT = 4'd8;
  localparam logic [3:0] REG_DOCS_FLAGGED = 4'd9;
  localparam logic [3:0] REG_DROP_SYNTAX = 4'd10;
  localparam logic [3:0] REG_DROP_BSON = 4'd11;
  localparam logic [3:0] REG_DROP_DEPTH = 4'd12;
  localparam logic [3:0] REG_DROP_SIZE = 4'd13;

  localparam logic [31:0] ID_VALUE = 32'h4359_454E;

  localparam logic [1:0] TYPE_READ = 2'd0;
  localparam logic [1:0] TYPE_WRITE = 2'd1;
  localparam logic [1:0] TYPE_RESPONSE = 2'd2;
  localparam logic [1:0] TYPE_ERROR = 2'd3;

  logic in_valid;
  logic [31:0] in_data;

  logic expect_data;
  logic frame_local;
  logic frame_write;
  logic frame_error;
  logic [3:0] frame_register;

  logic control_enable;
  logic [9:0] table_index;
  logic [7:0] sent;

  logic [1:0] header_type;
  logic [3:0] header_hops;
  logic [11:0] header_address;
  logic header_request;
  logic header_local;
  logic [3:0] header_register;
  logic known;
  logic core_register;
  logic read_only;
  logic copy_register;
  logic table_register;
  logic config_register;
  logic table_open;
  logic refuse;
  logic [31:0] read_value;
  logic accept_write;
  logic [31:0] out_data;

  // Register the ring input
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
  end

  // Decode a header
  assign header_type = in_data[31:30];
  assign header_hops = in_data[29:26];
  assign header_address = in_data[11:0];
  assign header_request = (header_type == TYPE_READ) || (header_type == TYPE_WRITE);
  assign header_local = header_request && header_hops == 4'd0;
  assign header_register = header_address[5:2];

  assign known = header_address[11:6] == 6'd0
              && header_address[1:0] == 2'd0
              && header_register <= REG_DROP_SIZE;
  assign core_register = header_register != REG_ID && header_register != REG_TABLE_INDEX;
  assign copy_register = header_register == REG_STATUS || header_register >= REG_DOCS_OUT;
  assign read_only = header_register == REG_ID || copy_register;
  assign table_register = header_register >= REG_TABLE_DATA0 && header_register <= REG_TABLE_DATA3;
  assign config_register = table_register || header_register == REG_CONTROL;

  // Open the table only to a snapshot taken after every CONTROL write was applied
  assign table_open = !control_enable
                   && copy_valid
                   && status[0]
                   && !status[1]
                   && applied == sent;

  // Find the error cases of a request to this node
  always_comb begin
    refuse = 1'b0;
    if (!known) begin
      refuse = 1'b1;
    end else if (core_register && core_down) begin
      refuse = 1'b1;
    end else if (header_type == TYPE_WRITE && read_only) begin
      refuse = 1'b1;
    end else if (header_type == TYPE_READ && copy_register && !copy_valid) begin
      refuse = 1'b1;
    end else if (header_type == TYPE_WRITE && table_register && !table_open) begin
      refuse = 1'b1;
    end else if (header_type == TYPE_WRITE && config_register && full) begin
      refuse = 1'b1;
    end
  end

  // Track the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_data <= 1'b0;
      frame_local <= 1'b0;
      frame_write <= 1'b0;
      frame_error <= 1'b0;
      frame_register <= '0;
    end else if (in_valid) begin
      expect_data <= !expect_data;
      if (!expect_data) begin
        frame_local <= header_local;
        frame_write <= header_type == TYPE_WRITE;
        frame_error <= refuse;
        frame_register <= header_register;
      end
    end
  end

  // Select the read value
  always_comb begin
    case (frame_register)
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {31'd0, control_enable};
      REG_STATUS: read_value = {29'd0, status};
      REG_TABLE_INDEX: read_value = {22'd0, table_index};
      REG_DOCS_OUT: read_value = docs_out;
      REG_DOCS_FLAGGED: read_value = docs_flagged;
      REG_DROP_SYNTAX: read_value = drop_syntax;
      REG_DROP_BSON: read_value = drop_bson;
      REG_DROP_DEPTH: read_value = drop_depth;
      REG_DROP_SIZE: read_value = drop_size;
      default: read_value = '0;
    endcase
  end

  // Build the outgoing word
  always_comb begin
    out_data = in_data;
    if (!expect_data) begin
      if (header_local) begin
        out_data[31:30] = refuse ? TYPE_ERROR : TYPE_RESPONSE;
      end else if (header_request) begin
        out_data[29:26] = header_hops - 4'd1;
      end
    end else if (frame_local) begin
      if (frame_error) begin
        out_data = '0;
      end else if (!frame_write) begin
        out_data = read_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_data;
  end

  // Apply an accepted write with its data word
  assign accept_write = in_valid && expect_data && frame_local && frame_write && !frame_error;

  assign push = accept_write
             && (frame_register == REG_CONTROL
                 || (frame_register >= REG_TABLE_DATA0 && frame_register <= REG_TABLE_DATA3));
  assign push_kind = frame_register[2:0];
  assign push_data = in_data;
  assign push_index = table_index;

  always_ff @(posedge clk) begin
    if (cross_rst) begin
      control_enable <= 1'b0;
      sent <= '0;
    end else begin
      if (accept_write && frame_register == REG_CONTROL) begin
        sent <= sent + 8'd1;
      end
      if (accept_write && frame_register == REG_CONTROL) begin
        control_enable <= in_data[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_index <= '0;
    end else if (accept_write && frame_register == REG_TABLE_INDEX) begin
      table_index <= in_data[9:0];
    end else if (accept_write && frame_register == REG_TABLE_DATA3) begin
      table_index <= table_index + 10'd1;
    end
  end

endmodule

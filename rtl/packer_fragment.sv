// Packer slot bytes

module packer_fragment
  import back_pkg::*;
(
  input  slot_t slot,
  output logic [351:0] bytes,
  output logic [5:0] length
);

  logic [2:0] elem_len;
  logic [55:0] elem_bytes;
  logic [87:0] prefix;
  logic [31:0] int_bytes;
  logic [255:0] payload;
  logic [3:0] payload_at;
  logic [7:0] digit_char [5];

  // Name the array index in decimal, most significant digit first
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      digit_char[k] = 8'h00;
    end
    for (int k = 0; k < 5; k++) begin
      if (k < int'(slot.digits)) begin
        digit_char[k] = {4'h3, slot.index[4*(int'(slot.digits) - 1 - k) +: 4]};
      end
    end
  end

  always_comb begin
    case (slot.elem)
      ELEM_TYPE: begin
        elem_len = 3'd1;
        elem_bytes = {48'd0, slot.type_byte};
      end
      ELEM_INDEX: begin
        elem_len = 3'd2 + slot.digits;
        elem_bytes = {8'h00, digit_char[4], digit_char[3], digit_char[2], digit_char[1], digit_char[0],
                      slot.type_byte};
      end
      default: begin
        elem_len = 3'd0;
        elem_bytes = '0;
      end
    endcase
  end

  // Place the int32 after the element prefix
  assign int_bytes = slot.has_int ? {15'd0, slot.int_value} : 32'd0;
  assign prefix = {32'd0, elem_bytes} | ({56'd0, int_bytes} << (8 * elem_len));

  // Clear payload bytes past its length
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      payload[8*k +: 8] = (k < int'(slot.payload_len)) ? slot.payload[8*k +: 8] : 8'h00;
    end
  end

  assign length = slot.length;
  assign payload_at = slot.payload_at;
  assign bytes = {264'd0, prefix} | ({96'd0, payload} << (8 * payload_at));

endmodule

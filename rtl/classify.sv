// Byte classifier

module classify
  import cyanite_pkg::*;
  import front_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  word_t in_word,
  input  logic in_valid,
  output logic in_ready,
  output class_t out_class,
  output logic out_valid,
  input  logic out_ready,
  output logic busy
);

  localparam int WORD_W = $bits(word_t);

  // Stage handshakes
  logic ready_1;
  logic ready_2;
  logic ready_3;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic load_1;
  logic load_2;
  logic load_3;

  // Input skid buffer
  word_t head;
  logic head_valid;
  logic [WORD_W-1:0] head_bits;

  front_skid #(
    .WIDTH(WORD_W)
  ) u_skid (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_data(in_word),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(head_bits),
    .out_valid(head_valid),
    .out_ready(ready_1)
  );

  assign head = word_t'(head_bits);

  assign ready_3 = ~valid_3 | out_ready;
  assign ready_2 = ~valid_2 | ready_3;
  assign ready_1 = ~valid_1 | ready_2;
  assign load_1 = ready_1 & head_valid;
  assign load_2 = ready_2 & valid_1;
  assign load_3 = ready_3 & valid_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      if (ready_1) begin
        valid_1 <= head_valid;
      end
      if (ready_2) begin
        valid_2 <= valid_1;
      end
      if (ready_3) begin
        valid_3 <= valid_2;
      end
    end
  end

  assign out_valid = valid_3;
  assign busy = head_valid | valid_1 | valid_2 | valid_3;

  // Stage 1: decode every byte
  logic [31:0] lane_used;
  logic [31:0] is_quote;
  logic [31:0] is_backslash;
  logic [31:0] is_space;
  logic [31:0] is_open;
  logic [31:0] is_close;
  logic [31:0] is_array;
  logic [31:0] is_comma;
  logic [31:0] is_colon;
  logic [31:0] is_control;
  logic [31:0] is_cont;
  logic [31:0] is_lead2;
  logic [31:0] is_lead3;
  logic [31:0] is_lead4;
  logic [31:0] is_never;
  logic [31:0] is_e0;
  logic [31:0] is_ed;
  logic [31:0] is_f0;
  logic [31:0] is_f4;
  logic [31:0] is_cont_8;
  logic [31:0] is_cont_9;
  logic [31:0] is_cont_ab;
  logic [34:0] lead2_ext;
  logic [34:0] lead3_ext;
  logic [34:0] lead4_ext;
  logic [32:0] e0_ext;
  logic [32:0] ed_ext;
  logic [32:0] f0_ext;
  logic [32:0] f4_ext;
  logic [31:0] expect_cont;
  logic [31:0] utf8_fault;
  logic [2:0] carry_lead2;
  logic [2:0] carry_lead3;
  logic [2:0] carry_lead4;
  logic [3:0] carry_special;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [7:0] b;
      b = head.data[8*i +: 8];
      lane_used[i] = (6'(i) < head.count);
      is_quote[i] = lane_used[i] & (b == 8'h22);
      is_backslash[i] = lane_used[i] & (b == 8'h5C);
      is_space[i] = lane_used[i] & ((b == 8'h20) | (b == 8'h09) | (b == 8'h0A) | (b == 8'h0D));
      is_open[i] = lane_used[i] & ((b == 8'h7B) | (b == 8'h5B));
      is_close[i] = lane_used[i] & ((b == 8'h7D) | (b == 8'h5D));
      is_array[i] = (b == 8'h5B) | (b == 8'h5D);
      is_comma[i] = lane_used[i] & (b == 8'h2C);
      is_colon[i] = lane_used[i] & (b == 8'h3A);
      is_control[i] = lane_used[i] & (b[7:5] == 3'b000);
      is_cont[i] = lane_used[i] & (b[7:6] == 2'b10);
      is_lead2[i] = lane_used[i] & (b[7:5] == 3'b110) & (b[4:1] != 4'b0000);
      is_lead3[i] = lane_used[i] & (b[7:4] == 4'b1110);
      is_lead4[i] = lane_used[i] & (b[7:3] == 5'b11110) & (b[2:0] <= 3'd4);
      is_never[i] = lane_used[i] & (((b[7:1] == 7'b1100000)) | ((b[7:3] == 5'b11110) & (b[2:0] > 3'd4)) | (b[7:3] == 5'b11111));
      is_e0[i] = lane_used[i] & (b == 8'hE0);
      is_ed[i] = lane_used[i] & (b == 8'hED);
      is_f0[i] = lane_used[i] & (b == 8'hF0);
      is_f4[i] = lane_used[i] & (b == 8'hF4);
      is_cont_8[i] = b[7:4] == 4'h8;
      is_cont_9[i] = b[7:4] == 4'h9;
      is_cont_ab[i] = b[7:5] == 3'b101;
    end
  end

  // Check UTF-8 on every byte, the string masks apply later
  assign lead2_ext = {is_lead2, carry_lead2};
  assign lead3_ext = {is_lead3, carry_lead3};
  assign lead4_ext = {is_lead4, carry_lead4};
  assign e0_ext = {is_e0, carry_special[0]};
  assign ed_ext = {is_ed, carry_special[1]};
  assign f0_ext = {is_f0, carry_special[2]};
  assign f4_ext = {is_f4, carry_special[3]};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      expect_cont[i] = lead2_ext[i+2] | lead3_ext[i+2] | lead3_ext[i+1] | lead4_ext[i+2] | lead4_ext[i+1] | lead4_ext[i];
      utf8_fault[i] = (is_cont[i] ^ expect_cont[i]) | is_never[i]
                    | (e0_ext[i] & (is_cont_8[i] | is_cont_9[i]))
                    | (ed_ext[i] & is_cont_ab[i])
                    | (f0_ext[i] & is_cont_8[i])
                    | (f4_ext[i] & (is_cont_9[i] | is_cont_ab[i]));
    end
  end

  // Carry the last three leads into the next word of the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      carry_lead2 <= '0;
      carry_lead3 <= '0;
      carry_lead4 <= '0;
      carry_special <= '0;
    end else if (load_1) begin
      if (head.last) begin
        carry_lead2 <= '0;
        carry_lead3 <= '0;
        carry_lead4 <= '0;
        carry_special <= '0;
      end else begin
        carry_lead2 <= is_lead2[31:29];
        carry_lead3 <= is_lead3[31:29];
        carry_lead4 <= is_lead4[31:29];
        carry_special <= {is_f4[31], is_f0[31], is_ed[31], is_e0[31]};
      end
    end
  end

  word_t word_1;
  logic [31:0] quote_1;
  logic [31:0] backslash_1;
  logic [31:0] space_1;
  logic [31:0] open_1;
  logic [31:0] close_1;
  logic [31:0] array_1;
  logic [31:0] comma_1;
  logic [31:0] colon_1;
  logic [31:0] fault_1;
  logic [31:0] used_1;
  logic clk_1;

  clock_gate u_gate_1 (
    .clk(clk),
    .enable(load_1),
    .test_enable(scan_en),
    .gated_clk(clk_1)
  );

  always_ff @(posedge clk_1) begin
    word_1 <= head;
    quote_1 <= is_quote;
    backslash_1 <= is_backslash;
    space_1 <= is_space;
    open_1 <= is_open;
    close_1 <= is_close;
    array_1 <= is_array;
    comma_1 <= is_comma;
    colon_1 <= is_colon;
    fault_1 <= utf8_fault | is_control;
    used_1 <= lane_used;
  end

  // Stage 2: escaped bytes for either incoming escape state
  // Each byte maps the escape state as const 0 or invert; compose the maps by prefix.
  logic [31:0] map_keep [6];
  logic [31:0] map_const [6];
  logic [31:0] escaped_0;
  logic [31:0] escaped_1;

  always_comb begin
    map_keep[0] = backslash_1;
    map_const[0] = backslash_1;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          map_keep[level+1][i] = map_keep[level][i] & map_keep[level][i - (1 << level)];
          map_const[level+1][i] = map_keep[level][i] ? (map_const[level][i] ^ map_const[level][i - (1 << level)]) : map_const[level][i];
        end else begin
          map_keep[level+1][i] = map_keep[level][i];
          map_const[level+1][i] = map_const[level][i];
        end
      end
    end
    escaped_0 = {map_const[5][30:0], 1'b0};
    escaped_1 = {map_const[5][30:0] ^ map_keep[5][30:0], 1'b1};
  end

  word_t word_2;
  logic [31:0] quote_2_0;
  logic [31:0] quote_2_1;
  logic escape_out_2_0;
  logic escape_out_2_1;
  logic [31:0] space_2;
  logic [31:0] open_2;
  logic [31:0] close_2;
  logic [31:0] array_2;
  logic [31:0] comma_2;
  logic [31:0] colon_2;
  logic [31:0] fault_2;
  logic [31:0] used_2;
  logic clk_2;

  clock_gate u_gate_2 (
    .clk(clk),
    .enable(load_2),
    .test_enable(scan_en),
    .gated_clk(clk_2)
  );

  always_ff @(posedge clk_2) begin
    word_2 <= word_1;
    quote_2_0 <= quote_1 & ~escaped_0;
    quote_2_1 <= quote_1 & ~escaped_1;
    escape_out_2_0 <= map_const[5][31];
    escape_out_2_1 <= map_const[5][31] ^ map_keep[5][31];
    space_2 <= space_1;
    open_2 <= open_1;
    close_2 <= close_1;
    array_2 <= array_1;
    comma_2 <= comma_1;
    colon_2 <= colon_1;
    fault_2 <= fault_1;
    used_2 <= used_1;
  end

  // Stage 3: prefix parity of the quotes, then the carried string and escape state
  logic [31:0] parity_0 [6];
  logic [31:0] parity_1 [6];

  always_comb begin
    parity_0[0] = quote_2_0;
    parity_1[0] = quote_2_1;
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i++) begin
        if (i >= (1 << level)) begin
          parity_0[level+1][i] = parity_0[level][i] ^ parity_0[level][i - (1 << level)];
          parity_1[level+1][i] = parity_1[level][i] ^ parity_1[level][i - (1 << level)];
        end else begin
          parity_0[level+1][i] = parity_0[level][i];
          parity_1[level+1][i] = parity_1[level][i];
        end
      end
    end
  end

  logic escape_state;
  logic string_state;
  logic [31:0] quote_3;
  logic [31:0] string_3;
  logic [31:0] outside_3;
  logic [31:0] content_3;
  class_t class_3;

  assign quote_3 = escape_state ? quote_2_1 : quote_2_0;
  assign string_3 = (escape_state ? parity_1[5] : parity_0[5]) ^ {32{string_state}};
  assign outside_3 = ~string_3 & ~quote_3;
  assign content_3 = string_3 & ~quote_3 & used_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      escape_state <= 1'b0;
      string_state <= 1'b0;
    end else if (load_3) begin
      if (word_2.last) begin
        escape_state <= 1'b0;
        string_state <= 1'b0;
      end else begin
        escape_state <= escape_state ? escape_out_2_1 : escape_out_2_0;
        string_state <= string_3[31];
      end
    end
  end

  always_comb begin
    class_3.word = word_2;
    class_3.open_string = string_3[31];
    class_3.quote_open = quote_3 & string_3;
    class_3.quote_close = quote_3 & ~string_3;
    class_3.content = content_3;
    class_3.scalar = outside_3 & used_2 & ~space_2 & ~open_2 & ~close_2 & ~comma_2 & ~colon_2;
    class_3.open = open_2 & outside_3;
    class_3.close = close_2 & outside_3;
    class_3.array = array_2;
    class_3.comma = comma_2 & outside_3;
    class_3.colon = colon_2 & outside_3;
    class_3.fault = fault_2 & (content_3 | (quote_3 & ~string_3));
  end

  logic clk_3;

  clock_gate u_gate_3 (
    .clk(clk),
    .enable(load_3),
    .test_enable(scan_en),
    .gated_clk(clk_3)
  );

  always_ff @(posedge clk_3) begin
    out_class <= class_3;
  end

endmodule

// Leading-zero count of 64 bits

module number_lzc (
  input  logic [63:0] value,
  output logic [5:0] count
);

  // Each node holds a nonzero flag and the zeros above its first one
  logic [31:0] found_1;
  logic [31:0] count_1;
  logic [15:0] found_2;
  logic [15:0][1:0] count_2;
  logic [7:0] found_3;
  logic [7:0][2:0] count_3;
  // The lowest quarter's flag is never needed, since a zero value is not counted
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] found_4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][3:0] count_4;
  logic found_5;
  logic [1:0][4:0] count_5;

  // Pairs of bits
  for (genvar i = 0; i < 32; i++) begin : g_pair
    assign found_1[i] = value[2*i+1] | value[2*i];
    assign count_1[i] = ~value[2*i+1];
  end

  // Merge halves, the upper half first
  for (genvar i = 0; i < 16; i++) begin : g_merge_2
    assign found_2[i] = found_1[2*i+1] | found_1[2*i];
    assign count_2[i] = found_1[2*i+1] ? {1'b0, count_1[2*i+1]} : {1'b1, count_1[2*i]};
  end

  for (genvar i = 0; i < 8; i++) begin : g_merge_3
    assign found_3[i] = found_2[2*i+1] | found_2[2*i];
    assign count_3[i] = found_2[2*i+1] ? {1'b0, count_2[2*i+1]} : {1'b1, count_2[2*i]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_merge_4
    assign found_4[i] = found_3[2*i+1] | found_3[2*i];
    assign count_4[i] = found_3[2*i+1] ? {1'b0, count_3[2*i+1]} : {1'b1, count_3[2*i]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_merge_5
    assign count_5[i] = found_4[2*i+1] ? {1'b0, count_4[2*i+1]} : {1'b1, count_4[2*i]};
  end

  assign found_5 = found_4[3] | found_4[2];

  // A zero value never reaches the count
  assign count = found_5 ? {1'b0, count_5[1]} : {1'b1, count_5[0]};

endmodule

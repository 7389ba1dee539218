// Significand times table entry, three stages

module number_multiply (
  input  logic clk,
  input  logic scan_en,

  input  logic [2:0] load,
  input  logic [63:0] multiplier,
  input  logic [127:0] entry,

  output logic [63:0] high_upper,
  output logic [63:0] high_lower,
  output logic [63:0] low_upper,
  output logic [63:0] low_lower
);

  localparam int PP_ROWS = 33;
  localparam int ROWS = PP_ROWS + 2;
  localparam int MID_ROWS = 11;

  // Booth radix-4 digits of the multiplier
  logic [PP_ROWS-1:0] one;
  logic [PP_ROWS-1:0] two;
  logic [PP_ROWS-1:0] negate;
  logic [65:0] extended;

  assign extended = {2'b00, multiplier};

  for (genvar j = 0; j < PP_ROWS; j++) begin : g_booth
    logic b2;
    logic b1;
    logic b0;
    assign b2 = extended[2*j+1];
    assign b1 = extended[2*j];
    assign b0 = (j == 0) ? 1'b0 : extended[(j==0)?0:2*j-1];
    assign one[j] = b1 ^ b0;
    assign two[j] = (b2 & ~b1 & ~b0) | (~b2 & b1 & b0);
    assign negate[j] = b2 & ~(b1 & b0);
  end

  // Sign extension constant of all rows
  function automatic logic [127:0] sign_constant();
    logic [127:0] total;
    total = '0;
    for (int j = 0; j < PP_ROWS; j++) begin
      if (65 + 2 * j < 128) begin
        total = total + (128'd1 << (65 + 2 * j));
      end
    end
    return -total;
  endfunction

  // Partial products of both halves of the entry
  logic [1:0][ROWS-1:0][127:0] products;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [63:0] operand;
    assign operand = entry[64*h+:64];

    for (genvar j = 0; j < PP_ROWS; j++) begin : g_row
      logic [64:0] magnitude;
      logic [65:0] row;
      assign magnitude = ({65{one[j]}} & {1'b0, operand}) | ({65{two[j]}} & {operand, 1'b0});
      assign row = {~negate[j], magnitude ^ {65{negate[j]}}};
      assign products[h][j] = 128'(row) << (2 * j);
    end

    // Carry-in of every negated row
    always_comb begin
      products[h][PP_ROWS] = '0;
      for (int j = 0; j < PP_ROWS; j++) begin
        products[h][PP_ROWS][2*j] = negate[j];
      end
    end

    assign products[h][PP_ROWS+1] = sign_constant();
  end

  // Stage 1, three levels of 3:2 compression
  logic [1:0][MID_ROWS-1:0][127:0] middle;
  logic [1:0][MID_ROWS-1:0][127:0] middle_1;
  logic clk_1;

  for (genvar h = 0; h < 2; h++) begin : g_stage_1
    number_compress #(
      .ROWS(ROWS),
      .LEVELS(3),
      .WIDTH(128),
      .OUT_ROWS(MID_ROWS)
    ) u_compress (
      .in_rows(products[h]),
      .out_rows(middle[h])
    );
  end

  clock_gate u_gate_1 (
    .clk(clk),
    .enable(load[0]),
    .test_enable(scan_en),
    .gated_clk(clk_1)
  );

  always_ff @(posedge clk_1) begin
    middle_1 <= middle;
  end

  // Stage 2, down to sum and carry rows
  logic [1:0][1:0][127:0] pair;
  logic [1:0][1:0][127:0] pair_2;
  logic clk_2;

  for (genvar h = 0; h < 2; h++) begin : g_stage_2
    number_compress #(
      .ROWS(MID_ROWS),
      .LEVELS(5),
      .WIDTH(128),
      .OUT_ROWS(2)
    ) u_compress (
      .in_rows(middle_1[h]),
      .out_rows(pair[h])
    );
  end

  clock_gate u_gate_2 (
    .clk(clk),
    .enable(load[1]),
    .test_enable(scan_en),
    .gated_clk(clk_2)
  );

  always_ff @(posedge clk_2) begin
    pair_2 <= pair;
  end

  // Stage 3, carry-propagate adds
  logic [127:0] high_sum;
  logic [127:0] low_sum;
  logic clk_3;

  assign high_sum = pair_2[1][0] + pair_2[1][1];
  assign low_sum = pair_2[0][0] + pair_2[0][1];

  clock_gate u_gate_3 (
    .clk(clk),
    .enable(load[2]),
    .test_enable(scan_en),
    .gated_clk(clk_3)
  );

  always_ff @(posedge clk_3) begin
    high_upper <= high_sum[127:64];
    high_lower <= high_sum[63:0];
    low_upper <= low_sum[127:64];
    low_lower <= low_sum[63:0];
  end

endmodule

// Prefix OR

module number_prefix #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] in_bits,
  output logic [WIDTH-1:0] out_bits
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = in_bits;

  // Combine at doubling distances
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_join
        assign level[l+1][i] = level[l][i] | level[l][i-(1<<l)];
      end else begin : g_pass
        assign level[l+1][i] = level[l][i];
      end
    end
  end

  assign out_bits = level[LEVELS];

endmodule

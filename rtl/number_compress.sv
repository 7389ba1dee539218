// Carry-save row compressor

module number_compress #(
  parameter int ROWS = 19,
  parameter int LEVELS = 1,
  parameter int WIDTH = 64,
  parameter int OUT_ROWS = 13
) (
  input  logic [ROWS-1:0][WIDTH-1:0] in_rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows
);

  // Row count after a number of 3:2 levels
  function automatic int rows_after(input int start, input int levels);
    int count;
    count = start;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level;
  /* verilator lint_on UNUSEDSIGNAL */

  assign level[0] = in_rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT = COUNT % 3;

    // Add rows three at a time
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = level[l][3*g];
      assign b = level[l][3*g+1];
      assign c = level[l][3*g+2];
      assign level[l+1][2*g] = a ^ b ^ c;
      assign level[l+1][2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                  | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // Pass the rows left over
    for (genvar r = 0; r < LEFT; r++) begin : g_left
      assign level[l+1][2*GROUPS+r] = level[l][3*GROUPS+r];
    end

    // Clear the rows no longer used
    for (genvar r = 2 * GROUPS + LEFT; r < ROWS; r++) begin : g_clear
      assign level[l+1][r] = '0;
    end
  end

  assign out_rows = level[LEVELS][OUT_ROWS-1:0];

endmodule

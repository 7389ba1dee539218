// Decimal digits to carry-save binary

module number_digits (
  input  logic [18:0][3:0] window,
  output logic [2:0][63:0] rows
);

  // Digit times a power of ten, taken from a table of constants
  function automatic logic [63:0] scaled(input logic [3:0] value, input int power);
    logic [63:0] unit;
    logic [63:0] result;
    unit = 64'd1;
    for (int p = 0; p < power; p++) begin
      unit = unit * 64'd10;
    end
    case (value)
      4'd1: result = unit;
      4'd2: result = unit * 64'd2;
      4'd3: result = unit * 64'd3;
      4'd4: result = unit * 64'd4;
      4'd5: result = unit * 64'd5;
      4'd6: result = unit * 64'd6;
      4'd7: result = unit * 64'd7;
      4'd8: result = unit * 64'd8;
      4'd9: result = unit * 64'd9;
      default: result = '0;
    endcase
    return result;
  endfunction

  logic [18:0][63:0] terms;

  for (genvar j = 0; j < 19; j++) begin : g_term
    assign terms[j] = scaled(window[j], j);
  end

  // Reduce nineteen terms to three rows
  number_compress #(
    .ROWS(19),
    .LEVELS(5),
    .WIDTH(64),
    .OUT_ROWS(3)
  ) u_compress (
    .in_rows(terms),
    .out_rows(rows)
  );

endmodule

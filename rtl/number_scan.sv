// Number text scan

module number_scan (
  input  logic [31:0] used,
  input  logic [255:0] text,
  output logic [30:0][3:0] digit,
  output logic [30:0] mantissa,
  output logic [30:0] first,
  output logic [31:0] point,
  output logic [2:0][3:0] exponent,
  output logic exponent_big,
  output logic exponent_negative,
  output logic negative,
  output logic whole,
  output logic syntax_ok
);

  // Byte classes, spare positions past the end
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] valid;
  logic [33:0] is_digit;
  logic [33:0] is_zero;
  logic [33:0] is_point;
  logic [33:0] is_exp;
  logic [33:0] is_minus;
  logic [33:0] is_plus;
  logic [31:0] is_other;
  logic [31:0][3:0] low;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 32; i++) begin : g_class
    logic [7:0] char;
    assign char = text[8*i+:8];
    assign valid[i] = used[i];
    assign is_digit[i] = valid[i] & (char[7:4] == 4'h3) & (char[3:0] <= 4'd9);
    assign is_zero[i] = valid[i] & (char == 8'h30);
    assign is_point[i] = valid[i] & (char == 8'h2E);
    assign is_exp[i] = valid[i] & ((char == 8'h65) | (char == 8'h45));
    assign is_minus[i] = valid[i] & (char == 8'h2D);
    assign is_plus[i] = valid[i] & (char == 8'h2B);
    assign is_other[i] = valid[i] & ~(is_digit[i] | is_point[i] | is_exp[i] | is_minus[i] | is_plus[i]);
    assign low[i] = char[3:0];
  end

  // Clear three positions, since the exponent check looks three bytes ahead of byte 31
  assign valid[34:32] = '0;
  assign is_digit[33:32] = '0;
  assign is_zero[33:32] = '0;
  assign is_point[33:32] = '0;
  assign is_exp[33:32] = '0;
  assign is_minus[33:32] = '0;
  assign is_plus[33:32] = '0;

  // Regions of the text
  logic [31:0] exp_seen;
  logic [31:0] point_seen;
  logic [31:0] exp_before;
  logic [31:0] point_before;
  logic [31:0] mant_digit;
  logic [31:0] mant_point;
  logic [31:0] nonzero;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] nonzero_seen;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] first_text;
  logic [31:0] exp_digit;

  number_prefix #(.WIDTH(32)) u_exp_seen (
    .in_bits(is_exp[31:0]),
    .out_bits(exp_seen)
  );

  // A point after the exponent is a fault, so points need no mask here
  assign mant_point = is_point[31:0];

  number_prefix #(.WIDTH(32)) u_point_seen (
    .in_bits(mant_point),
    .out_bits(point_seen)
  );

  assign exp_before = {exp_seen[30:0], 1'b0};
  assign point_before = {point_seen[30:0], 1'b0};
  assign mant_digit = is_digit[31:0] & ~exp_seen;
  assign nonzero = is_digit[31:0] & ~is_zero[31:0];

  number_prefix #(.WIDTH(32)) u_nonzero_seen (
    .in_bits(nonzero),
    .out_bits(nonzero_seen)
  );

  assign first_text = nonzero & ~{nonzero_seen[30:0], 1'b0} & ~exp_seen;
  assign exp_digit = is_digit[31:0] & exp_seen;

  // Check the grammar one position at a time
  logic [31:0] fault;

  for (genvar i = 0; i < 32; i++) begin : g_rule
    logic after_exp;
    logic after_digit;
    logic next_sign;
    assign after_exp = (i > 0) ? is_exp[(i>0)?i-1:0] : 1'b0;
    assign after_digit = (i > 0) ? is_digit[(i>0)?i-1:0] : 1'b0;
    assign next_sign = is_minus[i+1] | is_plus[i+1];
    assign fault[i] = is_other[i]
                    | (is_point[i] & (point_before[i] | exp_before[i] | ~after_digit | ~is_digit[i+1]))
                    | (is_exp[i] & (exp_before[i] | ~after_digit | ~(is_digit[i+1] | (next_sign & is_digit[i+2]))))
                    | (is_minus[i] & (i != 0) & ~after_exp)
                    | (is_plus[i] & ~after_exp)
                    | (valid[i] & ~valid[i+1] & ~is_digit[i]);
  end

  // Check the start, one digit and no leading zero
  logic start_fault;

  assign negative = is_minus[0];
  assign start_fault = negative ? (~is_digit[1] | (is_zero[1] & is_digit[2]))
                                : (~is_digit[0] | (is_zero[0] & is_digit[1]));
  assign syntax_ok = ~(|fault) & ~start_fault;
  assign whole = ~(|is_exp[31:0]) & ~(|is_point[31:0]);

  // Gather the last three exponent digits
  logic [31:0] last;

  assign last = valid[31:0] & ~valid[32:1];

  always_comb begin
    exponent = '0;
    for (int t = 0; t < 3; t++) begin
      for (int i = 0; i + t < 32; i++) begin
        if (last[i+t] & exp_digit[i]) begin
          exponent[t] = exponent[t] | low[i];
        end
      end
    end
  end

  // Flag exponent digits that the three do not cover
  always_comb begin
    exponent_big = 1'b0;
    exponent_negative = 1'b0;
    for (int i = 0; i < 32; i++) begin
      exponent_big = exponent_big | (exp_digit[i] & ~is_zero[i] & valid[i+3]);
      exponent_negative = exponent_negative | (is_minus[i] & exp_seen[i]);
    end
  end

  // Drop the sign, then the point, so digit k is the k-th mantissa digit
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0][3:0] unsigned_low;
  logic [32:0] unsigned_digit;
  logic [32:0] unsigned_first;
  logic [31:0] past_point;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < 32; k++) begin : g_unsigned
    assign unsigned_low[k] = negative ? low[(k<31)?k+1:31] & {4{k < 31}} : low[k];
    assign unsigned_digit[k] = negative ? ((k < 31) ? mant_digit[(k<31)?k+1:31] : 1'b0) : mant_digit[k];
    assign unsigned_first[k] = negative ? ((k < 31) ? first_text[(k<31)?k+1:31] : 1'b0) : first_text[k];
    assign point[k] = negative ? ((k < 31) ? mant_point[(k<31)?k+1:31] : 1'b0) : mant_point[k];
    assign past_point[k] = negative ? ((k < 31) ? point_seen[(k<31)?k+1:31] : point_seen[31]) : point_seen[k];
  end

  assign unsigned_low[32] = '0;
  assign unsigned_digit[32] = 1'b0;
  assign unsigned_first[32] = 1'b0;

  for (genvar k = 0; k < 31; k++) begin : g_digit
    assign digit[k] = past_point[k] ? unsigned_low[k+1] : unsigned_low[k];
    assign mantissa[k] = past_point[k] ? unsigned_digit[k+1] : unsigned_digit[k];
    assign first[k] = past_point[k] ? unsigned_first[k+1] : unsigned_first[k];
  end

endmodule

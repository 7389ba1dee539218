// Number parse lane

module number_lane
  import number_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_take,
  input  logic in_binary,
  input  logic [TAG_BITS:0] in_tag,
  input  logic [31:0] in_used,
  input  logic [255:0] in_text,

  output logic window_valid,
  output logic window_convert,
  output logic [TAG_BITS:0] window_tag,
  output logic window_zero,
  output logic window_sticky,
  output logic [3:0] window_dropped,
  output logic [4:0] window_fraction,
  output logic [9:0] window_exponent,
  output logic window_exponent_negative,
  output logic window_negative,

  output logic [63:0] next_value,

  output logic out_valid,
  output logic out_binary,
  output logic [TAG_BITS:0] out_tag,
  output logic out_negative,
  output logic out_whole,
  output logic out_excess,
  output logic out_syntax_ok,
  output logic [63:0] out_value
);

  // Stage 1, scan the text
  logic [30:0][3:0] scan_digit;
  logic [30:0] scan_mantissa;
  logic [30:0] scan_first;
  logic [31:0] scan_point;
  logic [2:0][3:0] scan_exponent;
  logic scan_exponent_big;
  logic scan_exponent_negative;
  logic scan_negative;
  logic scan_whole;
  logic scan_syntax_ok;

  number_scan u_scan (
    .used(in_used),
    .text(in_text),
    .digit(scan_digit),
    .mantissa(scan_mantissa),
    .first(scan_first),
    .point(scan_point),
    .exponent(scan_exponent),
    .exponent_big(scan_exponent_big),
    .exponent_negative(scan_exponent_negative),
    .negative(scan_negative),
    .whole(scan_whole),
    .syntax_ok(scan_syntax_ok)
  );

  logic valid_1;
  logic clk_1;
  logic binary_1;
  logic [TAG_BITS:0] tag_1;
  logic [30:0][3:0] digit_1;
  logic [30:0] mantissa_1;
  logic [30:0] first_1;
  logic [31:0] point_1;
  logic [2:0][3:0] exponent_1;
  logic exponent_big_1;
  logic exponent_negative_1;
  logic negative_1;
  logic whole_1;
  logic syntax_ok_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_take;
    end
  end

  clock_gate u_gate_1 (
    .clk(clk),
    .enable(in_take),
    .test_enable(scan_en),
    .gated_clk(clk_1)
  );

  always_ff @(posedge clk_1) begin
    binary_1 <= in_binary;
    tag_1 <= in_tag;
    digit_1 <= scan_digit;
    mantissa_1 <= scan_mantissa;
    first_1 <= scan_first;
    point_1 <= scan_point;
    exponent_1 <= scan_exponent;
    exponent_big_1 <= scan_exponent_big;
    exponent_negative_1 <= scan_exponent_negative;
    negative_1 <= scan_negative;
    whole_1 <= scan_whole;
    syntax_ok_1 <= scan_syntax_ok;
  end

  // Stage 2, take the significant digits
  logic [18:0][3:0] window;
  logic zero;
  logic excess;
  logic sticky;
  logic [3:0] dropped;
  logic [4:0] fraction;
  logic [9:0] exponent_value;

  number_window u_window (
    .digit(digit_1),
    .mantissa(mantissa_1),
    .first(first_1),
    .point(point_1),
    .exponent(exponent_1),
    .exponent_big(exponent_big_1),
    .window(window),
    .zero(zero),
    .excess(excess),
    .sticky(sticky),
    .dropped(dropped),
    .fraction(fraction),
    .exponent_value(exponent_value)
  );

  logic load_2;
  logic valid_2;
  logic clk_2;
  logic binary_2;
  logic [TAG_BITS:0] tag_2;
  logic [18:0][3:0] window_2;
  logic excess_2;
  logic whole_2;
  logic syntax_ok_2;

  assign load_2 = valid_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  clock_gate u_gate_2 (
    .clk(clk),
    .enable(load_2),
    .test_enable(scan_en),
    .gated_clk(clk_2)
  );

  always_ff @(posedge clk_2) begin
    binary_2 <= binary_1;
    tag_2 <= tag_1;
    window_2 <= window;
    window_zero <= zero;
    excess_2 <= excess;
    window_sticky <= sticky;
    window_dropped <= dropped;
    window_fraction <= fraction;
    window_exponent <= exponent_value;
    window_exponent_negative <= exponent_negative_1;
    window_negative <= negative_1;
    whole_2 <= whole_1;
    syntax_ok_2 <= syntax_ok_1;
  end

  assign window_valid = valid_2;
  assign window_convert = binary_2 & syntax_ok_2 & ~whole_2;
  assign window_tag = tag_2;

  // Stage 3, digits into carry-save rows
  logic [2:0][63:0] rows;

  number_digits u_digits (
    .window(window_2),
    .rows(rows)
  );

  logic load_3;
  logic valid_3;
  logic clk_3;
  logic binary_3;
  logic [TAG_BITS:0] tag_3;
  logic [2:0][63:0] rows_3;
  logic negative_3;
  logic whole_3;
  logic excess_3;
  logic syntax_ok_3;

  assign load_3 = valid_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= load_3;
    end
  end

  clock_gate u_gate_3 (
    .clk(clk),
    .enable(load_3),
    .test_enable(scan_en),
    .gated_clk(clk_3)
  );

  always_ff @(posedge clk_3) begin
    binary_3 <= binary_2;
    tag_3 <= tag_2;
    rows_3 <= rows;
    negative_3 <= window_negative;
    whole_3 <= whole_2;
    excess_3 <= excess_2;
    syntax_ok_3 <= syntax_ok_2;
  end

  // Stage 4, last row reduction and carry-propagate add
  logic [1:0][63:0] pair;

  number_compress #(
    .ROWS(3),
    .LEVELS(1),
    .WIDTH(64),
    .OUT_ROWS(2)
  ) u_pair (
    .in_rows(rows_3),
    .out_rows(pair)
  );

  assign next_value = pair[0] + pair[1];

  logic clk_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  clock_gate u_gate_4 (
    .clk(clk),
    .enable(valid_3),
    .test_enable(scan_en),
    .gated_clk(clk_4)
  );

  always_ff @(posedge clk_4) begin
    out_binary <= binary_3;
    out_tag <= tag_3;
    out_negative <= negative_3;
    out_whole <= whole_3;
    out_excess <= excess_3;
    out_syntax_ok <= syntax_ok_3;
    out_value <= next_value;
  end

endmodule

// Significant digit window

module number_window (
  input  logic [30:0][3:0] digit,
  input  logic [30:0] mantissa,
  input  logic [30:0] first,
  input  logic [31:0] point,
  input  logic [2:0][3:0] exponent,
  input  logic exponent_big,
  output logic [18:0][3:0] window,
  output logic zero,
  output logic excess,
  output logic sticky,
  output logic [3:0] dropped,
  output logic [4:0] fraction,
  output logic [9:0] exponent_value
);

  // One-hot window ends, digit index plus one
  logic [31:0] mantissa_end;
  logic [31:0] excess_end;
  logic [31:0] window_end;

  assign mantissa_end[0] = 1'b0;
  for (genvar e = 1; e < 32; e++) begin : g_end
    assign mantissa_end[e] = mantissa[e-1] & ((e < 31) ? ~mantissa[(e<31)?e:30] : 1'b1);
    assign excess_end[e] = (e >= 19) ? first[(e>=19)?e-19:0] : 1'b0;
  end
  assign excess_end[0] = 1'b0;

  // Keep nineteen digits from the first nonzero one when more follow
  always_comb begin
    excess = 1'b0;
    for (int k = 0; k + 19 < 31; k++) begin
      excess = excess | (first[k] & mantissa[k+19]);
    end
  end

  assign zero = ~(|first);
  assign window_end = excess ? excess_end : mantissa_end;

  // Pick the digits below the end, units first
  always_comb begin
    window = '0;
    for (int j = 0; j < 19; j++) begin
      for (int e = 1; e < 32; e++) begin
        if (e - 1 - j >= 0) begin
          if (window_end[e]) begin
            window[j] = window[j] | digit[e-1-j];
          end
        end
      end
    end
  end

  // Find dropped nonzero digits
  logic [30:0] nonzero;
  logic [30:0] nonzero_reversed;
  logic [30:0] nonzero_seen_reversed;
  logic [30:0] nonzero_after;

  for (genvar k = 0; k < 31; k++) begin : g_nonzero
    assign nonzero[k] = mantissa[k] & (digit[k] != 4'd0);
    assign nonzero_reversed[k] = nonzero[30-k];
    assign nonzero_after[k] = nonzero_seen_reversed[30-k];
  end

  number_prefix #(.WIDTH(31)) u_nonzero_after (
    .in_bits(nonzero_reversed),
    .out_bits(nonzero_seen_reversed)
  );

  always_comb begin
    sticky = 1'b0;
    for (int k = 0; k + 19 < 31; k++) begin
      sticky = sticky | (first[k] & nonzero_after[k+19]);
    end
  end

  // Encode positions
  logic [4:0] mantissa_count;
  logic [4:0] first_index;
  logic [4:0] point_index;
  logic [4:0] significant;

  always_comb begin
    mantissa_count = '0;
    first_index = '0;
    point_index = '0;
    for (int e = 0; e < 32; e++) begin
      if (mantissa_end[e]) begin
        mantissa_count = mantissa_count | 5'(e);
      end
      if (point[e]) begin
        point_index = point_index | 5'(e);
      end
    end
    for (int k = 0; k < 31; k++) begin
      if (first[k]) begin
        first_index = first_index | 5'(k);
      end
    end
  end

  assign significant = mantissa_count - first_index;
  assign dropped = excess ? 4'(significant - 5'd19) : 4'd0;
  assign fraction = (|point) ? mantissa_count - point_index : 5'd0;

  // Exponent value, saturated where the three digits do not hold it
  logic [9:0] exponent_sum;

  assign exponent_sum = {exponent[2], 6'd0} + {1'b0, exponent[2], 5'd0} + {4'd0, exponent[2], 2'd0}
                      + {3'd0, exponent[1], 3'd0} + {5'd0, exponent[1], 1'b0} + {6'd0, exponent[0]};
  assign exponent_value = exponent_big ? 10'd999 : exponent_sum;

endmodule

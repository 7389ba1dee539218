// Front-end skid buffer

module front_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic in_valid,
  output logic in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic out_valid,
  input  logic out_ready
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic take;
  logic main_free;
  logic main_load;
  logic spare_load;
  logic spare_valid_next;
  logic main_clk;
  logic spare_clk;

  // Decide where the accepted word goes
  assign take = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign main_load = main_free & (spare_valid | take);
  assign spare_load = take & ~main_free;
  assign spare_valid_next = spare_valid ? ~main_free : spare_load;

  // Keep the ready in its own register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // Gate the data banks
  clock_gate u_gate_main (
    .clk(clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_gate_spare (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule

// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic [STAGES-1:0] stage;

  // Sample the raw reset, since the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_async};
  end

  // Let the port act directly in test mode
  assign rst = test_mode ? ~rst_n_async : ~stage[STAGES-1];

endmodule

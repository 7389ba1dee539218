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
  logic test_mode_n;
  logic port_reset;
  logic sync_reset;

  // Sample the raw reset, since the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_async};
  end

  // Let the port act directly in test mode. Kit gates keep the port's arc
  // behind test_mode, so case analysis cuts it in functional mode.
  INVx1_ASAP7_75t_R u_test_mode_n (
    .A(test_mode),
    .Y(test_mode_n)
  );

  NOR2xp33_ASAP7_75t_R u_port_reset (
    .A(test_mode_n),
    .B(rst_n_async),
    .Y(port_reset)
  );

  NOR2xp33_ASAP7_75t_R u_sync_reset (
    .A(test_mode),
    .B(stage[STAGES-1]),
    .Y(sync_reset)
  );

  OR2x2_ASAP7_75t_R u_reset (
    .A(port_reset),
    .B(sync_reset),
    .Y(rst)
  );

endmodule

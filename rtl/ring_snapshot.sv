// Ring snapshot crossing

module ring_snapshot #(
  parameter int WIDTH = 203
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic [WIDTH-1:0] source_data,

  input  logic copy_clk,
  input  logic copy_rst,
  output logic copy_valid,
  output logic [WIDTH-1:0] copy_data
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic [WIDTH-1:0] held;
  logic take;

  sync_bit u_request_sync (
    .clk(copy_clk),
    .rst(copy_rst),
    .async_in(request),
    .sync_out(request_sync)
  );

  sync_bit u_acknowledge_sync (
    .clk(source_clk),
    .rst(source_rst),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Sample a new snapshot once the last one was taken
  always_ff @(posedge source_clk) begin
    if (source_rst) begin
      request <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= ~request;
    end
  end

  // Hold the data stable until the copy side acknowledges
  always_ff @(posedge source_clk) begin
    if (!source_rst && acknowledge_sync == request) begin
      held <= source_data;
    end
  end

  // Take the held data on a request edge
  assign take = (request_sync != acknowledge);

  always_ff @(posedge copy_clk) begin
    if (copy_rst) begin
      acknowledge <= 1'b0;
      copy_valid <= 1'b0;
    end else if (take) begin
      acknowledge <= ~acknowledge;
      copy_valid <= 1'b1;
    end
  end

  always_ff @(posedge copy_clk) begin
    if (take) begin
      copy_data <= held;
    end
  end

endmodule

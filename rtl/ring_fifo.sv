// Ring write queue

module ring_fifo #(
  parameter int WIDTH = 45
) (
  input  logic write_clk,
  input  logic write_rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic full,

  input  logic read_clk,
  input  logic read_rst,
  output logic pop_valid,
  output logic [WIDTH-1:0] pop_data
);

  logic [WIDTH-1:0] entry [4];
  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] read_gray_sync;
  logic [2:0] write_gray_sync;
  logic [2:0] write_bin_next;
  logic [2:0] read_bin_next;
  logic empty;

  // Bring each pointer across bit by bit
  for (genvar i = 0; i < 3; i++) begin : g_pointer_sync
    sync_bit u_read_sync (
      .clk(write_clk),
      .rst(write_rst),
      .async_in(read_gray[i]),
      .sync_out(read_gray_sync[i])
    );

    sync_bit u_write_sync (
      .clk(read_clk),
      .rst(read_rst),
      .async_in(write_gray[i]),
      .sync_out(write_gray_sync[i])
    );
  end

  // Write side
  assign full = (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign write_bin_next = write_bin + 3'd1;

  always_ff @(posedge write_clk) begin
    if (push && !full) begin
      entry[write_bin[1:0]] <= push_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push && !full) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // Read side
  assign empty = (read_gray == write_gray_sync);
  assign read_bin_next = read_bin + 3'd1;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_bin <= '0;
      read_gray <= '0;
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= !empty;
      if (!empty) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
    end
  end

  // Read an entry only after its pointer has arrived
  always_ff @(posedge read_clk) begin
    if (!empty) begin
      pop_data <= entry[read_bin[1:0]];
    end
  end

endmodule

// Backfill output queue

module backfill_out (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Egress read granted at a bank
  input  logic grant,
  input  logic [2:0] grant_bank,
  input  logic grant_last,
  input  logic [5:0] grant_count,
  input  logic grant_flag,
  output logic credit,

  // Read data on the pins of every macro, valid in the cycle after a read
  input  logic [7:0][255:0] bank_data,

  // Words to egress
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic out_last,
  output logic [5:0] out_count,
  output logic out_flag,

  output logic held
);

  localparam int DEPTH = 4;

  // Follow each read to its data, the bank as a one-hot select
  logic [1:0] stage_valid;
  logic [7:0] stage_bank [2];
  logic [7:0] stage_tag [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0] <= 8'd1 << grant_bank;
    stage_tag[0] <= {grant_flag, grant_count, grant_last};
    stage_bank[1] <= stage_bank[0];
    stage_tag[1] <= stage_tag[0];
  end

  // Select the word on the pins of its bank
  // The macro's read data is valid for this cycle only, so it is selected
  // and written into the queue with no other logic.
  logic push;
  logic [255:0] push_data;

  assign push = stage_valid[1];

  always_comb begin
    push_data = '0;
    for (int b = 0; b < 8; b++) begin
      push_data = push_data | (bank_data[b] & {256{stage_bank[1][b]}});
    end
  end

  // Queue in front of egress
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic pop;
  logic [255:0] store_data [DEPTH];
  logic [7:0] store_tag [DEPTH];

  assign pop = out_valid && out_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_store
    logic store_clk;
    logic [255:0] data;
    logic [7:0] tag;

    clock_gate u_store_gate (
      .clk(clk),
      .enable(push && write_index == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(store_clk)
    );

    always_ff @(posedge store_clk) begin
      data <= push_data;
      tag <= stage_tag[1];
    end

    assign store_data[i] = data;
    assign store_tag[i] = tag;
  end

  // Step the queue, with its valid flag in a register
  logic [2:0] count_next;

  assign count_next = count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index <= read_index + 2'(pop);
      count <= count_next;
      out_valid <= count_next != 3'd0;
    end
  end

  assign out_data = store_data[read_index];
  assign {out_flag, out_count, out_last} = store_tag[read_index];

  // Grant a read only when its word has a place
  // The count leaves out this cycle's pop to keep egress's ready off the
  // read grant, which costs no rate at four entries.
  assign credit = 3'(count) + 3'(stage_valid[0]) + 3'(stage_valid[1]) < 3'(DEPTH);
  assign held = count != 3'd0 || stage_valid != 2'd0;

endmodule

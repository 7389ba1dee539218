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

  // Read data of every bank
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
  localparam int SLOTS = DEPTH + 1;

  // Follow each read to its data
  logic [2:0] stage_valid;
  logic [2:0] stage_bank [3];
  logic [7:0] stage_tag [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0] <= grant_bank;
    stage_tag[0] <= {grant_flag, grant_count, grant_last};
    stage_bank[1] <= stage_bank[0];
    stage_tag[1] <= stage_tag[0];
    stage_bank[2] <= stage_bank[1];
    stage_tag[2] <= stage_tag[1];
  end

  // Take the word from its bank's read register
  logic push;
  logic [263:0] push_word;

  assign push = stage_valid[2];
  assign push_word = {stage_tag[2], bank_data[stage_bank[2]]};

  // Queue behind the output register
  logic [263:0] store [DEPTH];
  logic [1:0] store_write;
  logic [1:0] store_read;
  logic [2:0] store_count;
  logic out_open;
  logic take_store;
  logic take_push;
  logic store_push;

  assign out_open = !out_valid || out_ready;
  assign take_store = out_open && store_count != 3'd0;
  assign take_push = out_open && store_count == 3'd0 && push;
  assign store_push = push && !take_push;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_store
    logic store_clk;

    clock_gate u_store_gate (
      .clk(clk),
      .enable(store_push && store_write == 2'(i)),
      .test_enable(scan_en),
      .gated_clk(store_clk)
    );

    logic [263:0] entry;

    always_ff @(posedge store_clk) begin
      entry <= push_word;
    end

    assign store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= '0;
      store_read <= '0;
      store_count <= '0;
      out_valid <= 1'b0;
    end else begin
      store_write <= store_write + 2'(store_push);
      store_read <= store_read + 2'(take_store);
      store_count <= store_count + 3'(store_push) - 3'(take_store);
      if (out_open) begin
        out_valid <= store_count != 3'd0 || push;
      end
    end
  end

  // Load the output register
  logic out_clk;
  logic [263:0] out_word;

  assign out_word = take_store ? store[store_read] : push_word;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(take_store || take_push),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_word[255:0];
    {out_flag, out_count, out_last} <= out_word[263:256];
  end

  // Grant a read only when its word has a place
  assign credit = 4'(out_valid) + 4'(store_count) + 4'(stage_valid[0]) + 4'(stage_valid[1]) + 4'(stage_valid[2]) < 4'(SLOTS);
  assign held = out_valid || store_count != 3'd0 || stage_valid != 3'd0;

endmodule

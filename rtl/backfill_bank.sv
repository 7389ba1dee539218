// Backfill bank port

module backfill_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Packer write, always served
  input  logic word_hit,
  input  logic [7:0] word_row,

  // Egress read
  input  logic read_hit,
  input  logic [7:0] read_row,
  output logic read_grant,

  // Patch part from the dispatcher
  input  logic load,
  input  logic [7:0] load_row,
  input  logic [23:0] load_part,
  input  logic load_open,
  input  logic [9:0] load_seq,
  input  logic cancel,
  input  logic settle,

  // Shared patch read path
  output logic slot_request,
  input  logic slot_token,
  input  logic merge_free,

  // Patch slot state
  output logic slot_idle,
  output logic slot_free,
  output logic slot_merge,
  output logic slot_macro,
  output logic slot_write,
  output logic [7:0] slot_row,
  output logic [9:0] slot_seq,
  output logic [23:0] first_part,
  output logic [23:0] extra_part,
  output logic [23:0] third_part,
  output logic extra_valid,
  output logic third_valid,

  // Macro pins
  output logic sram_ce,
  output logic sram_we,
  output logic sram_merged,
  output logic [7:0] sram_addr
);

  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_READ = 3'd1;
  localparam logic [2:0] SLOT_PINS = 3'd2;
  localparam logic [2:0] SLOT_MACRO = 3'd3;
  localparam logic [2:0] SLOT_WRITE = 3'd4;

  logic [2:0] state;
  logic open;
  logic macro_copy;

  // Decode the slot state
  // MACRO also has a register of its own, because it selects the merge
  // inputs at the head of the longest path.
  logic slot_read;

  assign slot_read = state == SLOT_READ;
  assign slot_write = state == SLOT_WRITE;
  assign slot_macro = macro_copy;
  assign slot_idle = state == SLOT_IDLE;
  assign slot_merge = (state == SLOT_READ || state == SLOT_PINS) && !third_valid;
  assign slot_request = slot_read;

  // Arbitrate the bank
  // The packer write wins, then the slot, then egress. The merged word is
  // written in the cycle that it is formed when the bank is free. Egress
  // waits while the slot asks for the bank, whether or not its read wins
  // the shared path.
  logic read_go;
  logic write_go;
  logic egress_go;

  assign read_go = slot_read && slot_token && !word_hit;
  assign write_go = (slot_write || (slot_macro && merge_free)) && !word_hit;
  assign egress_go = read_hit && !word_hit && !slot_read && !slot_macro && !slot_write;
  assign read_grant = egress_go;

  // Take a new word in the cycle that the last write is granted
  // The next read reaches the pins a cycle after that write, so a word
  // that needs a second read-modify-write sees the first one's bytes.
  assign slot_free = slot_idle || write_go;

  // Step the slot
  // A slot whose read data finds the merge register held for another
  // slot's write reads again, since the data is gone after this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SLOT_IDLE;
      macro_copy <= 1'b0;
      extra_valid <= 1'b0;
      third_valid <= 1'b0;
      open <= 1'b0;
    end else begin
      macro_copy <= state == SLOT_PINS && !(cancel && open);

      case (state)
        SLOT_IDLE: begin
          if (load) begin
            state <= SLOT_READ;
          end
        end
        SLOT_READ: begin
          if (read_go) begin
            state <= SLOT_PINS;
          end
        end
        SLOT_PINS: begin
          state <= SLOT_MACRO;
        end
        SLOT_MACRO: begin
          if (!merge_free || load) begin
            state <= SLOT_READ;
          end else if (word_hit) begin
            state <= SLOT_WRITE;
          end else begin
            state <= SLOT_IDLE;
          end
        end
        default: begin
          if (write_go) begin
            state <= load ? SLOT_READ : SLOT_IDLE;
          end
        end
      endcase

      if (load) begin
        extra_valid <= !slot_free;
        third_valid <= !slot_free && extra_valid;
      end

      if (load && slot_free) begin
        open <= load_open;
      end else if (settle) begin
        open <= 1'b0;
      end

      // Cancel a part of a dropped document before it writes
      if (cancel && open && !slot_idle) begin
        state <= SLOT_IDLE;
      end
    end
  end

  // Hold the part's word, order and field, and up to two more fields for a merge
  logic first_clk;
  logic extra_clk;
  logic third_clk;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(load && slot_free),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_extra_gate (
    .clk(clk),
    .enable(load && !slot_free && !extra_valid),
    .test_enable(scan_en),
    .gated_clk(extra_clk)
  );

  clock_gate u_third_gate (
    .clk(clk),
    .enable(load && !slot_free && extra_valid),
    .test_enable(scan_en),
    .gated_clk(third_clk)
  );

  always_ff @(posedge first_clk) begin
    slot_row <= load_row;
    slot_seq <= load_seq;
    first_part <= load_part;
  end

  always_ff @(posedge extra_clk) begin
    extra_part <= load_part;
  end

  always_ff @(posedge third_clk) begin
    third_part <= load_part;
  end

  // Drive the macro pins from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      sram_merged <= 1'b0;
    end else begin
      sram_ce <= word_hit || read_go || write_go || egress_go;
      sram_we <= word_hit || write_go;
      sram_merged <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (word_hit) begin
      sram_addr <= word_row;
    end else if (slot_read || slot_macro || slot_write) begin
      sram_addr <= slot_row;
    end else begin
      sram_addr <= read_row;
    end
  end

endmodule

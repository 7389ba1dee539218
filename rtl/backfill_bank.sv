// Backfill bank port

module backfill_bank (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Packer write, always served
  input  logic word_hit,
  input  logic [7:0] word_row,
  input  logic [255:0] word_data,

  // Egress read
  input  logic read_hit,
  input  logic [7:0] read_row,
  output logic read_grant,

  // Patch part from the dispatcher
  input  logic load,
  input  logic [7:0] load_row,
  input  logic [31:0] load_mask,
  input  logic [31:0] load_bytes,
  input  logic load_open,
  input  logic [9:0] load_seq,
  input  logic cancel,
  input  logic settle,

  // Patch slot state
  output logic slot_idle,
  output logic slot_merge,
  output logic [7:0] slot_row,
  output logic [9:0] slot_seq,

  // Macro pins
  output logic sram_ce,
  output logic sram_we,
  output logic [7:0] sram_addr,
  output logic [255:0] sram_wdata,
  input  logic [255:0] sram_rdata,

  // Read data, valid in the cycle after the macro read
  output logic [255:0] read_data
);

  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_READ = 3'd1;
  localparam logic [2:0] SLOT_PINS = 3'd2;
  localparam logic [2:0] SLOT_MACRO = 3'd3;
  localparam logic [2:0] SLOT_WRITE = 3'd4;

  logic [2:0] state;
  logic open;
  logic extra_valid;
  logic [31:0] first_mask;
  logic [31:0] first_bytes;
  logic [31:0] extra_mask;
  logic [31:0] extra_bytes;
  logic macro_read;

  // Decode the slot state
  logic slot_read;
  logic slot_write;

  assign slot_read = state == SLOT_READ;
  assign slot_write = state == SLOT_WRITE;
  assign slot_idle = state == SLOT_IDLE;
  assign slot_merge = (state == SLOT_READ || state == SLOT_PINS || state == SLOT_MACRO) && !extra_valid;

  // Arbitrate the bank
  // The packer write wins, then the slot, then egress. Egress is held off
  // from the slot's read until its write, so the read data register keeps
  // the slot's word.
  logic slot_go;
  logic egress_go;
  logic write_go;

  assign slot_go = (slot_read || slot_write) && !word_hit;
  assign egress_go = read_hit && !word_hit && slot_idle;
  assign write_go = word_hit || slot_write;
  assign read_grant = egress_go;

  // Step the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SLOT_IDLE;
      extra_valid <= 1'b0;
      open <= 1'b0;
    end else begin
      case (state)
        SLOT_IDLE: begin
          if (load) begin
            state <= SLOT_READ;
          end
        end
        SLOT_READ: begin
          if (slot_go) begin
            state <= SLOT_PINS;
          end
        end
        SLOT_PINS: begin
          state <= SLOT_MACRO;
        end
        SLOT_MACRO: begin
          state <= SLOT_WRITE;
        end
        default: begin
          if (slot_go) begin
            state <= SLOT_IDLE;
          end
        end
      endcase

      if (load) begin
        extra_valid <= !slot_idle;
      end

      if (load && slot_idle) begin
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

  // Hold the part's word, order and bytes, the second bytes for a merge
  logic first_clk;
  logic extra_clk;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(load && slot_idle),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  clock_gate u_extra_gate (
    .clk(clk),
    .enable(load && !slot_idle),
    .test_enable(scan_en),
    .gated_clk(extra_clk)
  );

  always_ff @(posedge first_clk) begin
    slot_row <= load_row;
    slot_seq <= load_seq;
    first_mask <= load_mask;
    first_bytes <= load_bytes;
  end

  always_ff @(posedge extra_clk) begin
    extra_mask <= load_mask;
    extra_bytes <= load_bytes;
  end

  // Merge the part bytes into the word read back
  logic [255:0] merged;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merged[8*lane +: 8] = read_data[8*lane +: 8];
      if (extra_valid && extra_mask[lane]) begin
        merged[8*lane +: 8] = extra_bytes[8*(lane % 4) +: 8];
      end else if (first_mask[lane]) begin
        merged[8*lane +: 8] = first_bytes[8*(lane % 4) +: 8];
      end
    end
  end

  // Drive the macro pins from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      sram_ce <= word_hit || slot_read || slot_write || egress_go;
      sram_we <= write_go;
      macro_read <= sram_ce && !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    if (word_hit) begin
      sram_addr <= word_row;
    end else if (slot_read || slot_write) begin
      sram_addr <= slot_row;
    end else begin
      sram_addr <= read_row;
    end
  end

  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(write_go),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= word_hit ? word_data : merged;
  end

  // Register the read data before any logic
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(macro_read),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    read_data <= sram_rdata;
  end

endmodule

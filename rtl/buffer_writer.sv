// ==============================================================
// buffer_writer.sv  Raw and patch ring buffer write ports
// ==============================================================

module buffer_writer
  import ctc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   clk_rst_n,
  input  logic                                   datapath_clear,
  input  logic                                   scan_en,
  input  logic                                   vec_valid,
  input  logic                                   vec_gap,
  input  logic [VECTOR_BITS-1:0]                 vec_data,
  input  logic                                   nm_valid,
  input  logic [121:0]                           nm_word,
  input  logic                                   patch_hold,
  input  logic                                   bist_active,
  output logic [15:0]                            timestamp,
  output logic [COUNT_BITS-1:0]                  written_count,
  output logic [ADDR_BITS-1:0]                   last_addr,
  output logic                                   raw_written,
  output logic                                   raw_write,
  output logic [ADDR_BITS-1:0]                   raw_waddr,
  output logic [RAW_MACROS-1:0][WORD_BITS-1:0]   raw_wdata,
  output logic                                   patch_write,
  output logic [ADDR_BITS-1:0]                   patch_waddr,
  output logic [PATCH_MACROS-1:0][WORD_BITS-1:0] patch_wdata
);

  localparam logic [COUNT_BITS-1:0] WRITTEN_FULL = COUNT_BITS'(1 << ADDR_BITS);

  logic raw_take;
  logic patch_take;

  // Both counters step on every vector, also while BIST or the patch
  // hold suppresses the writes, so that a raw word and the patch word
  // of the same vector always share one address.
  assign raw_take   = vec_valid & ~datapath_clear;
  assign patch_take = nm_valid & ~datapath_clear;

  // --------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------

  // The registers of each port load only with a vector or a clear;
  // the write addresses and data are read by a macro only under its
  // write enable, which follows the same vector.
  logic raw_clk;
  logic patch_clk;

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (vec_valid | datapath_clear),
    .test_enable (scan_en),
    .gclk        (raw_clk)
  );

  clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (nm_valid | datapath_clear),
    .test_enable (scan_en),
    .gclk        (patch_clk)
  );

  // --------------------------------------------------------------
  // Timestamp and last address
  // --------------------------------------------------------------

  // last_addr always equals the low bits of timestamp - 1.
  always_ff @(posedge raw_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      timestamp <= '0;
      last_addr <= '1;
    end else if (datapath_clear) begin
      timestamp <= '0;
      last_addr <= '1;
    end else begin
      timestamp <= timestamp + 1'b1;
      last_addr <= timestamp[ADDR_BITS-1:0];
    end
  end

  // --------------------------------------------------------------
  // Written count
  // --------------------------------------------------------------

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      written_count <= '0;
    end else if (datapath_clear || bist_active) begin
      written_count <= '0;
    end else if (raw_take && vec_gap) begin
      written_count <= COUNT_BITS'(1);
    end else if (raw_take && written_count != WRITTEN_FULL) begin
      written_count <= written_count + 1'b1;
    end
  end

  // --------------------------------------------------------------
  // Raw write port
  // --------------------------------------------------------------

  // The macro stores the word at the end of the cycle in which
  // raw_written is high, together with the new last_addr and count.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      raw_write <= 1'b0;
    end else begin
      raw_write <= raw_take & ~bist_active;
    end
  end

  assign raw_written = raw_write;

  always_ff @(posedge raw_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      raw_waddr <= '0;
      raw_wdata <= '0;
    end else begin
      raw_waddr    <= timestamp[ADDR_BITS-1:0];
      raw_wdata[0] <= vec_data[31:0];
      raw_wdata[1] <= {timestamp, vec_data[VECTOR_BITS-1:32]};
    end
  end

  // --------------------------------------------------------------
  // Patch write port
  // --------------------------------------------------------------

  logic [ADDR_BITS-1:0] patch_count;

  always_ff @(posedge patch_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      patch_count <= '0;
    end else if (datapath_clear) begin
      patch_count <= '0;
    end else begin
      patch_count <= patch_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      patch_write <= 1'b0;
    end else begin
      patch_write <= patch_take & ~bist_active & ~patch_hold;
    end
  end

  always_ff @(posedge patch_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      patch_waddr <= '0;
      patch_wdata <= '0;
    end else begin
      patch_waddr <= patch_count;
      patch_wdata <= {patch_count[5:0], nm_word};
    end
  end

endmodule

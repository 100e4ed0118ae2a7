// ==============================================================
// bist_pair.sv  BIST registers and comparators for two macros
// ==============================================================

module bist_pair
  import ctc_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_rst_n,
  input  logic                          scan_en,
  input  logic                          enable,
  input  logic                          write,
  input  logic                          read,
  input  logic [ADDR_BITS-1:0]          addr,
  input  logic [1:0]                    pattern,
  input  logic [1:0]                    mask,
  input  logic                          clear,
  output bist_port_t [1:0]              bist_port,
  input  logic [1:0][WORD_BITS-1:0]     a_q,
  input  logic [1:0][WORD_BITS-1:0]     b_q,
  output logic [3:0]                    fail
);

  // Patterns and masks are two bits wide: bit 0 fills the even data
  // bits and bit 1 the odd ones.
  function automatic logic [WORD_BITS-1:0] expand(input logic [1:0] code);
    return {(WORD_BITS / 2){code}};
  endfunction

  // --------------------------------------------------------------
  // Broadcast registers
  // --------------------------------------------------------------

  logic                 pair_enable;
  logic                 pair_write;
  logic                 pair_read;
  logic [ADDR_BITS-1:0] pair_addr;
  logic [1:0]           pair_pattern;
  logic [1:0]           pair_mask;
  logic                 pair_clear;
  logic                 pair_clk;

  // Outside a run and its clears the issue registers hold their idle
  // values, which these registers already took on the last open edge.
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (enable | pair_enable | clear | pair_clear),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pair_enable  <= 1'b0;
      pair_write   <= 1'b0;
      pair_read    <= 1'b0;
      pair_addr    <= '0;
      pair_pattern <= '0;
      pair_mask    <= '1;
      pair_clear   <= 1'b0;
    end else begin
      pair_enable  <= enable;
      pair_write   <= write;
      pair_read    <= read;
      pair_addr    <= addr;
      pair_pattern <= pattern;
      pair_mask    <= mask;
      pair_clear   <= clear;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : port
    assign bist_port[m].enable  = pair_enable;
    assign bist_port[m].a_write = pair_write;
    assign bist_port[m].a_read  = pair_read;
    assign bist_port[m].a_addr  = pair_addr;
    assign bist_port[m].a_data  = expand(pair_pattern);
    assign bist_port[m].a_mask  = expand(pair_mask);
    assign bist_port[m].b_read  = pair_read;
    assign bist_port[m].b_addr  = pair_addr;
  end

  // --------------------------------------------------------------
  // Expected data
  // --------------------------------------------------------------

  // A read leaves these registers two edges later, when its data
  // has reached a_q and b_q.
  logic       check_macro;
  logic       check_output;
  logic [1:0] expect_macro;
  logic [1:0] expect_output;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      check_macro   <= 1'b0;
      check_output  <= 1'b0;
      expect_macro  <= '0;
      expect_output <= '0;
    end else begin
      check_macro   <= pair_read & ~pair_clear;
      check_output  <= check_macro & ~pair_clear;
      expect_macro  <= pair_pattern;
      expect_output <= expect_macro;
    end
  end

  // --------------------------------------------------------------
  // Comparators and fail flags
  // --------------------------------------------------------------

  logic [WORD_BITS-1:0] expected;
  logic [3:0]           mismatch;

  assign expected = expand(expect_output);

  for (genvar m = 0; m < 2; m++) begin : compare
    assign mismatch[2*m]   = a_q[m] != expected;
    assign mismatch[2*m+1] = b_q[m] != expected;
  end

  // The flags clear on clear itself, one edge before pair_clear, so
  // that the snapshot of the start's ring load reads them cleared.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      fail <= '0;
    end else if (clear) begin
      fail <= '0;
    end else if (check_output) begin
      fail <= fail | mismatch;
    end
  end

endmodule

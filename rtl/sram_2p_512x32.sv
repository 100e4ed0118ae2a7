// ==============================================================
// sram_2p_512x32.sv  Two-port 512x32 macro with output registers
// ==============================================================

module sram_2p_512x32
  import ctc_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 a_write,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [WORD_BITS-1:0] a_data,
  input  logic                 b_read,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  bist_port_t           bist,
  output logic [WORD_BITS-1:0] a_q,
  output logic [WORD_BITS-1:0] b_q
);

  // --------------------------------------------------------------
  // Enables
  // --------------------------------------------------------------

  // Scan shift toggles every register, so both enables of each port
  // are held low in test mode to keep the array still.
  logic a_enable;
  logic b_enable;
  logic a_bist_enable;
  logic b_bist_enable;

  assign a_enable      = a_write & ~test_mode;
  assign b_enable      = b_read & ~test_mode;
  assign a_bist_enable = (bist.a_write | bist.a_read) & ~test_mode;
  assign b_bist_enable = bist.b_read & ~test_mode;

  // --------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------

  // CLK and BIST_CLK of a port share one net, because the timing
  // views give DOUT only from CLK.
  logic [WORD_BITS-1:0] a_dout;
  logic [WORD_BITS-1:0] b_dout;

`ifdef CTC_LONG
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
`else
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({WORD_BITS{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist.enable),
    .A_BIST_MEN  (a_bist_enable),
    .A_BIST_WEN  (bist.a_write),
    .A_BIST_REN  (bist.a_read),
    .A_BIST_ADDR (bist.a_addr),
    .A_BIST_DIN  (bist.a_data),
    .A_BIST_BM   (bist.a_mask),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_enable),
    .B_ADDR      (b_addr),
    .B_DIN       ({WORD_BITS{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({WORD_BITS{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist.enable),
    .B_BIST_MEN  (b_bist_enable),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (b_bist_enable),
    .B_BIST_ADDR (bist.b_addr),
    .B_BIST_DIN  ({WORD_BITS{1'b0}}),
    .B_BIST_BM   ({WORD_BITS{1'b0}})
  );

  // --------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------

  // DOUT changes only on a read and holds until the next one, so each
  // output register is clocked only on the edge after a read of its
  // port. Port A reads only for BIST.
  logic a_load;
  logic b_load;
  logic a_clk;
  logic b_clk;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      a_load <= 1'b0;
      b_load <= 1'b0;
    end else begin
      a_load <= a_bist_enable & bist.a_read;
      b_load <= b_enable | b_bist_enable;
    end
  end

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_load),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  // DOUT arrives about 7.1 ns after the edge at the slow corner, so
  // it goes straight into these registers.
  always_ff @(posedge a_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      a_q <= '0;
    end else begin
      a_q <= a_dout;
    end
  end

  always_ff @(posedge b_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      b_q <= '0;
    end else begin
      b_q <= b_dout;
    end
  end

endmodule

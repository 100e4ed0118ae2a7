// ==============================================================
// ring_datapath_segment_r13.sv  Release 1.3 datapath ring segment, kept as reference
// ==============================================================

module ring_datapath_segment_r13
  import ctc_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    ring_load,
  input  logic    update_enable,
  input  logic    serial_in,
  output logic    serial_out,

  input  logic    clk,
  input  logic    clk_rst_n,
  input  logic    scan_en,
  input  logic    copy_enable,
  output dp_cfg_t dp_cfg
);

  // --------------------------------------------------------------
  // Shift and update registers
  // --------------------------------------------------------------

  logic [DP_BITS-1:0] shift_reg;
  logic [DP_BITS-1:0] update_reg;

  // An accepted load leaves the shift register as it is, which is
  // already the readback of the new settings.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_reg <= '0;
    end else if (!ring_load) begin
      shift_reg <= {serial_in, shift_reg[DP_BITS-1:1]};
    end
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_reg <= '0;
    end else begin
      update_reg <= shift_reg;
    end
  end

  assign serial_out = shift_reg[0];

  // --------------------------------------------------------------
  // Core clock copy
  // --------------------------------------------------------------

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dp_cfg <= '0;
    end else begin
      dp_cfg <= update_reg;
    end
  end

endmodule

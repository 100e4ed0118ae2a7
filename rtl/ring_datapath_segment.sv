// ==============================================================
// ring_datapath_segment.sv  Ring shift, update and copy of datapath settings
// ==============================================================

module ring_datapath_segment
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
  output dp_cfg_t dp_update,
  output dp_cfg_t dp_cfg
);

  // --------------------------------------------------------------
  // Shift and update registers
  // --------------------------------------------------------------

  // 14 groups of 62 or 63 bits
  localparam int GROUP_LIMIT = 64;
  localparam int GROUPS      = (DP_BITS + GROUP_LIMIT - 1) / GROUP_LIMIT;

  logic [DP_BITS-1:0] shift_reg;
  logic [DP_BITS-1:0] update_reg;
  logic [DP_BITS-1:0] shift_next;
  logic               shift_enable;

  assign shift_next   = {serial_in, shift_reg[DP_BITS-1:1]};
  assign shift_enable = !ring_load;

  // Each group has a gate for its shift bits and a matched gate for
  // its update bits, so that the two clocks of a bit part only at the
  // group's local buffer. A load closes the shift gates and leaves the
  // shift register as it is, which is already the readback.
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW  = g * DP_BITS / GROUPS;
    localparam int HIGH = (g + 1) * DP_BITS / GROUPS - 1;

    logic shift_clk;
    logic update_clk;

    clock_gate u_shift_gate (
      .clk         (ring_clk),
      .enable      (shift_enable),
      .test_enable (scan_en),
      .gclk        (shift_clk)
    );

    clock_gate u_update_gate (
      .clk         (ring_clk),
      .enable      (update_enable),
      .test_enable (scan_en),
      .gclk        (update_clk)
    );

    always_ff @(posedge shift_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        shift_reg[HIGH:LOW] <= '0;
      end else begin
        shift_reg[HIGH:LOW] <= shift_next[HIGH:LOW];
      end
    end

    always_ff @(posedge update_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        update_reg[HIGH:LOW] <= '0;
      end else begin
        update_reg[HIGH:LOW] <= shift_reg[HIGH:LOW];
      end
    end
  end

  assign serial_out = shift_reg[0];
  assign dp_update  = update_reg;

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

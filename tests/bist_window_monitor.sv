// ==============================================================
// bist_window_monitor.sv  Event log of BIST runs and ring loads
// ==============================================================

`timescale 1ns/1ps

module bist_window_monitor #(
  parameter string STROBE_NAMES = "",
  parameter int    STROBE_BITS  = 1,
  parameter string LEVEL_NAMES  = "",
  parameter int    LEVEL_BITS   = 1
) (
  input logic                   clk,
  input logic [STROBE_BITS-1:0] strobes,
  input logic [LEVEL_BITS-1:0]  levels
);

  // Strobes are combinational enables, logged at each clk edge that
  // takes them. Levels are registers and ports, logged as they change.
  initial begin
    $display("MONITOR %0.3f %m levels %s %b", $realtime, LEVEL_NAMES, levels);
  end

  always @(levels) begin
    $display("MONITOR %0.3f %m levels %s %b", $realtime, LEVEL_NAMES, levels);
  end

  always @(posedge clk) begin
    if (|strobes) begin
      $display("MONITOR %0.3f %m strobes %s %b", $realtime, STROBE_NAMES, strobes);
    end
  end

endmodule

// --------------------------------------------------------------
// Probes
// --------------------------------------------------------------

bind memory_bist bist_window_monitor #(
  .STROBE_NAMES ("begin_run refuse abort"),
  .STROBE_BITS  (3),
  .LEVEL_NAMES  ("active done"),
  .LEVEL_BITS   (2)
) u_bist_window_monitor (
  .clk     (clk),
  .strobes ({begin_run, refuse, abort}),
  .levels  ({active, done})
);

bind ring_handshake bist_window_monitor #(
  .STROBE_NAMES ("copy_enable command_enable snapshot_enable"),
  .STROBE_BITS  (3),
  .LEVEL_NAMES  ("ring_load request acknowledge"),
  .LEVEL_BITS   (3)
) u_bist_window_monitor (
  .clk     (clk),
  .strobes ({copy_enable, command_enable, snapshot_enable}),
  .levels  ({ring_load, request, acknowledge})
);

// Macro of the level
`ifdef CTC_LONG
bind RM_IHPSG13_2P_1024x32_c2_bm_bist bist_window_monitor #(
`else
bind RM_IHPSG13_2P_512x32_c2_bm_bist bist_window_monitor #(
`endif
  .STROBE_NAMES ("none"),
  .STROBE_BITS  (1),
  .LEVEL_NAMES  ("A_BIST_EN B_BIST_EN"),
  .LEVEL_BITS   (2)
) u_bist_window_monitor (
  .clk     (1'b0),
  .strobes (1'b0),
  .levels  ({A_BIST_EN, B_BIST_EN})
);

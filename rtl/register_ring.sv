// ==============================================================
// register_ring.sv  Configuration and status register ring
// ==============================================================

module register_ring
  import ctc_pkg::*;
(
  input  logic      ring_clk,
  input  logic      ring_rst_n,
  input  logic      ring_in,
  input  logic      ring_load,
  output logic      ring_out,

  input  logic      clk,
  input  logic      clk_rst_n,
  input  logic      scan_en,
  output dp_cfg_t   dp_cfg,
  output dp_cfg_t   dp_update,
  output logic      dp_copy_enable,
  output ctrl_cfg_t ctrl_cfg,
  output logic      cmd_link_reset,
  output logic      cmd_datapath_reset,
  output logic      cmd_bist_start,
  output logic      cmd_clear_status,
  output logic      readback_enable,
  input  status_t   status
);

  // Only the serial bit and the two enables run between the segments,
  // which are placed at opposite ends of the core.
  logic serial;
  logic update_enable;
  logic copy_enable;

  // --------------------------------------------------------------
  // Datapath segment, ring positions 1172 to 299
  // --------------------------------------------------------------

  ring_datapath_segment u_datapath_segment (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_load     (ring_load),
    .update_enable (update_enable),
    .serial_in     (ring_in),
    .serial_out    (serial),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .scan_en       (scan_en),
    .copy_enable   (copy_enable),
    .dp_update     (dp_update),
    .dp_cfg        (dp_cfg)
  );

  assign dp_copy_enable = copy_enable;

  // --------------------------------------------------------------
  // Control segment, ring positions 298 to 0
  // --------------------------------------------------------------

  ring_control_segment u_control_segment (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_load     (ring_load),
    .serial_in     (serial),
    .ring_out      (ring_out),
    .update_enable (update_enable),
    .clk           (clk),
    .clk_rst_n     (clk_rst_n),
    .scan_en       (scan_en),
    .copy_enable     (copy_enable),
    .readback_enable (readback_enable),
    .ctrl_cfg        (ctrl_cfg),
    .status        (status)
  );

  assign cmd_link_reset     = ctrl_cfg.command[CMD_LINK_RESET];
  assign cmd_datapath_reset = ctrl_cfg.command[CMD_DATAPATH_RESET];
  assign cmd_bist_start     = ctrl_cfg.command[CMD_BIST_START];
  assign cmd_clear_status   = ctrl_cfg.command[CMD_CLEAR_STATUS];

endmodule

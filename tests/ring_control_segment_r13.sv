// ==============================================================
// ring_control_segment_r13.sv  Release 1.3 control ring segment, kept as reference
// ==============================================================

module ring_control_segment_r13
  import ctc_pkg::*;
(
  input  logic      ring_clk,
  input  logic      ring_rst_n,
  input  logic      ring_load,
  input  logic      serial_in,
  output logic      ring_out,
  output logic      update_enable,

  input  logic      clk,
  input  logic      clk_rst_n,
  input  logic      scan_en,
  output logic      copy_enable,
  output logic      readback_enable,
  output ctrl_cfg_t ctrl_cfg,
  input  status_t   status
);

  localparam int COMMAND_BITS = 4;

  // --------------------------------------------------------------
  // Handshake and status snapshot
  // --------------------------------------------------------------

  logic    load_accept;
  logic    load_ignored;
  logic    command_enable;
  logic    snapshot_enable;
  status_t snapshot;

  ring_handshake u_handshake (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_load       (ring_load),
    .load_accept     (load_accept),
    .load_ignored    (load_ignored),
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .copy_enable     (copy_enable),
    .command_enable  (command_enable),
    .readback_enable (readback_enable),
    .snapshot_enable (snapshot_enable)
  );

  status_snapshot u_status_snapshot (
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .scan_en         (scan_en),
    .snapshot_enable (snapshot_enable),
    .status          (status),
    .snapshot        (snapshot)
  );

  assign update_enable = load_accept;

  // --------------------------------------------------------------
  // Load error flag
  // --------------------------------------------------------------

  logic ring_error;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_error <= 1'b0;
    end else if (load_ignored) begin
      ring_error <= 1'b1;
    end else if (load_accept) begin
      ring_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------
  // Shift, capture and update registers
  // --------------------------------------------------------------

  logic [CTRL_BITS-1:0] shift_reg;
  ctrl_cfg_t            update_reg;
  ctrl_cfg_t            readback;

  always_comb begin
    readback         = shift_reg[CTRL_CFG_BITS-1:0];
    readback.command = '0;
  end

  // The snapshot is read across clocks without a synchronizer. It was
  // written before the last acknowledge and is written again only after
  // this load's request has reached the core clock side.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_reg <= '0;
    end else if (load_accept) begin
      shift_reg <= {snapshot, ring_error, readback};
    end else if (!ring_load) begin
      shift_reg <= {serial_in, shift_reg[CTRL_BITS-1:1]};
    end
  end

  logic update_clk;

  clock_gate u_update_gate (
    .clk         (ring_clk),
    .enable      (load_accept),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  always_ff @(posedge update_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_reg <= '0;
    end else begin
      update_reg <= shift_reg[CTRL_CFG_BITS-1:0];
    end
  end

  assign ring_out = shift_reg[0];

  // --------------------------------------------------------------
  // Core clock copy and command pulses
  // --------------------------------------------------------------

  logic                                copy_clk;
  logic [CTRL_CFG_BITS-1:COMMAND_BITS] settings;
  logic [COMMAND_BITS-1:0]             command_pulse;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      settings <= '0;
    end else begin
      settings <= update_reg[CTRL_CFG_BITS-1:COMMAND_BITS];
    end
  end

  // Command bits are taken straight from the update register, which
  // is stable until the acknowledge.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      command_pulse <= '0;
    end else if (command_enable) begin
      command_pulse <= update_reg.command;
    end else begin
      command_pulse <= '0;
    end
  end

  assign ctrl_cfg = {settings, command_pulse};

endmodule

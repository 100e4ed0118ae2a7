// ==============================================================
// ring_control_segment.sv  Ring control settings, commands and status
// ==============================================================

module ring_control_segment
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

  // 5 groups of 59 or 60 bits, the update bits all in group 0
  localparam int GROUP_LIMIT = 64;
  localparam int GROUPS      = (CTRL_BITS + GROUP_LIMIT - 1) / GROUP_LIMIT;

  logic [CTRL_BITS-1:0] shift_reg;
  ctrl_cfg_t            update_reg;
  ctrl_cfg_t            readback;
  logic [CTRL_BITS-1:0] shift_next;
  logic                 shift_enable;

  always_comb begin
    readback         = shift_reg[CTRL_CFG_BITS-1:0];
    readback.command = '0;
  end

  // The snapshot is read across clocks without a synchronizer. It was
  // written before the last acknowledge and is written again only after
  // this load's request has reached the core clock side.
  always_comb begin
    if (load_accept) begin
      shift_next = {snapshot, ring_error, readback};
    end else begin
      shift_next = {serial_in, shift_reg[CTRL_BITS-1:1]};
    end
  end

  // The shift gates must stay open on an accepted load, which captures
  // the status readback. Closed on every load, they would keep the bits
  // just shifted in, and each status read would echo the written fields.
  assign shift_enable = !ring_load || load_accept;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int LOW  = g * CTRL_BITS / GROUPS;
    localparam int HIGH = (g + 1) * CTRL_BITS / GROUPS - 1;

    logic shift_clk;

    clock_gate u_shift_gate (
      .clk         (ring_clk),
      .enable      (shift_enable),
      .test_enable (scan_en),
      .gclk        (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        shift_reg[HIGH:LOW] <= '0;
      end else begin
        shift_reg[HIGH:LOW] <= shift_next[HIGH:LOW];
      end
    end

    // Update gate beside the shift gate of the same bits
    if (LOW < CTRL_CFG_BITS) begin : update
      localparam int UPDATE_HIGH = HIGH < CTRL_CFG_BITS ? HIGH : CTRL_CFG_BITS - 1;

      logic update_clk;

      clock_gate u_update_gate (
        .clk         (ring_clk),
        .enable      (load_accept),
        .test_enable (scan_en),
        .gclk        (update_clk)
      );

      always_ff @(posedge update_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          update_reg[UPDATE_HIGH:LOW] <= '0;
        end else begin
          update_reg[UPDATE_HIGH:LOW] <= shift_reg[UPDATE_HIGH:LOW];
        end
      end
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

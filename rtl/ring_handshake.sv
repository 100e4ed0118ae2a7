// ==============================================================
// ring_handshake.sv  Ring load request and acknowledge
// ==============================================================

module ring_handshake (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_load,
  output logic load_accept,
  output logic load_ignored,

  input  logic clk,
  input  logic clk_rst_n,
  output logic copy_enable,
  output logic command_enable,
  output logic readback_enable,
  output logic snapshot_enable
);

  // Steps after the copy cycle: commands at 0, patch readback at 1,
  // snapshot at 3, acknowledge toggles at the last. At 140 MHz five
  // steps would return the acknowledge 50 ns after the request is
  // caught, on a ring edge, so a load at the third ring edge after an
  // accepted one could pass. One more step puts it mid ring period.
`ifdef CTC_FAST
  localparam int STEPS = 6;
`else
  localparam int STEPS = 5;
`endif

  // --------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------

  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic busy;

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign busy         = request != acknowledge_seen;
  assign load_accept  = ring_load && !busy;
  assign load_ignored = ring_load && busy;

  // The update register is loaded on the same edge as the toggle and
  // stays stable until the acknowledge returns.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (load_accept) begin
      request <= !request;
    end
  end

  // --------------------------------------------------------------
  // Core clock side
  // --------------------------------------------------------------

  logic             request_sync;
  logic             request_seen;
  logic [STEPS-1:0] step;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign copy_enable = request_sync != request_seen;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:0], copy_enable};
    end
  end

  assign command_enable  = step[0];
  assign readback_enable = step[1];
  assign snapshot_enable = step[3];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      acknowledge <= 1'b0;
    end else if (step[STEPS-1]) begin
      acknowledge <= !acknowledge;
    end
  end

endmodule

// ==============================================================
// clock_control.sv  Test clock selection and forwarded clock
// ==============================================================

module clock_control (
  input  logic clk,
  input  logic clk_rst_n,
  input  logic smp_clk_pad,
  input  logic ring_clk_pad,
  input  logic test_mode,
  output logic smp_clk,
  output logic ring_clk,
  output logic fwd_clk,
  output logic ro_fwd_clk,
  output logic out_phase
);

  // --------------------------------------------------------------
  // Test mode clock selection
  // --------------------------------------------------------------

  clock_mux u_smp_clk_mux (
    .clk_func  (smp_clk_pad),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (smp_clk)
  );

  clock_mux u_ring_clk_mux (
    .clk_func  (ring_clk_pad),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  // --------------------------------------------------------------
  // Divide by two
  // --------------------------------------------------------------

  // ro_clk and trig_clk both come from this one register. Output
  // registers load while it is high, on the edge where it falls.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      fwd_clk <= 1'b0;
    end else begin
      fwd_clk <= !fwd_clk;
    end
  end

  assign out_phase = fwd_clk;

  // --------------------------------------------------------------
  // Readout clock
  // --------------------------------------------------------------

  // At 140 MHz ro_data reaches the board too late for the ro_clk edge
  // one clk period after its launch. ro_clk therefore leaves from a
  // falling-edge copy of the divider, half a clk period later, and the
  // board gets 1.5 clk periods of setup and 0.5 of hold.
`ifdef CTC_FAST
  always_ff @(negedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ro_fwd_clk <= 1'b0;
    end else begin
      ro_fwd_clk <= fwd_clk;
    end
  end
`else
  assign ro_fwd_clk = fwd_clk;
`endif

endmodule

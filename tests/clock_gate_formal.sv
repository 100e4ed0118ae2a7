// ==============================================================
// clock_gate_formal.sv  Clock gate as latch and AND, for proofs
// ==============================================================

// The proof reads this in place of the kit cell, whose model the
// solver front end cannot read.

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gclk = clk & enable_latched;

endmodule

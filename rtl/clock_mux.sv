// ==============================================================
// clock_mux.sv  Static clock select for test mode
// ==============================================================

// The select changes only with test_mode, which is static in every
// mode, so a plain mux cell serves and no glitch-free switch is needed.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule

// ==============================================================
// reset_mux.sv  Test-mode reset bypass select
// ==============================================================

// A kit mux cell keeps the pad reset apart from the synchronized one,
// so that in functional mode rst_n reaches only the synchronizers.
module reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_out_n
);

  sg13g2_mux2_1 u_mux (
    .A0 (rst_func_n),
    .A1 (rst_test_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule

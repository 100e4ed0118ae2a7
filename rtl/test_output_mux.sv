// ==============================================================
// test_output_mux.sv  Scan outputs onto the readout pads
// ==============================================================

module test_output_mux (
  input  logic       test_mode,
  input  logic [7:0] func_data,
  input  logic [7:0] scan_data,
  output logic [7:0] pad_data
);

  // Kit cells, so that the chain ends can be joined after placement
  for (genvar i = 0; i < 8; i++) begin : bit_mux
    sg13g2_mux2_1 u_mux (
      .A0 (func_data[i]),
      .A1 (scan_data[i]),
      .S  (test_mode),
      .X  (pad_data[i])
    );
  end

endmodule

// ==============================================================
// bondpad_70x70.v  Bond pad cell without function for simulation
// ==============================================================

module bondpad_70x70 (
  inout pad
);
endmodule

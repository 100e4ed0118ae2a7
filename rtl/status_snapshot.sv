// ==============================================================
// status_snapshot.sv  Core clock copy of status for the ring
// ==============================================================

module status_snapshot
  import ctc_pkg::*;
(
  input  logic    clk,
  input  logic    clk_rst_n,
  input  logic    scan_en,
  input  logic    snapshot_enable,
  input  status_t status,
  output status_t snapshot
);

  logic snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= status;
    end
  end

endmodule

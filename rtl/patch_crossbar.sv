// ==============================================================
// patch_crossbar.sv  Channel sums routed to patch select slots
// ==============================================================

module patch_crossbar
  import ctc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        clk_rst_n,
  input  logic                                        datapath_clear,
  input  logic                                        scan_en,
  input  logic                                        in_valid,
  input  logic                                        in_gap,
  input  logic [CHANNELS-1:0][SUM_BITS-1:0]           sums,
  input  logic [PATCHES-1:0][SLOTS-1:0][4:0]          crossbar,
  output logic                                        xb_valid,
  output logic                                        xb_gap,
  output logic [PATCHES-1:0][SLOTS-1:0][SUM_BITS-1:0] slot_sums
);

  localparam int INDEXES = 16;

  // Indexes 12 to 15 select these zero entries.
  logic [INDEXES-1:0][SUM_BITS-1:0] padded;

  assign padded = {{(INDEXES-CHANNELS)*SUM_BITS{1'b0}}, sums};

  // --------------------------------------------------------------
  // Slot select
  // --------------------------------------------------------------

  logic [PATCHES-1:0][SLOTS-1:0][SUM_BITS-1:0] selected;

  for (genvar p = 0; p < PATCHES; p++) begin : patch
    for (genvar s = 0; s < SLOTS; s++) begin : slot
      logic       enable;
      logic [3:0] index;

      assign enable = crossbar[p][s][4];
      assign index  = crossbar[p][s][3:0];

      assign selected[p][s] = enable ? padded[index] : '0;
    end
  end

  // --------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      xb_valid <= 1'b0;
      xb_gap   <= 1'b0;
    end else begin
      xb_valid <= in_valid && !datapath_clear;
      xb_gap   <= in_gap;
    end
  end

  // Slot sums load only with a vector, as nothing reads them without
  // xb_valid.
  logic slots_clk;

  clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (slots_clk)
  );

  always_ff @(posedge slots_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      slot_sums <= '0;
    end else begin
      slot_sums <= selected;
    end
  end

endmodule

// ==============================================================
// neighbor_majority.sv  Next-neighbor majority and patch word
// ==============================================================

module neighbor_majority
  import ctc_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_rst_n,
  input  logic                               datapath_clear,
  input  logic                               scan_en,
  input  logic                               in_valid,
  input  logic [PATCHES-1:0][PATCH_BITS-1:0] patch_sums,
  input  logic [PATCHES-1:0]                 low_gate,
  input  logic [PATCHES-1:0]                 high_gate,
  input  logic [PATCHES-1:0][PATCHES-1:0]    adjacency,
  input  logic [3:0]                         majority_count,
  output logic                               nm_valid,
  output logic [121:0]                       nm_word
);

  localparam int FIELD_BITS = CLIP_BITS + 3;
  localparam int TRIG_MAJOR = PATCHES * FIELD_BITS;
  localparam int TRIG_HIGH  = TRIG_MAJOR + 1;

  // --------------------------------------------------------------
  // Neighbor count
  // --------------------------------------------------------------

  logic [PATCHES-1:0] majority;

  for (genvar p = 0; p < PATCHES; p++) begin : patch
    logic [PATCHES-1:0]     neighbors;
    logic [5:0][1:0]        pair_count;
    logic [2:0][2:0]        quad_count;
    logic [3:0]             count;

    // The patch itself never counts as its own neighbor.
    assign neighbors = low_gate & adjacency[p] & ~(PATCHES'(1) << p);

    // Balanced popcount tree
    for (genvar i = 0; i < 6; i++) begin : pair
      assign pair_count[i] = 2'(neighbors[2*i]) + 2'(neighbors[2*i+1]);
    end

    for (genvar i = 0; i < 3; i++) begin : quad
      assign quad_count[i] = 3'(pair_count[2*i]) + 3'(pair_count[2*i+1]);
    end

    assign count = 4'(quad_count[0]) + 4'(quad_count[1]) + 4'(quad_count[2]);

    assign majority[p] = low_gate[p] && (count >= majority_count);
  end

  // --------------------------------------------------------------
  // Patch word
  // --------------------------------------------------------------

  logic [121:0] word_next;

  for (genvar p = 0; p < PATCHES; p++) begin : field
    logic [CLIP_BITS-1:0] clipped;

    assign clipped = (patch_sums[p] > PATCH_BITS'(2**CLIP_BITS - 1)) ? '1 : patch_sums[p][CLIP_BITS-1:0];

    assign word_next[FIELD_BITS*p +: FIELD_BITS] = {majority[p], high_gate[p], low_gate[p], clipped};
  end

  assign word_next[TRIG_MAJOR] = |majority;
  assign word_next[TRIG_HIGH]  = |high_gate;

  // --------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      nm_valid <= 1'b0;
    end else begin
      nm_valid <= in_valid && !datapath_clear;
    end
  end

  // The word loads only with a vector, as nothing reads it without
  // nm_valid.
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      nm_word <= '0;
    end else begin
      nm_word <= word_next;
    end
  end

endmodule

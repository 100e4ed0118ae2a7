// ==============================================================
// patch_sum.sv  Patch adders, discriminators and coincidence gates
// ==============================================================

module patch_sum
  import ctc_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        clk_rst_n,
  input  logic                                        datapath_clear,
  input  logic                                        scan_en,
  input  logic                                        in_valid,
  input  logic                                        in_gap,
  input  logic [PATCHES-1:0][SLOTS-1:0][SUM_BITS-1:0] slot_sums,
  input  logic [PATCHES-1:0][PATCH_BITS-1:0]          threshold_low,
  input  logic [PATCHES-1:0][PATCH_BITS-1:0]          threshold_high,
  input  logic [2:0]                                  gate_width_low,
  input  logic [2:0]                                  gate_width_high,
  output logic                                        ps_valid,
  output logic [PATCHES-1:0][PATCH_BITS-1:0]          patch_sums,
  output logic [PATCHES-1:0]                          low_gate,
  output logic [PATCHES-1:0]                          high_gate
);

  localparam int PART_BITS = SUM_BITS + 2;
  localparam int LEVELS    = 2;
  localparam int LOW       = 0;
  localparam int HIGH      = 1;

  // --------------------------------------------------------------
  // Stage 1: partial sums of slots 0 to 3 and 4 to 6
  // --------------------------------------------------------------

  logic [PATCHES-1:0][PART_BITS-1:0] front_next;
  logic [PATCHES-1:0][PART_BITS-1:0] back_next;

  for (genvar p = 0; p < PATCHES; p++) begin : partial
    assign front_next[p] = PART_BITS'(slot_sums[p][0]) + PART_BITS'(slot_sums[p][1]) + PART_BITS'(slot_sums[p][2]) + PART_BITS'(slot_sums[p][3]);
    assign back_next[p]  = PART_BITS'(slot_sums[p][4]) + PART_BITS'(slot_sums[p][5]) + PART_BITS'(slot_sums[p][6]);
  end

  logic                              part_valid;
  logic                              part_gap;
  logic [PATCHES-1:0][PART_BITS-1:0] front_sum;
  logic [PATCHES-1:0][PART_BITS-1:0] back_sum;
  logic                              part_clk;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      part_valid <= 1'b0;
      part_gap   <= 1'b0;
    end else begin
      part_valid <= in_valid && !datapath_clear;
      part_gap   <= in_gap;
    end
  end

  // Data registers of both stages load only with a vector, as nothing
  // reads them without the stage's valid bit.
  clock_gate u_part_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (part_clk)
  );

  always_ff @(posedge part_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      front_sum <= '0;
      back_sum  <= '0;
    end else begin
      front_sum <= front_next;
      back_sum  <= back_next;
    end
  end

  // --------------------------------------------------------------
  // Stage 2: patch sum and discriminators
  // --------------------------------------------------------------

  logic [PATCHES-1:0][PATCH_BITS-1:0]             total;
  logic [LEVELS-1:0][PATCHES-1:0][PATCH_BITS-1:0] threshold;
  logic [LEVELS-1:0][PATCHES-1:0]                 hit;

  assign threshold[LOW]  = threshold_low;
  assign threshold[HIGH] = threshold_high;

  for (genvar p = 0; p < PATCHES; p++) begin : discriminate
    assign total[p] = PATCH_BITS'(front_sum[p]) + PATCH_BITS'(back_sum[p]);

    for (genvar t = 0; t < LEVELS; t++) begin : level
      assign hit[t][p] = total[p] >= threshold[t][p];
    end
  end

  // --------------------------------------------------------------
  // Coincidence gates
  // --------------------------------------------------------------

  // A hit loads the counter with the width setting, and the gate stays
  // open while the counter is above zero, so a width setting of w opens
  // the gate for w+1 valid vectors. A gap closes it before its own hit.
  logic [LEVELS-1:0][2:0]               width;
  logic [LEVELS-1:0][PATCHES-1:0][2:0]  count;
  logic [LEVELS-1:0][PATCHES-1:0][2:0]  count_next;
  logic [LEVELS-1:0][PATCHES-1:0]       gate_next;

  assign width[LOW]  = gate_width_low;
  assign width[HIGH] = gate_width_high;

  for (genvar t = 0; t < LEVELS; t++) begin : gate_level
    for (genvar p = 0; p < PATCHES; p++) begin : gate_patch
      logic open;

      assign open = !part_gap && (count[t][p] != 3'd0);

      assign gate_next[t][p] = hit[t][p] || open;

      assign count_next[t][p] = hit[t][p] ? width[t] : (open ? count[t][p] - 3'd1 : 3'd0);
    end
  end

  logic count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (part_valid | datapath_clear),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      count <= '0;
    end else if (datapath_clear) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // --------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ps_valid <= 1'b0;
    end else begin
      ps_valid <= part_valid && !datapath_clear;
    end
  end

  always_ff @(posedge output_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      patch_sums <= '0;
      low_gate   <= '0;
      high_gate  <= '0;
    end else begin
      patch_sums <= total;
      low_gate   <= gate_next[LOW];
      high_gate  <= gate_next[HIGH];
    end
  end

endmodule

// ==============================================================
// align_delay_r13.sv  Release 1.3 alignment line, the miter reference
// ==============================================================

module align_delay_r13
  import ctc_pkg::*;
#(
  parameter int ALIGN_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     clk_rst_n,
  input  logic                     datapath_clear,
  input  logic                     scan_en,
  input  logic                     vec_valid,
  input  logic                     vec_gap,
  input  logic [VECTOR_BITS-1:0]   vec_data,
  input  logic [CHANNELS-1:0][4:0] delay,
  output logic [VECTOR_BITS-1:0]   aligned
);

  localparam int LAST_TAP = ALIGN_DEPTH - 1;
  localparam int TAP_BITS = $clog2(ALIGN_DEPTH);

  // --------------------------------------------------------------
  // Alignment line
  // --------------------------------------------------------------

  // line[c][k] holds the sample of channel c from k valid vectors ago.
  logic [CHANNELS-1:0][LAST_TAP:1][SAMPLE_BITS-1:0] line;
  logic                                              line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (vec_valid | datapath_clear),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      line <= '0;
    end else if (datapath_clear) begin
      line <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        line[c][1] <= vec_data[c*SAMPLE_BITS +: SAMPLE_BITS];
        for (int k = 2; k <= LAST_TAP; k++) begin
          line[c][k] <= vec_gap ? '0 : line[c][k-1];
        end
      end
    end
  end

  // --------------------------------------------------------------
  // Tap select
  // --------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic [LAST_TAP:0][SAMPLE_BITS-1:0] taps;
    logic [TAP_BITS-1:0]                tap;
    logic [SAMPLE_BITS-1:0]             selected;
    logic                               blank;

    assign taps[0]          = vec_data[c*SAMPLE_BITS +: SAMPLE_BITS];
    assign taps[LAST_TAP:1] = line[c];

    // Settings past the end of the line read its last tap.
    assign tap = (delay[c] > 5'(LAST_TAP)) ? TAP_BITS'(LAST_TAP) : TAP_BITS'(delay[c]);

    assign selected = taps[tap];

    // A gap vector sees zeros for every earlier sample.
    assign blank = vec_gap && (tap != '0);

    assign aligned[c*SAMPLE_BITS +: SAMPLE_BITS] = blank ? '0 : selected;
  end

endmodule

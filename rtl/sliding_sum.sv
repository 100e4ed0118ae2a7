// ==============================================================
// sliding_sum.sv  Per-channel sum of the last one to four samples
// ==============================================================

module sliding_sum
  import ctc_pkg::*;
(
  input  logic                              clk,
  input  logic                              clk_rst_n,
  input  logic                              datapath_clear,
  input  logic                              scan_en,
  input  logic                              in_valid,
  input  logic                              in_gap,
  input  logic [VECTOR_BITS-1:0]            in_sample,
  input  logic [CHANNELS-1:0][1:0]          sum_length,
  output logic                              sum_valid,
  output logic                              sum_gap,
  output logic [CHANNELS-1:0][SUM_BITS-1:0] sums
);

  logic [CHANNELS-1:0][SUM_BITS-1:0] window_sum;

  // --------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------

  logic history_clk;
  logic sums_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (in_valid | datapath_clear),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (sums_clk)
  );

  // --------------------------------------------------------------
  // Window sums
  // --------------------------------------------------------------

  // The history keeps the running sums of the last one, two and three
  // samples instead of the samples, so that the window and each history
  // update take a single adder behind the alignment tap mux.
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    logic [SAMPLE_BITS-1:0]   current;
    logic [SAMPLE_BITS-1:0]   prior_one;
    logic [SAMPLE_BITS:0]     prior_two;
    logic [SAMPLE_BITS+1:0]   prior_three;
    logic [SUM_BITS-1:0]      prior_window;
    logic [SAMPLE_BITS-1:0]   keep_one;
    logic [SAMPLE_BITS:0]     keep_two;

    assign current = in_sample[c*SAMPLE_BITS +: SAMPLE_BITS];

    // A gap vector sums its own sample alone.
    always_comb begin
      case (sum_length[c])
        2'd0:    prior_window = '0;
        2'd1:    prior_window = SUM_BITS'(prior_one);
        2'd2:    prior_window = SUM_BITS'(prior_two);
        default: prior_window = SUM_BITS'(prior_three);
      endcase
      if (in_gap) begin
        prior_window = '0;
      end
    end

    assign window_sum[c] = SUM_BITS'(current) + prior_window;

    // Running sums
    assign keep_one = in_gap ? '0 : prior_one;
    assign keep_two = in_gap ? '0 : prior_two;

    always_ff @(posedge history_clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        prior_one   <= '0;
        prior_two   <= '0;
        prior_three <= '0;
      end else if (datapath_clear) begin
        prior_one   <= '0;
        prior_two   <= '0;
        prior_three <= '0;
      end else begin
        prior_one   <= current;
        prior_two   <= (SAMPLE_BITS+1)'(current) + (SAMPLE_BITS+1)'(keep_one);
        prior_three <= (SAMPLE_BITS+2)'(current) + (SAMPLE_BITS+2)'(keep_two);
      end
    end
  end

  // --------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------

  // The sums load only with a vector, as nothing reads them without
  // sum_valid.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sum_valid <= 1'b0;
      sum_gap   <= 1'b0;
    end else begin
      sum_valid <= in_valid && !datapath_clear;
      sum_gap   <= in_gap;
    end
  end

  always_ff @(posedge sums_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      sums <= '0;
    end else begin
      sums <= window_sum;
    end
  end

endmodule

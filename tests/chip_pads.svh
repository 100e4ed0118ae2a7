// ==============================================================
// chip_pads.svh  Pad signals and the chip under test
// ==============================================================

logic        clk;
logic        rst_n;
logic        accept;
logic        smp_clk;
logic        smp_valid;
logic [47:0] smp_data;
logic        ring_clk;
logic        ring_in;
logic        ring_load;
logic        test_mode;
logic        scan_en;
wire  [7:0]  ro_data;
wire         ro_clk;
wire         ro_valid;
wire  [1:0]  trig;
wire         trig_clk;
wire         ring_out;

// CTC_LONG and CTC_FAST select the other levels, whose top modules have
// the same ports
`ifdef CTC_LONG
ctc_chip_long dut (
`elsif CTC_FAST
ctc_chip_fast dut (
`else
ctc_chip dut (
`endif
  .smp_data  (smp_data),
  .smp_clk   (smp_clk),
  .smp_valid (smp_valid),
  .ro_data   (ro_data),
  .ro_clk    (ro_clk),
  .ro_valid  (ro_valid),
  .clk       (clk),
  .rst_n     (rst_n),
  .accept    (accept),
  .trig      (trig),
  .trig_clk  (trig_clk),
  .ring_clk  (ring_clk),
  .ring_in   (ring_in),
  .ring_out  (ring_out),
  .ring_load (ring_load),
  .test_mode (test_mode),
  .scan_en   (scan_en)
);

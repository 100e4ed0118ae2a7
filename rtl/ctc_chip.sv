// ==============================================================
// ctc_chip.sv  Sector trigger chip with its pad ring
// ==============================================================

// Ports are nets because every pad pin on the package side is inout.
// CTC_LONG and CTC_FAST give the long-history level and the 140 MHz
// speed grade their own names.
`ifdef CTC_LONG
module ctc_chip_long #(
`elsif CTC_FAST
module ctc_chip_fast #(
`else
module ctc_chip #(
`endif
  parameter int ALIGN_DEPTH = 24
) (
  input  wire [47:0] smp_data,
  input  wire        smp_clk,
  input  wire        smp_valid,
  output wire [7:0]  ro_data,
  output wire        ro_clk,
  output wire        ro_valid,
  input  wire        clk,
  input  wire        rst_n,
  input  wire        accept,
  output wire [1:0]  trig,
  output wire        trig_clk,
  input  wire        ring_clk,
  input  wire        ring_in,
  output wire        ring_out,
  input  wire        ring_load,
  input  wire        test_mode,
  input  wire        scan_en
);

  // --------------------------------------------------------------
  // Core
  // --------------------------------------------------------------

  logic [47:0] core_smp_data;
  logic        core_smp_clk;
  logic        core_smp_valid;
  logic [7:0]  core_ro_data;
  logic        core_ro_clk;
  logic        core_ro_valid;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_accept;
  logic [1:0]  core_trig;
  logic        core_trig_clk;
  logic        core_ring_clk;
  logic        core_ring_in;
  logic        core_ring_out;
  logic        core_ring_load;
  logic        core_test_mode;
  logic        core_scan_en;

  ctc_core #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) u_core (
    .clk       (core_clk),
    .smp_clk   (core_smp_clk),
    .ring_clk  (core_ring_clk),
    .rst_n     (core_rst_n),
    .accept    (core_accept),
    .smp_data  (core_smp_data),
    .smp_valid (core_smp_valid),
    .ring_in   (core_ring_in),
    .ring_load (core_ring_load),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .ro_data   (core_ro_data),
    .ro_valid  (core_ro_valid),
    .ro_clk    (core_ro_clk),
    .trig      (core_trig),
    .trig_clk  (core_trig_clk),
    .ring_out  (core_ring_out)
  );

  // --------------------------------------------------------------
  // South row, from the west
  // --------------------------------------------------------------

  // smp_data[7:0] also carry the scan inputs and ro_data[7:0] the
  // scan outputs.
  sg13g2_IOPadIn u_pad_s01_smp_data0 (
    .pad (smp_data[0]),
    .p2c (core_smp_data[0])
  );

  sg13g2_IOPadIn u_pad_s02_smp_data1 (
    .pad (smp_data[1]),
    .p2c (core_smp_data[1])
  );

  sg13g2_IOPadIn u_pad_s03_smp_data2 (
    .pad (smp_data[2]),
    .p2c (core_smp_data[2])
  );

  sg13g2_IOPadIn u_pad_s04_smp_data3 (
    .pad (smp_data[3]),
    .p2c (core_smp_data[3])
  );

  sg13g2_IOPadIn u_pad_s05_smp_data4 (
    .pad (smp_data[4]),
    .p2c (core_smp_data[4])
  );

  sg13g2_IOPadIn u_pad_s06_smp_data5 (
    .pad (smp_data[5]),
    .p2c (core_smp_data[5])
  );

  sg13g2_IOPadIn u_pad_s07_smp_data6 (
    .pad (smp_data[6]),
    .p2c (core_smp_data[6])
  );

  sg13g2_IOPadIn u_pad_s08_smp_data7 (
    .pad (smp_data[7]),
    .p2c (core_smp_data[7])
  );

  sg13g2_IOPadIn u_pad_s09_smp_data8 (
    .pad (smp_data[8]),
    .p2c (core_smp_data[8])
  );

  sg13g2_IOPadIn u_pad_s10_smp_data9 (
    .pad (smp_data[9]),
    .p2c (core_smp_data[9])
  );

  sg13g2_IOPadIn u_pad_s11_smp_data10 (
    .pad (smp_data[10]),
    .p2c (core_smp_data[10])
  );

  sg13g2_IOPadIn u_pad_s12_smp_data11 (
    .pad (smp_data[11]),
    .p2c (core_smp_data[11])
  );

  sg13g2_IOPadIn u_pad_s13_smp_data12 (
    .pad (smp_data[12]),
    .p2c (core_smp_data[12])
  );

  sg13g2_IOPadIn u_pad_s14_smp_data13 (
    .pad (smp_data[13]),
    .p2c (core_smp_data[13])
  );

  sg13g2_IOPadIn u_pad_s15_smp_data14 (
    .pad (smp_data[14]),
    .p2c (core_smp_data[14])
  );

  sg13g2_IOPadIn u_pad_s16_smp_data15 (
    .pad (smp_data[15]),
    .p2c (core_smp_data[15])
  );

  sg13g2_IOPadIn u_pad_s17_smp_data16 (
    .pad (smp_data[16]),
    .p2c (core_smp_data[16])
  );

  sg13g2_IOPadIn u_pad_s18_smp_data17 (
    .pad (smp_data[17]),
    .p2c (core_smp_data[17])
  );

  sg13g2_IOPadIn u_pad_s19_smp_data18 (
    .pad (smp_data[18]),
    .p2c (core_smp_data[18])
  );

  sg13g2_IOPadIn u_pad_s20_smp_data19 (
    .pad (smp_data[19]),
    .p2c (core_smp_data[19])
  );

  sg13g2_IOPadIn u_pad_s21_smp_data20 (
    .pad (smp_data[20]),
    .p2c (core_smp_data[20])
  );

  sg13g2_IOPadIn u_pad_s22_smp_data21 (
    .pad (smp_data[21]),
    .p2c (core_smp_data[21])
  );

  sg13g2_IOPadIn u_pad_s23_smp_data22 (
    .pad (smp_data[22]),
    .p2c (core_smp_data[22])
  );

  sg13g2_IOPadIn u_pad_s24_smp_data23 (
    .pad (smp_data[23]),
    .p2c (core_smp_data[23])
  );

  sg13g2_IOPadIn u_pad_s25_smp_data24 (
    .pad (smp_data[24]),
    .p2c (core_smp_data[24])
  );

  sg13g2_IOPadIn u_pad_s26_smp_data25 (
    .pad (smp_data[25]),
    .p2c (core_smp_data[25])
  );

  sg13g2_IOPadIn u_pad_s27_smp_data26 (
    .pad (smp_data[26]),
    .p2c (core_smp_data[26])
  );

  sg13g2_IOPadIn u_pad_s28_smp_data27 (
    .pad (smp_data[27]),
    .p2c (core_smp_data[27])
  );

  sg13g2_IOPadIn u_pad_s29_smp_data28 (
    .pad (smp_data[28]),
    .p2c (core_smp_data[28])
  );

  sg13g2_IOPadIn u_pad_s30_smp_data29 (
    .pad (smp_data[29]),
    .p2c (core_smp_data[29])
  );

  sg13g2_IOPadIn u_pad_s31_smp_data30 (
    .pad (smp_data[30]),
    .p2c (core_smp_data[30])
  );

  sg13g2_IOPadIn u_pad_s32_smp_data31 (
    .pad (smp_data[31]),
    .p2c (core_smp_data[31])
  );

  sg13g2_IOPadIn u_pad_s33_smp_data32 (
    .pad (smp_data[32]),
    .p2c (core_smp_data[32])
  );

  sg13g2_IOPadIn u_pad_s34_smp_data33 (
    .pad (smp_data[33]),
    .p2c (core_smp_data[33])
  );

  sg13g2_IOPadIn u_pad_s35_smp_data34 (
    .pad (smp_data[34]),
    .p2c (core_smp_data[34])
  );

  sg13g2_IOPadIn u_pad_s36_smp_data35 (
    .pad (smp_data[35]),
    .p2c (core_smp_data[35])
  );

  sg13g2_IOPadIn u_pad_s37_smp_data36 (
    .pad (smp_data[36]),
    .p2c (core_smp_data[36])
  );

  sg13g2_IOPadIn u_pad_s38_smp_data37 (
    .pad (smp_data[37]),
    .p2c (core_smp_data[37])
  );

  sg13g2_IOPadIn u_pad_s39_smp_data38 (
    .pad (smp_data[38]),
    .p2c (core_smp_data[38])
  );

  sg13g2_IOPadIn u_pad_s40_smp_data39 (
    .pad (smp_data[39]),
    .p2c (core_smp_data[39])
  );

  sg13g2_IOPadIn u_pad_s41_smp_data40 (
    .pad (smp_data[40]),
    .p2c (core_smp_data[40])
  );

  sg13g2_IOPadIn u_pad_s42_smp_data41 (
    .pad (smp_data[41]),
    .p2c (core_smp_data[41])
  );

  sg13g2_IOPadIn u_pad_s43_smp_data42 (
    .pad (smp_data[42]),
    .p2c (core_smp_data[42])
  );

  sg13g2_IOPadIn u_pad_s44_smp_data43 (
    .pad (smp_data[43]),
    .p2c (core_smp_data[43])
  );

  sg13g2_IOPadIn u_pad_s45_smp_data44 (
    .pad (smp_data[44]),
    .p2c (core_smp_data[44])
  );

  sg13g2_IOPadIn u_pad_s46_smp_data45 (
    .pad (smp_data[45]),
    .p2c (core_smp_data[45])
  );

  sg13g2_IOPadIn u_pad_s47_smp_data46 (
    .pad (smp_data[46]),
    .p2c (core_smp_data[46])
  );

  sg13g2_IOPadIn u_pad_s48_smp_data47 (
    .pad (smp_data[47]),
    .p2c (core_smp_data[47])
  );

  sg13g2_IOPadIn u_pad_s49_smp_clk (
    .pad (smp_clk),
    .p2c (core_smp_clk)
  );

  sg13g2_IOPadIn u_pad_s50_smp_valid (
    .pad (smp_valid),
    .p2c (core_smp_valid)
  );

  sg13g2_IOPadOut16mA u_pad_s51_ro_data0 (
    .pad (ro_data[0]),
    .c2p (core_ro_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_s52_ro_data1 (
    .pad (ro_data[1]),
    .c2p (core_ro_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_s53_ro_data2 (
    .pad (ro_data[2]),
    .c2p (core_ro_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_s54_ro_data3 (
    .pad (ro_data[3]),
    .c2p (core_ro_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_s55_ro_data4 (
    .pad (ro_data[4]),
    .c2p (core_ro_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_s56_ro_data5 (
    .pad (ro_data[5]),
    .c2p (core_ro_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_s57_ro_data6 (
    .pad (ro_data[6]),
    .c2p (core_ro_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_s58_ro_data7 (
    .pad (ro_data[7]),
    .c2p (core_ro_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_s59_ro_clk (
    .pad (ro_clk),
    .c2p (core_ro_clk)
  );

  sg13g2_IOPadOut16mA u_pad_s60_ro_valid (
    .pad (ro_valid),
    .c2p (core_ro_valid)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_s61_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s62_iovss ();
  (* keep *) sg13g2_IOPadVdd   u_pad_s63_vdd   ();
  (* keep *) sg13g2_IOPadVss   u_pad_s64_vss   ();
  (* keep *) sg13g2_IOPadVdd   u_pad_s65_vdd   ();
  (* keep *) sg13g2_IOPadVss   u_pad_s66_vss   ();

  // --------------------------------------------------------------
  // West side, from the south
  // --------------------------------------------------------------

  sg13g2_IOPadIn u_pad_w01_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_w02_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_w03_accept (
    .pad (accept),
    .p2c (core_accept)
  );

  sg13g2_IOPadOut30mA u_pad_w04_trig0 (
    .pad (trig[0]),
    .c2p (core_trig[0])
  );

  sg13g2_IOPadOut30mA u_pad_w05_trig1 (
    .pad (trig[1]),
    .c2p (core_trig[1])
  );

  sg13g2_IOPadOut30mA u_pad_w06_trig_clk (
    .pad (trig_clk),
    .c2p (core_trig_clk)
  );

  // --------------------------------------------------------------
  // East side, from the south
  // --------------------------------------------------------------

  sg13g2_IOPadIn u_pad_e01_ring_clk (
    .pad (ring_clk),
    .p2c (core_ring_clk)
  );

  sg13g2_IOPadIn u_pad_e02_ring_in (
    .pad (ring_in),
    .p2c (core_ring_in)
  );

  sg13g2_IOPadOut16mA u_pad_e03_ring_out (
    .pad (ring_out),
    .c2p (core_ring_out)
  );

  sg13g2_IOPadIn u_pad_e04_ring_load (
    .pad (ring_load),
    .p2c (core_ring_load)
  );

  sg13g2_IOPadIn u_pad_e05_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_e06_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  // --------------------------------------------------------------
  // North row, from the west
  // --------------------------------------------------------------

  (* keep *) sg13g2_IOPadVdd   u_pad_n01_vdd   ();
  (* keep *) sg13g2_IOPadVss   u_pad_n02_vss   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n03_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n04_iovss ();
  (* keep *) sg13g2_IOPadVdd   u_pad_n05_vdd   ();
  (* keep *) sg13g2_IOPadVss   u_pad_n06_vss   ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n07_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n08_iovss ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n09_iovdd ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n10_iovss ();

endmodule

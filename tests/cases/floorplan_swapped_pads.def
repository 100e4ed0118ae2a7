# expect: FAIL pads south
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctc_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6580000 1247400 ) ;
ROW ROW_0 CoreSite 365280 366660 N DO 12186 BY 1 STEP 480 0 ;
ROW ROW_135_1 CoreSite 365280 876960 FS DO 3367 BY 1 STEP 480 0 ;
COMPONENTS 94 ;
    - u_core.patch_mem\[0\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2001600 660970 ) N ;
    - u_core.patch_mem\[1\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2707090 660970 ) N ;
    - u_core.patch_mem\[2\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 3412580 660970 ) N ;
    - u_core.patch_mem\[3\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4118070 660970 ) N ;
    - u_core.raw_mem\[0\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4823560 660970 ) N ;
    - u_core.raw_mem\[1\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 5529050 660970 ) N ;
    - u_pad_e01_ring_clk sg13g2_IOPadIn + FIXED ( 6260000 331000 ) W ;
    - u_pad_e02_ring_in sg13g2_IOPadIn + FIXED ( 6260000 432000 ) W ;
    - u_pad_e03_ring_out sg13g2_IOPadOut16mA + FIXED ( 6260000 533000 ) W ;
    - u_pad_e04_ring_load sg13g2_IOPadIn + FIXED ( 6260000 634000 ) W ;
    - u_pad_e05_test_mode sg13g2_IOPadIn + FIXED ( 6260000 736000 ) W ;
    - u_pad_e06_scan_en sg13g2_IOPadIn + FIXED ( 6260000 837000 ) W ;
    - u_pad_n01_vdd sg13g2_IOPadVdd + FIXED ( 577000 927000 ) FS ;
    - u_pad_n02_vss sg13g2_IOPadVss + FIXED ( 1171000 927000 ) FS ;
    - u_pad_n03_iovdd sg13g2_IOPadIOVdd + FIXED ( 1765000 927000 ) FS ;
    - u_pad_n04_iovss sg13g2_IOPadIOVss + FIXED ( 2359000 927000 ) FS ;
    - u_pad_n05_vdd sg13g2_IOPadVdd + FIXED ( 2953000 927000 ) FS ;
    - u_pad_n06_vss sg13g2_IOPadVss + FIXED ( 3547000 927000 ) FS ;
    - u_pad_n07_iovdd sg13g2_IOPadIOVdd + FIXED ( 4141000 927000 ) FS ;
    - u_pad_n08_iovss sg13g2_IOPadIOVss + FIXED ( 4735000 927000 ) FS ;
    - u_pad_n09_iovdd sg13g2_IOPadIOVdd + FIXED ( 5329000 927000 ) FS ;
    - u_pad_n10_iovss sg13g2_IOPadIOVss + FIXED ( 5923000 927000 ) FS ;
    - u_pad_s01_smp_data0 sg13g2_IOPadIn + FIXED ( 325000 140000 ) N ;
    - u_pad_s02_smp_data1 sg13g2_IOPadIn + FIXED ( 415000 140000 ) N ;
    - u_pad_s03_smp_data2 sg13g2_IOPadIn + FIXED ( 505000 140000 ) N ;
    - u_pad_s04_smp_data3 sg13g2_IOPadIn + FIXED ( 685000 140000 ) N ;
    - u_pad_s05_smp_data4 sg13g2_IOPadIn + FIXED ( 595000 140000 ) N ;
    - u_pad_s06_smp_data5 sg13g2_IOPadIn + FIXED ( 775000 140000 ) N ;
    - u_pad_s07_smp_data6 sg13g2_IOPadIn + FIXED ( 865000 140000 ) N ;
    - u_pad_s08_smp_data7 sg13g2_IOPadIn + FIXED ( 955000 140000 ) N ;
    - u_pad_s09_smp_data8 sg13g2_IOPadIn + FIXED ( 1045000 140000 ) N ;
    - u_pad_s10_smp_data9 sg13g2_IOPadIn + FIXED ( 1135000 140000 ) N ;
    - u_pad_s11_smp_data10 sg13g2_IOPadIn + FIXED ( 1225000 140000 ) N ;
    - u_pad_s12_smp_data11 sg13g2_IOPadIn + FIXED ( 1315000 140000 ) N ;
    - u_pad_s13_smp_data12 sg13g2_IOPadIn + FIXED ( 1405000 140000 ) N ;
    - u_pad_s14_smp_data13 sg13g2_IOPadIn + FIXED ( 1495000 140000 ) N ;
    - u_pad_s15_smp_data14 sg13g2_IOPadIn + FIXED ( 1585000 140000 ) N ;
    - u_pad_s16_smp_data15 sg13g2_IOPadIn + FIXED ( 1675000 140000 ) N ;
    - u_pad_s17_smp_data16 sg13g2_IOPadIn + FIXED ( 1765000 140000 ) N ;
    - u_pad_s18_smp_data17 sg13g2_IOPadIn + FIXED ( 1855000 140000 ) N ;
    - u_pad_s19_smp_data18 sg13g2_IOPadIn + FIXED ( 1945000 140000 ) N ;
    - u_pad_s20_smp_data19 sg13g2_IOPadIn + FIXED ( 2035000 140000 ) N ;
    - u_pad_s21_smp_data20 sg13g2_IOPadIn + FIXED ( 2125000 140000 ) N ;
    - u_pad_s22_smp_data21 sg13g2_IOPadIn + FIXED ( 2215000 140000 ) N ;
    - u_pad_s23_smp_data22 sg13g2_IOPadIn + FIXED ( 2305000 140000 ) N ;
    - u_pad_s24_smp_data23 sg13g2_IOPadIn + FIXED ( 2395000 140000 ) N ;
    - u_pad_s25_smp_data24 sg13g2_IOPadIn + FIXED ( 2485000 140000 ) N ;
    - u_pad_s26_smp_data25 sg13g2_IOPadIn + FIXED ( 2575000 140000 ) N ;
    - u_pad_s27_smp_data26 sg13g2_IOPadIn + FIXED ( 2665000 140000 ) N ;
    - u_pad_s28_smp_data27 sg13g2_IOPadIn + FIXED ( 2755000 140000 ) N ;
    - u_pad_s29_smp_data28 sg13g2_IOPadIn + FIXED ( 2845000 140000 ) N ;
    - u_pad_s30_smp_data29 sg13g2_IOPadIn + FIXED ( 2935000 140000 ) N ;
    - u_pad_s31_smp_data30 sg13g2_IOPadIn + FIXED ( 3025000 140000 ) N ;
    - u_pad_s32_smp_data31 sg13g2_IOPadIn + FIXED ( 3115000 140000 ) N ;
    - u_pad_s33_smp_data32 sg13g2_IOPadIn + FIXED ( 3205000 140000 ) N ;
    - u_pad_s34_smp_data33 sg13g2_IOPadIn + FIXED ( 3295000 140000 ) N ;
    - u_pad_s35_smp_data34 sg13g2_IOPadIn + FIXED ( 3385000 140000 ) N ;
    - u_pad_s36_smp_data35 sg13g2_IOPadIn + FIXED ( 3475000 140000 ) N ;
    - u_pad_s37_smp_data36 sg13g2_IOPadIn + FIXED ( 3565000 140000 ) N ;
    - u_pad_s38_smp_data37 sg13g2_IOPadIn + FIXED ( 3655000 140000 ) N ;
    - u_pad_s39_smp_data38 sg13g2_IOPadIn + FIXED ( 3745000 140000 ) N ;
    - u_pad_s40_smp_data39 sg13g2_IOPadIn + FIXED ( 3835000 140000 ) N ;
    - u_pad_s41_smp_data40 sg13g2_IOPadIn + FIXED ( 3925000 140000 ) N ;
    - u_pad_s42_smp_data41 sg13g2_IOPadIn + FIXED ( 4015000 140000 ) N ;
    - u_pad_s43_smp_data42 sg13g2_IOPadIn + FIXED ( 4105000 140000 ) N ;
    - u_pad_s44_smp_data43 sg13g2_IOPadIn + FIXED ( 4195000 140000 ) N ;
    - u_pad_s45_smp_data44 sg13g2_IOPadIn + FIXED ( 4285000 140000 ) N ;
    - u_pad_s46_smp_data45 sg13g2_IOPadIn + FIXED ( 4375000 140000 ) N ;
    - u_pad_s47_smp_data46 sg13g2_IOPadIn + FIXED ( 4465000 140000 ) N ;
    - u_pad_s48_smp_data47 sg13g2_IOPadIn + FIXED ( 4555000 140000 ) N ;
    - u_pad_s49_smp_clk sg13g2_IOPadIn + FIXED ( 4645000 140000 ) N ;
    - u_pad_s50_smp_valid sg13g2_IOPadIn + FIXED ( 4735000 140000 ) N ;
    - u_pad_s51_ro_data0 sg13g2_IOPadOut16mA + FIXED ( 4825000 140000 ) N ;
    - u_pad_s52_ro_data1 sg13g2_IOPadOut16mA + FIXED ( 4915000 140000 ) N ;
    - u_pad_s53_ro_data2 sg13g2_IOPadOut16mA + FIXED ( 5005000 140000 ) N ;
    - u_pad_s54_ro_data3 sg13g2_IOPadOut16mA + FIXED ( 5095000 140000 ) N ;
    - u_pad_s55_ro_data4 sg13g2_IOPadOut16mA + FIXED ( 5185000 140000 ) N ;
    - u_pad_s56_ro_data5 sg13g2_IOPadOut16mA + FIXED ( 5275000 140000 ) N ;
    - u_pad_s57_ro_data6 sg13g2_IOPadOut16mA + FIXED ( 5365000 140000 ) N ;
    - u_pad_s58_ro_data7 sg13g2_IOPadOut16mA + FIXED ( 5455000 140000 ) N ;
    - u_pad_s59_ro_clk sg13g2_IOPadOut16mA + FIXED ( 5545000 140000 ) N ;
    - u_pad_s60_ro_valid sg13g2_IOPadOut16mA + FIXED ( 5635000 140000 ) N ;
    - u_pad_s61_iovdd sg13g2_IOPadIOVdd + FIXED ( 5725000 140000 ) N ;
    - u_pad_s62_iovss sg13g2_IOPadIOVss + FIXED ( 5815000 140000 ) N ;
    - u_pad_s63_vdd sg13g2_IOPadVdd + FIXED ( 5905000 140000 ) N ;
    - u_pad_s64_vss sg13g2_IOPadVss + FIXED ( 5995000 140000 ) N ;
    - u_pad_s65_vdd sg13g2_IOPadVdd + FIXED ( 6085000 140000 ) N ;
    - u_pad_s66_vss sg13g2_IOPadVss + FIXED ( 6175000 140000 ) N ;
    - u_pad_w01_clk sg13g2_IOPadIn + FIXED ( 140000 331000 ) FW ;
    - u_pad_w02_rst_n sg13g2_IOPadIn + FIXED ( 140000 432000 ) FW ;
    - u_pad_w03_accept sg13g2_IOPadIn + FIXED ( 140000 533000 ) FW ;
    - u_pad_w04_trig0 sg13g2_IOPadOut30mA + FIXED ( 140000 634000 ) FW ;
    - u_pad_w05_trig1 sg13g2_IOPadOut30mA + FIXED ( 140000 736000 ) FW ;
    - u_pad_w06_trig_clk sg13g2_IOPadOut30mA + FIXED ( 140000 837000 ) FW ;
END COMPONENTS
PINS 72 ;
    - accept + NET accept + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 141500 573000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 573000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 141500 371000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 371000 ) N ;
    - ring_clk + NET ring_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 6438500 371000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 6475000 371000 ) N ;
    - ring_in + NET ring_in + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 6438500 472000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 6475000 472000 ) N ;
    - ring_load + NET ring_load + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 6438500 674000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 6475000 674000 ) N ;
    - ring_out + NET ring_out + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 6438500 573000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 6475000 573000 ) N ;
    - ro_clk + NET ro_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5585000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5585000 105000 ) N ;
    - ro_data[0] + NET ro_data[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4865000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4865000 105000 ) N ;
    - ro_data[1] + NET ro_data[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4955000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4955000 105000 ) N ;
    - ro_data[2] + NET ro_data[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5045000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5045000 105000 ) N ;
    - ro_data[3] + NET ro_data[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5135000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5135000 105000 ) N ;
    - ro_data[4] + NET ro_data[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5225000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5225000 105000 ) N ;
    - ro_data[5] + NET ro_data[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5315000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5315000 105000 ) N ;
    - ro_data[6] + NET ro_data[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5405000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5405000 105000 ) N ;
    - ro_data[7] + NET ro_data[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5495000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5495000 105000 ) N ;
    - ro_valid + NET ro_valid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 5675000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 5675000 105000 ) N ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 141500 472000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 472000 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 6438500 877000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 6475000 877000 ) N ;
    - smp_clk + NET smp_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4685000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4685000 105000 ) N ;
    - smp_data[0] + NET smp_data[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 365000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 365000 105000 ) N ;
    - smp_data[10] + NET smp_data[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1265000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1265000 105000 ) N ;
    - smp_data[11] + NET smp_data[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1355000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1355000 105000 ) N ;
    - smp_data[12] + NET smp_data[12] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1445000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1445000 105000 ) N ;
    - smp_data[13] + NET smp_data[13] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1535000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1535000 105000 ) N ;
    - smp_data[14] + NET smp_data[14] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1625000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1625000 105000 ) N ;
    - smp_data[15] + NET smp_data[15] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1715000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1715000 105000 ) N ;
    - smp_data[16] + NET smp_data[16] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1805000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1805000 105000 ) N ;
    - smp_data[17] + NET smp_data[17] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1895000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1895000 105000 ) N ;
    - smp_data[18] + NET smp_data[18] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1985000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1985000 105000 ) N ;
    - smp_data[19] + NET smp_data[19] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2075000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2075000 105000 ) N ;
    - smp_data[1] + NET smp_data[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 455000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 455000 105000 ) N ;
    - smp_data[20] + NET smp_data[20] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2165000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2165000 105000 ) N ;
    - smp_data[21] + NET smp_data[21] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2255000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2255000 105000 ) N ;
    - smp_data[22] + NET smp_data[22] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2345000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2345000 105000 ) N ;
    - smp_data[23] + NET smp_data[23] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2435000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2435000 105000 ) N ;
    - smp_data[24] + NET smp_data[24] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2525000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2525000 105000 ) N ;
    - smp_data[25] + NET smp_data[25] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2615000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2615000 105000 ) N ;
    - smp_data[26] + NET smp_data[26] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2705000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2705000 105000 ) N ;
    - smp_data[27] + NET smp_data[27] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2795000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2795000 105000 ) N ;
    - smp_data[28] + NET smp_data[28] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2885000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2885000 105000 ) N ;
    - smp_data[29] + NET smp_data[29] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2975000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 2975000 105000 ) N ;
    - smp_data[2] + NET smp_data[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 545000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 545000 105000 ) N ;
    - smp_data[30] + NET smp_data[30] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3065000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3065000 105000 ) N ;
    - smp_data[31] + NET smp_data[31] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3155000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3155000 105000 ) N ;
    - smp_data[32] + NET smp_data[32] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3245000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3245000 105000 ) N ;
    - smp_data[33] + NET smp_data[33] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3335000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3335000 105000 ) N ;
    - smp_data[34] + NET smp_data[34] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3425000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3425000 105000 ) N ;
    - smp_data[35] + NET smp_data[35] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3515000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3515000 105000 ) N ;
    - smp_data[36] + NET smp_data[36] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3605000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3605000 105000 ) N ;
    - smp_data[37] + NET smp_data[37] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3695000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3695000 105000 ) N ;
    - smp_data[38] + NET smp_data[38] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3785000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3785000 105000 ) N ;
    - smp_data[39] + NET smp_data[39] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3875000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3875000 105000 ) N ;
    - smp_data[3] + NET smp_data[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 635000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 635000 105000 ) N ;
    - smp_data[40] + NET smp_data[40] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 3965000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 3965000 105000 ) N ;
    - smp_data[41] + NET smp_data[41] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4055000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4055000 105000 ) N ;
    - smp_data[42] + NET smp_data[42] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4145000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4145000 105000 ) N ;
    - smp_data[43] + NET smp_data[43] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4235000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4235000 105000 ) N ;
    - smp_data[44] + NET smp_data[44] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4325000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4325000 105000 ) N ;
    - smp_data[45] + NET smp_data[45] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4415000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4415000 105000 ) N ;
    - smp_data[46] + NET smp_data[46] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4505000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4505000 105000 ) N ;
    - smp_data[47] + NET smp_data[47] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4595000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4595000 105000 ) N ;
    - smp_data[4] + NET smp_data[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 725000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 725000 105000 ) N ;
    - smp_data[5] + NET smp_data[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 815000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 815000 105000 ) N ;
    - smp_data[6] + NET smp_data[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 905000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 905000 105000 ) N ;
    - smp_data[7] + NET smp_data[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 995000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 995000 105000 ) N ;
    - smp_data[8] + NET smp_data[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1085000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1085000 105000 ) N ;
    - smp_data[9] + NET smp_data[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1175000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 1175000 105000 ) N ;
    - smp_valid + NET smp_valid + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 4775000 141500 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 4775000 105000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 6438500 776000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 6475000 776000 ) N ;
    - trig[0] + NET trig[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 141500 674000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 674000 ) N ;
    - trig[1] + NET trig[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 141500 776000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 776000 ) N ;
    - trig_clk + NET trig_clk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 ) + FIXED ( 141500 877000 ) N + PORT + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 105000 877000 ) N ;
END PINS
NETS 72 ;
    - accept ( PIN accept ) ( u_pad_w03_accept pad ) ;
    - clk ( PIN clk ) ( u_pad_w01_clk pad ) ;
    - ring_clk ( PIN ring_clk ) ( u_pad_e01_ring_clk pad ) ;
    - ring_in ( PIN ring_in ) ( u_pad_e02_ring_in pad ) ;
    - ring_load ( PIN ring_load ) ( u_pad_e04_ring_load pad ) ;
    - ring_out ( PIN ring_out ) ( u_pad_e03_ring_out pad ) ;
    - ro_clk ( PIN ro_clk ) ( u_pad_s59_ro_clk pad ) ;
    - ro_data[0] ( PIN ro_data[0] ) ( u_pad_s51_ro_data0 pad ) ;
    - ro_data[1] ( PIN ro_data[1] ) ( u_pad_s52_ro_data1 pad ) ;
    - ro_data[2] ( PIN ro_data[2] ) ( u_pad_s53_ro_data2 pad ) ;
    - ro_data[3] ( PIN ro_data[3] ) ( u_pad_s54_ro_data3 pad ) ;
    - ro_data[4] ( PIN ro_data[4] ) ( u_pad_s55_ro_data4 pad ) ;
    - ro_data[5] ( PIN ro_data[5] ) ( u_pad_s56_ro_data5 pad ) ;
    - ro_data[6] ( PIN ro_data[6] ) ( u_pad_s57_ro_data6 pad ) ;
    - ro_data[7] ( PIN ro_data[7] ) ( u_pad_s58_ro_data7 pad ) ;
    - ro_valid ( PIN ro_valid ) ( u_pad_s60_ro_valid pad ) ;
    - rst_n ( PIN rst_n ) ( u_pad_w02_rst_n pad ) ;
    - scan_en ( PIN scan_en ) ( u_pad_e06_scan_en pad ) ;
    - smp_clk ( PIN smp_clk ) ( u_pad_s49_smp_clk pad ) ;
    - smp_data[0] ( PIN smp_data[0] ) ( u_pad_s01_smp_data0 pad ) ;
    - smp_data[10] ( PIN smp_data[10] ) ( u_pad_s11_smp_data10 pad ) ;
    - smp_data[11] ( PIN smp_data[11] ) ( u_pad_s12_smp_data11 pad ) ;
    - smp_data[12] ( PIN smp_data[12] ) ( u_pad_s13_smp_data12 pad ) ;
    - smp_data[13] ( PIN smp_data[13] ) ( u_pad_s14_smp_data13 pad ) ;
    - smp_data[14] ( PIN smp_data[14] ) ( u_pad_s15_smp_data14 pad ) ;
    - smp_data[15] ( PIN smp_data[15] ) ( u_pad_s16_smp_data15 pad ) ;
    - smp_data[16] ( PIN smp_data[16] ) ( u_pad_s17_smp_data16 pad ) ;
    - smp_data[17] ( PIN smp_data[17] ) ( u_pad_s18_smp_data17 pad ) ;
    - smp_data[18] ( PIN smp_data[18] ) ( u_pad_s19_smp_data18 pad ) ;
    - smp_data[19] ( PIN smp_data[19] ) ( u_pad_s20_smp_data19 pad ) ;
    - smp_data[1] ( PIN smp_data[1] ) ( u_pad_s02_smp_data1 pad ) ;
    - smp_data[20] ( PIN smp_data[20] ) ( u_pad_s21_smp_data20 pad ) ;
    - smp_data[21] ( PIN smp_data[21] ) ( u_pad_s22_smp_data21 pad ) ;
    - smp_data[22] ( PIN smp_data[22] ) ( u_pad_s23_smp_data22 pad ) ;
    - smp_data[23] ( PIN smp_data[23] ) ( u_pad_s24_smp_data23 pad ) ;
    - smp_data[24] ( PIN smp_data[24] ) ( u_pad_s25_smp_data24 pad ) ;
    - smp_data[25] ( PIN smp_data[25] ) ( u_pad_s26_smp_data25 pad ) ;
    - smp_data[26] ( PIN smp_data[26] ) ( u_pad_s27_smp_data26 pad ) ;
    - smp_data[27] ( PIN smp_data[27] ) ( u_pad_s28_smp_data27 pad ) ;
    - smp_data[28] ( PIN smp_data[28] ) ( u_pad_s29_smp_data28 pad ) ;
    - smp_data[29] ( PIN smp_data[29] ) ( u_pad_s30_smp_data29 pad ) ;
    - smp_data[2] ( PIN smp_data[2] ) ( u_pad_s03_smp_data2 pad ) ;
    - smp_data[30] ( PIN smp_data[30] ) ( u_pad_s31_smp_data30 pad ) ;
    - smp_data[31] ( PIN smp_data[31] ) ( u_pad_s32_smp_data31 pad ) ;
    - smp_data[32] ( PIN smp_data[32] ) ( u_pad_s33_smp_data32 pad ) ;
    - smp_data[33] ( PIN smp_data[33] ) ( u_pad_s34_smp_data33 pad ) ;
    - smp_data[34] ( PIN smp_data[34] ) ( u_pad_s35_smp_data34 pad ) ;
    - smp_data[35] ( PIN smp_data[35] ) ( u_pad_s36_smp_data35 pad ) ;
    - smp_data[36] ( PIN smp_data[36] ) ( u_pad_s37_smp_data36 pad ) ;
    - smp_data[37] ( PIN smp_data[37] ) ( u_pad_s38_smp_data37 pad ) ;
    - smp_data[38] ( PIN smp_data[38] ) ( u_pad_s39_smp_data38 pad ) ;
    - smp_data[39] ( PIN smp_data[39] ) ( u_pad_s40_smp_data39 pad ) ;
    - smp_data[3] ( PIN smp_data[3] ) ( u_pad_s04_smp_data3 pad ) ;
    - smp_data[40] ( PIN smp_data[40] ) ( u_pad_s41_smp_data40 pad ) ;
    - smp_data[41] ( PIN smp_data[41] ) ( u_pad_s42_smp_data41 pad ) ;
    - smp_data[42] ( PIN smp_data[42] ) ( u_pad_s43_smp_data42 pad ) ;
    - smp_data[43] ( PIN smp_data[43] ) ( u_pad_s44_smp_data43 pad ) ;
    - smp_data[44] ( PIN smp_data[44] ) ( u_pad_s45_smp_data44 pad ) ;
    - smp_data[45] ( PIN smp_data[45] ) ( u_pad_s46_smp_data45 pad ) ;
    - smp_data[46] ( PIN smp_data[46] ) ( u_pad_s47_smp_data46 pad ) ;
    - smp_data[47] ( PIN smp_data[47] ) ( u_pad_s48_smp_data47 pad ) ;
    - smp_data[4] ( PIN smp_data[4] ) ( u_pad_s05_smp_data4 pad ) ;
    - smp_data[5] ( PIN smp_data[5] ) ( u_pad_s06_smp_data5 pad ) ;
    - smp_data[6] ( PIN smp_data[6] ) ( u_pad_s07_smp_data6 pad ) ;
    - smp_data[7] ( PIN smp_data[7] ) ( u_pad_s08_smp_data7 pad ) ;
    - smp_data[8] ( PIN smp_data[8] ) ( u_pad_s09_smp_data8 pad ) ;
    - smp_data[9] ( PIN smp_data[9] ) ( u_pad_s10_smp_data9 pad ) ;
    - smp_valid ( PIN smp_valid ) ( u_pad_s50_smp_valid pad ) ;
    - test_mode ( PIN test_mode ) ( u_pad_e05_test_mode pad ) ;
    - trig[0] ( PIN trig[0] ) ( u_pad_w04_trig0 pad ) ;
    - trig[1] ( PIN trig[1] ) ( u_pad_w05_trig1 pad ) ;
    - trig_clk ( PIN trig_clk ) ( u_pad_w06_trig_clk pad ) ;
END NETS
END DESIGN

# expect: FAIL hold causes: no hold-repair cells
# A scan path into a read register of patch_mem[0] as placement leaves
# it, before any hold repair: the cells carry no hold name.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctc_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6580000 1258740 ) ;
ROW ROW_0 CoreSite 365280 638820 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 365280 642600 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_core.patch_mem\[0\].u_sram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2001600 672310 ) N ;
    - u_core.patch_mem\[0\].u_sram.a_q\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 2045280 642600 ) FS ;
    - u_core.u_buffer_writer.patch_waddr\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 2030400 638820 ) N ;
    - split1 sg13g2_buf_1 + PLACED ( 2040000 638820 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 2035200 642600 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk X ) ( u_core.patch_mem\[0\].u_sram.a_q\[0\]$_DFF_PN0_ CLK )
      ( u_core.u_buffer_writer.patch_waddr\[0\]$_DFF_PN0_ CLK ) ( u_core.patch_mem\[0\].u_sram.u_macro A_CLK ) + USE CLOCK ;
    - u_core.patch_mem\[0\].u_sram.dout\[0\] ( u_core.patch_mem\[0\].u_sram.u_macro A_DOUT[0] )
      ( u_core.patch_mem\[0\].u_sram.a_q\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - u_core.u_buffer_writer.patch_waddr\[0\] ( u_core.u_buffer_writer.patch_waddr\[0\]$_DFF_PN0_ Q ) ( split1 A ) + USE SIGNAL ;
    - net1 ( split1 X ) ( u_core.patch_mem\[0\].u_sram.u_macro A_ADDR[0] )
      ( u_core.patch_mem\[0\].u_sram.a_q\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
END NETS
END DESIGN

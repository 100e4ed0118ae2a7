# ==============================================================
# picture.tcl  Layout and congestion pictures from a DEF
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# ==============================================================
# Layout
# ==============================================================

# The supply mesh covers the whole core, so it is left out to show
# the cells and macros below it. Cells narrower than about two pixels
# are not drawn, hence 2 um a pixel.
set resolution 2.0

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_LAYOUT)

# ==============================================================
# Congestion
# ==============================================================

# The layout's router draws no pictures, so the map comes from a global
# route of this DEF here, with the same layers and adjustments.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  source $::env(PICTURE_SETTINGS)
  global_route -allow_congestion -skip_large_fanout_nets $large_fanout
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {"Heat Maps/Routing Congestion" true} \
    $::env(PICTURE_CONGESTION)
}

# ==============================================================
# picture.tcl  Layout and congestion pictures from a DEF
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_def $::env(PICTURE_DEF)

# ==============================================================
# Layout
# ==============================================================

# The supply mesh covers the whole core, so it is left out to show
# the cells and macros below it. Cells narrower than about two pixels
# are not drawn, hence 2 um a pixel.
set resolution 2.0
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_area   [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

save_image -resolution $resolution -area $die_area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_LAYOUT)

# ==============================================================
# Spare cells
# ==============================================================

# The GUI's highlight is not available here, so the box of each spare
# cluster, grown to 60 um to show at this scale, is written out as
# drawing commands in the layout picture's pixels.
if {[info exists ::env(PICTURE_SPARES)]} {
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    if {![info exists extent($cluster)]} {
      set extent($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $extent($cluster) lx ly ux uy
    set extent($cluster) [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                               [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
  }
  if {[array size extent] == 0} {
    error "picture: no spare cells in $::env(PICTURE_DEF)"
  }
  set top  [lindex $die_area 3]
  set grow 30.0
  set draw [open $::env(PICTURE_SPARES) w]
  foreach cluster [lsort [array names extent]] {
    lassign $extent($cluster) lx ly ux uy
    set x [expr {($lx + $ux) / 2.0 / $dbu}]
    set y [expr {($ly + $uy) / 2.0 / $dbu}]
    puts $draw [format "rectangle %d,%d %d,%d" \
                  [expr {round(($x - $grow) / $resolution)}] [expr {round(($top - $y - $grow) / $resolution)}] \
                  [expr {round(($x + $grow) / $resolution)}] [expr {round(($top - $y + $grow) / $resolution)}]]
  }
  close $draw
}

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

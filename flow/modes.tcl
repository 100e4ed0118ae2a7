# ==============================================================
# modes.tcl  Sign-off modes as scenes behind the clock tree
# ==============================================================

# Every mode's own constraints are read with propagated clocks, one
# scene for each mode and corner, so that repairs see the paths that
# sign-off times. Each scene holds one corner's libraries alone, and a
# forwarded clock takes its latency from that corner only. Once the
# wires are extracted, each scene also reads its corner's parasitics.
set ::clock_tree_built 1

foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
  foreach corner {slow fast} {
    set libraries [lmap library [get_libs *$corner*] {get_name $library}]
    if {[info exists ::corner_spef($corner)]} {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef $::corner_spef($corner)
    } else {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
}

foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

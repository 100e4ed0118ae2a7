# ==============================================================
# clock_report.tcl  clk arrival by core region
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF_IN)]} {
  read_corner_spefs $::env(SPEF_IN)
  source $flow_dir/modes.tcl
} else {
  source $flow_dir/modes.tcl
  estimate_parasitics -placement
}

# ==============================================================
# Arrivals at the slow corner, functional mode
# ==============================================================

source $flow_dir/clock_regions.tcl
set_mode func

foreach name {"west block" "under patch macros" "under raw macros" "macro read registers" "macro clock pins" all} {
  set arrivals($name) {}
}
foreach sink [clock_region_sinks $block] {
  lassign $sink pin region
  set arrival [get_property $pin arrival_max_rise]
  lappend arrivals($region) $arrival
  lappend arrivals(all) $arrival
}

# ==============================================================
# Table
# ==============================================================

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-22s %6s %8s %8s %8s %8s" region sinks min_ns mean_ns max_ns spread_ns]
foreach name {"west block" "under patch macros" "under raw macros" "macro read registers" "macro clock pins" all} {
  set values $arrivals($name)
  if {[llength $values] == 0} {
    error "clock_report: no sink in $name"
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
}
close $out
puts [exec cat $::env(CLOCK_REPORT)]

# ==============================================================
# Ring test clock
# ==============================================================

# The table above covers functional mode, where the ring has its own
# pad clock. In test mode the ring's registers take clk through the
# ring clock mux, and these arrivals stand beside their clk copies.
source $flow_dir/test_clock.tcl
set_mode shift
ring_test_arrivals [file join [file dirname $::env(CLOCK_REPORT)] ring_test_clock.txt]

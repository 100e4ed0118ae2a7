# ==============================================================
# eco_timing.tcl  Slack through each net of the metal change
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set report_dir $::env(ECO_DIR)/reports

read_corner_spefs $::env(SPEF_IN)
source $flow_dir/modes.tcl

# ==============================================================
# Worst setup and hold path through each rerouted net
# ==============================================================

# A tie net of a spare carries no path and reads as such. Every other
# net must carry a timed path in each scene.
set scenes {}
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach corner {slow fast} {
    lappend scenes ${mode}_$corner
  }
}

set input [open $report_dir/eco_nets.txt]
set nets  [split [string trim [read $input]] \n]
close $input

set report [open $report_dir/eco_timing.txt.part w]
puts $report [format "%-52s %-11s %9s %9s" net scene setup_ns hold_ns]
set untimed 0
foreach name $nets {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    error "eco_timing: no net $name"
  }
  foreach scene $scenes {
    set slacks {}
    foreach kind {max min} {
      set paths [find_timing_paths -through $net -scenes $scene -path_delay $kind -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        lappend slacks -
      } else {
        lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
      }
    }
    if {[string match spare_*_tie_* $name]} {
      set slacks [lmap slack $slacks {expr {$slack eq "-" ? "tie" : $slack}}]
    } elseif {"-" in $slacks} {
      incr untimed
    }
    puts $report [format "%-52s %-11s %9s %9s" [string map {\\ {}} $name] $scene {*}$slacks]
  }
}
close $report
file rename -force $report_dir/eco_timing.txt.part $report_dir/eco_timing.txt
puts [exec cat $report_dir/eco_timing.txt]

if {$untimed > 0} {
  error "eco_timing: $untimed net and scene pairs without a timed path"
}

# ==============================================================
# route.tcl  Global and detailed routing, antennas, timing
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/modes.tcl

set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
set rc_rules   $platform_dir/rcx_patterns.rules
file mkdir $report_dir

proc hook {name} {
  set file $::flow_dir/../tools/hooks/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# ==============================================================
# Routing resources
# ==============================================================

# The same adjustments as the placement's trial route, whose
# congestion map they were judged on.
set layer_adjustment {
  Metal2  0.40
  Metal3  0.30
  Metal4  0.15
  Metal5  0.15
}
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ==============================================================
# Global route
# ==============================================================

# A full global route takes about a second here, so each step below
# that moves cells is followed by a new one.
file delete $report_dir/route_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt

# ==============================================================
# Timing repair on global routes
# ==============================================================

estimate_parasitics -global_routing

repair_design

repair_timing -setup

# The global route's estimates are 0.061 ns optimistic against the
# extracted wires at the 99th percentile (make hold-margins).
set hold_margin 0.06
set hold_options {}
hook hold_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt

# ==============================================================
# Antennas
# ==============================================================

# The SRAM LEF carries antenna areas, so the repair sees its pins.
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt

# ==============================================================
# Detailed route
# ==============================================================

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# ==============================================================
# Timing repair on extracted wires
# ==============================================================

# Where the router repairs on extracted wires and reroutes, the hook
# runs that and sets route_markers. On extracted wires 0.05 ns of hold
# in hand is enough: sign-off read 0.09 ns at the fast corner from it,
# and 0.1 ns cost another 700 buffers for 0.03 ns more.
set routed_hold_margin 0.05
hook route_routed

if {[info exists route_markers]} {
  set markers $route_markers
} else {
  set drc_report [open $report_dir/route_drc.rpt]
  set markers    [regexp -all -line {^violation type} [read $drc_report]]
  close $drc_report
}
set antennas [check_antennas]

source $flow_dir/spares.tcl
check_spares route

write_db  $layout_dir/5_route.odb
write_def $layout_dir/5_route.def

# ==============================================================
# Results
# ==============================================================

set extract_options [list -ext_model_file $rc_rules]
hook extract_options
extract_parasitics {*}$extract_options
write_spef $layout_dir/5_route.spef
read_spef  $layout_dir/5_route.spef

set summary [open $report_dir/route_summary.txt w]
puts $summary [format "%-28s %d" router_markers $markers]
puts $summary [format "%-28s %d" antenna_violations $antennas]
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach corner {slow fast} {
    set scene [sta::find_scene ${mode}_$corner]
    puts $summary [format "%-28s %.3f" setup_wns_${mode}_${corner}_ns [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
    puts $summary [format "%-28s %.3f" hold_wns_${mode}_${corner}_ns  [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}
close $summary
puts [exec cat $report_dir/route_summary.txt]

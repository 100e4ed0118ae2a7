# ==============================================================
# global_route.tcl  Global routing, congestion and timing
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
file mkdir $report_dir

proc hook {name} {
  set file $::flow_dir/../tools/hooks/place_$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# Before the tree a clock forwarded from the divide-by-2 register to a
# pad has no latency, although the register, the wire and the pad take
# 4 to 11 ns. Once the cells are placed, each such clock gets the
# earliest arrival of the register's edge at its pad in the scene, so
# that the port budgets read as they will behind the tree.
proc forwarded_clock_latency {scene} {
  foreach clock [get_clocks *] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set pad_out [get_pins -of_objects [get_nets -of_objects [get_property $clock sources]] \
                   -filter "direction == output"]
    set c2p     [get_pins [get_full_name [get_cells -of_objects $pad_out]]/c2p]
    set path    [lindex [find_timing_paths -to $c2p -unconstrained -path_delay min -scenes $scene] 0]
    set edge    [get_timing_edges -from $c2p -to $pad_out]
    set pad     [expr {min([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    if {$path ne ""} {
      set_clock_latency [expr {[get_property $path arrival] + $pad}] $clock
    }
  }
}

# ==============================================================
# Routing resources
# ==============================================================

# Metal2 keeps 40% of its tracks in hand for the detailed router's pin
# access. Metal4 and Metal5 keep little, because under each TopMetal1
# strap the rail vias already leave only two or three vertical tracks
# in a gcell, where the crossbar in the west block crosses them.
set layer_adjustment {
  Metal2  0.40
  Metal3  0.30
  Metal4  0.15
  Metal5  0.15
}

# Before the tree the clock nets still reach thousands of pins each.
# They are left out, because their trees will be routed in their place.
set large_fanout 64

# The same settings go to the congestion picture.
set settings [open $layout_dir/3_groute.settings.tcl w]
puts $settings "set_routing_layers -signal Metal2-Metal5"
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
  puts $settings "set_global_routing_layer_adjustment $layer $adjustment"
}
puts $settings "set large_fanout $large_fanout"
close $settings

# ==============================================================
# Global route
# ==============================================================

# The router writes the report only where it finds overflow, so an
# old one must not stand in for this run's.
file delete $report_dir/groute_congestion.rpt

global_route -allow_congestion -congestion_iterations 100 -skip_large_fanout_nets $large_fanout \
  -congestion_report_file $report_dir/groute_congestion.rpt

write_db     $layout_dir/3_groute.odb
write_def    $layout_dir/3_groute.def
write_guides $layout_dir/3_groute.guide

# ==============================================================
# Results
# ==============================================================

set summary [open $report_dir/groute_summary.txt w]

set overflow 0
if {[file exists $report_dir/groute_congestion.rpt]} {
  set congestion [open $report_dir/groute_congestion.rpt]
  set overflow   [regexp -all -line {^violation type} [read $congestion]]
  close $congestion
}
puts $summary [format "%-18s %d" overflow_gcells $overflow]

set slow_libraries [lmap library [get_libs *slow*] {get_name $library}]
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
}
estimate_parasitics -global_routing

foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  forwarded_clock_latency ${mode}_slow
}
foreach {mode sdc} $::env(MODE_SDCS) {
  set scene [sta::find_scene ${mode}_slow]
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} > $report_dir/groute_$mode.txt
  puts $summary [format "%-18s %.3f" ${mode}_wns_ns [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  puts $summary [format "%-18s %.3f" ${mode}_tns_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  set ::timing_scene ${mode}_slow
  hook groute_timing
}
close $summary

puts [exec cat $report_dir/groute_summary.txt]
if {$overflow > 0} {
  error "global_route: $overflow gcells overflow"
}

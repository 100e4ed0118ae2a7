# ==============================================================
# cts.tcl  Clock trees and timing repair behind them
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set block      [ord::get_db_block]
set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
file mkdir $report_dir

proc hook {name} {
  set file $::flow_dir/../tools/hooks/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# The west block fence has done its work in global placement. Tree and
# repair cells join no group, and the legalizer would push those that
# land inside it out by up to its width, so it goes here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ==============================================================
# Clock trees
# ==============================================================

# The Liberty's fanout limit of 8 holds on clock nets too, so no
# cluster is larger. Where the tree builder takes bounds on skew and
# sink slew, the hook passes these: the skew bound keeps it from
# spending skew on data paths, which the port registers could not take.
set cluster_size  8
set sink_slew     0.15
set tree_skew     0.25
set cts_options   [list -sink_clustering_size $cluster_size -apply_ndr none]
hook cts_options

estimate_parasitics -placement

clock_tree_synthesis {*}$cts_options

# ==============================================================
# Constraints behind the tree
# ==============================================================

# Port budgets count from the clock arrivals that the tree now gives,
# so the constraints are read again with the clocks propagated.
source $flow_dir/modes.tcl

estimate_parasitics -placement

# ==============================================================
# Timing repair
# ==============================================================

repair_design

repair_timing -setup

# Hold is repaired in every scene, the fast corner included, with
# 0.1 ns in hand: on this kit less left SRAM inputs short at sign-off.
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# ==============================================================
# Results
# ==============================================================

write_db  $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def

estimate_parasitics -placement

set summary [open $report_dir/cts_summary.txt w]
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach corner {slow fast} {
    set scene [sta::find_scene ${mode}_$corner]
    puts $summary [format "%-28s %.3f" setup_wns_${mode}_${corner}_ns [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
    puts $summary [format "%-28s %.3f" hold_wns_${mode}_${corner}_ns  [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Clock figures in functional use, where each pad clock reaches only
# its own domain
set_mode func
report_clock_latency -clocks {clk smp_clk ring_clk} -scenes func_slow > $report_dir/cts_latency_slow.txt
report_clock_latency -clocks {clk smp_clk ring_clk} -scenes func_fast > $report_dir/cts_latency_fast.txt
report_clock_skew    -clocks {clk smp_clk ring_clk} -scenes func_slow > $report_dir/cts_skew_slow.txt

# The sample capture flops are those whose D input the sample pads
# reach. The hold check from the pad gives each flop's late clock
# arrival, plus the same cell's hold time and the uncertainty.
set arrivals {}
foreach pin [get_fanout -from [get_ports {smp_data[*] smp_valid}] -endpoints_only] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    set path [lindex [find_timing_paths -to $pin -scenes func_slow -path_delay min] 0]
    lappend arrivals [get_property $path required]
  }
}
set mean   [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set spread [expr {max([tcl::mathfunc::max {*}$arrivals] - $mean, $mean - [tcl::mathfunc::min {*}$arrivals])}]
puts $summary [format "%-28s %d"   capture_flops           [llength $arrivals]]
puts $summary [format "%-28s %.3f" capture_hold_mean_ns    $mean]
puts $summary [format "%-28s %.3f" capture_spread_ns       $spread]
close $summary

puts [exec cat $report_dir/cts_summary.txt]

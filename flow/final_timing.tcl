# ==============================================================
# final_timing.tcl  Timing of the finished die by mode and corner
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
file mkdir $report_dir

read_corner_spefs $::env(SPEF_IN)
source $flow_dir/modes.tcl

# ==============================================================
# Slack by mode and corner
# ==============================================================

set summary [open $report_dir/final_timing.txt.part w]
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach corner {slow fast} {
    set scene [sta::find_scene ${mode}_$corner]
    foreach {check kind} {setup max hold min} {
      puts $summary [format "%-26s %.3f" ${check}_wns_${mode}_${corner}_ns \
                       [expr {1e9 * [sta::worst_slack_scene $scene $kind]}]]
      puts $summary [format "%-26s %.3f" ${check}_tns_${mode}_${corner}_ns \
                       [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $kind]}]]
    }
    report_checks -scenes ${mode}_$corner -path_delay min_max -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} > $report_dir/final_${mode}_$corner.txt
  }
}
close $summary
file rename -force $report_dir/final_timing.txt.part $report_dir/final_timing.txt

puts [exec cat $report_dir/final_timing.txt]

# ==============================================================
# Memory read paths
# ==============================================================

# The ten worst paths out of each macro, at the slow corner in
# functional mode
set_mode func
set memory_report [open $report_dir/memory_paths.txt w]
puts $memory_report [format "%-18s %-44s %9s %9s" macro endpoint slack_ns arrival_ns]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [get_cells [$inst getName]]
  foreach path [find_timing_paths -from $macro -scenes func_slow -path_delay max \
                  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $memory_report [format "%-18s %-44s %9.3f %9.3f" \
      [string map {\\ {} u_core. {} .u_sram.u_macro {}} [$inst getName]] \
      [string map {u_core. {}} [get_full_name [get_property $path endpoint]]] \
      [get_property $path slack] [get_property $path arrival]]
  }
}
close $memory_report

# ==============================================================
# Memory summary
# ==============================================================

# Each macro's worst read path and worst path into its inputs at the
# slow corner, and the worst hold at its inputs at the fast corner,
# all in functional mode
set summary_report [open $report_dir/memory_summary.txt w]
puts $summary_report [format "%-14s %12s %12s %12s" macro read_setup_ns input_setup_ns input_hold_ns]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro  [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $macro -filter "direction == input"]
  set read   [find_timing_paths -from $macro -scenes func_slow -path_delay max]
  set into   [find_timing_paths -to $inputs -scenes func_slow -path_delay max]
  set hold   [find_timing_paths -to $inputs -scenes func_fast -path_delay min]
  puts $summary_report [format "%-14s %12.3f %12.3f %12.3f" \
    [string map {\\ {} u_core. {} .u_sram.u_macro {}} [$inst getName]] \
    [get_property $read slack] [get_property $into slack] [get_property $hold slack]]
}
close $summary_report
puts [exec cat $report_dir/memory_summary.txt]

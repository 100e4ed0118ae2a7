# ==============================================================
# finish.tcl  Fill cells, final views and timing by mode
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
file mkdir $report_dir

proc hook {name} {
  set file $::flow_dir/../tools/hooks/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# ==============================================================
# Fill cells
# ==============================================================

# Plain fill only: the kit's decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement -verbose

# ==============================================================
# Final views
# ==============================================================

# The Metal5 blockages over the macros kept signal wires off them while
# routing. The macro grid's own straps lie inside them, so the final
# views leave them out.
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne "NULL"
      && [[[$obstruction getBBox] getTechLayer] getName] eq "Metal5"} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db      $layout_dir/6_final.odb
write_def     $layout_dir/6_final.def
write_verilog -remove_cells $fill_cells $layout_dir/6_final.v

# ==============================================================
# Area
# ==============================================================

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_count 0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![regexp {fill|decap|tap} [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

set summary [open $report_dir/final_summary.txt w]
puts $summary [format "%-26s %d"   cells           $cell_count]
puts $summary [format "%-26s %.0f" cell_area_um2   $cell_area]
puts $summary [format "%-26s %.0f" macro_area_um2  $macro_area]
puts $summary [format "%-26s %.0f" core_area_um2   $core_area]
puts $summary [format "%-26s %.1f" utilization_pct [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# ==============================================================
# Timing by mode and corner
# ==============================================================

# Each mode's constraints replace the flow's, so this comes after the
# views are written.
source $flow_dir/modes.tcl

set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
hook extract_options
extract_parasitics {*}$extract_options
write_spef $layout_dir/6_final.spef
read_spef  $layout_dir/6_final.spef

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

puts [exec cat $report_dir/final_summary.txt]

# ==============================================================
# finish.tcl  Fill cells and final views
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
file mkdir $report_dir

# ==============================================================
# Fill cells
# ==============================================================

# Plain fill only: the kit's decap cells break M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fill_cells
global_connect
check_placement -verbose

source $flow_dir/spares.tcl
check_spares final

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
set cell_count  0
set cell_area   0.0
set spare_count 0
set spare_area  0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master isCore] && ![regexp {fill|decap|tap} [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

set summary [open $report_dir/final_summary.txt w]
puts $summary [format "%-26s %d"   cells           $cell_count]
puts $summary [format "%-26s %.0f" cell_area_um2   $cell_area]
puts $summary [format "%-26s %d"   spare_cells     $spare_count]
puts $summary [format "%-26s %.0f" spare_area_um2  $spare_area]
puts $summary [format "%-26s %.0f" macro_area_um2  $macro_area]
puts $summary [format "%-26s %.0f" core_area_um2   $core_area]
puts $summary [format "%-26s %.1f" utilization_pct [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}]]

close $summary

puts [exec cat $report_dir/final_summary.txt]

# ==============================================================
# Spare cells
# ==============================================================

# Each spare with its cell, lower-left corner and orientation, for
# the metal-only change that uses it
set spare_list [open $report_dir/spare_cells.txt w]
puts $spare_list [format "%-28s %-22s %10s %10s %6s" instance cell x_um y_um orient]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $spare_list [format "%-28s %-22s %10.2f %10.2f %6s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $spare_list

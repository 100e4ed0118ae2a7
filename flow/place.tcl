# ==============================================================
# place.tcl  Placement, scan chains and design repair
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set block      [ord::get_db_block]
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

# Cells that repairs add take the fence group of their driver, wherever
# they stand, and cells that repairs move keep theirs. The legalizer
# would then drag those near far loads back into the fence, so after
# each repair every cell follows the fence that it stands in.
proc fence_repair_cells {} {
  foreach region [$::block getRegions] {
    set groups [$region getGroups]
    if {[$region getRegionType] ne "EXCLUSIVE" || [llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach inst [$::block getInsts] {
      if {[$inst isFixed] || ![[$inst getMaster] isCore]} {
        continue
      }
      lassign [center $inst] x y
      set inside 0
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
        }
      }
      set member [expr {[$inst getGroup] eq $group}]
      if {$inside && !$member} {
        $group addInst $inst
      } elseif {!$inside && $member} {
        $group removeInst $inst
      }
    }
  }
}

# Splits located items {object x y} into groups of at most size,
# cutting each set across its longer side so that every group gets
# an equal share.
proc split_by_location {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {int(ceil(double($count) / $size))}]
  set cut    [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [split_by_location [lrange $sorted $cut end] $size]]
}

# Builds a buffer tree on a control net from the locations of its
# loads, one level at a time: each group of up to eight pins gets a
# buffer at its centre, and the buffers are grouped again until the
# driver is left with eight loads at most. Every load then sits behind
# the same number of buffers.
proc build_control_tree {net leaf_master trunk_master} {
  set db     [ord::get_db]
  set name   [$net getName]
  set items  [lmap iterm [net_loads $net] {list $iterm {*}[center [$iterm getInst]]}]
  set master [$db findMaster $leaf_master]
  set level  0
  set added  0
  while {[llength $items] > 8} {
    set next {}
    foreach group [split_by_location $items 8] {
      set x [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
      set buffer [odb::dbInst_create $::block $master "${name}_tree_buffer_${level}_$added"]
      set branch [odb::dbNet_create $::block "${name}_tree_net_${level}_$added"]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr added
    }
    set items  $next
    set master [$db findMaster $trunk_master]
    incr level
  }

  # A reset mux follows its tree to the middle of the loads. Its test
  # input from the rst_n pad then runs long, but only shift mode at
  # 25 MHz times that branch.
  set driver [driver_inst $net]
  if {$driver ne "" && ![[$driver getMaster] isPad] && ![$driver isFixed]} {
    set x [expr {round([::tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
    $driver setLocation $x $y
  }
  puts "place: $name gets $added buffers in $level levels"
}

hook setup

# ==============================================================
# Scan flops
# ==============================================================

source $flow_dir/scan_insert.tcl

# ==============================================================
# Global placement
# ==============================================================

set density 0.60

# The placer is kept from buffering on its own. Its trees on the
# crossbar's fan-outs came out as chains of the weakest cells, so the
# repairs below build them on the final places instead.
global_placement -timing_driven -routability_driven -density $density -keep_resize_below_overflow 0

# ==============================================================
# Sample capture flops
# ==============================================================

# A falling-edge capture flop has half a sample period after the
# 4.0 ns input delay, less its pad, so each one stands in the bottom
# row right above its pad. The placer had pulled some towards the FIFO,
# up to 3.4 mm away.
set core_box      [$block getCoreArea]
set capture_flops {}
foreach bterm [$block getBTerms] {
  if {![regexp {^smp_(data\[[0-9]+\]|valid)$} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    set p2c [$pad findITerm p2c]
    if {$p2c eq "NULL" || [$p2c getNet] eq "NULL"} {
      continue
    }
    foreach load [[$p2c getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || ![[$flop getMaster] isSequential]} {
        continue
      }
      set pad_box [$pad getBBox]
      set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
      $flop setLocation $x [$core_box yMin]
      $flop setPlacementStatus FIRM
      lappend capture_flops $flop
    }
  }
}
if {[llength $capture_flops] != 49} {
  error "place: [llength $capture_flops] sample capture flops found at the pads, 49 expected"
}
puts "place: 49 sample capture flops above their pads"

# The falling-edge ro_clk register of the 140 MHz grade launches half a
# clk period late, which in shift mode leaves 10 ns to the pad after
# the 25% output delay. It stands in the bottom row above its pad.
set readout_clock_flops {}
foreach inst [$block getInsts] {
  if {[string match *.ro_fwd_clk* [$inst getName]] && [[$inst getMaster] isSequential]} {
    set pad     [$block findInst u_pad_s59_ro_clk]
    set pad_box [$pad getBBox]
    set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
    $inst setLocation $x [$core_box yMin]
    $inst setPlacementStatus FIRM
    lappend readout_clock_flops $inst
    puts "place: [$inst getName] above its pad"
  }
}

# ==============================================================
# Scan chains
# ==============================================================

# The chains are stitched again behind the clock tree, whose report is
# the final one.
set scan_order  location
set scan_report $layout_dir/2_place_scan_chains.txt
source $flow_dir/scan_stitch.tcl

# The scan output muxes keep their places between the readout registers
# and pads, which a chain end far away would pull them from.
foreach mux $scan_output_muxes {
  $mux setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -density $density -keep_resize_below_overflow 0
foreach mux [concat $scan_output_muxes $capture_flops $readout_clock_flops] {
  $mux setPlacementStatus PLACED
}

# ==============================================================
# Spare cells
# ==============================================================

# The clusters come after the chains are stitched, so that no spare
# flop joins a chain, and are fixed before the repairs and the
# legalizer, which then work around them.
source $flow_dir/spares.tcl
place_spares

# ==============================================================
# Design repair
# ==============================================================

# Control trees

# Left to repair_design, the resets and scan_en became chains of 30 and
# more buffers across the core, so their trees are built here from the
# load locations. Each synchronized reset leaves its test bypass mux.
set control_nets [list [pad_core_net scan_en p2c] [pad_core_net test_mode p2c]]
foreach inst [$block getInsts] {
  if {[string match *_rst_mux.u_mux [$inst getName]]} {
    lappend control_nets [pin_net $inst X]
  }
}
foreach net $control_nets {
  if {[llength [net_loads $net]] > 8} {
    build_control_tree $net sg13g2_buf_4 sg13g2_buf_8
  }
}

# The falling-edge ro_clk register of the 140 MHz grade must see its
# reset released within half a clk period, and it stands at the core's
# east end, 3.6 mm from the middle of the clk reset tree. The clk reset
# synchronizer and its mux move halfway towards it. Every other load of
# the tree has a whole period.
foreach flop $readout_clock_flops {
  set mux  ""
  set sync {}
  foreach inst [$block getInsts] {
    if {[string match *u_clk_rst_mux.u_mux [$inst getName]]} {
      set mux $inst
    } elseif {[string match *u_clk_rst_sync.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend sync $inst
    }
  }
  if {$mux eq "" || [llength $sync] != 2} {
    error "place: clk reset mux or its two synchronizer flops not found"
  }
  lassign [center $flop] flop_x flop_y
  lassign [center $mux] mux_x mux_y
  set x [expr {($mux_x + $flop_x) / 2}]
  set y [expr {($mux_y + $flop_y) / 2}]
  foreach inst [concat $mux $sync] {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  puts [format "place: clk reset mux and synchronizer moved to (%.0f, %.0f) um, halfway to the ro_clk register" \
          [expr {$x / $microns}] [expr {$y / $microns}]]
}
global_connect
fence_repair_cells

estimate_parasitics -placement
forwarded_clock_latency slow

repair_design
fence_repair_cells

# Shift timing needs the scan_en tree, so a net left whole stops the run.
set scan_enable_loads [llength [net_loads [pad_core_net scan_en p2c]]]
if {$scan_enable_loads > 8} {
  error "place: scan_en still drives $scan_enable_loads pins"
}

repair_timing -setup
fence_repair_cells

detailed_placement
improve_placement
check_placement -verbose
check_spares place

# ==============================================================
# Results
# ==============================================================

write_db      $layout_dir/2_place.odb
write_def     $layout_dir/2_place.def
write_verilog $layout_dir/2_place.v

set dbu        [$block getDbUnitsPerMicron]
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
  } elseif {[$master isCore] && ![regexp {fill|decap} [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# The design's own cells and the spares are counted apart, and the
# utilization takes both.
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "%-18s %d"   cells           $cell_count]
puts $summary [format "%-18s %.0f" cell_area_um2   $cell_area]
puts $summary [format "%-18s %d"   spare_cells     $spare_count]
puts $summary [format "%-18s %.0f" spare_area_um2  $spare_area]
puts $summary [format "%-18s %.0f" macro_area_um2  $macro_area]
puts $summary [format "%-18s %.1f" utilization_pct [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}]]

# Each mode is timed at the slow corner from the placement estimate.
# Reading a mode's constraints drops the flow's own, so this comes
# after the database is written.
set slow_libraries [lmap library [get_libs *slow*] {get_name $library}]
foreach {mode sdc} $::env(MODE_SDCS) {
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
}
estimate_parasitics -placement

foreach {mode sdc} $::env(MODE_SDCS) {
  set_mode $mode
  forwarded_clock_latency ${mode}_slow
}
foreach {mode sdc} $::env(MODE_SDCS) {
  set scene [sta::find_scene ${mode}_slow]
  report_checks -scenes ${mode}_slow -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} > $report_dir/place_$mode.txt
  puts $summary [format "%-18s %.3f" ${mode}_wns_ns [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
  puts $summary [format "%-18s %.3f" ${mode}_tns_ns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]]
  set ::timing_scene ${mode}_slow
  hook timing
}
close $summary

puts [exec cat $report_dir/place_summary.txt]

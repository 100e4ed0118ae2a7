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
# Clock gates and test clock muxes
# ==============================================================

set dbu [$block getDbUnitsPerMicron]

# Clock cells stay in the rows below the macro halo.
set row_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_top [expr {min($row_top, [[$inst getBBox] yMin] - round(25.0 * $dbu))}]
  }
}

# Clock gates and test clock muxes move to the centroid of the
# registers they drive. The placer put them by their enables and pad
# inputs, up to 4 mm from their registers, and the tree builder holds
# every other branch back to the latency of the deepest one.
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match *_clk_mux.u_mux [$inst getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    set box [[$load getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round($sum_x / double([llength $loads]))}]
  set y [expr {min(round($sum_y / double([llength $loads])), $row_top)}]
  $inst setLocation $x $y
  set behind([$inst getName]) [llength $loads]
  puts [format "cts: %s to (%.0f, %.0f) um for %d registers" [$inst getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads]]
}

# ==============================================================
# clk trunk
# ==============================================================

# clk enters at W1, in the south-west corner, and reaches registers
# and macros over the whole 5.8 mm core. A trunk carries it from the pad
# to a root at the centroid of the registers, and the leaf trees grow
# under that root, so that the far east end of the macro row is no
# deeper in the tree than the west block.
#
# Each trunk stage drives one step of wire and the next stage's input.
# The trunk is estimated on Metal3 and Metal4 at about 0.17 fF per um,
# so a 600 um step is 105 fF, and with a buf_8 input (8 fF) 113 fF. A
# buf_8 drives that with at most 105 ps of slew at the slow corner, and
# a buf_16 with 65 ps while its own 16 fF input doubles the pin load of
# the stage before it. The level's settings give the trunk cell and
# step (buf_8 at up to 600 um at 120 MHz), inside the tree's sink slew
# bound of 0.15 ns. The root drives the top of the tree, whose cells the
# tree builder spreads up to 900 um away (about 200 fF), and stays a
# buf_16.
set root_cell  sg13g2_buf_16

set clk_port [$block findBTerm clk]
set clk_pad  ""
foreach iterm [[$clk_port getNet] getITerms] {
  if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
    set clk_pad [$iterm getInst]
  }
}
if {$clk_pad eq ""} {
  error "cts: no pad on port clk"
}
set pad_output [$clk_pad findITerm p2c]
set pad_net    [$pad_output getNet]

set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
# A clock gate weighs as much as the registers behind it, so that the
# root follows the registers and not the count of gates. A test clock
# mux counts once, as clk reaches its registers only in test mode.
set sum_x  0
set sum_y  0
set weight 0
foreach sink $sinks {
  set box   [$sink getBBox]
  set name  [[$sink getInst] getName]
  set share 1
  if {[info exists behind($name)] && [string match sg13g2_slgcp_* [[[$sink getInst] getMaster] getName]]} {
    set share $behind($name)
  }
  incr sum_x  [expr {$share * ([$box xMin] + [$box xMax]) / 2}]
  incr sum_y  [expr {$share * ([$box yMin] + [$box yMax]) / 2}]
  incr weight $share
}
set root_x [expr {round($sum_x / double($weight))}]
set root_y [expr {min(round($sum_y / double($weight)), $row_top)}]

# The first stage stands at the core edge next to the pad, which drives
# only a short wire.
set pad_box [$pad_output getBBox]
set core    [$block getCoreArea]
set margin  [[[ord::get_db] findMaster $root_cell] getWidth]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set start_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set first_x [expr {max([$core xMin] + $margin, min($start_x, [$core xMax] - $margin))}]
set first_y [expr {max([$core yMin] + $margin, min($start_y, $row_top))}]
set length  [expr {abs($root_x - $first_x) + abs($root_y - $first_y)}]
set steps   [expr {max(1, int(ceil($length / ($trunk_step * $dbu))))}]
set stages  [expr {$steps + 1}]

# Each stage drives the next along the straight line from the first
# stage to the root, and the last one is the root, which takes every
# load of the pad.
set net    $pad_net
set trunk_insts {}
for {set stage 1} {$stage <= $stages} {incr stage} {
  set master [[ord::get_db] findMaster [expr {$stage == $stages ? $root_cell : $trunk_cell}]]
  set x      [expr {$first_x + ($root_x - $first_x) * ($stage - 1) / $steps}]
  set y      [expr {$first_y + ($root_y - $first_y) * ($stage - 1) / $steps}]
  set buffer [odb::dbInst_create $block $master clk_trunk_$stage]
  set output [odb::dbNet_create $block clk_trunk_net_$stage]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend trunk_insts $buffer
  set net $output
}
set root_net $net
foreach sink $sinks {
  $sink disconnect
  $sink connect $root_net
}

global_connect
detailed_placement
foreach buffer $trunk_insts {
  $buffer setPlacementStatus FIRM
}
set_dont_touch [lmap buffer $trunk_insts {get_cells [$buffer getName]}]
puts [format "cts: clk trunk of %d %s and a %s root over %.0f um to (%.0f, %.0f) um for %d loads, %d registers" \
        [expr {$stages - 1}] $trunk_cell $root_cell [expr {$length / double($dbu)}] \
        [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $sinks] $weight]

# ==============================================================
# Macro clock pins and read registers
# ==============================================================

# The read registers take DOUT about 7 ns into the cycle, and their own
# loads, the BIST comparators, status snapshot and readout, have over
# 2.5 ns to spare. They get their clock read_delay after the other
# registers, and the macro clock pins macro_delay from them (the
# level's settings), which the tree builds as skew. Paths into the
# macros have over 2.5 ns to spare as well.
set read_clock_pins  {}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach register [macro_read_registers $inst] {
      lappend read_clock_pins [get_pins [$register getName]/CLK]
    }
    foreach port {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      lappend macro_clock_pins [get_pins [$inst getName]/$port]
    }
  }
}
set_clock_latency $read_delay  $read_clock_pins
set_clock_latency $macro_delay $macro_clock_pins

# ==============================================================
# Leaf trees
# ==============================================================

# The tree builder grows the leaf trees under the root. It follows the
# clock through the clock gates and the test clock muxes and balances
# their branches against the rest, as it cannot when it is handed the
# nets one by one.
# The Liberty's fanout limit of 8 holds on clock nets too, so no
# cluster is larger. Where the tree builder takes bounds on skew and
# sink slew, the hook passes these: the skew bound (tree_skew, a level
# setting) keeps it from spending skew on data paths, which the port
# registers could not take.
set cluster_size  8
set sink_slew     0.15
set cts_options   [list -sink_clustering_size $cluster_size -apply_ndr none]
hook cts_options

estimate_parasitics -placement

clock_tree_synthesis {*}$cts_options

source $flow_dir/ring_gates.tcl
pair_ring_gates $cluster_size

# ==============================================================
# Constraints behind the tree
# ==============================================================

# Port budgets count from the clock arrivals that the tree now gives,
# so the constraints are read again with the clocks propagated.
source $flow_dir/modes.tcl

estimate_parasitics -placement

# ==============================================================
# Test clock of the ring
# ==============================================================

# The tree builder hangs the ring clock mux's clk input at the top of
# the clk tree, and the ring's update registers then reached their clk
# copies over two separate branches: 1,287 hold buffers in release
# 1.1, one for each copy bit. The input moves to the copy gate's
# branch.
source $flow_dir/test_clock.tcl
set_mode shift
tap_ring_test_clock $cluster_size
estimate_parasitics -placement
lift_control_gates $cluster_size
estimate_parasitics -placement
ring_test_arrivals $report_dir/cts_ring_test_clock.txt

# ==============================================================
# Scan chains behind the tree
# ==============================================================

# Stitched by location, consecutive flops hung on different branches
# of the tree, and every such hop took the skew and OCV of the two
# branches as hold delay in shift mode. The chains now follow the
# finished tree. Only scan inputs and lockup latches change, and no
# wire is routed yet.
set scan_order  tree
set scan_report $layout_dir/scan_chains.txt
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement

# ==============================================================
# Timing repair
# ==============================================================

repair_design

repair_timing -setup

# Hold is repaired in every scene, the fast corner included. The margin
# covers the optimism of placement estimates against the extracted
# wires on the same endpoints, 0.045 ns at the 99th percentile (make
# hold-margins). The few endpoints past it, SRAM inputs among them,
# are repaired on the routed die.
set hold_margin 0.05
set hold_options {}
hook hold_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

detailed_placement
check_placement -verbose
source $flow_dir/spares.tcl
check_spares cts

# A tree buffer that the gate and tap moves left driving nothing goes,
# since the views' read-back rejects a net without parasitics.
remove_unloaded_clock_buffers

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

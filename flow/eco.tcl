# ==============================================================
# eco.tcl  Timing repair on the routed die, sign-off parasitics
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set block      [ord::get_db_block]
set layout_dir $::env(BUILD)/layout

# The stage runs three times (see the clk tree section): 5_eco1 on the
# routed die, 5_eco2 on 5_eco1's wires and 5_eco on 5_eco2's. The last
# pass keeps the plain report names.
set stage $::env(ECO_STAGE)
set tag   [expr {$stage eq "5_eco" ? "" : "_[string range $stage 2 end]"}]
set report_dir $layout_dir/reports
file mkdir $report_dir

read_corner_spefs $::env(SPEF_IN)
source $flow_dir/modes.tcl

proc worst_slacks {} {
  set slacks {}
  foreach {mode sdc} $::env(MODE_SDCS) {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${mode}_$corner]
      lappend slacks ${mode}_$corner [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
                                     [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    }
  }
  return $slacks
}

# ==============================================================
# Repair
# ==============================================================

# The routed-stage repair reads the router's own extraction, which
# puts the clock tree 0.1 ns early against sign-off at the slow
# corner, so hold on the pad inputs of shift mode came out short.
# Here hold is repaired once more on the parasitics that sign-off
# reads. The repair takes one set of parasitics for every scene, not
# the scenes' own, so it runs once with each corner's: the slow one
# for the pad inputs behind 2.7 ns of clock tree, the fast one for
# the macro inputs. Rerouting the touched nets moved the macro inputs
# by up to 0.06 ns, so the fast pass repairs to 0.07 ns, which keeps
# the kit's SRAM inputs above zero after that move.
set hold_margin {slow 0.05 fast 0.07}
set hold_options {}
set hook_file $flow_dir/../tools/hooks/hold_options.tcl
if {[file exists $hook_file]} {
  source $hook_file
}
set before [worst_slacks]

foreach cell [$block getInsts] {
  set place_before([$cell getName]) [list [$cell getLocation] [[$cell getMaster] getName]]
}

global_route -start_incremental

# ==============================================================
# clk tree on the routed wires
# ==============================================================

# The tree builder balanced each region on placement estimates; on the
# routed wires, at the slow corner and with sign-off's extra
# capacitance, the registers behind some clock gates came out up to
# 0.15 ns off the rest and the regions 0.2 to 0.3 ns wide. New sizes of
# the tree cells move the branches into the level's window
# (clock_window, ns) before the repairs below see the tree. The swapped
# cells' nets are routed again, and a long one can come back slower (a
# 1 mm net of the upper tree: +0.03 ns at 3,773 registers), so the
# stage runs again on the new wires, where fewer swaps are left, and a
# last time with swaps on short nets alone, whose wires the router
# gives back nearly as they were.
source $flow_dir/clock_regions.tcl
source $flow_dir/clock_balance.tcl
read_spef $::env(SPEF_IN).slow
set_mode func

set clock_sinks [clock_region_sinks $block]

proc clock_window_table {sinks title} {
  set lines [list $title]
  foreach sink $sinks {
    lassign $sink pin region
    lappend values($region) [get_property $pin arrival_max_rise]
  }
  foreach region {"west block" "under patch macros" "under raw macros" "macro read registers" "macro clock pins"} {
    set sorted [lsort -real $values($region)]
    lappend lines [format "  %-22s %6d %8.3f %8.3f %8.3f" $region [llength $sorted] \
                     [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  return [join $lines \n]
}

# The tree's bound on slew at the register clock pins is 0.15 ns (the
# sink slew of cts.tcl); a swap keeps 0.015 ns of it for the reroute.
set clock_sink_slew 0.135
# The last pass, whose wires go to sign-off, swaps only cells whose
# nets span at most 200 um (clock_balance.tcl).
if {$stage eq "5_eco"} {
  set clock_balance_span 200.0
}
lassign $clock_window window_low window_high
set balance_report [open $report_dir/clock_balance$tag.txt w]
puts $balance_report [format "window %.3f to %.3f ns; region, sinks, min_ns, max_ns, spread_ns" $window_low $window_high]
puts $balance_report [clock_window_table $clock_sinks "before, routed wires:"]
set clock_swaps [balance_clock_regions $block $clock_sinks $window_low $window_high $clock_sink_slew]
puts $balance_report [clock_window_table $clock_sinks "after $clock_swaps new sizes, same wires:"]
close $balance_report
puts [exec cat $report_dir/clock_balance$tag.txt]
set_mode [lindex $::env(MODE_SDCS) end-1]

# Setup is repaired first, on the slow corner's parasitics, to the
# specification's 0.4 ns and 0.1 ns in hand. The earlier stages repair
# hold on estimated wires and padded some paths far past their need,
# among them the scan inputs from the sample pads, which func mode
# bounds to one core period. The moves are kept to sizes, buffers and
# pin swaps, so that no other cell moves and the clock tree stays. The
# repair estimates the nets that it changes, and a path it left at
# +0.453 ns read +0.416 ns once rerouted and extracted.
set setup_margin 0.5
read_spef $::env(SPEF_IN).slow
repair_timing -setup -setup_margin $setup_margin -sequence {size buffer unbuffer swap} -skip_last_gasp

# Each pass's own view of the near hold endpoints in its corner's
# scenes, for make hold-margins to hold against the extracted wires of
# the finished die
set repair_table [open $report_dir/hold_slacks_routed_repair$tag.tsv.part w]
puts $repair_table [join {scene endpoint slack_ns} \t]
foreach {corner margin} $hold_margin {
  read_spef $::env(SPEF_IN).$corner
  repair_timing -hold -hold_margin $margin {*}$hold_options
  foreach {mode sdc} $::env(MODE_SDCS) {
    foreach path [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 200000 \
                    -endpoint_path_count 1 -slack_max 0.5] {
      puts $repair_table [join [list ${mode}_$corner [get_full_name [get_property $path endpoint]] \
                                  [format %.4f [get_property $path slack]]] \t]
    }
  }
}
close $repair_table
file rename -force $report_dir/hold_slacks_routed_repair$tag.tsv.part $report_dir/hold_slacks_routed_repair$tag.tsv
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed
# again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_before($name)]
      && $place_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [info exists rerouted([$net getName])]} {
      continue
    }
    set rerouted([$net getName]) 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc$tag.rpt -droute_end_iter 64 -verbose 1

set drc_report [open $report_dir/eco_drc$tag.rpt]
set markers    [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas]

source $flow_dir/spares.tcl
check_spares $stage

write_db  $layout_dir/$stage.odb
write_def $layout_dir/$stage.def

# ==============================================================
# Results
# ==============================================================

set summary [open $report_dir/eco_summary$tag.txt w]
puts $summary [format "%-28s %d" clock_cell_sizes $clock_swaps]
puts $summary [format "%-28s %d" rerouted_nets $touched]
puts $summary [format "%-28s %d" router_markers $markers]
puts $summary [format "%-28s %d" antenna_violations $antennas]
foreach {scene setup hold} $before {
  puts $summary [format "%-28s %.3f" setup_wns_${scene}_before_ns $setup]
  puts $summary [format "%-28s %.3f" hold_wns_${scene}_before_ns  $hold]
}
close $summary
puts [exec cat $report_dir/eco_summary$tag.txt]

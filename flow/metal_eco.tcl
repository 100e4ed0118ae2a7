# ==============================================================
# metal_eco.tcl  Metal-only change on the frozen final database
# ==============================================================

# DB_IN is release 1.2's final database, which stays where it is. The
# changed database goes to ECO_DIR. No cell is added, removed, resized
# or moved: the change reconnects pins and uses spare cells that are
# already placed.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/spares.tcl

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set eco_dir    $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set max_fanout 8

# ==============================================================
# Netlist queries
# ==============================================================

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [$master isPad]
                || [string match *slgcp* [$master getName]]}]
}

proc input_iterms {inst} {
  return [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Combinational cells in the fan-in of a pin, up to registers, macros
# and ports
proc fanin_cone {iterm} {
  set cone  [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set inst [driver_inst $net]
    if {$inst eq "" || [is_stop $inst] || [dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach input [input_iterms $inst] {
      lappend queue [$input getNet]
    }
  }
  return $cone
}

# Register, macro and latch pins that a cell's outputs reach through
# combinational cells
proc reached_pins {inst} {
  set reached [dict create]
  set seen    [dict create]
  set queue   [output_nets $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]] || [$net isSpecial]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [load_iterms $net] {
      set load_inst [$load getInst]
      if {[is_stop $load_inst]} {
        dict set reached [pin_name $load] 1
      } else {
        lappend queue {*}[output_nets $load_inst]
      }
    }
  }
  return [dict keys $reached]
}

# ==============================================================
# Edit list
# ==============================================================

# In each BIST pair the four fail flags move from the registered
# clear to the pair's clear input. Every load of the registered clear
# and of its buffers is sorted by the registers that it reaches: a
# load that reaches only fail flag D pins moves, one that reaches
# none stays (check pipeline, clock gate enable, scan), and one that
# reaches both would need a copy, which stops the change. A buffer
# whose loads all move is moved at its input instead, so that no
# buffer is left without loads.
set pairs 3
set edits {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set prefix     "u_core.u_memory_bist.pair\[$pair\].u_pair"
  set clear_flop [find_inst "$prefix.pair_clear\$_DFF_PN0_"]
  set held_net   [[$clear_flop findITerm Q] getNet]
  set clear_net  [[$clear_flop findITerm D] getNet]
  set fail_pins  {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend fail_pins "$prefix.fail\[$bit\]\$_DFF_PN0_/D"
  }

  set moves {}
  set kept  {}
  set queue [list $held_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach load [load_iterms $net] {
      set inst [$load getInst]
      if {[is_stop $inst]} {
        lappend kept [pin_name $load]
        continue
      }
      set reached [reached_pins $inst]
      set to_fail 0
      foreach pin $reached {
        if {$pin in $fail_pins} {
          incr to_fail
        }
      }
      if {$to_fail == [llength $reached] && $to_fail > 0} {
        lappend moves $load
      } elseif {$to_fail == 0} {
        lappend kept [pin_name $load]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue {*}[output_nets $inst]
      } else {
        error "eco: [pin_name $load] reaches fail flags and other registers: $reached"
      }
    }
  }
  if {[llength $moves] == 0} {
    error "eco: pair $pair has no fail flag load on its registered clear"
  }
  lappend edits [dict create pair $pair held [$held_net getName] clear $clear_net moves $moves kept $kept]
  puts "eco: pair $pair moves [llength $moves] pins from [plain_name $held_net] to [plain_name $clear_net], keeps [llength $kept]"
}

# ==============================================================
# Spare cells
# ==============================================================

set spare_used [dict create]

proc spare_cluster {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nearest unused spare of one cell kind to a point in database units
proc nearest_spare {master_name point} {
  lassign $point px py
  set best     ""
  set distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name
        || [dict exists $::spare_used [$inst getName]]} {
      continue
    }
    lassign [centre [list $inst]] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $distance} {
      set best     $inst
      set distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no spare $master_name left"
  }
  return $best
}

# Takes a spare off its tie net and joins its pins to the given nets
proc use_spare {inst connections purpose} {
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      lappend ::touched_nets $old
      $old setDoNotTouch 1
    }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  $inst setDoNotTouch 1
  dict set ::spare_used [$inst getName] [list [[$inst getMaster] getName] [spare_cluster $inst] \
    [plain_name [[$inst findITerm [lindex $connections end-1]] getNet]] $purpose]
}

# ==============================================================
# Routing set-up
# ==============================================================

# The same layers and adjustments as the routing stage
foreach {layer adjustment} {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The finishing step removed the Metal5 blockages over the macros.
# They go back for the reroute, so that nothing but the grid runs over
# a macro, and are removed again before the database is written.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set macro_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_blockages [odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Cells and places before the change, to prove that none moved
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# ==============================================================
# Edits
# ==============================================================

# Moved loads join the clear input's net directly, unless that net
# would then pass the Liberty's fanout limit: then a spare buffer of
# the cluster nearest the moved loads drives them from it.
set touched_nets {}
set edit_list [open $report_dir/eco_edits.txt w]
puts $edit_list [format "%-4s %-58s %-44s %s" pair pin from to]
foreach edit $edits {
  set pair      [dict get $edit pair]
  set clear_net [dict get $edit clear]
  set moves     [dict get $edit moves]
  set target    $clear_net
  if {[llength [load_iterms $clear_net]] + [llength $moves] > $max_fanout} {
    set repeater [nearest_spare sg13g2_buf_2 [centre [lmap iterm $moves {$iterm getInst}]]]
    set target   [odb::dbNet_create $block eco_pair${pair}_clear]
    use_spare $repeater [list A $clear_net X $target] "repeater of the clear input, pair $pair"
    puts $edit_list [format "%-4s %-58s %-44s %s" $pair "[$repeater getName]/A" "spare tie" [plain_name $clear_net]]
    puts $edit_list [format "%-4s %-58s %-44s %s" $pair "[$repeater getName]/X" "open" [plain_name $target]]
  }
  foreach iterm $moves {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    lappend touched_nets $old $target
    puts $edit_list [format "%-4s %-58s %-44s %s" $pair [pin_name $iterm] [plain_name $old] [plain_name $target]]
  }
}
close $edit_list

# Every net left by a moved pin still has loads
foreach net [lsort -unique $touched_nets] {
  if {[llength [load_iterms $net]] == 0 && ![string match spare_*_tie_* [$net getName]]} {
    error "eco: [plain_name $net] is left without loads"
  }
}

# ==============================================================
# Reroute
# ==============================================================

proc reroute {nets} {
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set rerouted [lsort -unique [lmap net $touched_nets {$net getName}]]
reroute $touched_nets
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

# ==============================================================
# Antennas
# ==============================================================

# A rerouted net that breaks an antenna rule gets a spare diode of the
# nearest cluster, and the net is routed again.
set antenna_rounds 0
while {[set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]] > 0} {
  if {[incr antenna_rounds] > 3} {
    error "eco: $antennas antenna violations after three rounds of spare diodes"
  }
  set report [open $report_dir/eco_antenna.rpt]
  set nets   [lsort -unique [regexp -all -inline -line {^\s*Net:?\s+(\S+)} [read $report]]]
  close $report
  global_route -start_incremental
  set diode_nets {}
  foreach {match name} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsearch -exact $rerouted [$net getName]] < 0} {
      error "eco: antenna violation on $name, which the change did not reroute"
    }
    set loads [lmap iterm [load_iterms $net] {$iterm getInst}]
    set diode [nearest_spare sg13g2_antennanp [centre $loads]]
    use_spare $diode [list A $net] "antenna diode"
    lappend diode_nets $net
  }
  reroute $diode_nets
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
  lappend rerouted {*}[lmap net $diode_nets {$net getName}]
}

set drc_report [open $report_dir/eco_drc.rpt]
set markers    [regexp -all -line {^violation type} [read $drc_report]]
close $drc_report
if {$markers > 0} {
  error "eco: the router left $markers markers"
}

# ==============================================================
# Checks
# ==============================================================

set moved 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  if {![info exists before($name)]} {
    error "eco: new cell $name"
  }
  if {$before($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]]} {
    incr moved
    puts "eco: $name changed from $before($name)"
  }
}
if {$moved > 0 || $count != [array size before]} {
  error "eco: $moved cells changed, [expr {[array size before] - $count}] removed"
}

# Spares that the change uses are off their ties, every other one is
# still tied, and all stay fixed.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq $spare_tie} {
    continue
  }
  if {![$inst isFixed]} {
    error "eco: spare [$inst getName] is not fixed"
  }
  set tied 0
  set inputs 0
  foreach iterm [input_iterms $inst] {
    incr inputs
    if {[string match spare_*_tie_* [[$iterm getNet] getName]]} {
      incr tied
    }
  }
  if {[dict exists $spare_used [$inst getName]] ? $tied > 0 : $tied != $inputs} {
    error "eco: spare [$inst getName] has $tied of $inputs inputs tied"
  }
}

# ==============================================================
# Final views
# ==============================================================

foreach blockage $macro_blockages {
  odb::dbObstruction_destroy $blockage
}

write_db      $eco_dir/6_final.odb
write_def     $eco_dir/6_final.def
write_verilog -remove_cells $fill_cells $eco_dir/6_final.v

# ==============================================================
# Reports
# ==============================================================

# Each spare with its cell, place and orientation, and the net of each
# one that the change uses
set spare_list [open $report_dir/spare_cells.txt w]
puts $spare_list [format "%-28s %-22s %10s %10s %6s %-8s %s" instance cell x_um y_um orient cluster use]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set use -
  if {[dict exists $spare_used [$inst getName]]} {
    lassign [dict get $spare_used [$inst getName]] cell cluster net purpose
    set use "$net ($purpose)"
  }
  puts $spare_list [format "%-28s %-22s %10.2f %10.2f %6s %-8s %s" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [spare_cluster $inst] $use]
}
close $spare_list

set net_list [open $report_dir/eco_nets.txt w]
foreach name [lsort -unique $rerouted] {
  puts $net_list $name
}
close $net_list

set summary [open $report_dir/eco_summary.txt w]
puts $summary [format "%-28s %d" pins_moved      [llength [concat {*}[lmap edit $edits {dict get $edit moves}]]]]
puts $summary [format "%-28s %d" spares_used     [dict size $spare_used]]
puts $summary [format "%-28s %d" nets_rerouted   [llength [lsort -unique $rerouted]]]
puts $summary [format "%-28s %d" antenna_rounds  $antenna_rounds]
puts $summary [format "%-28s %d" router_markers  $markers]
puts $summary [format "%-28s %d" cells_changed   $moved]
close $summary
puts [exec cat $report_dir/eco_summary.txt]
puts "eco: rerouted [join [lmap name [lsort -unique $rerouted] {string map {\\ {}} $name}] {, }]"

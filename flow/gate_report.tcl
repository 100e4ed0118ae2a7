# ==============================================================
# gate_report.tcl  Clock gates, their registers and enable timing
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF_IN)]} {
  read_corner_spefs $::env(SPEF_IN)
  source $flow_dir/modes.tcl
} else {
  source $flow_dir/modes.tcl
  estimate_parasitics -placement
}

# ==============================================================
# Gates and the registers behind them
# ==============================================================

# Registers are found through the tree builder's buffers and inverters
# and through any gate further down, whose registers the upper gate
# also switches.
proc gated_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst   [$load getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[gated_sinks [$output getNet]]
        }
      }
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend sinks $load
    }
  }
  return $sinks
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "gate_report: no clock gate (sg13g2_slgcp_*) in the design"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ==============================================================
# Latency and enable slack, slow corner, functional mode
# ==============================================================

set_mode func

set rows     {}
set failures {}
foreach gate $gates {
  set name      [string map {\\ {}} [$gate getName]]
  set clock_pin [sta::db_to_sta_pin [$gate findITerm CLK]]
  set clocks    [get_property [get_property $clock_pin clocks] name]
  if {[llength $clocks] == 0} {
    lappend failures "$name: no clock at CLK"
    continue
  }

  set registers [gated_sinks [[$gate findITerm GCLK] getNet]]
  if {[llength $registers] == 0} {
    lappend failures "$name: no register behind the gate"
    continue
  }

  # Placement against the registers' centroid
  lassign [center $gate] gate_x gate_y
  set sum_x 0.0
  set sum_y 0.0
  set arrivals {}
  foreach register $registers {
    lassign [center [$register getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set arrival [get_property [sta::db_to_sta_pin $register] arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set centroid_x [expr {$sum_x / [llength $registers]}]
  set centroid_y [expr {$sum_y / [llength $registers]}]
  set distance   [expr {abs($gate_x - $centroid_x) + abs($gate_y - $centroid_y)}]

  set gate_arrival [get_property $clock_pin arrival_max_rise]
  if {![string is double -strict $gate_arrival] || [llength $arrivals] != [llength $registers]} {
    lappend failures "$name: no clock arrival at the gate or at [expr {[llength $registers] - [llength $arrivals]}] of its registers"
    continue
  }

  # The gating check is the cell's own setup check on GATE against CLK.
  set enable_pin [sta::db_to_sta_pin [$gate findITerm GATE]]
  set paths [find_timing_paths -to $enable_pin -scenes func_slow -path_delay max]
  if {[llength $paths] == 0 || ![string is double -strict [get_property [lindex $paths 0] slack]]} {
    lappend failures "$name: no setup check at GATE"
    continue
  }
  set slack [get_property [lindex $paths 0] slack]

  lappend rows [list [string map {u_core. {}} $name] [join $clocks ,] [llength $registers] \
                  $gate_x $gate_y $centroid_x $centroid_y $distance $gate_arrival \
                  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                  [tcl::mathfunc::max {*}$arrivals] $slack]
}

# ==============================================================
# Table
# ==============================================================

set out [open $::env(GATE_REPORT) w]
puts $out [format "%-74s %-8s %9s %8s %8s %10s %10s %11s %8s %12s %9s %9s" gate clock registers \
             gate_x gate_y centroid_x centroid_y distance_um gate_ns registers_ns latest_ns enable_ns]
foreach row $rows {
  puts $out [format "%-74s %-8s %9d %8.1f %8.1f %10.1f %10.1f %11.1f %8.3f %12.3f %9.3f %9.3f" {*}$row]
}
foreach failure $failures {
  puts $out "failed: $failure"
}
close $out
puts [exec cat $::env(GATE_REPORT)]

if {[llength $failures] > 0} {
  error "gate_report: [llength $failures] of [llength $gates] clock gates could not be timed"
}

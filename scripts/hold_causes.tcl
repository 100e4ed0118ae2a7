# ==============================================================
# hold_causes.tcl  Hold-repair cells sorted by the paths they serve
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir     [file normalize [file dirname [info script]]/../flow]
set design       $::env(HOLD_DEF)
set out_dir      $::env(HOLD_OUT)

source $flow_dir/read_registers.tcl
source $flow_dir/test_clock.tcl
source $flow_dir/levels/$::env(FLOW_LEVEL).tcl

proc fail {message} {
  puts "FAIL hold causes: $message"
  exit 1
}

# The cell Liberty marks the registers, which the walks stop at.
if {[catch {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  read_lef $sram_dir/lef/$sram_cell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
  read_def $design
} message]} {
  fail "cannot read $design: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $design"
}
set dbu [$block getDbUnitsPerMicron]

# ==============================================================
# Netlist queries
# ==============================================================

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Cells that pass a signal on unchanged in function
proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc is_logic {master} {
  return [expr {[$master isCore] && ![$master isSequential] && ![$master isBlock]}]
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

# Port on the pad side of a pad cell, or empty
proc pad_port {inst} {
  set pad [$inst findITerm pad]
  if {$pad eq "NULL" || [$pad getNet] eq "NULL"} {
    return ""
  }
  foreach bterm [[$pad getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# --------------------------------------------------------------
# Forward to the endpoints
# --------------------------------------------------------------

# The walk passes buffers and logic and stops at register, latch,
# macro and pad inputs, which are the ends of timing paths. The limit
# keeps a wide logic cone from running on; a cell that reaches it is
# reported as cut.
set cone_limit 2000

proc endpoints {inst} {
  set visited($inst) 1
  set nets    [output_nets $inst]
  set ends    {}
  set buffers 0
  set cut     0
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell   [$load getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isSequential] || [$master isPad]} {
        lappend ends [list pin $load]
        continue
      }
      if {![is_logic $master] || [info exists visited($cell)]} {
        continue
      }
      set visited($cell) 1
      if {[array size visited] > $::cone_limit} {
        set cut 1
        break
      }
      if {[is_buffer $master]} {
        incr buffers
      }
      lappend nets {*}[output_nets $cell]
    }
    if {$cut} {
      break
    }
  }
  return [list $ends $buffers $cut]
}

# --------------------------------------------------------------
# Back to the start
# --------------------------------------------------------------

# The buffer chain is followed back to the first cell that is not a
# buffer, an inverter or a delay cell. Its output is the start.
proc start_of {inst} {
  set buffers 0
  set cell    $inst
  for {set level 0} {$level < 256} {incr level} {
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return [list none "" $buffers]
    }
    foreach bterm [$input getBTerms] {
      return [list port [$bterm getName] $buffers]
    }
    set driver [$input getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "" $buffers]
    }
    set cell   [$driver getInst]
    set master [$cell getMaster]
    if {[$master isPad]} {
      return [list pad [pad_port $cell] $buffers]
    }
    if {![is_buffer $master]} {
      return [list pin [pin_name $driver] $buffers $cell]
    }
    incr buffers
  }
  return [list none "" $buffers]
}

# ==============================================================
# Read registers and lockup latches
# ==============================================================

array set read_register {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach register [macro_read_registers $inst] {
      set read_register($register) 1
    }
  }
}

# A lockup latch is a latch whose output feeds a scan input, so its
# data input is a scan input too.
proc is_scan_input {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {$pin in {SCD SCE}} {
    return 1
  }
  if {$pin ne "D"} {
    return 0
  }
  set inst [$iterm getInst]
  if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm Q] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      return 1
    }
  }
  return 0
}

# ==============================================================
# Causes
# ==============================================================

# Each cell takes the first cause in this order that its paths fit.
set causes {read_register_scan scan sample_input macro_input reset ring_to_clk clk_to_ring functional unclassified}

proc end_class {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return functional
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isBlock]} {
    return macro_input
  }
  if {[is_scan_input $object]} {
    if {[[$object getMTerm] getName] eq "SCD" && [info exists ::read_register($inst)]} {
      return read_register_scan
    }
    return scan
  }
  if {[[$object getMTerm] getName] in {RESET_B SET_B}} {
    return reset
  }
  if {[info exists ::ring_register($inst)]} {
    return ring_register
  }
  return functional
}

# Capturing unit: the module instance below u_core that holds the
# endpoint, with any generate scope on the way (raw_mem[0].u_sram).
# Registers of the core itself count as u_core, pad cells apart.
proc unit_of {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return "output ports"
  }
  set inst [$object getInst]
  if {[[$inst getMaster] isPad]} {
    return "pad cells"
  }
  set parts [split [plain [$inst getName]] .]
  if {[llength $parts] < 2} {
    return "top level"
  }
  set unit [lindex $parts 0]
  foreach part [lrange $parts 1 end-1] {
    append unit .$part
    if {[string match u_* $part]} {
      return $unit
    }
  }
  return [lindex $parts 0]
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  fail "no hold-repair cells (hold*) in $design"
}

# Registers that take clk through the ring clock mux in test mode.
# Captures between them and the other clk registers are counted apart,
# in each direction: the ring's update registers into their clk copies,
# and the clk side (acknowledge, snapshot) into the ring.
if {[catch {ring_test_branches} branches]} {
  fail "no ring test clock in $design: $branches"
}
array set ring_register {}
foreach sink [lindex $branches 1] {
  set ring_register([$sink getInst]) 1
}
if {[array size ring_register] == 0} {
  fail "no register behind the ring clock mux in $design"
}

foreach cause $causes {
  set count($cause) 0
  set weak($cause)  0
  set delay($cause) 0
  set area($cause)  0.0
}
set cut_cells 0

# The unit table joins the two scan causes and the two ring directions.
set unit_columns {scan sample macro reset ring functional none}
set cause_column [dict create read_register_scan scan scan scan sample_input sample macro_input macro \
                    reset reset ring_to_clk ring clk_to_ring ring functional functional unclassified none]

file mkdir $out_dir
set table [open $out_dir/hold_cells.tsv w]
puts $table [join {cell master area_um2 cause unit start_kind start buffers_before buffers_after endpoints end_classes first_endpoint} \t]

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $hold_cells] {
  set master [$inst getMaster]
  lassign [start_of $inst] start_kind start before start_cell
  lassign [endpoints $inst] ends after cut
  incr cut_cells $cut

  array unset seen
  array unset units
  foreach end $ends {
    set seen([end_class $end]) 1
    set units([unit_of $end]) 1
  }
  switch [array size units] {
    0       { set unit "no endpoint" }
    1       { set unit [lindex [array names units] 0] }
    default { set unit "several units" }
  }
  set sample [expr {$start_kind eq "pad" && [regexp {^smp_(data\[[0-9]+\]|valid)$} $start]}]
  set from_ring [expr {$start_kind eq "pin" && [info exists ring_register($start_cell)]}]
  set from_clk  [expr {$start_kind eq "pin" && !$from_ring && [[$start_cell getMaster] isSequential]}]
  if {[llength $ends] == 0} {
    set cause unclassified
  } elseif {[info exists seen(read_register_scan)]} {
    set cause read_register_scan
  } elseif {[info exists seen(scan)]} {
    set cause scan
  } elseif {$sample} {
    set cause sample_input
  } elseif {[info exists seen(macro_input)]} {
    set cause macro_input
  } elseif {[info exists seen(reset)]} {
    set cause reset
  } elseif {$from_ring && [info exists seen(functional)]} {
    set cause ring_to_clk
  } elseif {$from_clk && [info exists seen(ring_register)]} {
    set cause clk_to_ring
  } else {
    set cause functional
  }

  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr count($cause)
  set area($cause) [expr {$area($cause) + $cell_area}]
  if {![info exists unit_count($unit)]} {
    set unit_count($unit) 0
    set unit_area($unit)  0.0
    foreach column $unit_columns {
      set unit_cause($unit,$column) 0
    }
  }
  incr unit_count($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $cell_area}]
  incr unit_cause($unit,[dict get $cause_column $cause])
  if {[$master getName] eq "sg13g2_buf_1"} {
    incr weak($cause)
  }
  if {[string match sg13g2_dlygate* [$master getName]]} {
    incr delay($cause)
  }

  set first ""
  if {[llength $ends] > 0} {
    lassign [lindex $ends 0] kind object
    set first [expr {$kind eq "port" ? $object : [pin_name $object]}]
  }
  if {$start eq ""} {
    set start -
  }
  puts $table [join [list [plain [$inst getName]] [$master getName] [format %.2f $cell_area] $cause $unit \
                      $start_kind $start $before $after [llength $ends] \
                      [join [lsort [array names seen]] ,] $first] \t]
}
close $table

# ==============================================================
# Summary
# ==============================================================

set summary [open $out_dir/hold_summary.txt w]
puts $summary "# $design"
puts $summary [format "%-20s %7s %7s %7s %10s" cause cells buf_1 delay area_um2]
set total_cells 0
set total_weak  0
set total_delay 0
set total_area  0.0
foreach cause $causes {
  puts $summary [format "%-20s %7d %7d %7d %10.1f" $cause $count($cause) $weak($cause) $delay($cause) $area($cause)]
  incr total_cells $count($cause)
  incr total_weak  $weak($cause)
  incr total_delay $delay($cause)
  set total_area [expr {$total_area + $area($cause)}]
}
puts $summary [format "%-20s %7d %7d %7d %10.1f" total $total_cells $total_weak $total_delay $total_area]

# --------------------------------------------------------------
# By capturing unit
# --------------------------------------------------------------

# Largest first. A cell whose endpoints lie in more than one unit counts
# under "several units".
set unit_order [lsort -command {apply {{a b} {
  if {$::unit_count($a) != $::unit_count($b)} {
    return [expr {$::unit_count($b) - $::unit_count($a)}]
  }
  return [string compare $a $b]
}}} [array names unit_count]]
puts $summary ""
puts $summary [format "%-32s %7s %7s %7s %7s %7s %7s %7s %10s %7s %10s" \
                 unit cells share scan sample macro reset ring functional none area_um2]
foreach unit $unit_order {
  set share [expr {100.0 * $unit_count($unit) / $total_cells}]
  set row   [list $unit $unit_count($unit) [format %.1f%% $share]]
  foreach column $unit_columns {
    lappend row $unit_cause($unit,$column)
  }
  lappend row $unit_area($unit)
  puts $summary [format "%-32s %7d %7s %7d %7d %7d %7d %7d %10d %7d %10.1f" {*}$row]
}
close $summary

puts [exec cat $out_dir/hold_summary.txt]
puts "hold causes: [array size read_register] macro read registers, $cut_cells cells with a cone cut at $cone_limit cells"
puts "hold causes: $total_cells cells, table in $out_dir/hold_cells.tsv"

# --------------------------------------------------------------
# Bars of release 1.4
# --------------------------------------------------------------

set ring_unit  u_core.u_register_ring
set ring_cells [expr {[info exists unit_count($ring_unit)] ? $unit_count($ring_unit) : 0}]
set over {}
if {$total_cells > $::env(HOLD_MAX_CELLS)} {
  lappend over "$total_cells hold-repair cells, over the bar of $::env(HOLD_MAX_CELLS)"
}
if {$ring_cells > $::env(HOLD_MAX_RING)} {
  lappend over "$ring_cells cells captured in $ring_unit, over the bar of $::env(HOLD_MAX_RING)"
}
foreach line $over {
  puts "FAIL hold causes: $line"
}
if {[llength $over] > 0} {
  exit 1
}
puts "PASS hold causes: $total_cells cells (bar $::env(HOLD_MAX_CELLS)), $ring_cells in $ring_unit (bar $::env(HOLD_MAX_RING))"

# ==============================================================
# test_clock.tcl  Tap of the ring's test clock in the clk tree
# ==============================================================

# Register clock pins behind a clock net, found through the tree's
# buffers and inverters and through clock gates
proc clock_sinks {net} {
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
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[$master isSequential]} {
      lappend sinks $load
    }
  }
  return $sinks
}

proc find_one_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "test clock: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc sta_pin {iterm} {
  return [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
}

# Late rise arrival in the current mode, which is the slow corner's
proc late_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "test clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

proc mean_late_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# --------------------------------------------------------------
# Ring registers and their clk copies
# --------------------------------------------------------------

# In test mode clk reaches the ring's registers through the ring clock
# mux (input A1). The datapath segment's copy gate clocks the clk copy
# of its update registers, over a thousand bits that the update
# registers feed directly.
proc ring_test_branches {} {
  set mux  [find_one_inst *u_ring_clk_mux.u_mux]
  set gate [find_one_inst *u_datapath_segment.u_copy_gate.u_icg]
  return [list $mux [clock_sinks [[$mux findITerm X] getNet]] $gate [clock_sinks [[$gate findITerm GCLK] getNet]]]
}

# --------------------------------------------------------------
# Tap
# --------------------------------------------------------------

# Moves the mux's clk input onto the copy gate's own branch of the
# clk tree, so that both branches share the tree down to the tap and
# the common path's pessimism is removed. Of the branch's non-inverted
# nets below the trunk with room for one more load, the tap is the one
# whose arrival, plus the ring branch's own delay below the mux, comes
# nearest the copy registers' mean arrival and the level's
# ring_tap_offset after it. The captures run both ways
# in test mode: the update registers into their copies, and the status
# snapshot into the control segment's shift register. With the ring
# 0.2 ns behind the copies, as an earlier rule chose, the second way
# took 724 hold cells.
proc tap_ring_test_clock {max_loads} {
  lassign [ring_test_branches] mux ring_sinks gate copy_sinks
  set mux_input  [$mux findITerm A1]
  set ring_delay [expr {[mean_late_arrival $ring_sinks] - [late_arrival $mux_input]}]
  set copy_mean  [mean_late_arrival $copy_sinks]

  set net      [[$gate findITerm CLK] getNet]
  set inverted 0
  set taps     {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match clk_trunk_* [$cell getName]] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {!$inverted && ($loads < $max_loads || $net eq [$mux_input getNet])} {
      lappend taps [list $net [expr {[late_arrival $driver] + $ring_delay}]]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$cell findITerm A] getNet]
  }
  if {[llength $taps] == 0} {
    error "test clock: no tap on the branch of [$gate getName]"
  }

  set target [expr {$copy_mean + $::ring_tap_offset}]
  set chosen ""
  foreach tap $taps {
    set error [expr {abs([lindex $tap 1] - $target)}]
    if {$chosen eq "" || $error < $best} {
      set chosen $tap
      set best   $error
    }
  }
  lassign $chosen tap_net predicted

  set old_net  [$mux_input getNet]
  set old_name [$old_net getName]
  $mux_input disconnect
  $mux_input connect $tap_net

  # The tree builder may have given the mux a leaf of its own, which
  # would be left driving nothing.
  set emptied 0
  while {$old_net ne $tap_net && [llength [$old_net getITerms]] == 1} {
    set driver [[$old_net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input
    incr emptied
  }
  puts [format "test clock: ring mux clk input from %s to %s, ring registers %.3f ns predicted against copy registers %.3f ns, %d emptied buffers removed" \
          $old_name [$tap_net getName] $predicted $copy_mean $emptied]
}

# --------------------------------------------------------------
# Arrival table
# --------------------------------------------------------------

proc sta_cells {iterms} {
  return [get_cells [lmap iterm $iterms {get_full_name [get_cells [[$iterm getInst] getName]]}]]
}

# Worst hold slack of the data captures from one set of registers into
# another, scan inputs aside, in each corner of shift mode
proc worst_hold {from to} {
  set slacks {}
  foreach corner {slow fast} {
    set worst ""
    foreach path [find_timing_paths -from $from -to $to -scenes shift_$corner -path_delay min \
                    -group_path_count 100 -endpoint_path_count 1] {
      if {[get_property [get_property $path endpoint] lib_pin_name] ne "D"} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
  }
  return $slacks
}

# Arrivals in shift mode, slow corner, of the ring's registers and of
# their clk copies, and the worst hold checks between the ring and the
# other clk registers in each direction
proc ring_test_arrivals {file} {
  lassign [ring_test_branches] mux ring_sinks gate copy_sinks
  set out [open $file w]
  puts $out [format "%-34s %6s %9s %9s %9s" "shift mode, slow corner" sinks min_ns mean_ns max_ns]
  foreach {name sinks} [list "ring registers" $ring_sinks "clk copy registers" $copy_sinks] {
    set late [lmap iterm $sinks {late_arrival $iterm}]
    puts $out [format "%-34s %6d %9.3f %9.3f %9.3f" $name [llength $sinks] \
                 [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
  }
  puts $out "ring mux clk input: [[[$mux findITerm A1] getNet] getName]"

  array set in_ring {}
  foreach sink $ring_sinks {
    set in_ring([$sink getInst]) 1
  }
  set others {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL" && ![info exists in_ring($inst)]} {
      lappend others [$inst findITerm CLK]
    }
  }
  set ring  [sta_cells $ring_sinks]
  set clk   [sta_cells $others]
  puts $out [format "%-34s %9s %9s" "worst hold slack, shift mode" slow_ns fast_ns]
  puts $out [format "%-34s %9s %9s" "ring registers into clk registers" {*}[worst_hold $ring $clk]]
  puts $out [format "%-34s %9s %9s" "clk registers into ring registers" {*}[worst_hold $clk $ring]]
  close $out
  puts [exec cat $file]
}

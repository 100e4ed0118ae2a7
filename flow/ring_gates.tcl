# ==============================================================
# ring_gates.tcl  One clock buffer for each pair of ring gates
# ==============================================================

# Each group of ring bits has an update gate and a shift gate of the
# same cell. The tree builder hangs them on leaves of its own choosing,
# often two different ones, so the shift and update branches part near
# the tree's root. Here the update gate moves onto its shift gate's
# leaf, or the shift gate onto the update gate's where that one is
# alone. Where that leaf is full, the update gate trades places with
# the leaf's load nearest its old leaf buffer, so no leaf gains a load.

proc net_polarity {net} {
  set inverted 0
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $inverted
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return $inverted
    }
    if {[string match sg13g2_inv_* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "ring gates: no end to the tree above [$net getName]"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pair_ring_gates {max_loads} {
  set block [ord::get_db_block]
  set pairs 0
  set moved 0
  set swapped 0
  # Gates are found by name before any buffer goes.
  array set gate_of {}
  foreach inst [$block getInsts] {
    set gate_of([string map {\\ {}} [$inst getName]]) $inst
  }
  foreach name [lsort [array names gate_of]] {
    if {![regexp {^(.*u_register_ring\.[^.]+\.group\[\d+\])\.u_shift_gate\.u_icg$} $name -> group]} {
      continue
    }
    set inst   $gate_of($name)
    set update ""
    foreach candidate [list $group.u_update_gate.u_icg $group.update.u_update_gate.u_icg] {
      if {[info exists gate_of($candidate)]} {
        set update $gate_of($candidate)
      }
    }
    if {$update eq ""} {
      continue
    }
    incr pairs
    set shift_clock  [$inst findITerm CLK]
    set update_clock [$update findITerm CLK]
    set shift_net    [$shift_clock getNet]
    set update_net   [$update_clock getNet]
    if {$shift_net eq $update_net} {
      continue
    }
    if {[net_polarity $shift_net] != [net_polarity $update_net]} {
      puts "ring gates: $name and its update gate stay on leaves of opposite polarity"
      continue
    }
    set loads [input_loads $shift_net]
    set alone [expr {[llength [input_loads $update_net]] == 1}]

    # A gate alone on its leaf would leave that buffer driving nothing,
    # so the other gate joins it, or the empty buffer goes.
    if {$alone && [llength $loads] > 1} {
      $shift_clock disconnect
      $shift_clock connect $update_net
      incr moved
      continue
    }
    if {[llength $loads] < $max_loads} {
      $update_clock disconnect
      $update_clock connect $shift_net
      if {$alone} {
        set buffer [[$update_net getFirstOutput] getInst]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $update_net
      }
      incr moved
      continue
    }

    # The shift gate's leaf is full: the load nearest the update gate's
    # old leaf buffer, other than the shift gate itself, takes its place.
    set location [[[$update_net getFirstOutput] getInst] getLocation]
    set nearest  ""
    set best     ""
    foreach load $loads {
      if {[$load getInst] eq $inst} {
        continue
      }
      set other_location [[$load getInst] getLocation]
      set distance [expr {abs([lindex $other_location 0] - [lindex $location 0]) \
                            + abs([lindex $other_location 1] - [lindex $location 1])}]
      if {$best eq "" || $distance < $best} {
        set best    $distance
        set nearest $load
      }
    }
    $nearest disconnect
    $nearest connect $update_net
    $update_clock disconnect
    $update_clock connect $shift_net
    incr swapped
  }
  if {$pairs == 0} {
    error "ring gates: no pair of ring shift and update gates"
  }
  puts "ring gates: $pairs pairs, $moved gates moved onto their partner's leaf, $swapped by a swap"
}

# --------------------------------------------------------------
# Control segment nearer the root in test mode
# --------------------------------------------------------------

# In test mode the status snapshot, on a clk gate next to the trunk,
# is captured into the control segment's shift register, whose clock
# runs through the ring clock mux and the whole ring tree, about
# 0.3 ns later at the fast corner: 683 hold cells on 266 bits. The
# control segment's gates therefore hang higher in the ring tree, on
# the net of the same polarity that brings its shift registers nearest
# the snapshot registers, and never later than now.
# A tree buffer left without loads goes, and so on up the tree.
proc remove_empty_branch {net} {
  while {[llength [input_loads $net]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Clock nets that the moves above left without a load, and the tree
# buffers that drove them
proc remove_unloaded_clock_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    set net    [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    if {[llength [input_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend empty $net
    }
  }
  if {[info exists empty]} {
    foreach net $empty {
      remove_empty_branch $net
      incr removed
    }
  }
  puts "ring gates: $removed clock nets without a load removed with their buffers"
}

proc net_driver_arrival {net} {
  return [late_arrival [$net getFirstOutput]]
}

proc lift_control_gates {max_loads} {
  set block    [ord::get_db_block]
  set snapshot [find_one_inst *u_status_snapshot.u_snapshot_gate.u_icg]
  set target   [mean_late_arrival [clock_sinks [[$snapshot findITerm GCLK] getNet]]]

  # Gates of each control group, shift and update together
  array set group_gates {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_control_segment\.group\[(\d+)\]\..*u_icg$} $name -> group]} {
      lappend group_gates($group) $inst
    }
  }
  if {[array size group_gates] == 0} {
    error "ring gates: no control segment gate"
  }

  foreach group [lsort -integer [array names group_gates]] {
    set gates   $group_gates($group)
    set shift   ""
    foreach gate $gates {
      if {[string match *u_shift_gate* [$gate getName]]} {
        set shift $gate
      }
    }
    set clock   [$shift findITerm CLK]
    set net     [$clock getNet]
    set sinks   [clock_sinks [[$shift findITerm GCLK] getNet]]
    set below   [expr {[mean_late_arrival $sinks] - [net_driver_arrival $net]}]
    set now     [expr {[net_driver_arrival $net] + $below}]

    # Nets up the ring tree to the mux output, with their polarity
    # against the gates' present net
    set best      $net
    set best_gap  [expr {abs($now - $target)}]
    set best_time $now
    set inverted 0
    set walk     $net
    while {1} {
      set driver [[$walk getFirstOutput] getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      }
      set walk [[$driver findITerm A] getNet]
      set room [expr {$max_loads - [llength [input_loads $walk]]}]
      if {$inverted || $room < [llength $gates]} {
        continue
      }
      set predicted [expr {[net_driver_arrival $walk] + $below}]
      if {abs($predicted - $target) < $best_gap && $predicted <= $now} {
        set best      $walk
        set best_gap  [expr {abs($predicted - $target)}]
        set best_time $predicted
      }
    }
    if {$best ne $net} {
      foreach gate $gates {
        set pin [$gate findITerm CLK]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $best
        remove_empty_branch $old
      }
    }
    puts [format "ring gates: control group %d on %s, shift registers %.3f ns predicted, were %.3f, snapshot %.3f ns" \
            $group [$best getName] $best_time $now $target]
  }
}

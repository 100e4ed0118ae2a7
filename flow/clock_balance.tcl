# ==============================================================
# clock_balance.tcl  Evens out the routed clk tree by cell sizes
# ==============================================================

# The tree builder balances each region on placement estimates. On
# the routed wires, at the slow corner and with sign-off's extra
# capacitance, whole branches come out up to 0.15 ns off the rest: the
# registers behind one clock gate move together. This pass reads the
# arrivals that sign-off reads and moves such branches into a window
# [lo, hi] by new sizes of the tree cells that feed them alone. Only
# masters with the same pins are swapped (buffers and delay gates
# among each other, inverters among each other), so the extracted
# wires stay valid while swaps are judged; the legalizer and the router
# then mend the swapped cells' nets and those of neighbours that moved.
#
# The pass works top down. A branch whose arrivals lie in the window
# is left. Otherwise the cells on its own stem (the branch's driver and
# the drivers above it that drive nothing else) are tried at every
# other size, and the swap that most lowers the cost of the branch's
# registers and of a sample of its siblings' (clock_balance_cost) is
# kept, up to four per branch. Branches that still fall outside go on
# to their own branches, and the walk repeats, up to
# clock_balance_passes times, while it keeps swaps. Sinks whose clock is
# set on purpose (macro clock pins and read registers) are not held to
# the window.

set clock_balance_masters(buffer) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                                   sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set clock_balance_passes 3
set clock_balance_masters(inverter) {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# Half perimeter of a net's pins, microns
proc clock_balance_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# A swapped cell's nets are routed again, its input net with all its
# other loads, and a long net comes back on other tracks: a 700 um
# net under a clock gate, routed again for a swap below it, put its
# registers 0.05 ns later. Where clock_balance_span is set (the last
# pass), cells with a net longer than that many microns keep their size.
proc clock_balance_kind {inst} {
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return ""
  }
  if {[info exists ::clock_balance_span]} {
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"
          && [clock_balance_span [$iterm getNet]] > $::clock_balance_span} {
        return ""
      }
    }
  }
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $::clock_balance_masters(buffer) $master] >= 0} {
    return buffer
  }
  if {[lsearch -exact $::clock_balance_masters(inverter) $master] >= 0} {
    return inverter
  }
  return ""
}

# The cell input that the clock enters by, or "" where the walk stops
proc clock_balance_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    return [$inst findITerm CLK]
  }
  if {[clock_balance_kind $inst] ne "" || [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
      || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc clock_balance_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The cost of a set of registers: the farthest that one lies outside
# the window, in whole picoseconds, and then the sum over all of them
# over their count, so that no swap pushes one register out further to
# bring others in.
proc clock_balance_cost {pins lo hi} {
  set worst 0.0
  set sum   0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set out [expr {max(0.0, $arrival - $hi, $lo - $arrival)}]
    set worst [expr {max($worst, $out)}]
    set sum   [expr {$sum + $out}]
  }
  return [expr {round(1000.0 * $worst) + $sum / [llength $pins]}]
}

proc clock_balance_range {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc clock_balance_slew_ok {pins limit} {
  foreach pin $pins {
    if {[get_property $pin slew_max] > $limit} {
      return 0
    }
  }
  return 1
}

# sinks: list of {pin region x} (clock_region_sinks). Returns the
# number of swaps kept.
proc balance_clock_regions {block sinks lo hi slew_limit} {
  array unset ::cb_sinks
  array unset ::cb_parent
  array unset ::cb_children
  set roots {}
  foreach sink $sinks {
    lassign $sink pin region
    if {$region in {"macro clock pins" "macro read registers"}} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [clock_balance_driver [$iterm getNet]]
    set child ""
    while {$inst ne ""} {
      set name [$inst getName]
      lappend ::cb_sinks($name) $pin
      if {$child ne "" && ![info exists ::cb_parent($child)]} {
        set ::cb_parent($child) $name
        lappend ::cb_children($name) $child
      }
      set input [clock_balance_input $inst]
      if {$input eq "" || $input eq "NULL"} {
        if {$name ni $roots} {
          lappend roots $name
        }
        break
      }
      set child $name
      set inst [clock_balance_driver [$input getNet]]
      if {$inst eq ""} {
        lappend roots $child
      }
    }
  }

  set kept 0
  set tried 0
  for {set pass 1} {$pass <= $::clock_balance_passes} {incr pass} {
  set kept_before $kept
  set queue $roots
  while {[llength $queue] > 0} {
    set name  [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set pins  $::cb_sinks($name)
    lassign [clock_balance_range $pins] low high
    if {$low >= $lo && $high <= $hi} {
      continue
    }

    # The stem: this cell and the cells above it that drive it alone
    set stem {}
    set top  $name
    while {1} {
      # The kind is taken once: a cell that grows also widens its nets.
      set inst [$block findInst $top]
      set kind [clock_balance_kind $inst]
      if {$kind ne ""} {
        lappend stem [list $inst $kind]
      }
      if {![info exists ::cb_parent($top)]} {
        break
      }
      set up $::cb_parent($top)
      if {[llength $::cb_children($up)] != 1 || [llength $::cb_sinks($up)] != [llength $::cb_sinks($top)]} {
        break
      }
      set top $up
    }
    # A new size also changes the load on the parent's net, and with it
    # the parent's other branches a little: the cost counts the
    # branch's own registers and up to 400 of the others, spread evenly.
    set judged $pins
    if {[info exists ::cb_parent($top)]} {
      set own [lsort [lmap pin $pins {get_full_name $pin}]]
      set others {}
      foreach pin $::cb_sinks($::cb_parent($top)) {
        if {[lsearch -sorted -exact $own [get_full_name $pin]] < 0} {
          lappend others $pin
        }
      }
      set step [expr {max(1, [llength $others] / 400)}]
      for {set i 0} {$i < [llength $others]} {incr i $step} {
        lappend judged [lindex $others $i]
      }
    }

    if {[llength $stem] > 0} {
      for {set round 0} {$round < 4} {incr round} {
        set base [clock_balance_cost $judged $lo $hi]
        set best_cost [expr {$base - 0.0005}]
        set best {}
        foreach entry $stem {
          lassign $entry inst kind
          set now [[$inst getMaster] getName]
          foreach master $::clock_balance_masters($kind) {
            if {$master eq $now} {
              continue
            }
            replace_cell [$inst getName] $master
            incr tried
            set cost [clock_balance_cost $judged $lo $hi]
            if {$cost < $best_cost && [clock_balance_slew_ok $pins $slew_limit]} {
              set best_cost $cost
              set best [list $inst $master $now]
            }
            replace_cell [$inst getName] $now
          }
        }
        if {$best eq {}} {
          break
        }
        lassign $best inst master now
        replace_cell [$inst getName] $master
        incr kept
        puts [format "clock balance: pass %d, %s %s -> %s, %d registers, cost %.3f -> %.3f" \
                $pass [$inst getName] $now $master [llength $pins] $base $best_cost]
      }
      lassign [clock_balance_range $pins] low high
      if {$low >= $lo && $high <= $hi} {
        continue
      }
    }
    if {[info exists ::cb_children($name)]} {
      lappend queue {*}$::cb_children($name)
    }
  }
  if {$kept == $kept_before} {
    break
  }
  }
  puts "clock balance: $kept swaps kept of $tried tried"
  return $kept
}

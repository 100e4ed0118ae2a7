# ==============================================================
# check_floorplan.tcl  Placed design held to the floorplan plan
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir     [file normalize [file dirname [info script]]/../flow]
set level        $::env(FLOW_LEVEL)

# The macros of every level are read, so that a layout of another
# level is reported by the checks below and not refused by the reader.
set level_macros {}
foreach file [lsort [glob $flow_dir/levels/*.tcl]] {
  source $file
  lappend level_macros $sram_cell
}
source $flow_dir/levels/$level.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach macro [lsort -unique $level_macros] {
  read_lef $sram_dir/lef/$macro.lef
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

puts "read $::env(FLOORPLAN_DEF), level $level"
puts "die  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
puts "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# ==============================================================
# Limits
# ==============================================================

set die_width           6580.0
set row_height          3.78
set utilization_target  52.0
set utilization_margin  2.0
set keepout_band        20.0
set top_signal_layer    Metal5
set wide_line           5.0
set wide_space          5.0
set wide_run            50.0

# Pads by side, south and north from the west, east and west from the
# south. A supply pad is named by its kind.
set plan(south) {}
for {set i 0} {$i < 48} {incr i} {
  lappend plan(south) smp_data\[$i\]
}
lappend plan(south) smp_clk smp_valid
for {set i 0} {$i < 8} {incr i} {
  lappend plan(south) ro_data\[$i\]
}
lappend plan(south) ro_clk ro_valid IOVDD IOVSS VDD VSS VDD VSS
set plan(west)  {clk rst_n accept trig[0] trig[1] trig_clk}
set plan(east)  {ring_clk ring_in ring_out ring_load test_mode scan_en}
set plan(north) {VDD VSS IOVDD IOVSS VDD VSS IOVDD IOVSS IOVDD IOVSS}

array set supply_kind {
  sg13g2_IOPadVdd    VDD
  sg13g2_IOPadVss    VSS
  sg13g2_IOPadIOVdd  IOVDD
  sg13g2_IOPadIOVss  IOVSS
}

set macro_plan {patch_mem[0] patch_mem[1] patch_mem[2] patch_mem[3] raw_mem[0] raw_mem[1]}

# The level's outline goal from its limits
set limits_file [file normalize $flow_dir/../signoff/$level.limits.toml]
set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $limits_text -> die_area_goal]} {
  error "check_floorplan: no die_area_um2 goal in $limits_file"
}

# ==============================================================
# Outline
# ==============================================================

# The south row sets the width. The height is the level's rows with
# equal margins above and below the core, and no fewer rows than the
# level keeps as its outline floor.
set rows      [expr {[$core dy] / ($row_height * $dbu)}]
set die_area  [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
set top_space [expr {[$die yMax] - [$core yMax]}]

result "die width" [expr {abs([$die dx] - $die_width * $dbu) < 1}] \
  "[um [$die dx]] um, plan [format %.2f $die_width] um"
result "core rows" [expr {abs($rows - round($rows)) < 0.001 && round($rows) >= $outline_rows}] \
  [format "%.2f rows of %.2f um, outline floor %d" $rows $row_height $outline_rows]
result "die height" [expr {abs($top_space - [$core yMin]) < 1}] \
  "[um [$die dy]] um, margins [um [$core yMin]] um below and [um $top_space] um above the core"
result "die area" [expr {$die_area <= $die_area_goal}] \
  [format "%.0f um2, goal at most %.0f um2" $die_area $die_area_goal]

# ==============================================================
# Pad ring
# ==============================================================

foreach side {south west east north} {
  set found($side) {}
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < [$core yMin]} {
    set side south
    set key  $x
  } elseif {$y > [$core yMax]} {
    set side north
    set key  $x
  } elseif {$x < [$core xMin]} {
    set side west
    set key  $y
  } else {
    set side east
    set key  $y
  }

  if {[info exists supply_kind([$master getName])]} {
    set label $supply_kind([$master getName])
  } else {
    set label "(no port)"
    set net   [[$inst findITerm pad] getNet]
    if {$net ne "NULL"} {
      foreach port [$net getBTerms] {
        set label [$port getName]
      }
    }
  }
  lappend found($side) [list $key $label [$inst getName]]
}

foreach side {south west east north} {
  set labels {}
  foreach entry [lsort -integer -index 0 $found($side)] {
    lappend labels [lindex $entry 1]
  }
  puts "$side pads: [llength $labels]"
  set misses {}
  set count [expr {max([llength $labels], [llength $plan($side)])}]
  for {set i 0} {$i < $count} {incr i} {
    set want [lindex $plan($side) $i]
    set have [lindex $labels $i]
    if {$want ne $have} {
      lappend misses "[string toupper [string index $side 0]][expr {$i + 1}] holds '$have', plan '$want'"
    }
  }
  if {[llength $misses] == 0} {
    result "pads $side" 1 "[llength $labels] pads in the planned order"
  } else {
    result "pads $side" 0 [join $misses "; "]
  }
}

# The west, east and north pads are spread evenly between the rows
# that meet them, each in the middle of its share of the edge. The
# floorplan rounds each place to 1 um.
proc pad_bound {side edge} {
  set values {}
  foreach entry $::found($side) {
    set box [[$::block findInst [lindex $entry 2]] getBBox]
    lappend values [$box $edge]
  }
  return $values
}

set spread_slack [expr {1.5 * $dbu}]
foreach {side low_side low_edge high_side high_edge} {
  west  south yMax north yMin
  east  south yMax north yMin
  north west  xMax east  xMin
} {
  if {[llength $found($side)] == 0 || [llength $found($low_side)] == 0 || [llength $found($high_side)] == 0} {
    result "pads $side spread" 0 "no $side pads or no row to bound them"
    continue
  }
  set low   [tcl::mathfunc::max {*}[pad_bound $low_side $low_edge]]
  set high  [tcl::mathfunc::min {*}[pad_bound $high_side $high_edge]]
  set count [llength $found($side)]
  set slot  [expr {double($high - $low) / $count}]
  set worst 0.0
  set position 0
  foreach entry [lsort -integer -index 0 $found($side)] {
    set offset [expr {abs([lindex $entry 0] - ($low + ($position + 0.5) * $slot))}]
    set worst  [expr {max($worst, $offset)}]
    incr position
  }
  result "pads $side spread" [expr {$worst <= $spread_slack}] \
    "$count pads over [um [expr {$high - $low}]] um at [um $slot] um, [um $worst] um off their places"
}

# ==============================================================
# Utilization
# ==============================================================

set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_WELLTAP"
            && ![regexp {fill|decap|tap} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "cells %d, %.0f um2; macros %.0f um2; core %.0f um2" $cells $cell_area $macro_area $core_area]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_margin}] \
  [format "%.1f %% against %.0f +- %.0f %%" $utilization $utilization_target $utilization_margin]

# ==============================================================
# Macro row
# ==============================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lsort -integer -index 0 $macros]

set names {}
set misses {}
foreach entry $macros {
  set inst [lindex $entry 1]
  set box  [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  regexp {(patch_mem|raw_mem)\[\d+\]} $name name
  lappend names $name
  puts "macro $name [$inst getOrient] at [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
  if {[$inst getOrient] ne "R0"} {
    lappend misses "$name is [$inst getOrient]"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend misses "$name top at [um [$box yMax]], core top at [um [$core yMax]]"
  }
}
set cells_seen {}
foreach entry $macros {
  lappend cells_seen [[[lindex $entry 1] getMaster] getName]
}
result "macro cell" [expr {[lsort -unique $cells_seen] eq [list $sram_cell]}] \
  "[join [lsort -unique $cells_seen] {, }], the level's macro is $sram_cell"
result "macro orientation and row" [expr {[llength $misses] == 0 && [llength $macros] == 6}] \
  [expr {[llength $misses] ? [join $misses "; "] : "[llength $macros] macros in R0 along the core's north edge"}]
result "macro order" [expr {[join $names] eq [join $macro_plan]}] "west to east: [join $names]"

set east_gap [expr {[$core xMax] - [[[lindex $macros end 1] getBBox] xMax]}]
result "macro row east" [expr {$east_gap >= 0 && $east_gap < 1.0 * $dbu}] \
  "last macro ends [um $east_gap] um from the core's east edge"

# ==============================================================
# Keep-out band
# ==============================================================

set band [expr {round($keepout_band * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $macros {
    set macro [[lindex $entry 1] getBBox]
    if {[$box xMax] > [$macro xMin] - $band && [$box xMin] < [$macro xMax] + $band
        && [$box yMax] > [$macro yMin] - $band && [$box yMin] < [$macro yMax]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result "keep-out band" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $keepout_band um of a macro [lrange $intruders 0 4]"

# ==============================================================
# Signal layers
# ==============================================================

set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
set settings 0
set misses {}
foreach file [glob -nocomplain $flow_dir/*.tcl] {
  set text [read [set channel [open $file]]]
  close $channel
  foreach {line range} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+(\S+)} $text] {
    incr settings
    puts "[file tail $file]: signal layers $range"
    foreach layer [split $range -] {
      set level [[[$block getTech] findLayer $layer] getRoutingLevel]
      if {$level < 1 || $level > $top_level} {
        lappend misses "[file tail $file] routes signals on $layer"
      }
    }
  }
}
# Routed wires and port terminals, read from the DEF text, since the
# database gives a routed net's wire only as an opcode stream.
set channel [open $::env(FLOORPLAN_DEF)]
set section ""
set net_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^(PINS|NETS|SPECIALNETS)\s} $line -> section]} {
    continue
  }
  if {[regexp {^END (PINS|NETS|SPECIALNETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq ""} {
    continue
  }
  regexp {^\s*-\s+(\S+)} $line -> net_name
  if {$section ne "NETS" && [regexp {^(VDD|VSS|IOVDD|IOVSS)(\.|$)} $net_name]} {
    continue
  }
  foreach layer [regexp -all -inline {TopMetal\d} $line] {
    lappend misses "$net_name ([string tolower $section]) on $layer"
  }
}
close $channel
result "signal layers" [expr {$settings > 0 && [llength $misses] == 0}] \
  [expr {[llength $misses] ? [join [lrange $misses 0 4] "; "] : "$settings settings, all within Metal1 to $top_signal_layer"}]

# ==============================================================
# Wide TopMetal2 spacing
# ==============================================================

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from any other
# line that runs beside it for more than 50 um.
set lines {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

set wide [expr {round($wide_line * $dbu)}]
set gap  [expr {round($wide_space * $dbu)}]
set run  [expr {round($wide_run * $dbu)}]
set close {}
for {set i 0} {$i < [llength $lines]} {incr i} {
  lassign [lindex $lines $i] net_a ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < [llength $lines]} {incr j} {
    lassign [lindex $lines $j] net_b bx1 by1 bx2 by2
    set width [expr {max(min($ax2 - $ax1, $ay2 - $ay1), min($bx2 - $bx1, $by2 - $by1))}]
    if {$width <= $wide} {
      continue
    }
    set space_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set space_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    set run_x   [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set run_y   [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {($space_y > 0 && $space_y < $gap && $run_x > $run)
        || ($space_x > 0 && $space_x < $gap && $run_y > $run)} {
      lappend close "$net_a and $net_b at [um $ax1] [um $ay1]"
    }
  }
}
result "TopMetal2 wide spacing" [expr {[llength $close] == 0}] \
  "[llength $lines] supply lines, [llength $close] pairs under $wide_space um [lrange $close 0 4]"

# ==============================================================
# Verdict
# ==============================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

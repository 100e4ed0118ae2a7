# ==============================================================
# check_current.tcl  Supply current density against the LEF limits
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir     [file normalize [file dirname [info script]]/../flow]
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set layout_def   $::env(CURRENT_DEF)
set current_dir  $::env(CURRENT_DIR)
set nets         {VDD VSS}
set shown        5

proc fail {text} {
  puts "FAIL current: $text"
  exit 1
}

foreach file [list $tech_lef $layout_def] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}
foreach net $nets {
  if {![file readable $current_dir/$net.current.csv]} {
    fail "no current file $current_dir/$net.current.csv (the sign-off IR run writes it)"
  }
}

# ==============================================================
# Limits from the technology LEF
# ==============================================================

# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer
# and is read per cut on a cut layer, as the kit states it.
array set limit  {}
array set kind   {}
set layer ""
set file [open $tech_lef r]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    set kind($layer) $type
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set limit($layer) $value
  } elseif {$layer ne "" && [regexp {^\s*DCCURRENTDENSITY} $line]} {
    fail "$tech_lef: current limit of $layer not understood: [string trim $line]"
  } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
    set layer ""
  }
}
close $file

puts "read $tech_lef: limits [join [lmap name [lsort [array names limit]] {format %s=%s $name $limit($name)}] {, }]"

# ==============================================================
# Supply shapes from the layout
# ==============================================================

read_lef $tech_lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
source $flow_dir/levels/$::env(FLOW_LEVEL).tcl
read_lef $sram_dir/lef/$sram_cell.lef
read_def $layout_def
puts "read $layout_def"

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set tile  50.0
set via_reach 10.0

# Shapes are kept in tiles of 50 um, each under every tile it touches.
proc add_shape {table key left bottom right top payload} {
  upvar #0 $table shapes
  for {set i [expr {int(floor($left / $::tile))}]} {$i <= int(floor($right / $::tile))} {incr i} {
    for {set j [expr {int(floor($bottom / $::tile))}]} {$j <= int(floor($top / $::tile))} {incr j} {
      lappend shapes($key,$i,$j) [list $left $bottom $right $top {*}$payload]
    }
  }
}

proc shapes_at {table key x y} {
  upvar #0 $table shapes
  set i [expr {int(floor($x / $::tile))}]
  set j [expr {int(floor($y / $::tile))}]
  if {[info exists shapes($key,$i,$j)]} {
    return $shapes($key,$i,$j)
  }
  return {}
}

# Macro supply pins take the instance's orientation
proc pin_box {inst box} {
  set master [$inst getMaster]
  set w      [$master getWidth]
  set h      [$master getHeight]
  set x0     [[$inst getBBox] xMin]
  set y0     [[$inst getBBox] yMin]
  set left   [$box xMin]
  set right  [$box xMax]
  set bottom [$box yMin]
  set top    [$box yMax]
  switch [$inst getOrient] {
    R0      { return [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]] }
    MX      { return [list [expr {$x0 + $left}] [expr {$y0 + $h - $top}] [expr {$x0 + $right}] [expr {$y0 + $h - $bottom}]] }
    MY      { return [list [expr {$x0 + $w - $right}] [expr {$y0 + $bottom}] [expr {$x0 + $w - $left}] [expr {$y0 + $top}]] }
    R180    { return [list [expr {$x0 + $w - $right}] [expr {$y0 + $h - $top}] [expr {$x0 + $w - $left}] [expr {$y0 + $h - $bottom}]] }
    default { fail "[$inst getName] stands in orientation [$inst getOrient], which this check does not place pins for" }
  }
}

foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name in $layout_def"
  }
  set via_count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set left   [expr {[$box xMin] / $dbu}]
      set bottom [expr {[$box yMin] / $dbu}]
      set right  [expr {[$box xMax] / $dbu}]
      set top    [expr {[$box yMax] / $dbu}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set cuts   0
        set layers {}
        foreach part [$via getBoxes] {
          set part_layer [$part getTechLayer]
          if {[$part_layer getType] eq "CUT"} {
            incr cuts
            set cut_layer [$part_layer getName]
          } else {
            lappend layers [$part_layer getName]
          }
        }
        set pair [join [lsort -unique $layers] -]
        incr via_count
        foreach via_layer [lsort -unique $layers] {
          add_shape wire_shapes "$net_name,$via_layer" $left $bottom $right $top {}
        }
        add_shape via_shapes "$net_name,$pair" $left $bottom $right $top [list $cut_layer $cuts "$net_name,$via_count"]
      } else {
        add_shape wire_shapes "$net_name,[[$box getTechLayer] getName]" $left $bottom $right $top {}
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer_object [$box getTechLayer]
        if {$layer_object eq "NULL" || [$layer_object getType] ne "ROUTING"} {
          continue
        }
        lassign [pin_box $inst $box] left bottom right top
        add_shape wire_shapes "$net_name,[$layer_object getName]" [expr {$left / $dbu}] [expr {$bottom / $dbu}] \
          [expr {$right / $dbu}] [expr {$top / $dbu}] {}
      }
    }
  }
  puts "$net_name: [llength [$net getSWires]] special wires, $via_count vias"
}

# Cells and pads, for the solver's links from the grid to their pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    add_shape cell_shapes cell [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] {}
  }
}

# ==============================================================
# Current files
# ==============================================================

# The solver chains nodes along each shape, so a segment carries the
# current of the whole shape: it takes the narrow side of the widest
# shape of its layer that holds both its ends. A via resistor belongs
# to the array that holds one of its nodes, or else to the nearest one
# within 10 um of its middle. The solver splits a via array into several resistors, so
# their currents are summed per array and shared over its cuts.
proc inside {shape x y} {
  lassign $shape left bottom right top
  set slack 0.0005
  return [expr {$x >= $left - $slack && $x <= $right + $slack && $y >= $bottom - $slack && $y <= $top + $slack}]
}

# Some via resistors end on nodes beside their array, which may lie in
# the next tile
proc nearest_via {key x y} {
  set best     ""
  set distance $::via_reach
  set near     {}
  foreach dx [list -$::via_reach 0 $::via_reach] {
    foreach dy [list -$::via_reach 0 $::via_reach] {
      lappend near {*}[shapes_at via_shapes $key [expr {$x + $dx}] [expr {$y + $dy}]]
    }
  }
  foreach shape [lsort -unique $near] {
    lassign $shape left bottom right top
    set dx [expr {max(0.0, max($left - $x, $x - $right))}]
    set dy [expr {max(0.0, max($bottom - $y, $y - $top))}]
    if {hypot($dx, $dy) <= $distance} {
      set distance [expr {hypot($dx, $dy)}]
      set best     $shape
    }
  }
  return $best
}

proc in_cell {x y} {
  foreach shape [shapes_at cell_shapes cell $x $y] {
    if {[inside $shape $x $y]} {
      return 1
    }
  }
  return 0
}

array set worst      {}
array set worst_at   {}
array set over_count {}
array set segments   {}
set over_lines {}
set failures   0
set unplaced   0
set in_cells   0
array set unplaced_kind {}

proc judge {layer density where} {
  if {![info exists ::limit($layer)]} {
    fail "no current limit for layer $layer in the technology LEF"
  }
  incr ::segments($layer)
  if {![info exists ::worst($layer)] || $density > $::worst($layer)} {
    set ::worst($layer)    $density
    set ::worst_at($layer) $where
  }
  if {$density > $::limit($layer)} {
    incr ::over_count($layer)
    incr ::failures
    if {[llength $::over_lines] < $::shown} {
      lappend ::over_lines [format "%-10s %9.4f over %g at %s" $layer $density $::limit($layer) $where]
    }
  }
}

foreach net_name $nets {
  set csv  $current_dir/$net_name.current.csv
  set file [open $csv r]
  set header [gets $file]
  if {[string map {" " ""} $header] ne "Node0Layer,Node0Xlocation,Node0Ylocation,Node1Layer,Node1Xlocation,Node1Ylocation,Current"} {
    fail "$csv: header not understood: $header"
  }
  array unset via_current
  set line_number 1
  set rows 0
  while {[gets $file line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7} {
      fail "$csv:$line_number: line not understood: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amps
    foreach value [list $x0 $y0 $x1 $y1 $amps] {
      if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value]} {
        fail "$csv:$line_number: not a finite number: $value"
      }
    }
    set milliamps [expr {abs($amps) * 1000.0}]
    set where     [format "%s (%.2f, %.2f)-(%.2f, %.2f) %s" $net_name $x0 $y0 $x1 $y1 $layer0]
    incr rows

    if {$layer0 eq $layer1} {
      set width -1.0
      foreach shape [shapes_at wire_shapes "$net_name,$layer0" $x0 $y0] {
        if {![inside $shape $x0 $y0] || ![inside $shape $x1 $y1]} {
          continue
        }
        lassign $shape left bottom right top
        set width [expr {max($width, min($right - $left, $top - $bottom))}]
      }
      if {$width <= 0.0 && [in_cell $x0 $y0] && [in_cell $x1 $y1]} {
        incr in_cells
        continue
      }
      if {$width <= 0.0} {
        incr unplaced
        incr unplaced_kind($layer0)
        if {$unplaced <= $shown} {
          puts "$csv:$line_number: no $layer0 shape of $net_name holds the segment $where"
        }
        continue
      }
      judge $layer0 [expr {$milliamps / $width}] $where
    } else {
      set pair [join [lsort [list $layer0 $layer1]] -]
      set array_id ""
      foreach {x y} [list $x0 $y0 $x1 $y1] {
        foreach shape [shapes_at via_shapes "$net_name,$pair" $x $y] {
          if {[inside $shape $x $y]} {
            set array_id [lindex $shape 6]
            set via_of($array_id) [lrange $shape 4 5]
            set via_where($array_id) [format "%s (%.2f, %.2f) %s" $net_name [lindex $shape 0] [lindex $shape 1] $pair]
            break
          }
        }
        if {$array_id ne ""} {
          break
        }
      }
      if {$array_id eq ""} {
        set nearest [nearest_via "$net_name,$pair" [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        if {$nearest ne ""} {
          set array_id [lindex $nearest 6]
          set via_of($array_id) [lrange $nearest 4 5]
          set via_where($array_id) [format "%s (%.2f, %.2f) %s" $net_name [lindex $nearest 0] [lindex $nearest 1] $pair]
        }
      }
      if {$array_id eq ""} {
        incr unplaced
        incr unplaced_kind($pair)
        if {$unplaced <= $shown} {
          puts "$csv:$line_number: no $pair via of $net_name holds $where"
        }
        continue
      }
      if {![info exists via_current($array_id)]} {
        set via_current($array_id) 0.0
      }
      set via_current($array_id) [expr {$via_current($array_id) + $milliamps}]
    }
  }
  close $file
  if {$rows == 0} {
    fail "$csv has no segments"
  }
  foreach array_id [array names via_current] {
    lassign $via_of($array_id) cut_layer cuts
    judge $cut_layer [expr {$via_current($array_id) / $cuts}] $via_where($array_id)
  }
  puts "read $csv: $rows segments, [array size via_current] via arrays"
}

# ==============================================================
# Verdict
# ==============================================================

puts [format "%-10s %9s %9s %6s %8s  %s" layer segments worst limit over "worst at"]
foreach layer [lsort [array names segments]] {
  set over [expr {[info exists over_count($layer)] ? $over_count($layer) : 0}]
  puts [format "%-10s %9d %9.4f %6g %8d  %s" $layer $segments($layer) $worst($layer) $limit($layer) $over $worst_at($layer)]
}
foreach line $over_lines {
  puts "over $line"
}
puts "left to the cells: $in_cells links inside standard cells and pads, off the supply shapes"
if {$unplaced > 0} {
  foreach layers [lsort [array names unplaced_kind]] {
    puts [format "off the supply shapes: %-20s %d" $layers $unplaced_kind($layers)]
  }
  fail "$unplaced segments of the current files lie on no supply shape of $layout_def"
}
if {$failures > 0} {
  puts "FAIL current: $failures wires and vias above the technology LEF's DC current density"
  exit 1
}
puts "PASS current: every supply wire and via of [join $nets { and }] within the technology LEF's DC current density"

# ==============================================================
# pdn.tcl  Core supply ring, straps and macro grid
# ==============================================================

# ==============================================================
# Supply nets
# ==============================================================

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Core grid
# ==============================================================

set ring_width   10.0
set ring_space   5.0
set ring_offset  6.0

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# TopMetal2 lines wider than 5 um need 5 um to a neighbour that runs
# beside them for over 50 um (TM2.bR). The platform's technology LEF
# leaves that rule out, so every pair of wide lines is spaced for it
# here: the ring pair at 5 um, the strap pairs at 30 um. VSS is the
# inner ring line and VDD the outer.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_space -core_offsets $ring_offset

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0  -pitch 100.0 -offset 22.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 80.0  -offset 15.0 -extend_to_core_ring

# Each rail reaches the TopMetal1 straps through a stack of two cut
# columns. A stack as wide as the strap closed every Metal2 and Metal4
# track below it, and the crossbar's vertical wires in the west block
# overflowed there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ==============================================================
# Macro grid
# ==============================================================

# The buffer macros bring VDD!, VDDARRAY! and VSS! up as Metal4 columns.
# Metal5 straps across each macro join them to the TopMetal1 straps.
define_pdn_grid -name buffers -macro -cells [list $sram_cell] \
  -grid_over_boundary

add_pdn_stripe -grid buffers -layer Metal5 -width 4.0 -pitch 20.0 -offset 6.0

add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}

pdngen

# Signal wires stay off the macros: each gets a Metal5 blockage over its
# whole outline. The grid's own blockages closed only every other track,
# and wires crossed the first macro on the rest. The final views drop
# these again once routing is done.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ==============================================================
# Supply pad feeds
# ==============================================================

# The grid's own pad connection reaches only the east and west rows,
# which hold no supply pad. Each core supply pad on the north and south
# rows is joined to its ring line here, after the grid, since the grid
# would cut its ring around wires drawn before it. A VDD pad feeds the
# outer line straight on TopMetal2 from its TopMetal2 pin. A VSS pad
# feeds the inner line on TopMetal1 from its inner rail, crossing the
# VDD line, and drops onto it through TopVia2 cuts copied from the grid.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# Pin geometry of the kit's supply pads, measured from the pad's outer
# edge: the VDD pad's TopMetal2 pin and the VSS pad's inner rail.
set vdd_pin_lx   7.5
set vdd_pin_ux   72.5
set vdd_pin_y    141.5
set vss_rail_lx  5.0
set vss_rail_ux  75.0
set vss_rail_y   160.0

# The kit's extra rules want a slit in any TopMetal1 or TopMetal2 shape
# that is over 30 um wide both ways (Slt.c), so each feed is drawn as
# fingers no wider than 29 um. Their 7 um gaps also keep TM2.bR.
set finger_width 29.0
set finger_gap   7.0

proc fingers {lx ux widest gap} {
  set count [expr {int(ceil(($ux - $lx + $gap) / ($widest + $gap)))}]
  set width [expr {($ux - $lx - ($count - 1) * $gap) / $count}]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set finger_lx [expr {round(100 * ($lx + $i * ($width + $gap))) / 100.0}]
    set finger_ux [expr {round(100 * ($lx + $i * ($width + $gap) + $width)) / 100.0}]
    lappend result [list $finger_lx $finger_ux]
  }
  return $result
}

proc supply_box {net layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set wire  [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
  return $wire
}

set feed_via ""
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
      && [[$via getBBox] getDY] <= $ring_width * $dbu} {
    set feed_via $via
  }
}
if {$feed_via eq ""} {
  error "the grid made no TopMetal1 to TopMetal2 via to copy"
}
set via_width [expr {[[$feed_via getBBox] getDX] / double($dbu)}]

set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Ring lines, inner edge and outer edge from the core, per net.
set vss_near $ring_offset
set vss_far  [expr {$ring_offset + $ring_width}]
set vdd_near [expr {$vss_far + $ring_space}]
set vdd_far  [expr {$vdd_near + $ring_width}]

# VSS feeds stay inside the ring's east and west VSS lines, clear of
# the VDD lines outside them.
set feed_lx [expr {$core_lx - $vss_far}]
set feed_ux [expr {$core_ux + $vss_far}]

set ring_straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal1" && [$shape getDY] > [$shape getDX]} {
        lappend ring_straps [list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
      }
    }
  }
}

set feeds 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "sg13g2_IOPadVdd" && $master ne "sg13g2_IOPadVss"} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {[$box xMin] / double($dbu)}]
  switch [$inst getOrient] {
    R0 {
      set edge [expr {[$box yMin] / double($dbu)}]
      set side 1
      set ring $core_ly
    }
    MX {
      set edge [expr {[$box yMax] / double($dbu)}]
      set side -1
      set ring $core_uy
    }
    default {
      error "supply pad [$inst getName] is not on the north or south row"
    }
  }

  if {$master eq "sg13g2_IOPadVdd"} {
    set y1 [expr {$edge + $side * $vdd_pin_y}]
    set y2 [expr {$ring - $side * $vdd_near}]
    set lx [expr {$x + $vdd_pin_lx}]
    set ux [expr {$x + $vdd_pin_ux}]
    foreach finger [fingers $lx $ux $finger_width $finger_gap] {
      lassign $finger finger_lx finger_ux
      supply_box VDD TopMetal2 $finger_lx [expr {min($y1, $y2)}] $finger_ux [expr {max($y1, $y2)}]
    }
  } else {
    set lx [expr {max($x + $vss_rail_lx, $feed_lx)}]
    set ux [expr {min($x + $vss_rail_ux, $feed_ux)}]
    set y1 [expr {$edge + $side * $vss_rail_y}]
    set y2 [expr {$ring - $side * $vss_near}]
    set via_y [expr {$ring - $side * ($vss_near + $vss_far) / 2}]

    # VDD straps that run on to the outer ring line cross the feed's
    # path, and VSS straps already have their own cuts onto the VSS
    # line, so the feed is split around both with 2 um to spare.
    set pieces [list [list $lx $ux]]
    foreach strap $ring_straps {
      lassign $strap strap_lx strap_ux
      set next {}
      foreach piece $pieces {
        lassign $piece piece_lx piece_ux
        if {$strap_ux + 2.0 <= $piece_lx || $strap_lx - 2.0 >= $piece_ux} {
          lappend next $piece
          continue
        }
        lappend next [list $piece_lx [expr {$strap_lx - 2.0}]] [list [expr {$strap_ux + 2.0}] $piece_ux]
      }
      set pieces $next
    }

    foreach piece [concat {*}[lmap piece $pieces {fingers {*}$piece $finger_width $finger_gap}]] {
      lassign $piece piece_lx piece_ux
      set count [expr {int(($piece_ux - $piece_lx) / ($via_width + 2.0))}]
      if {$count == 0} {
        continue
      }
      set wire [supply_box VSS TopMetal1 $piece_lx [expr {min($y1, $y2)}] $piece_ux [expr {max($y1, $y2)}]]
      for {set i 0} {$i < $count} {incr i} {
        set via_x [expr {round(100 * ($piece_lx + ($i + 0.5) * ($piece_ux - $piece_lx) / $count)) / 100.0}]
        odb::dbSBox_create $wire $feed_via [expr {round($via_x * $dbu)}] [expr {round($via_y * $dbu)}] STRIPE
      }
    }
  }
  incr feeds
}
puts "pdn: $feeds supply pads fed from the core ring"

check_power_grid -net VDD
check_power_grid -net VSS

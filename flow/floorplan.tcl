# ==============================================================
# floorplan.tcl  Die, pad ring and macro row
# ==============================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================
# Pad plan
# ==============================================================

# Each side lists its pads in placement order: south and north from
# the west, east and west from the south. A port name stands for the
# pad that drives or reads it, a supply name for a kit supply pad.
set pad_plan(south) {}
for {set i 0} {$i < 48} {incr i} {
  lappend pad_plan(south) smp_data\[$i\]
}
lappend pad_plan(south) smp_clk smp_valid
for {set i 0} {$i < 8} {incr i} {
  lappend pad_plan(south) ro_data\[$i\]
}
lappend pad_plan(south) ro_clk ro_valid IOVDD IOVSS VDD VSS VDD VSS

set pad_plan(west)  {clk rst_n accept trig[0] trig[1] trig_clk}
set pad_plan(east)  {ring_clk ring_in ring_out ring_load test_mode scan_en}
set pad_plan(north) {VDD VSS IOVDD IOVSS VDD VSS IOVDD IOVSS IOVDD IOVSS}

array set supply_master {
  VDD    sg13g2_IOPadVdd
  VSS    sg13g2_IOPadVss
  IOVDD  sg13g2_IOPadIOVdd
  IOVSS  sg13g2_IOPadIOVss
}

# Supply pads drive no port, so their names carry side and position
# (u_pad_s63_vdd is the 63rd pad from the west on the south row).
foreach inst [$block getInsts] {
  if {[lsearch -exact [array get supply_master] [[$inst getMaster] getName]] >= 0
      && [regexp {_([nsew])0*(\d+)_[a-z]+$} [$inst getName] -> letter position]} {
    set supply_pad($letter$position) $inst
  }
}

foreach side {south west east north} {
  set pad_row($side) {}
  set letter   [string index $side 0]
  set position 0
  foreach entry $pad_plan($side) {
    incr position
    if {[info exists supply_master($entry)]} {
      if {![info exists supply_pad($letter$position)]} {
        error "no supply pad named for $letter$position ($entry)"
      }
      set inst $supply_pad($letter$position)
      if {[[$inst getMaster] getName] ne $supply_master($entry)} {
        error "[$inst getName] is not a $supply_master($entry) for $letter$position"
      }
      lappend pad_row($side) [$inst getName]
      unset supply_pad($letter$position)
      continue
    }
    set port [$block findBTerm $entry]
    if {$port eq "NULL"} {
      error "port $entry has no terminal"
    }
    set pad ""
    foreach iterm [[$port getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
        set pad [[$iterm getInst] getName]
      }
    }
    if {$pad eq ""} {
      error "port $entry reaches no pad cell"
    }
    lappend pad_row($side) $pad
  }
}

if {[array size supply_pad] > 0} {
  error "supply pads without a place in the plan: [array names supply_pad]"
}

# ==============================================================
# Die and core
# ==============================================================

set pad_width      80.0
set pad_pitch      90.0
set corner_size    180.0
set pad_depth      180.0
set bond_size      70.0
set seal_offset    70.0
set core_margin    45.0
set site_width     0.48
set row_height     3.78
set utilization    0.52
set layout_growth  1.11

# Bond pads sit outside the pad cells and the seal ring outside them,
# so the pad rows start this far inside the die edge.
set io_offset   [expr {$bond_size + $seal_offset}]
set ring_inner  [expr {$io_offset + $pad_depth}]

set south_pads  [llength $pad_plan(south)]
set die_width   [expr {2 * ($io_offset + $corner_size) + $south_pads * $pad_pitch}]

set core_lx [expr {ceil(($ring_inner + $core_margin) / $site_width) * $site_width}]
set core_ux [expr {floor(($die_width - $ring_inner - $core_margin) / $site_width) * $site_width}]
set core_ly [expr {ceil(($ring_inner + $core_margin) / $row_height) * $row_height}]
set core_width [expr {$core_ux - $core_lx}]

# Cell area is counted with every register at its scan twin's size,
# since all registers join a scan chain before placement.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match *fill* [$master getName]] \
              && ![string match *decap* [$master getName]]} {
    if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
      set twin [[ord::get_db] findMaster sg13g2_s$flop]
      if {$twin ne "NULL"} {
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
      }
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization is met on the routed layout. The clock trees, the
# control trees and the setup and hold repairs grow the synthesized
# cell area by about 11% (the last routed layout had 726,000 um2 of
# cells against 655,000 counted here), so the rows hold the grown area.
# The spare clusters count as cells. Their number follows from the
# core's height, so the rows are counted again until it settles.
source [file dirname [info script]]/spares.tcl

set macro_gap    20.0
set macro_halo   20.0
set macro_insts  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set macro_width  [expr {[[[lindex $macro_insts 0] getMaster] getWidth]  / double($dbu)}]
set macro_height [expr {[[[lindex $macro_insts 0] getMaster] getHeight] / double($dbu)}]
set macro_row_lx [expr {$core_ux - [llength $macro_insts] * $macro_width - ([llength $macro_insts] - 1) * $macro_gap}]
set macro_row_lx [expr {floor($macro_row_lx / $site_width) * $site_width}]

# The side rows need six pads at the bond pitch. The level may keep
# an earlier outline as a floor on the rows (outline_rows).
set side_pads    [expr {max([llength $pad_plan(west)], [llength $pad_plan(east)])}]
set min_rows     [expr {int(ceil(($side_pads * $pad_pitch - 2 * $core_margin) / $row_height))}]
set min_rows     [expr {max($min_rows, $outline_rows)}]

set spare_area 0.0
set rows       0
for {set pass 0} {$pass < 5} {incr pass} {
  set counted   [expr {$cell_area + $spare_area}]
  set new_rows  [expr {int(ceil(($counted * $layout_growth + $macro_area) / $utilization / $core_width / $row_height))}]
  set new_rows  [expr {max($new_rows, $min_rows)}]
  if {$new_rows == $rows} {
    break
  }
  set rows     $new_rows
  set core_uy  [expr {$core_ly + $rows * $row_height}]
  set blocked  [list [expr {$macro_row_lx - $macro_halo}] [expr {$core_uy - $macro_height - $macro_halo}] \
                     [expr {$core_ux + $macro_halo}] [expr {$core_uy + $macro_halo}]]
  set clusters [llength [spare_sites $core_lx $core_ly $core_ux $core_uy $blocked $row_height]]
  set spare_area [expr {$clusters * [spare_cluster_area]}]
}
if {$new_rows != $rows} {
  error "floorplan: the row count does not settle with the spare clusters"
}

set core_uy    [expr {$core_ly + $rows * $row_height}]
set die_height [expr {$core_uy + $core_ly}]

puts [format "floorplan: cells %.0f um2 and %d spare clusters of %.0f um2, macros %.0f um2" \
        $cell_area $clusters [spare_cluster_area] $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %d rows, die %.2f x %.2f um" \
        $core_width [expr {$core_uy - $core_ly}] $rows $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# ==============================================================
# Tracks and routing layers
# ==============================================================

# Cell pins lie on a 0.48 um grid across and 0.42 um along the rows,
# which the default tracks of the lower metals miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

set_routing_layers -signal Metal2-Metal5

# ==============================================================
# Pad ring
# ==============================================================

make_fake_io_site -name pad_site    -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $corner_size -height $pad_depth

make_io_sites -horizontal_site pad_site -vertical_site pad_site \
  -corner_site corner_site -offset $io_offset

# The south row is full at the bond pitch. The other sides spread
# their pads evenly between the corners.
foreach {side row length} [list \
    south IO_SOUTH [expr {$die_width  - 2 * $ring_inner}] \
    north IO_NORTH [expr {$die_width  - 2 * $ring_inner}] \
    west  IO_WEST  [expr {$die_height - 2 * $ring_inner}] \
    east  IO_EAST  [expr {$die_height - 2 * $ring_inner}]] {
  set slot [expr {$length / [llength $pad_row($side)]}]
  if {$side eq "south"} {
    set slot $pad_pitch
  }
  set position 0
  foreach pad $pad_row($side) {
    set offset [expr {$ring_inner + ($position + 0.5) * $slot - $pad_width / 2}]
    set offset [expr {round($offset)}]
    place_pad -row $row -location $offset $pad
    incr position
  }
}

place_corners sg13g2_Corner

foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# The pads' own supply rails are joined by abutment, which takes the
# nets that the pins already have.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

connect_by_abutment

set pad_names [concat $pad_row(south) $pad_row(west) $pad_row(east) $pad_row(north)]
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - $bond_size) / 2}] -$bond_size] $pad_names

# A bond pad only abuts its pad cell's pin, and an edge joins nothing
# for a trace of the metal. Each signal pad gets a Metal5 strip over
# its pin that reaches a few microns into the bond pad. Metal5 is the
# highest layer that the specification gives to signals.
set joint       3.0
set joint_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach pad $pad_names {
  set pin [[$block findInst $pad] findITerm pad]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$pin getNet]
  set bond_box ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set bond_box [[$iterm getInst] getBBox]
    }
  }
  if {$bond_box eq ""} {
    error "pad $pad has no bond pad on its net"
  }
  set pin_box [$pin getBBox]
  set grow    [expr {round($joint * $dbu)}]
  lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] lx ly ux uy
  if {[$bond_box yMax] <= $ly} {
    set ly [expr {$ly - $grow}]
  } elseif {[$bond_box yMin] >= $uy} {
    set uy [expr {$uy + $grow}]
  } elseif {[$bond_box xMax] <= $lx} {
    set lx [expr {$lx - $grow}]
  } else {
    set ux [expr {$ux + $grow}]
  }
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $joint_layer $lx $ly $ux $uy STRIPE
}

remove_io_rows

# One terminal a port, on Metal5 over its bond pad: the bond wire
# lands there, and the routing checker takes one pin a port.
set port_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bond_box ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set bond_box [[$iterm getInst] getBBox]
    }
  }
  if {$bond_box eq ""} {
    error "port [$port getName] has no bond pad"
  }
  foreach old [$port getBPins] {
    odb::dbBPin_destroy $old
  }
  set terminal [odb::dbBPin_create $port]
  odb::dbBox_create $terminal $port_layer [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]
  $terminal setPlacementStatus FIRM
}

# ==============================================================
# Macro row
# ==============================================================

# Patch buffers fill the row from the west block eastward and the raw
# buffers close it at the east edge, next to the readout pads.
set macro_order {}
foreach group {patch_mem raw_mem} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp [format {%s\\?\[(\d+)\\?\]} $group] [$inst getName] -> index]} {
      lappend found [list $index [$inst getName]]
    }
  }
  foreach entry [lsort -integer -index 0 $found] {
    lappend macro_order [lindex $entry 1]
  }
}
if {[llength $macro_order] != 6} {
  error "expected six buffer macros, found [llength $macro_order]"
}

set macro_y [expr {$core_uy - $macro_height}]
set macro_x $macro_row_lx

foreach macro $macro_order {
  place_macro -macro_name $macro -location [list $macro_x $macro_y] -orientation R0 -exact
  set macro_x [expr {$macro_x + $macro_width + $macro_gap}]
}

# The halo keeps a routing band free below the pins and closes the
# channels between the macros.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ==============================================================
# West block
# ==============================================================

# The trigger datapath and the ring segment that configures it are
# fenced into the core west of the macro row, next to the trigger pads.
# A strip along the south pads stays outside the fence for the sample
# capture flops of pads S1 to S19.
set datapath_units {
  u_align_delay
  u_sliding_sum
  u_patch_crossbar
  u_patch_sum
  u_neighbor_majority
  u_trigger_output
  u_register_ring.u_datapath_segment
}
set capture_strip 30.0

set unit_pattern "^u_core\\.([string map {. \\.} [join $datapath_units |]])\\."

# Synthesis keeps unit names on registers only. Each unnamed gate joins
# the side that most of its neighbours are on, over nets of up to 16
# pins, until no gate changes side.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [string map {\\ {}} [$inst getName]]
  if {[regexp $unit_pattern $name]} {
    set in_block($inst) 1
  } elseif {![$master isCore] || [$master isSequential] || [string match u_core.* $name]} {
    set in_block($inst) 0
  } else {
    lappend gates $inst
  }
}

foreach gate $gates {
  set neighbours($gate) {}
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $gate} {
        lappend neighbours($gate) [$other getInst]
      }
    }
  }
}

for {set round 0} {$round < 50} {incr round} {
  set changes 0
  foreach gate $gates {
    set votes(0) 0
    set votes(1) 0
    foreach neighbour $neighbours($gate) {
      if {[info exists in_block($neighbour)]} {
        incr votes($in_block($neighbour))
      }
    }
    if {$votes(0) == $votes(1)} {
      continue
    }
    set choice [expr {$votes(1) > $votes(0)}]
    if {![info exists in_block($gate)] || $in_block($gate) != $choice} {
      set in_block($gate) $choice
      incr changes
    }
  }
  if {$changes == 0} {
    break
  }
}

set fence_ux [expr {[[[$block findInst [lindex $macro_order 0]] getBBox] xMin] / double($dbu) - $macro_halo}]
set fence_ly [expr {$core_ly + $capture_strip}]
set fence_uy $core_uy
if {$west_block_height > 0} {
  set fence_uy [expr {min($core_uy, $fence_ly + $west_block_height)}]
}

set region [odb::dbRegion_create $block west_block]
odb::dbBox_create $region [expr {round($core_lx * $dbu)}] [expr {round($fence_ly * $dbu)}] \
  [expr {round($fence_ux * $dbu)}] [expr {round($fence_uy * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region west_block]

set members 0
foreach inst [array names in_block] {
  if {$in_block($inst) == 1} {
    $group addInst $inst
    incr members
  }
}
puts [format "floorplan: west block fence %.2f x %.2f um, %d cells after %d rounds" \
        [expr {$fence_ux - $core_lx}] [expr {$fence_uy - $fence_ly}] $members $round]

# ==============================================================
# Macro read bands
# ==============================================================

# Read data leave a macro about 7 ns after the clock edge at the slow
# corner. Each macro's a_q and b_q registers are therefore held to the
# rows right below its halo, across the width of its DOUT pins, so that
# no wire or repair buffer lies between pin and register. Other cells
# may use the band too.
set read_band_height [expr {4 * $row_height}]

foreach macro_name $macro_order {
  set macro     [$block findInst $macro_name]
  set box       [$macro getBBox]
  set band_uy   [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set band_ly   [expr {$band_uy - round($read_band_height * $dbu)}]
  set registers [macro_read_registers $macro]
  if {[llength $registers] != 64} {
    error "$macro_name has [llength $registers] read registers, expected 64"
  }
  set band_name "[string map {[ _ ] _ . _} $macro_name]read_band"
  set region [odb::dbRegion_create $block $band_name]
  odb::dbBox_create $region [$box xMin] $band_ly [$box xMax] $band_uy
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $band_name]
  foreach register $registers {
    $group addInst $register
  }
}
puts [format "floorplan: read bands of %.2f um below %d macros" $read_band_height [llength $macro_order]]

# ==============================================================
# Power grid
# ==============================================================

source [file dirname [info script]]/pdn.tcl

# ==============================================================
# Outputs
# ==============================================================

file mkdir $::env(BUILD)/layout
write_db  $::env(BUILD)/layout/1_floorplan.odb
write_def $::env(BUILD)/layout/1_floorplan.def

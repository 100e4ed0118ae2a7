# ==============================================================
# spares.tcl  Spare cell clusters for metal-only changes
# ==============================================================

# Cells of one cluster and how many of each. A metal-only change needs
# logic gates, a flop of the design's kind with a clock gate and a
# clock buffer to reach a clock leaf, and delay cells and diodes for
# the hold and antenna repair of the rerouted nets.
set spare_mix {
  sg13g2_inv_2          3
  sg13g2_buf_2          2
  sg13g2_nand2_1        2
  sg13g2_nor2_1         2
  sg13g2_and2_1         1
  sg13g2_or2_1          1
  sg13g2_a21oi_1        1
  sg13g2_o21ai_1        1
  sg13g2_a22oi_1        1
  sg13g2_xor2_1         1
  sg13g2_mux2_1         1
  sg13g2_sdfrbpq_1      2
  sg13g2_dlygate4sd3_1  2
  sg13g2_antennanp      2
  sg13g2_slgcp_1        1
  sg13g2_buf_8          1
}

# Every input is tied low. A tie cell takes up to eight inputs, the
# Liberty's fanout limit.
set spare_tie        sg13g2_tielo
set spare_tie_output L_LO
set spare_tie_loads  8

# Clusters stand on a grid of this pitch over the open rows, and each
# takes four rows.
set spare_pitch_x    600.0
set spare_pitch_y    240.0
set spare_rows       4

# --------------------------------------------------------------
# Cluster contents
# --------------------------------------------------------------

proc spare_input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Masters of one cluster, ties included, in the order they are made
proc spare_cluster_masters {} {
  set db      [ord::get_db]
  set masters {}
  set inputs  0
  foreach {name count} $::spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name"
    }
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
      incr inputs [spare_input_count $master]
    }
  }
  set tie [$db findMaster $::spare_tie]
  for {set i 0} {$i < int(ceil(double($inputs) / $::spare_tie_loads))} {incr i} {
    lappend masters $tie
  }
  return $masters
}

proc spare_cluster_area {} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach master [spare_cluster_masters] {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return $area
}

# --------------------------------------------------------------
# Cluster sites
# --------------------------------------------------------------

# Grid points of the core, in um, whose cluster clears the macro row
# and its halo. The macro row is given as the box that it blocks.
proc spare_sites {core_lx core_ly core_ux core_uy blocked row_height} {
  lassign $blocked block_lx block_ly block_ux block_uy
  set half   [expr {$::spare_rows * $row_height / 2.0}]
  set sites  {}
  for {set y [expr {$core_ly + $::spare_pitch_y / 2}]} {$y + $half <= $core_uy} {set y [expr {$y + $::spare_pitch_y}]} {
    for {set x [expr {$core_lx + $::spare_pitch_x / 2}]} {$x + 30.0 <= $core_ux} {set x [expr {$x + $::spare_pitch_x}]} {
      if {$x + 30.0 > $block_lx && $x - 30.0 < $block_ux && $y + $half > $block_ly && $y - $half < $block_uy} {
        continue
      }
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# The box over the macros and their halo, in um
proc spare_blocked_box {halo} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set edges [list [expr {[$bbox xMin] / double($dbu) - $halo}] [expr {[$bbox yMin] / double($dbu) - $halo}] \
                    [expr {[$bbox xMax] / double($dbu) + $halo}] [expr {[$bbox yMax] / double($dbu) + $halo}]]
    if {$box eq ""} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}

proc spare_core_sites {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set row   [lindex [$block getRows] 0]
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  return [spare_sites [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                      [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
                      [spare_blocked_box 20.0] $row_height]
}

# --------------------------------------------------------------
# Placing the clusters
# --------------------------------------------------------------

proc short_name {master} {
  return [string map {sg13g2_ {}} [$master getName]]
}

# Makes every cluster at its site, ties its inputs and fixes it in
# place. The cells of a cluster are shared out over its rows, widest
# first, each to the row that is shortest so far.
proc place_spares {} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set rows    [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
  set rows    [lmap entry $rows {lindex $entry 0}]
  set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / double($dbu)}]
  set masters [spare_cluster_masters]
  set region_group ""
  foreach group [$block getGroups] {
    if {[$group getName] eq "west_block"} {
      set region_group $group
    }
  }

  set cluster 0
  foreach site [spare_core_sites] {
    lassign $site site_x site_y
    set prefix [format "spare_%02d" $cluster]

    # Row nearest the lower edge of the cluster
    set first 0
    set best  ""
    foreach row $rows {
      set distance [expr {abs([lindex [$row getOrigin] 1] / double($dbu) - ($site_y - $::spare_rows * $row_height / 2))}]
      if {$best eq "" || $distance < $best} {
        set best  $distance
        set first [lsearch -exact $rows $row]
      }
    }

    set lanes {}
    for {set lane 0} {$lane < $::spare_rows} {incr lane} {
      lappend lanes {}
      set lane_width($lane) 0
    }
    foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
      set shortest 0
      for {set lane 1} {$lane < $::spare_rows} {incr lane} {
        if {$lane_width($lane) < $lane_width($shortest)} {
          set shortest $lane
        }
      }
      lset lanes $shortest [concat [lindex $lanes $shortest] [list $master]]
      incr lane_width($shortest) [$master getWidth]
    }

    set inputs {}
    set ties   {}
    array unset made
    for {set lane 0} {$lane < $::spare_rows} {incr lane} {
      set row    [lindex $rows [expr {$first + $lane}]]
      lassign [$row getOrigin] row_x row_y
      set step   [$row getSpacing]
      set x      [expr {round($site_x * $dbu) - $lane_width($lane) / 2}]
      set x      [expr {$row_x + (($x - $row_x) / $step) * $step}]
      foreach master [lindex $lanes $lane] {
        set kind [short_name $master]
        if {![info exists made($kind)]} {
          set made($kind) 0
        }
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$made($kind)]
        incr made($kind)
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        if {$region_group ne "" && [spare_inside_region $region_group $inst]} {
          $region_group addInst $inst
        }
        incr x [$master getWidth]
        if {[$master getName] eq $::spare_tie} {
          lappend ties $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }

    set tie_index 0
    foreach tie $ties {
      set net [odb::dbNet_create $block ${prefix}_tie_$tie_index]
      [$tie findITerm $::spare_tie_output] connect $net
      foreach iterm [lrange $inputs [expr {$tie_index * $::spare_tie_loads}] [expr {($tie_index + 1) * $::spare_tie_loads - 1}]] {
        $iterm connect $net
      }
      incr tie_index
    }
    if {[llength $inputs] > $tie_index * $::spare_tie_loads} {
      error "spares: $prefix has [llength $inputs] inputs for $tie_index tie cells"
    }
    incr cluster
  }
  global_connect

  # The tree builder stops at a dont_touch flop, so the spare flops are
  # left free. Nothing else would remove them: their inputs are tied
  # and their outputs open.
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      lappend kept [get_cells [$inst getName]]
    }
  }
  set_dont_touch $kept
  set_dont_touch [get_nets spare_*_tie_*]

  puts [format "spares: %d clusters of %d cells, %.0f um2 each" $cluster [llength $masters] [spare_cluster_area]]
}

proc spare_inside_region {group inst} {
  set box [$inst getBBox]
  foreach boundary [[$group getRegion] getBoundaries] {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
        && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------
# Count after each stage
# --------------------------------------------------------------

# Every stage ends with the full set of spares, fixed where they were
# placed and with every input on a tie net. A stage that lost,
# moved or rewired one stops here.
proc check_spares {stage} {
  set block    [ord::get_db_block]
  set clusters [llength [spare_core_sites]]
  set expected [expr {$clusters * [llength [spare_cluster_masters]]}]
  set found    0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr found
    if {![$inst isFixed]} {
      error "spares: $stage left [$inst getName] [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_* [$net getName]]} {
        error "spares: $stage left [$inst getName]/[[$iterm getMTerm] getName] off its tie net"
      }
    }
  }
  if {$found != $expected} {
    error "spares: $stage ends with $found spare cells, expected $expected in $clusters clusters"
  }
  puts "spares: $stage ends with $found spare cells in $clusters clusters, all fixed and tied"
}

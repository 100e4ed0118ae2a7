# ==============================================================
# scan_insert.tcl  Flip-flops swapped for their scan twins
# ==============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------
# Scan twins
# --------------------------------------------------------------

# Every flop of the kit has a reset, so each one has a twin with
# the same pins plus SCD and SCE. Kit cells that hold a flop of their
# own (the clock gates) are other masters and stay as they are.
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set tie_master [$db findMaster sg13g2_tielo]

# A scan flop in the netlist would already use its mux for logic,
# and a chain through it would change the function.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact [dict values $scan_twin] $master] >= 0} {
    error "scan: $master [$inst getName] is in the netlist before scan insertion"
  }
}

# --------------------------------------------------------------
# Swap
# --------------------------------------------------------------

# dbInst swapMaster refuses masters with more pins, so each flop is
# made again under its own name, pin by pin, and put back into its
# fence group. SCE and SCD get a tie of their own until the chains
# are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }

  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set origin [$inst getOrigin]
  set group  [$inst getGroup]
  set pins   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient $orient
  $twin setOrigin {*}$origin
  if {$status ne "NONE"} {
    $twin setPlacementStatus $status
  }

  set tie     [odb::dbInst_create $block $tie_master "scan_tie_$swapped"]
  set tie_net [odb::dbNet_create $block "scan_tie_${swapped}_low"]
  [$tie findITerm L_LO] connect $tie_net
  [$twin findITerm SCE] connect $tie_net
  [$twin findITerm SCD] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $twin
    $group addInst $tie
  }
  incr swapped
}

global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops"

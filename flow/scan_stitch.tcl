# ==============================================================
# scan_stitch.tcl  Scan chains stitched by location or clock tree
# ==============================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 8
set chain_skew  1.10

# --------------------------------------------------------------
# Netlist queries
# --------------------------------------------------------------

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Core-side net of a pad, found from the port on its pad pin
proc pad_core_net {port pin} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set net [pin_net [$iterm getInst] $pin]
    if {$net ne ""} {
      return $net
    }
  }
  error "scan: no pad with pin $pin on port $port"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# --------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------

# A clock is traced back to its port. Clock gates and buffers are
# passed through, so gated branches of clk stay in clk. A test clock
# mux is followed on its functional input A0, so the smp_clk and
# ring_clk branches keep their names although the clk pad drives
# them in shift mode. An odd number of inverters on the way makes the
# falling edge the flop's active edge.
array set clock_of_net {}

proc clock_source {net} {
  set start [$net getName]
  if {[info exists ::clock_of_net($start)]} {
    return $::clock_of_net($start)
  }
  set domain   $start
  set inverted 0
  for {set level 0} {$level < 64} {incr level} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set domain [[lindex $bterms 0] getName]
      break
    }
    set inst [driver_inst $net]
    if {$inst eq ""} {
      set domain [$net getName]
      break
    }
    set pad_net [pin_net $inst pad]
    if {$pad_net ne ""} {
      set net $pad_net
      continue
    }
    set next ""
    foreach pin {CLK A0 A} {
      set next [pin_net $inst $pin]
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      set domain [$inst getName]
      break
    }
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net $next
  }
  set ::clock_of_net($start) [list $domain $inverted]
  return $::clock_of_net($start)
}

# --------------------------------------------------------------
# Scan flops and synchronizers
# --------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
    lassign [clock_source [pin_net $inst CLK]] domain($inst) falling($inst)
    set place($inst) [center $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops"
}

# A synchronizer's first stage feeds one flop of its own domain and
# nothing else, and takes its D from another domain, a pad or a tie
# (a reset synchronizer). It is kept in front of its second stage, so
# that no chain ends on it and no lockup latch loads it. A scan input
# that an earlier stitch hung on it does not count as a load, and the
# D input is traced back through the buffers that repair adds.
array set second_stage {}
foreach inst $flops {
  set q [pin_net $inst Q]
  set d [pin_net $inst D]
  if {$q eq "" || $d eq ""} {
    continue
  }
  set loads {}
  foreach load [net_loads $q] {
    if {[[$load getMTerm] getName] ne "SCD"} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load_iterm [lindex $loads 0]
  set load [$load_iterm getInst]
  if {![is_scan_flop $load] || [[$load_iterm getMTerm] getName] ne "D"} {
    continue
  }
  if {$domain($load) ne $domain($inst) || $falling($load) != $falling($inst)} {
    continue
  }
  set source [driver_inst $d]
  while {$source ne "" && [regexp {^sg13g2_(buf|inv|dlygate)} [[$source getMaster] getName]]} {
    set source [driver_inst [pin_net $source A]]
  }
  if {$source eq ""} {
    set foreign 1
  } elseif {[is_scan_flop $source]} {
    set foreign [expr {$domain($source) ne $domain($inst)}]
  } else {
    set foreign [expr {[pin_net $source pad] ne "" ||
                       [string match sg13g2_tie* [[$source getMaster] getName]]}]
  }
  if {$foreign} {
    set second_stage($inst) $load
  }
}

puts "scan: [array size second_stage] synchronizer stages kept in front of the next"

# Units are single flops, or a synchronizer's stages in shift order
array set is_second {}
foreach {first second} [array get second_stage] {
  set is_second($second) 1
}
set units {}
foreach inst $flops {
  if {[info exists is_second($inst)]} {
    continue
  }
  set unit [list $inst]
  while {[info exists second_stage([lindex $unit end])]} {
    lappend unit $second_stage([lindex $unit end])
  }
  lappend units $unit
}

# --------------------------------------------------------------
# Macro read groups
# --------------------------------------------------------------

# The read registers of a macro take their clock 0.3 ns after the
# other registers, so every scan path from an ordinary register into
# one needs that much more hold delay. Before the clock tree the read
# registers of each macro form one group, which the chain enters once
# and walks along the read band. Behind the tree they hang on delayed
# branches of their own, which the tree walk keeps together.
array set read_group {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach register [macro_read_registers $inst] {
      set read_group($register) [$inst getName]
    }
  }
}

array set domain_units {}
array set group_units  {}
foreach unit $units {
  set last [lindex $unit end]
  set key  ""
  if {[llength $unit] == 1 && [info exists read_group($last)]} {
    set key [list $read_group($last) $domain($last)]
  }
  if {$key ne ""} {
    lappend group_units($key) $unit
  } else {
    lappend domain_units($domain($last)) $unit
  }
}
foreach key [array names group_units] {
  set name [lindex $key 1]
  if {![info exists domain_units($name)]} {
    set domain_units($name) {}
  }
}

proc distance {first second} {
  lassign $::place($first)  x1 y1
  lassign $::place($second) x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# --------------------------------------------------------------
# Chain order by location
# --------------------------------------------------------------

# Before the clock tree (scan_order location, set by the caller) each
# domain is walked as a snake over columns of the core, and the
# domains follow one another, turning at the east and west edges, so
# that a domain is crossed once in the whole order.
if {$scan_order eq "location"} {
  set core       [$block getCoreArea]
  set core_x     [$core xMin]
  set core_area  [expr {double([$core dx]) * [$core dy]}]
  set column     [expr {max(1, int(2.0 * sqrt($core_area / $flop_count)))}]

  # The domain with the fewest flops goes first, next to the scan inputs
  set domains {}
  foreach name [array names domain_units] {
    set size 0
    foreach unit $domain_units($name) {
      incr size [llength $unit]
    }
    foreach key [array names group_units] {
      if {[lindex $key 1] eq $name} {
        incr size [llength $group_units($key)]
      }
    }
    lappend domains [list $name $size]
  }
  set domains [lsort -integer -index 1 [lsort -index 0 $domains]]

  # Each read group goes, ordered along its band, into the gap of its
  # domain's walk where it adds the least wire, west to east or east to
  # west. Blocks are single units or whole groups, so that no group
  # opens inside another.
  set order     {}
  set eastwards 1
  foreach entry $domains {
    set name  [lindex $entry 0]
    set keyed {}
    foreach unit $domain_units($name) {
      lassign $place([lindex $unit end]) x y
      set col [expr {($x - $core_x) / $column}]
      set x_key [expr {$eastwards ? $col : -$col}]
      set y_key [expr {$col % 2 == ($eastwards ? 0 : 1) ? $y : -$y}]
      lappend keyed [list $x_key $y_key $unit]
    }
    set blocks {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend blocks [list [lindex $item 2]]
    }

    foreach key [lsort [array names group_units]] {
      if {[lindex $key 1] ne $name} {
        continue
      }
      set keyed {}
      foreach unit $group_units($key) {
        lappend keyed [list {*}$place([lindex $unit 0]) $unit]
      }
      set along [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
      set best {}
      foreach group [list $along [lreverse $along]] {
        set head [lindex $group 0 0]
        set tail [lindex $group end end]
        if {[llength $blocks] == 0} {
          set best [list 0 -1 $group]
          break
        }
        for {set index 0} {$index < [llength $blocks]} {incr index} {
          set before [lindex $blocks $index end end]
          set cost   [distance $before $head]
          if {$index + 1 < [llength $blocks]} {
            set after [lindex $blocks [expr {$index + 1}] 0 0]
            set cost  [expr {$cost + [distance $tail $after] - [distance $before $after]}]
          }
          if {[llength $best] == 0 || $cost < [lindex $best 0]} {
            set best [list $cost $index $group]
          }
        }
      }
      set blocks [linsert $blocks [expr {[lindex $best 1] + 1}] [lindex $best 2]]
    }

    foreach block_units $blocks {
      lappend order {*}$block_units
    }
    set eastwards [expr {!$eastwards}]
  }
}

# --------------------------------------------------------------
# Chain order by clock tree
# --------------------------------------------------------------

# Behind the tree (scan_order tree) the flops on one leaf net, driven
# by a tree cell or clock gate, follow one another, and the tree is
# walked depth first, so that a change of leaf is a hop between
# branches that part low in the tree. At each net the walk takes the
# nearest branch next, by the centroid of its flops, and within a leaf
# the nearest flop.
proc tree_input {net} {
  set inst [driver_inst $net]
  if {$inst eq "" || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach pin {A CLK} {
    set input [pin_net $inst $pin]
    if {$input ne ""} {
      return $input
    }
  }
  return ""
}

# Index of the item {key x y} nearest the walk's position
proc nearest {items} {
  lassign $::position x y
  set best  0
  set least ""
  for {set index 0} {$index < [llength $items]} {incr index} {
    lassign [lindex $items $index] key item_x item_y
    set gap [expr {abs($item_x - $x) + abs($item_y - $y)}]
    if {$least eq "" || $gap < $least} {
      set best  $index
      set least $gap
    }
  }
  return $best
}

proc walk_tree {net} {
  set pending {}
  if {[info exists ::leaf_units($net)]} {
    foreach unit $::leaf_units($net) {
      lappend pending [list $unit {*}$::place([lindex $unit 0])]
    }
  }
  while {[llength $pending] > 0} {
    set index [nearest $pending]
    set unit  [lindex $pending $index 0]
    lappend ::tree_order $unit
    set ::position $::place([lindex $unit end])
    set pending [lreplace $pending $index $index]
  }

  set pending {}
  if {[info exists ::children($net)]} {
    foreach child $::children($net) {
      lassign $::tree_weight($child) count sum_x sum_y
      lappend pending [list $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  while {[llength $pending] > 0} {
    set index [nearest $pending]
    walk_tree [lindex $pending $index 0]
    set pending [lreplace $pending $index $index]
  }
}

if {$scan_order eq "tree"} {
  array set leaf_units  {}
  array set children    {}
  array set tree_weight {}
  foreach unit $units {
    lappend leaf_units([[pin_net [lindex $unit 0] CLK] getName]) $unit
  }

  # Flop count and position sums of every net of the tree, by name
  set roots {}
  foreach leaf [lsort [array names leaf_units]] {
    set count [llength $leaf_units($leaf)]
    set sum_x 0
    set sum_y 0
    foreach unit $leaf_units($leaf) {
      lassign $place([lindex $unit 0]) x y
      incr sum_x $x
      incr sum_y $y
    }
    set net [$block findNet $leaf]
    while {$net ne ""} {
      set name   [$net getName]
      set parent [tree_input $net]
      if {![info exists tree_weight($name)]} {
        set tree_weight($name) {0 0 0}
        if {$parent ne ""} {
          lappend children([$parent getName]) $name
        } else {
          lappend roots $name
        }
      }
      lassign $tree_weight($name) total total_x total_y
      set tree_weight($name) [list [expr {$total + $count}] [expr {$total_x + $sum_x}] [expr {$total_y + $sum_y}]]
      set net $parent
    }
  }

  # The domain with the fewest flops goes first, as by location. The
  # walk starts at the first scan input pad.
  set roots [lsort -command {apply {{a b} {
    expr {[lindex $::tree_weight($a) 0] - [lindex $::tree_weight($b) 0]}
  }}} [lsort $roots]]
  set position   [center [driver_inst [pad_core_net "smp_data\[0\]" p2c]]]
  set tree_order {}
  foreach root $roots {
    walk_tree $root
  }
  if {[llength $tree_order] != [llength $units]} {
    error "scan: the clock tree walk reached [llength $tree_order] of [llength $units] units"
  }
  set order $tree_order
  puts "scan: [array size leaf_units] leaf nets under [llength $roots] clock roots"
}

# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------

# Net of a flop's D input, if buffers and pairs of inverters alone
# lead it back to the net given
proc buffered_from {inst net} {
  set input    [pin_net $inst D]
  set at       $input
  set inverted 0
  while {$at ne "" && $at ne $net} {
    set driver [driver_inst $at]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {[string match sg13g2_inv* [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set at [pin_net $driver A]
  }
  return [expr {$at eq "" || $inverted ? "" : $input}]
}

# A falling-edge flop behind a rising-edge one would act as a lockup
# latch and drop a shift cycle, so the falling-edge flops open the
# chains, right behind their scan inputs. They are shared out over
# the chains, so that each scan input pad feeds a falling-edge flop,
# half a shift cycle after the pad's own edge, and needs no hold delay.
# Where a sample capture flop takes its D from the chain's scan input
# pad, it comes first and its scan input shares the D net, so the scan
# input adds no wire of its own.
set falling_units {}
set rising_units  {}
foreach unit $order {
  if {$falling([lindex $unit 0])} {
    lappend falling_units $unit
  } else {
    lappend rising_units $unit
  }
}
array set scan_input {}
array set pad_unit   {}
set pad_units {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_input($index) [pad_core_net "smp_data\[$index\]" p2c]
  set pad_unit($index) {}
  foreach unit $falling_units {
    set net [buffered_from [lindex $unit 0] $scan_input($index)]
    if {$net ne "" && [lsearch -exact $pad_units $unit] < 0} {
      set pad_unit($index) [list $unit]
      set scan_input($index) $net
      lappend pad_units $unit
      break
    }
  }
}
puts "scan: [llength $pad_units] chains open on the capture flop of their scan input pad"
set other_units {}
foreach unit $falling_units {
  if {[lsearch -exact $pad_units $unit] < 0} {
    lappend other_units $unit
  }
}
set head_count [expr {min($chain_count, [llength $falling_units])}]
set heads {}
for {set index 0} {$index < $head_count} {incr index} {
  set first [expr {$index * [llength $other_units] / $head_count}]
  set last  [expr {($index + 1) * [llength $other_units] / $head_count - 1}]
  lappend heads [concat $pad_unit($index) [lrange $other_units $first $last]]
}

# A falling-edge flop behind a rising-edge one would act as a lockup
# latch and drop a shift cycle, so the falling-edge flops open the
# first chain, right behind its scan input.
set falling_units {}
set rising_units  {}
foreach unit $order {
  if {$falling([lindex $unit 0])} {
    lappend falling_units $unit
  } else {
    lappend rising_units $unit
  }
}
set order [concat $falling_units $rising_units]

# Cut into chains of even length, never inside a unit
set chain_units {}
set placed      0
set next        0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $heads $index]
  foreach unit $chain {
    incr placed [llength $unit]
  }
  set goal [expr {round(double($index + 1) * $flop_count / $chain_count)}]
  while {$next < [llength $rising_units] && ($placed < $goal || $index == $chain_count - 1)} {
    set unit [lindex $rising_units $next]
    lappend chain $unit
    incr placed [llength $unit]
    incr next
  }
  lappend chain_units $chain
}

# The scan input pads sit at the west end of the south row, and in
# functional mode the path from each pad into its chain's first flop
# is timed at the core period behind the 4 ns input delay. A chain
# without a falling-edge head therefore starts at whichever of its two
# ends lies nearer its pad; units keep their own order, so a
# synchronizer still shifts first into its first stage.
set oriented {}
set reversed 0
for {set index 0} {$index < [llength $chain_units]} {incr index} {
  set chain [lindex $chain_units $index]
  set pad   [driver_inst [pad_core_net "smp_data\[$index\]" p2c]]
  set place($pad) [center $pad]
  set head  [distance $pad [lindex $chain 0 0]]
  set tail  [distance $pad [lindex $chain end 0]]
  if {$tail < $head && !$falling([lindex $chain 0 0])} {
    set chain [lreverse $chain]
    incr reversed
  }
  lappend oriented $chain
}
set chain_units $oriented
puts "scan: $reversed chains start at their far end, nearer their scan input"

# A cut inside a read group would hand the scan input pad straight to
# a late register. The chain then starts on the first ordinary unit of
# the same domain behind the group instead, which enters the group.
proc is_read_unit {unit} {
  return [expr {[llength $unit] == 1 && [info exists ::read_group([lindex $unit 0])]}]
}

set chains {}
foreach chain $chain_units {
  if {[is_read_unit [lindex $chain 0]]} {
    set first_domain $domain([lindex $chain 0 0])
    for {set index 1} {$index < [llength $chain]} {incr index} {
      set unit [lindex $chain $index]
      if {![is_read_unit $unit] && $domain([lindex $unit 0]) eq $first_domain} {
        set chain [linsert [lreplace $chain $index $index] 0 $unit]
        break
      }
    }
  }
  lappend chains [concat {*}$chain]
}

# By location, every group is entered once in each chain that it runs
# through
set group_entries 0
foreach chain $chains {
  if {[info exists read_group([lindex $chain 0])]} {
    error "scan: a chain starts on read register [[lindex $chain 0] getName]"
  }
  array unset entered
  set previous ""
  foreach inst $chain {
    if {[info exists read_group($inst)]} {
      set group $read_group($inst)
      if {![info exists read_group($previous)] || $read_group($previous) ne $group} {
        if {$scan_order eq "location" && [info exists entered($group)]} {
          error "scan: read group of $group entered twice in one chain"
        }
        set entered($group) 1
        incr group_entries
      }
    }
    set previous $inst
  }
}

# --------------------------------------------------------------
# Stitch
# --------------------------------------------------------------

set scan_enable [pad_core_net scan_en p2c]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq ""} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

array set output_mux {}
foreach inst [$block getInsts] {
  if {[regexp {u_test_output_mux[./]bit_mux\\?\[(\d+)\\?\][./]u_mux$} [$inst getName] -> index]} {
    set output_mux($index) $inst
  }
}

# Clock net for a lockup latch's gate. Behind the tree the Liberty's
# fanout limit of 8 holds on the leaf nets too, so a full leaf hands
# the latch to the nearest sibling leaf driven by the same kind of
# cell, or to a buffer's parent net, which the tree balanced against
# the leaf.
set fanout_limit 8

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gate_net {net latch} {
  if {$::scan_order ne "tree" || [llength [net_loads $net]] < $::fanout_limit} {
    return $net
  }
  set parent [tree_input $net]
  set driver [driver_inst $net]
  if {$parent eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
    puts "scan: lockup latch gate on the full clock net [$net getName]"
    return $net
  }
  set items {}
  foreach load [net_loads $parent] {
    set sibling [$load getInst]
    if {![string match sg13g2_${kind}_* [[$sibling getMaster] getName]]} {
      continue
    }
    set output [output_iterm $sibling]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]] < $::fanout_limit} {
      lappend items [list [$output getNet] {*}[center $sibling]]
    }
  }
  if {[llength $items] > 0} {
    set ::position [center $latch]
    set sibling [lindex $items [nearest $items] 0]
    puts "scan: [$latch getName] gated from [$sibling getName] beside the full leaf net [$net getName]"
    return $sibling
  }
  if {$kind eq "buf" && [llength [net_loads $parent]] < $::fanout_limit} {
    return $parent
  }

  # Every sibling of an inverter leaf full: a copy of the leaf cell on
  # the same parent drives the latch alone, with the leaf's polarity
  # and about its delay.
  if {[llength [net_loads $parent]] < $::fanout_limit} {
    set copy   [odb::dbInst_create $::block [$driver getMaster] "[$latch getName]_leaf"]
    set output [odb::dbNet_create $::block "[$latch getName]_clock"]
    $output setSigType CLOCK
    [$copy findITerm A] connect $parent
    [output_iterm $copy] connect $output
    lassign [center $latch] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set group [$latch getGroup]
    if {$group ne "NULL"} {
      $group addInst $copy
    }
    puts "scan: [$latch getName] gated from a copy of [$driver getName] beside the full leaf net [$net getName]"
    return $output
  }
  error "scan: no clock net with room for the gate of [$latch getName] beside the full leaf net [$net getName]"
}

# Earlier stitch

# Behind the clock tree the chains of placement are taken apart first.
# Their scan inputs, output mux inputs and lockup latches are cut, and
# buffers that repair put on those wires alone go with them. So do the
# leaf buffers that the tree builder gave the old latches alone, which
# would be left driving nothing.
set freed {}
foreach inst $flops {
  set net [pin_net $inst SCD]
  if {$net ne "" && ![string match scan_tie_* [$net getName]]} {
    lappend freed [$net getName]
    [$inst findITerm SCD] disconnect
  }
}
foreach index [array names output_mux] {
  set net [pin_net $output_mux($index) A1]
  if {$net ne ""} {
    lappend freed [$net getName]
    [$output_mux($index) findITerm A1] disconnect
  }
}
set old_latches {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $latch_master && [string match scan_lockup_* [$inst getName]]} {
    lappend old_latches $inst
  }
}
foreach inst $old_latches {
  set name [$inst getName]
  foreach pin {D Q GATE_N} {
    set net [pin_net $inst $pin]
    if {$net ne ""} {
      lappend freed [$net getName]
    }
  }
  set tie [$block findInst ${name}_tie]
  odb::dbInst_destroy $inst
  if {$tie ne "NULL"} {
    set tie_net [pin_net $tie L_HI]
    odb::dbInst_destroy $tie
    if {$tie_net ne ""} {
      odb::dbNet_destroy $tie_net
    }
  }
}

set old_buffers 0
foreach name [lsort -unique $freed] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [net_loads $net]] == 0 && [$net getBTermCount] == 0} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]] || [string match spare_* [$driver getName]]} {
      break
    }
    set input [$driver findITerm A]
    set next  [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr old_buffers
    set net $next
  }
}
if {[llength $old_latches] > 0 || $old_buffers > 0} {
  puts "scan: earlier stitch taken apart with [llength $old_latches] lockup latches and $old_buffers buffers or tree cells"
}

# Stitch in chain order

set chain_index 0
set latch_count 0
set report      {}
set scan_output_muxes {}
foreach chain $chains {
  set previous ""
  set net      $scan_input($chain_index)
  set crossed  {}
  set latches  0
  set cells    {}
  foreach inst $chain {
    if {$previous ne "" && $falling($inst) && !$falling($previous)} {
      error "scan: falling-edge flop [$inst getName] behind a rising-edge flop in chain $chain_index"
    }
    # Lockup latch, open while the launching clock is low, so the
    # capturing domain sees the bit half a cycle later. A falling-edge
    # flop already launches half a cycle ahead and takes none.
    if {$previous ne "" && $domain($previous) ne $domain($inst) && !$falling($previous)} {
      set name  "scan_lockup_$latch_count"
      set latch [odb::dbInst_create $block $latch_master $name]
      lassign $place($previous) x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set tie     [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [gate_net [pin_net $previous CLK] $latch]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      set group [$previous getGroup]
      if {$group ne "NULL"} {
        $group addInst $latch
        $group addInst $tie
      }
      lappend crossed "$domain($previous)>$domain($inst)"
      lappend cells [list latch $name "$domain($previous)>$domain($inst)"]
      incr latches
      incr latch_count
    }
    reconnect [$inst findITerm SCD] $net
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL" || [string match scan_tie_* [[$enable getNet] getName]]} {
      reconnect $enable $scan_enable
    }
    set net [output_net $inst Q]
    lappend cells [list flop [$inst getName] [expr {$falling($inst) ? "$domain($inst):fall" : $domain($inst)}]]
    set previous $inst
  }

  if {[info exists second_stage($previous)]} {
    error "scan: chain $chain_index ends on synchronizer stage [$previous getName]"
  }
  if {![info exists output_mux($chain_index)]} {
    error "scan: no output mux for chain $chain_index"
  }
  set mux $output_mux($chain_index)
  reconnect [$mux findITerm A1] $net
  lappend scan_output_muxes $mux

  set chain_domains [lsort -unique [lmap inst $chain {set domain($inst)}]]
  lappend report [list $chain_index [llength $chain] $latches \
                   [join $chain_domains ,] [join $crossed ,] \
                   "smp_data\[$chain_index\]" "ro_data\[$chain_index\]" \
                   [$mux getName] $cells]
  incr chain_index
}

# Ties left without loads
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [net_loads $net]] > 0} {
      set loaded 1
    }
  }
  if {!$loaded} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr ties_removed
  }
}
global_connect

# --------------------------------------------------------------
# Chain report
# --------------------------------------------------------------

set lengths [lmap row $report {lindex $row 1}]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $chain_skew * $shortest} {
  error "scan: chain lengths $shortest to $longest differ by over 10%"
}

set file [open $scan_report w]
# Cells are listed from scan_in to scan_out. Names are spelled as in
# the layout's Verilog netlist, without its escape backslash.
puts $file "# $chain_count chains, $flop_count flops, $latch_count lockup latches"
puts $file "# chain INDEX length FLOPS lockups LATCHES domains LIST crossings FROM>TO scan_in PORT scan_out PORT mux INSTANCE"
puts $file "# cell INDEX POSITION flop DOMAIN\[:fall\] INSTANCE"
puts $file "# cell INDEX - latch FROM>TO INSTANCE"
foreach row $report {
  lassign $row index length latches chain_domains crossed scan_in scan_out mux cells
  if {$crossed eq ""} {
    set crossed "-"
  }
  puts $file [format "chain %-2d length %-5d lockups %-2d domains %-24s crossings %-24s scan_in %-12s scan_out %-12s mux %s" \
                $index $length $latches $chain_domains $crossed $scan_in $scan_out [string map {\\ {}} $mux]]
}
foreach row $report {
  lassign $row index length latches chain_domains crossed scan_in scan_out mux cells
  set position 0
  foreach cell $cells {
    lassign $cell kind name detail
    if {$kind eq "flop"} {
      incr position
      puts $file [format "cell %-2d %-5d flop  %-10s %s" $index $position $detail [string map {\\ {}} $name]]
    } else {
      puts $file [format "cell %-2d -     latch %-10s %s" $index $detail $name]
    }
  }
}
close $file

puts "scan: $chain_count chains of $shortest to $longest flops, $latch_count lockup latches, $ties_removed ties removed"
puts "scan: [array size read_group] read registers of [llength [array names group_units]] macros and domains, entered $group_entries times"

# Hops from one leaf net of the clock to another
set hops      0
set leaf_hops 0
foreach chain $chains {
  for {set index 1} {$index < [llength $chain]} {incr index} {
    incr hops
    if {[pin_net [lindex $chain $index] CLK] ne [pin_net [lindex $chain [expr {$index - 1}]] CLK]} {
      incr leaf_hops
    }
  }
}
puts "scan: $leaf_hops of $hops hops change leaf net"

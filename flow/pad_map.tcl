# ==============================================================
# pad_map.tcl  Pad map of the routed die
# ==============================================================

read_db $::env(DB_IN)

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set top       [$block getName]
set views_dir $::env(VIEWS_DIR)
set die       [$block getDieArea]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ==============================================================
# Pads and bond pads
# ==============================================================

set pads      {}
set bond_pads {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend pads $inst
  } elseif {$type eq "COVER"} {
    lappend bond_pads $inst
  }
}
if {[llength $pads] != [llength $bond_pads]} {
  error "pad map: [llength $pads] pads against [llength $bond_pads] bond pads"
}

# Supply nets that reach a core cell or macro belong to the core
# domain. The other supply nets and every signal pad are I/O.
set core_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] || [[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set core_nets [[$iterm getNet] getName] 1
      }
    }
  }
}

# ==============================================================
# One row a pad
# ==============================================================

set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set rows {}
foreach pad $pads {
  lassign [centre $pad] x y
  set edges [list south $y west $x east [expr {$die_width - $x}] north [expr {$die_height - $y}]]
  set side  [lindex [lsort -real -stride 2 -index 1 $edges] 0]

  # Each bond pad sits straight outside its pad cell, closer to it
  # than to any other.
  set bond     ""
  set distance Inf
  foreach candidate $bond_pads {
    lassign [centre $candidate] bond_x bond_y
    set gap [expr {hypot($bond_x - $x, $bond_y - $y)}]
    if {$gap < $distance} {
      set bond     $candidate
      set distance $gap
    }
  }
  if {[info exists used($bond)]} {
    error "pad map: [$pad getName] and $used($bond) share bond pad [$bond getName]"
  }
  set used($bond) [$pad getName]

  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    error "pad map: bond pad [$bond getName] is on no net"
  }
  set pad_pin [$pad findITerm pad]
  if {$pad_pin ne "NULL" && [$pad_pin getNet] ne $net} {
    error "pad map: [$pad getName] and bond pad [$bond getName] are on different nets"
  }

  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    set direction [string tolower $type]
    set domain    [expr {[dict exists $core_nets [$net getName]] ? "core" : "I/O"}]
  } else {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "pad map: net [$net getName] of [$pad getName] has [llength $ports] ports"
    }
    set direction [string tolower [[lindex $ports 0] getIoType]]
    set domain    I/O
  }

  set cell  [[$pad getMaster] getName]
  set drive ""
  regexp {(\d+)mA} $cell -> drive
  if {$drive ne ""} {
    set drive "$drive mA"
  }

  lassign [centre $bond] bond_x bond_y
  set along [expr {$side in {south north} ? $bond_x : $bond_y}]
  lappend rows [list $side $along [format %.2f $bond_x] [format %.2f $bond_y] $cell [$net getName] \
                  $direction $drive $domain]
}

# Positions count from the west on the south and north edges and from
# the south on the west and east edges.
set table {}
foreach side {south west east north} {
  set position 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    incr position
    set letter [string toupper [string index $side 0]]
    lappend table [list $letter$position $side {*}[lrange $row 2 end]]
  }
  dict set counts $side $position
}

# ==============================================================
# CSV and reStructuredText
# ==============================================================

set header {Position Side {x (um)} {y (um)} Cell Net Direction Drive Domain}

set channel [open $views_dir/${top}_pads.csv w]
puts $channel [join {position side x_um y_um cell net direction drive domain} ,]
foreach row $table {
  puts $channel [join $row ,]
}
close $channel

set widths {}
foreach column [lsearch -all $header *] {
  set width [string length [lindex $header $column]]
  foreach row $table {
    set width [expr {max($width, [string length [lindex $row $column]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]

proc table_line {cells widths} {
  set line [join [lmap cell $cells width $widths {format %-*s $width $cell}] "  "]
  return "   [string trimright $line]"
}

set channel [open $views_dir/${top}_pads.rst w]
puts $channel "Pad map of $top"
puts $channel [string repeat = [string length "Pad map of $top"]]
puts $channel ""
puts $channel "The die of $top measures [format %.2f $die_width] um by [format %.2f $die_height] um. The"
puts $channel "table below gives each of its [llength $table] pads with the centre of its bond pad,"
puts $channel "measured from the lower left corner of the die."
puts $channel ""
puts $channel ".. table:: Pads of $top"
puts $channel ""
puts $channel "   $rule"
puts $channel [table_line $header $widths]
puts $channel "   $rule"
foreach row $table {
  puts $channel [table_line $row $widths]
}
puts $channel "   $rule"
close $channel

puts [format "pad map: %d pads (%s) in %s_pads.csv and %s_pads.rst" [llength $table] \
        [join [lmap {side count} $counts {format "%d %s" $count $side}] ", "] $top $top]

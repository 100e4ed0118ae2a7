# ==============================================================
# clock_report.tcl  clk arrival by core region
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {[info exists ::env(SPEF_IN)]} {
  read_corner_spefs $::env(SPEF_IN)
  source $flow_dir/modes.tcl
} else {
  source $flow_dir/modes.tcl
  estimate_parasitics -placement
}

# ==============================================================
# Regions of the core
# ==============================================================

# The macro row gives the borders: the west block ends where the row
# starts, and each memory group owns the band below its macros.
foreach group {patch_mem raw_mem} {
  set span($group) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(patch_mem|raw_mem)} [$inst getName] -> group]} {
    set box [$inst getBBox]
    lappend span($group) [$box xMin] [$box xMax]
  }
}
set west_edge  [tcl::mathfunc::min {*}$span(patch_mem)]
set patch_east [tcl::mathfunc::max {*}$span(patch_mem)]

proc region_of {pin_name x} {
  if {[string match *u_macro/* $pin_name]} {
    return "macro clock pins"
  }
  if {[regexp {u_sram\.[ab]_q} $pin_name]} {
    return "macro read registers"
  }
  if {$x < $::west_edge} {
    return "west block"
  }
  if {$x <= $::patch_east} {
    return "under patch macros"
  }
  return "under raw macros"
}

# ==============================================================
# Arrivals at the slow corner, functional mode
# ==============================================================

set_mode func

foreach name {"west block" "under patch macros" "under raw macros" "macro read registers" "macro clock pins" all} {
  set arrivals($name) {}
}

set sinks [all_registers -clock clk -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach port {A_CLK B_CLK} {
      lappend sinks [get_pins [$inst getName]/$port]
    }
  }
}

# A register behind a test clock mux is listed for clk too, and is left
# out when functional mode gives it its own pad clock.
foreach pin $sinks {
  if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "clock_report: no arrival at [get_full_name $pin]"
  }

  # A register on the falling edge (the ro_clk register of the 140 MHz
  # grade) sees its rising clock edge half a period later, and is listed
  # apart.
  set falling [get_property $pin arrival_max_fall]
  if {[string is double -strict $falling] && $falling < $arrival} {
    puts "clock_report: [get_full_name $pin] on the falling edge of clk, left out of the table"
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set x    [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
  lappend arrivals([region_of [get_full_name $pin] $x]) $arrival
  lappend arrivals(all) $arrival
}

# ==============================================================
# Table
# ==============================================================

set out [open $::env(CLOCK_REPORT) w]
puts $out [format "%-22s %6s %8s %8s %8s %8s" region sinks min_ns mean_ns max_ns spread_ns]
foreach name {"west block" "under patch macros" "under raw macros" "macro read registers" "macro clock pins" all} {
  set values $arrivals($name)
  if {[llength $values] == 0} {
    error "clock_report: no sink in $name"
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $low $mean $high [expr {$high - $low}]]
}
close $out
puts [exec cat $::env(CLOCK_REPORT)]

# ==============================================================
# Ring test clock
# ==============================================================

# The table above covers functional mode, where the ring has its own
# pad clock. In test mode the ring's registers take clk through the
# ring clock mux, and these arrivals stand beside their clk copies.
source $flow_dir/test_clock.tcl
set_mode shift
ring_test_arrivals [file join [file dirname $::env(CLOCK_REPORT)] ring_test_clock.txt]

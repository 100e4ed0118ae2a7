# ==============================================================
# clock_regions.tcl  clk sinks and the core regions they lie in
# ==============================================================

# The macro row gives the borders: the west block ends where the row
# starts, and each memory group owns the band below its macros. Sets
# ::west_edge and ::patch_east in database units.
proc clock_region_bounds {block} {
  foreach group {patch_mem raw_mem} {
    set span($group) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(patch_mem|raw_mem)} [$inst getName] -> group]} {
      set box [$inst getBBox]
      lappend span($group) [$box xMin] [$box xMax]
    }
  }
  set ::west_edge  [tcl::mathfunc::min {*}$span(patch_mem)]
  set ::patch_east [tcl::mathfunc::max {*}$span(patch_mem)]
}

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

# The clk sinks of the current mode: register clock pins and the
# macros' port clocks, each as {pin region x}. A register behind a test
# clock mux is listed for clk too, and is left out when the mode gives
# it its own pad clock. A register on the falling edge (the ro_clk
# register of the 140 MHz grade) sees its rising clock edge half a
# period later, and is left out with a note.
proc clock_region_sinks {block} {
  clock_region_bounds $block
  set sinks [all_registers -clock clk -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach port {A_CLK B_CLK} {
        lappend sinks [get_pins [$inst getName]/$port]
      }
    }
  }
  set result {}
  foreach pin $sinks {
    if {[lsearch -exact [get_property [get_property $pin clocks] name] clk] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "clock regions: no arrival at [get_full_name $pin]"
    }
    set falling [get_property $pin arrival_max_fall]
    if {[string is double -strict $falling] && $falling < $arrival} {
      puts "clock regions: [get_full_name $pin] on the falling edge of clk, left out"
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set x    [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    lappend result [list $pin [region_of [get_full_name $pin] $x] $x]
  }
  return $result
}

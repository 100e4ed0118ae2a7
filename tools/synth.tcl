# ==============================================================
# synth.tcl  Synthesis of the chip into IHP cells
# ==============================================================

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Pads come only from the RTL, else input pads serve as buffers
set_dont_use {sg13g2_IOPad*}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

# Registers keep their names and polarity, and equal or constant ones
# stay, so that the layout can be proved against the RTL register by
# register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The level's defines (CTC_LONG or CTC_FAST for the other levels)
set defines {}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {}}] {
  lappend defines -define $define
}

read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)
link_design

# Kit cells that the RTL places in clock, reset and scan paths (clock
# gates and muxes) stay as they are.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_slgcp_*} *]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_mux2_*} *]

# --------------------------------------------------------------
# Constraints
# --------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn takes clocks as ideal, so ro_clk and trig_clk would reach
# their pads with none of the divider and pad delay that their data
# pays, and the missed output budgets would relax the whole clock.
# Give them that delay: the tree, clock to output, and an IOPadOut16mA
# into 5 pF or an IOPadOut30mA into 10 pF at the slow corner.
set_clock_latency -source 4.7 [get_clocks ro_clk]
set_clock_latency -source 5.4 [get_clocks trig_clk]

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# --------------------------------------------------------------
# Reports
# --------------------------------------------------------------

report_results                > $out/results.txt
report_cell_usage             > $out/cell_usage.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt

# Cell count as the size check takes it: no buffers, ties, pads or
# macros among the logic cells
set count [dict create cells 0 buffers 0 ties 0 pads 0 macros 0 registers 0]
set area  [dict create cells 0.0 pads 0.0 macros 0.0]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  set kind registers
  if {[get_property $cell is_buffer]} {
    set kind buffers
  } elseif {[string match sg13g2_tie* $type]} {
    set kind ties
  } elseif {[string match sg13g2_IOPad* $type]} {
    set kind pads
  } elseif {[get_property $cell is_macro]} {
    set kind macros
  } elseif {![regexp {^sg13g2_s?df|^sg13g2_dl} $type]} {
    set kind ""
  }
  dict incr count cells
  dict set area cells [expr {[dict get $area cells] + [get_property $cell area]}]
  if {$kind ne ""} {
    dict incr count $kind
  }
  if {[dict exists $area $kind]} {
    dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
  }
}

set logic      [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties] - [dict get $count pads] - [dict get $count macros]}]
set cell_area  [expr {[dict get $area cells] - [dict get $area pads] - [dict get $area macros]}]

set summary [open $out/cell_count.txt w]
puts $summary [format "%-24s %10d"   "cells"                  [dict get $count cells]]
puts $summary [format "%-24s %10d"   "logic cells"            $logic]
puts $summary [format "%-24s %10d"   "buffers"                [dict get $count buffers]]
puts $summary [format "%-24s %10d"   "ties"                   [dict get $count ties]]
puts $summary [format "%-24s %10d"   "flip-flops and latches" [dict get $count registers]]
puts $summary [format "%-24s %10d"   "pads"                   [dict get $count pads]]
puts $summary [format "%-24s %10d"   "macros"                 [dict get $count macros]]
puts $summary [format "%-24s %10.0f" "cell area um2"          $cell_area]
puts $summary [format "%-24s %10.0f" "macro area um2"         [dict get $area macros]]
puts $summary [format "%-24s %10.0f" "pad area um2"           [dict get $area pads]]
close $summary

# ==============================================================
# setup.tcl  Libraries, netlist and constraints for every stage
# ==============================================================

set_thread_count 8

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Level settings: top, macro, outline floor and clock offsets
source [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]

# --------------------------------------------------------------
# Physical views
# --------------------------------------------------------------

# The sign-off tools read the platform's technology LEF, so the layout
# is made with that one and not with the kit's own copy.
if {![info exists ::env(DB_IN)]} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  read_lef $sram_dir/lef/$sram_cell.lef
}

# --------------------------------------------------------------
# Timing views
# --------------------------------------------------------------

define_corners slow fast

foreach {corner cells pads sram} {
  slow  slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C
  fast  fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$pads.lib
  read_liberty -corner $corner $sram_dir/lib/${sram_cell}_$sram.lib
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

if {[info exists ::env(DB_IN)]} {
  read_db $::env(DB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $level_top
}

read_sdc $::env(FLOW_SDC)

# --------------------------------------------------------------
# Wire parasitics and layers
# --------------------------------------------------------------

source $platform_dir/setRC.tcl

# Tracks come with the floorplan, which sets the layers itself.
if {[info exists ::env(DB_IN)]} {
  set_routing_layers -signal Metal2-Metal5
}

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# --------------------------------------------------------------
# Macro read registers
# --------------------------------------------------------------

source [file join [file dirname [info script]] read_registers.tcl]

# --------------------------------------------------------------
# Extracted parasitics by corner
# --------------------------------------------------------------

# Sign-off times the slow corner with 12% more wire capacitance than
# the extraction gives and the fast corner with 12% less, so each
# corner reads a copy of the SPEF with its unit scaled. The extractor
# also takes the bond pad and the pad cell's pad pin as wire, about
# 1.6 pF on each port net, which the pad cell's Liberty already counts
# as pin capacitance; sign-off leaves those nets with their pin loads,
# and so do the copies. modes.tcl hands the copies to the scenes.
set corner_capacitance {slow 1.12 fast 0.88}

proc read_corner_spefs {file} {
  foreach {corner scale} $::corner_capacitance {
    set input   [open $file]
    set output  [open $file.$corner w]
    set section {}
    set dropped 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $output "*C_UNIT [expr {$value * $scale}] $unit"
      } elseif {[string match {\*D_NET *} $line]} {
        set section [list $line]
      } elseif {[llength $section] > 0} {
        lappend section $line
        if {[string match {\*END*} $line]} {
          if {[string match {*\*D bondpad_*} [join $section \n]]} {
            incr dropped
          } else {
            puts $output [join $section \n]
          }
          set section {}
        }
      } else {
        puts $output $line
      }
    }
    close $input
    close $output
    read_spef -name ${corner}_wires $file.$corner
    set ::corner_spef($corner) ${corner}_wires
    puts "spef: $corner corner at $scale times the capacitance, $dropped port nets left to their pin loads"
  }
}

# ==============================================================
# latency_timing.tcl  Slow-corner pad delays of the trigger path
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir     [file normalize [file dirname [info script]]/../flow]
set layout_def   $::env(LATENCY_DEF)
set parasitics   $::env(LATENCY_SPEF)
set mode_sdc     $::env(LATENCY_SDC)
set out_file     $::env(LATENCY_DELAYS)

proc fail {text} {
  puts "FAIL latency: $text"
  exit 1
}

foreach file [list $layout_def $mode_sdc] {
  if {![file readable $file]} {
    fail "no file $file"
  }
}

# Parasitics come from the sign-off extraction of the routed layout.
# For a look before routing, LATENCY_SPEF=placement estimates them,
# and every figure is then marked as an estimate.
if {$parasitics ne "placement" && ![file readable $parasitics]} {
  fail "no parasitics $parasitics (the sign-off run extracts them)"
}

# ==============================================================
# Design, slow corner
# ==============================================================

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
source $flow_dir/levels/$::env(FLOW_LEVEL).tcl
read_lef $sram_dir/lef/$sram_cell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
read_def $layout_def
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

if {$parasitics eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set basis "estimated from placement"
} else {
  read_spef $parasitics
  set basis "extracted ($parasitics)"
}
puts "read $layout_def, $mode_sdc, parasitics $basis"

# ==============================================================
# Path times
# ==============================================================

# Time from the launching clock edge at its pad to the named pin, read
# off the timer's path report, which counts the pad cells, the clock
# tree, the 5% late derate and the board load.
proc pin_time {pin args} {
  sta::redirect_string_begin
  report_checks {*}$args -path_delay max -format full -digits 4 -fields {}
  set text [sta::redirect_string_end]
  set edge ""
  set time ""
  foreach line [split $text \n] {
    if {$edge eq "" && [regexp {^\s*\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)} $line -> at]} {
      set edge $at
    }
    if {[regexp {^\s*\S+\s+(\S+)\s+[\^v]\s+(\S+)\s+\(} $line -> at name] && $name eq $pin} {
      set time $at
    }
  }
  if {$edge eq "" || $time eq ""} {
    fail "no path to $pin in the timing report"
  }
  return [expr {$time - $edge}]
}

# Sample side: the capture flops at the pads and the FIFO write
# pointer, from the smp_clk pad edge to their Q pins
set input_time 0.0
set input_pin  ""
set sample_cells [concat [get_cells u_core.u_sample_input.capture_*] [get_cells u_core.u_sample_input.write_gray*]]
if {[llength $sample_cells] == 0} {
  fail "no sample capture or write pointer flops in $layout_def"
}
foreach cell $sample_cells {
  set q [get_full_name $cell]/Q
  foreach edge {-rise_through -fall_through} {
    set time [pin_time $q -from [get_pins [get_full_name $cell]/CLK] $edge [get_pins $q]]
    if {$time > $input_time} {
      set input_time $time
      set input_pin  $q
    }
  }
}

# Trigger side: from the clk pad edge through the trigger register to
# the trig pads
set output_time 0.0
set output_port ""
foreach port {trig[0] trig[1]} {
  foreach edge {-rise_to -fall_to} {
    set time [pin_time $port $edge [get_ports $port]]
    if {$time > $output_time} {
      set output_time $time
      set output_port $port
    }
  }
}

# ==============================================================
# Delay file
# ==============================================================

set file [open $out_file w]
puts $file "# slow corner, $layout_def, parasitics $basis"
puts $file [format "input  %8.4f  %s" $input_time $input_pin]
puts $file [format "output %8.4f  %s" $output_time $output_port]
if {$parasitics eq "placement"} {
  puts $file "estimate parasitics from placement"
}
close $file
puts [format "input  %8.4f ns  smp_clk pad to %s (%d sample flops)" $input_time $input_pin [llength $sample_cells]]
puts [format "output %8.4f ns  clk pad to %s" $output_time $output_port]
puts "wrote $out_file"

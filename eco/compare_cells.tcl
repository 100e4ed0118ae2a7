# ==============================================================
# compare_cells.tcl  Patched netlist against the release's
# ==============================================================

# Usage: tclsh compare_cells.tcl RELEASE.v PATCHED.v LIBERTY...
#
# Synthesis sizes and buffers the whole chip by timing, and a small
# change of the RTL moves cells far from it. Logic cells are therefore
# compared by what feeds them: the registers, macros and pads must be
# the same, and each of their inputs must be fed by the same registers,
# macros, pads and ports, except the inputs of the fail flags. Cell
# counts are reported beside it.

lassign $argv release patched
set libraries [lrange $argv 2 end]

set cone_pattern {*.u_pair.fail\[*}

# --------------------------------------------------------------
# Liberty: output pins and sequential cells
# --------------------------------------------------------------

set outputs    [dict create]
set sequential [dict create]

foreach library $libraries {
  set handle [open $library]
  set cell ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output} $line]} {
      dict lappend outputs $cell $pin
    } elseif {[regexp {^\s*(ff|latch|clock_gating_integrated_cell)\M} $line]} {
      dict set sequential $cell 1
    }
  }
  close $handle
}

proc kind {type} {
  global outputs sequential
  if {![dict exists $outputs $type] || [dict exists $sequential $type]
      || [string match {sg13g2_IOPad*} $type]} {
    return named
  }
  if {[regexp {^sg13g2_(buf|dlygate)} $type]} {
    return buffer
  }
  if {[string match {sg13g2_tie*} $type]} {
    return tie
  }
  return logic
}

# --------------------------------------------------------------
# Netlist: instances, their pins and the nets' drivers
# --------------------------------------------------------------

proc read_netlist {path} {
  global outputs cells pins drivers
  set handle [open $path]
  set text [read $handle]
  close $handle

  set cells   [dict create]
  set pins    [dict create]
  set drivers [dict create]
  set pattern {\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*?)\);}
  foreach {-> type name body} [regexp -all -inline $pattern $text] {
    if {$type in {module wire input output inout assign}} {
      continue
    }
    dict set cells $name $type
    set connections [dict create]
    set driven [expr {[dict exists $outputs $type] ? [dict get $outputs $type] : {}}]
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^)\s]*)\s*\)} $body] {
      if {$pin in $driven} {
        dict set drivers $net [list $name $pin]
      } elseif {$net ne ""} {
        dict set connections $pin $net
      }
    }
    dict set pins $name $connections
  }
}

# Registers, macros, pads, ties and ports that feed a net
proc support {net} {
  global cells pins drivers memo
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  if {![dict exists $drivers $net]} {
    set result [list $net]
  } else {
    lassign [dict get $drivers $net] driver pin
    set type [dict get $cells $driver]
    switch [kind $type] {
      named   { set result [list $driver/$pin] }
      tie     { set result [list $type] }
      default {
        set result {}
        foreach input [dict values [dict get $pins $driver]] {
          lappend result {*}[support $input]
        }
        set result [lsort -unique $result]
      }
    }
  }
  dict set memo $net $result
  return $result
}

# Logic cells in the input cones of the fail flags
proc fail_cones {} {
  global cells pins drivers cone_pattern
  set stack {}
  dict for {name type} $cells {
    if {[kind $type] eq "named" && [string match $cone_pattern $name]} {
      lappend stack {*}[dict values [dict get $pins $name]]
    }
  }
  set inside [dict create]
  while {[llength $stack] > 0} {
    set stack [lassign $stack net]
    if {![dict exists $drivers $net]} {
      continue
    }
    set driver [lindex [dict get $drivers $net] 0]
    if {[dict exists $inside $driver] || [kind [dict get $cells $driver]] ni {logic buffer}} {
      continue
    }
    dict set inside $driver 1
    lappend stack {*}[dict values [dict get $pins $driver]]
  }
  return $inside
}

proc summary {} {
  global cells
  set inside [fail_cones]
  set counts [dict create]
  foreach key {cells named logic buffer tie cone_logic cone_buffer} {
    dict set counts $key 0
  }
  dict for {name type} $cells {
    set kind [kind $type]
    dict incr counts cells
    dict incr counts $kind
    if {[dict exists $inside $name]} {
      dict incr counts cone_$kind
    }
  }
  return $counts
}

proc endpoints {} {
  global cells pins memo
  set memo [dict create]
  set result [dict create]
  dict for {name type} $cells {
    if {[kind $type] eq "named"} {
      dict for {pin net} [dict get $pins $name] {
        dict set result $name/$pin [support $net]
      }
    }
  }
  return $result
}

# --------------------------------------------------------------
# Both netlists
# --------------------------------------------------------------

foreach which {release patched} {
  read_netlist [set $which]
  set count($which) [summary]
  set named($which) [dict create]
  dict for {name type} $cells {
    if {[kind $type] eq "named"} {
      dict set named($which) $name $type
    }
  }
  set feeds($which) [endpoints]
}

set failures 0

# Registers, macros and pads by name, and by type up to drive strength
set resized 0
foreach name [lsort -unique [concat [dict keys $named(release)] [dict keys $named(patched)]]] {
  set before [expr {[dict exists $named(release) $name] ? [dict get $named(release) $name] : "none"}]
  set after  [expr {[dict exists $named(patched) $name] ? [dict get $named(patched) $name] : "none"}]
  if {[regsub {_[0-9]+$} $before ""] ne [regsub {_[0-9]+$} $after ""]} {
    puts "FAIL eco cells: $name is $before in the release and $after patched"
    incr failures
  } elseif {$before ne $after} {
    incr resized
  }
}

# Registers and ports that feed each input of them
set changed 0
set fail_changes [dict create]
dict for {endpoint before} $feeds(release) {
  if {![dict exists $feeds(patched) $endpoint]} {
    continue
  }
  set after [dict get $feeds(patched) $endpoint]
  if {$before eq $after} {
    continue
  }
  set lost {}
  set gained {}
  foreach item $before {
    if {$item ni $after} {
      lappend lost $item
    }
  }
  foreach item $after {
    if {$item ni $before} {
      lappend gained $item
    }
  }
  if {[string match $cone_pattern $endpoint]} {
    incr changed
    regsub -all {pair\[[0-9]+\]} "lost [join $lost {, }]; gained [join $gained {, }]" {pair[*]} change
    dict incr fail_changes $change
  } else {
    puts "FAIL eco cells: $endpoint lost [join $lost {, }]; gained [join $gained {, }]"
    incr failures
  }
}

# --------------------------------------------------------------
# Report
# --------------------------------------------------------------

puts [format "%-34s %9s %9s %6s" "" release patched change]
foreach {key label} {cells "cells" named "registers, macros and pads" logic "logic gates" \
                     buffer "buffers" cone_logic "logic gates in the fail cones" \
                     cone_buffer "buffers in the fail cones"} {
  set before [dict get $count(release) $key]
  set after  [dict get $count(patched) $key]
  puts [format "%-34s %9d %9d %+6d" $label $before $after [expr {$after - $before}]]
}
puts "$resized registers, macros and pads resized"
dict for {change inputs} $fail_changes {
  puts "fail flag inputs ($inputs): $change"
}

if {$changed == 0} {
  puts "FAIL eco cells: no fail flag input is fed differently, so the patch did not reach the netlist"
  incr failures
}
set outside_release [expr {[dict get $count(release) logic] - [dict get $count(release) cone_logic]}]
set outside_patched [expr {[dict get $count(patched) logic] - [dict get $count(patched) cone_logic]}]
if {$outside_release != $outside_patched} {
  puts "note: $outside_release logic gates outside the fail cones in the release, $outside_patched patched"
}
if {$failures > 0} {
  puts "FAIL eco cells: $failures differences outside the fail flags"
  exit 1
}
puts "PASS eco cells: the same registers, macros and pads, fed alike but for the fail flags"

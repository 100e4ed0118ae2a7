# ==============================================================
# check_latency.tcl  Sample pad to trigger pad latency bound
# ==============================================================

set bound_cycles 16

proc fail {text} {
  puts "FAIL latency: $text"
  exit 1
}

# The level's clk period
if {![info exists ::env(LATENCY_PERIOD)] || ![string is double -strict $::env(LATENCY_PERIOD)]} {
  fail "no clk period in LATENCY_PERIOD"
}
set clk_period $::env(LATENCY_PERIOD)

if {[llength $argv] < 1} {
  fail "usage: check_latency.tcl DELAYS LOG..."
}
set delay_file [lindex $argv 0]
set logs       [lrange $argv 1 end]

# ==============================================================
# Bench figure
# ==============================================================

set bench_cycles -1.0
set bench_log    ""
foreach log $logs {
  if {![file readable $log]} {
    fail "no bench log $log"
  }
  set file [open $log r]
  foreach line [split [read $file] \n] {
    if {[regexp {^FIGURE trigger_latency_cycles\s+(\S+)\s*$} $line -> value]} {
      if {![string is double -strict $value]} {
        fail "$log: figure not understood: $line"
      }
      puts "read $log: trigger_latency_cycles $value"
      if {$value > $bench_cycles} {
        set bench_cycles $value
        set bench_log    $log
      }
    }
  }
  close $file
}
if {$bench_cycles < 0.0} {
  fail "no line 'FIGURE trigger_latency_cycles' in the bench logs ([join $logs {, }])"
}
if {$bench_cycles > $bound_cycles} {
  fail [format "%.2f cycles in the bench alone, over the bound of %d cycles (%s)" $bench_cycles \
          $bound_cycles $bench_log]
}

# ==============================================================
# Pad delays
# ==============================================================

if {![file readable $delay_file]} {
  fail "no pad delays $delay_file"
}
set estimate 0
set file [open $delay_file r]
set line_number 0
foreach line [split [read $file] \n] {
  incr line_number
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^(input|output)\s+(\S+)\s+(\S+)\s*$} $line -> part value pin]} {
    if {![string is double -strict $value]} {
      fail "$delay_file:$line_number: delay not understood: $line"
    }
    set delay($part) $value
    set where($part) $pin
  } elseif {[regexp {^estimate\s} $line]} {
    set estimate 1
  } else {
    fail "$delay_file:$line_number: line not understood: $line"
  }
}
close $file
foreach part {input output} {
  if {![info exists delay($part)]} {
    fail "$delay_file gives no $part delay"
  }
}
puts "read $delay_file"

# ==============================================================
# Sum
# ==============================================================

# The latency is summed from three parts:
#   bench   the workload's worst figure in clk cycles, from the moment a
#           sample changes at the smp_data pads to the clk edge that
#           launches trig, with zero cell and wire delay
#   input   the latest smp_clk pad edge to Q of a sample capture or FIFO
#           write pointer flop, by which the layout's sample side runs
#           behind the zero-delay RTL
#   output  the latest clk pad edge to a trig pad, through the clk tree,
#           the trigger register, the wire and IOPadOut30mA into 10 pF
# The clk tree delay that postpones the pointer synchronizer, and so
# shortens the path, is not taken off.

set bench_ns [expr {$bench_cycles * $clk_period}]
set total_ns [expr {$bench_ns + $delay(input) + $delay(output)}]
set bound_ns [expr {$bound_cycles * $clk_period}]

puts [format "bench   %8.2f ns  %.2f cycles, %s" $bench_ns $bench_cycles $bench_log]
puts [format "input   %8.2f ns  smp_clk pad to %s" $delay(input) $where(input)]
puts [format "output  %8.2f ns  clk pad to %s" $delay(output) $where(output)]
puts [format "total   %8.2f ns  %.2f cycles, bound %.1f ns (%d cycles)" $total_ns \
        [expr {$total_ns / $clk_period}] $bound_ns $bound_cycles]

if {$total_ns > $bound_ns} {
  fail [format "%.2f ns (%.2f cycles) from sample pad to trigger pad, over the bound of %.1f ns" \
          $total_ns [expr {$total_ns / $clk_period}] $bound_ns]
}
if {$estimate} {
  fail [format "%.2f ns within the bound, but the pad delays rest on parasitics estimated from placement" $total_ns]
}
puts [format "PASS latency: %.2f ns (%.2f cycles) from sample pad to trigger pad, bound %.1f ns" \
        $total_ns [expr {$total_ns / $clk_period}] $bound_ns]

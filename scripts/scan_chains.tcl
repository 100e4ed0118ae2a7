# ==============================================================
# scan_chains.tcl  Chain report read into the shift testbench
# ==============================================================

set chain_count 8

proc fail {text} {
  puts "FAIL scan: $text"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: scan_chains.tcl REPORT INCLUDE"
}
lassign $argv report include

if {![file readable $report]} {
  fail "no chain report $report"
}

# ==============================================================
# Read the report
# ==============================================================

set file [open $report r]
set lines [split [read $file] \n]
close $file

set total_flops   -1
set total_latches -1
set line_number   0
array set length   {}
array set lockups  {}
array set cells    {}
array set latches  {}

foreach line $lines {
  incr line_number
  set where "$report:$line_number"
  if {[string trim $line] eq ""} {
    continue
  }

  if {[regexp {^#\s*(\d+) chains, (\d+) flops, (\d+) lockup latches\s*$} $line -> chains flops latch_total]} {
    if {$chains != $chain_count} {
      fail "$where: $chains chains, the specification has $chain_count"
    }
    set total_flops   $flops
    set total_latches $latch_total
    continue
  }
  if {[string match "#*" $line]} {
    continue
  }

  if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+lockups\s+(\d+)\s+domains\s+(\S+)\s+crossings\s+(\S+)\s+scan_in\s+(\S+)\s+scan_out\s+(\S+)\s+mux\s+(\S+)\s*$} \
         $line -> index size latch_count domains crossings scan_in scan_out mux]} {
    if {$index >= $chain_count || [info exists length($index)]} {
      fail "$where: chain $index is out of range or listed twice"
    }
    if {$scan_in ne "smp_data\[$index\]" || $scan_out ne "ro_data\[$index\]"} {
      fail "$where: chain $index runs from $scan_in to $scan_out, not smp_data\[$index\] to ro_data\[$index\]"
    }
    set length($index)  $size
    set lockups($index) $latch_count
    set cells($index)   {}
    set latches($index) 0
    continue
  }

  if {[regexp {^cell\s+(\d+)\s+(\d+)\s+flop\s+(\S+)\s+(\S+)\s*$} $line -> index position domain name]} {
    if {![info exists length($index)]} {
      fail "$where: cell of chain $index before its chain line"
    }
    if {$position != [llength $cells($index)] + 1} {
      fail "$where: chain $index cell at position $position follows position [llength $cells($index)]"
    }
    lappend cells($index) $name
    continue
  }

  if {[regexp {^cell\s+(\d+)\s+-\s+latch\s+(\S+)>(\S+)\s+(\S+)\s*$} $line -> index from to name]} {
    if {![info exists length($index)]} {
      fail "$where: latch of chain $index before its chain line"
    }
    incr latches($index)
    continue
  }

  fail "$where: line not understood: $line"
}

# ==============================================================
# Consistency
# ==============================================================

set flop_sum  0
set latch_sum 0
for {set i 0} {$i < $chain_count} {incr i} {
  if {![info exists length($i)]} {
    fail "chain $i is missing from $report"
  }
  if {[llength $cells($i)] != $length($i)} {
    fail "chain $i is listed with length $length($i) but [llength $cells($i)] cells"
  }
  if {$latches($i) != $lockups($i)} {
    fail "chain $i is listed with $lockups($i) lockup latches but $latches($i) latch lines"
  }
  incr flop_sum  $length($i)
  incr latch_sum $latches($i)
}
if {$total_flops < 0} {
  fail "$report has no summary line"
}
if {$flop_sum != $total_flops || $latch_sum != $total_latches} {
  fail "$report sums to $flop_sum flops and $latch_sum latches, its summary says $total_flops and $total_latches"
}

# ==============================================================
# Testbench include
# ==============================================================

# Lengths, and a peek at the Q pin of every chain cell by name

set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend lengths $length($i)
}

set file [open $include w]
puts $file "// Written by scripts/scan_chains.tcl from $report"
puts $file ""
puts $file "localparam int CHAIN_COUNT = $chain_count;"
puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $file "localparam int LONGEST_CHAIN = [tcl::mathfunc::max {*}$lengths];"
puts $file ""
puts $file "task automatic peek_chains(input int shifts);"
for {set i 0} {$i < $chain_count} {incr i} {
  set position 0
  foreach name $cells($i) {
    incr position
    puts $file "  peek($i, $position, shifts, dut.\\$name .Q);"
  }
}
puts $file "endtask"
close $file

puts "read $report: $chain_count chains, $flop_sum flops, $latch_sum lockup latches"
puts "chain lengths: [join $lengths { }]"
puts "wrote $include"

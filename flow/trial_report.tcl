# ==============================================================
# trial_report.tcl  Final timing of a trial layout by path class
# ==============================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
file mkdir $report_dir

read_corner_spefs $::env(SPEF_IN)
source $flow_dir/modes.tcl

set block [ord::get_db_block]
set out   [open $report_dir/trial_paths.txt.part w]

# --------------------------------------------------------------
# Helpers
# --------------------------------------------------------------

# Unit of a pin or port: the instance below u_core, the macro of a read
# register, or the pad ring
proc unit_of {name} {
  if {[regexp {^u_core\.(raw_mem|patch_mem)\[(\d)\]} $name -> kind index]} {
    return "${kind}\[$index\]"
  }
  if {[regexp {^u_core\.(u_[a-z_]+)} $name -> unit]} {
    if {[regexp {^u_core\.u_register_ring\.(u_[a-z_]+)} $name -> segment]} {
      return "u_register_ring.$segment"
    }
    return $unit
  }
  if {[regexp {^u_pad} $name]} {
    return "pad ring"
  }
  return "port"
}

proc short {name} {
  return [string map {u_core. {} .u_sram.u_macro {} \\ {}} $name]
}

proc path_row {channel path} {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $channel [format "  %8.3f  %-26s %-26s %s -> %s" [get_property $path slack] \
                   [unit_of $start] [unit_of $end] [short $start] [short $end]]
}

proc section {channel title} {
  puts $channel ""
  puts $channel $title
  puts $channel [string repeat - [string length $title]]
  puts $channel [format "  %8s  %-26s %-26s %s" slack_ns from_unit to_unit path]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Read registers of every macro, by their wrapper's names
set read_registers [get_cells -hierarchical -filter {name =~ *u_sram.*_q*}]

# ==============================================================
# Reads and writes of the macros
# ==============================================================

set_mode func
foreach inst $macros {
  section $out "Read paths of [short [$inst getName]], ten worst, func slow"
  foreach path [find_timing_paths -from [get_cells [$inst getName]] -scenes func_slow -path_delay max \
                  -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    path_row $out $path
  }
}

foreach inst $macros {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  section $out "Paths into [short [$inst getName]], three worst, func slow"
  foreach path [find_timing_paths -to $inputs -scenes func_slow -path_delay max \
                  -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    path_row $out $path
  }
}

# The BIST comparators take DOUT from the read registers a cycle later.
# The read registers' other loads bound how late their clock can come.
section $out "Read registers into the BIST comparators, ten worst, bist slow"
set_mode bist
foreach path [find_timing_paths -from $read_registers -to [get_cells -hierarchical *u_memory_bist*] \
                -scenes bist_slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  path_row $out $path
}

section $out "Read registers into any load, ten worst, func slow"
set_mode func
foreach path [find_timing_paths -from $read_registers -scenes func_slow -path_delay max \
                -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  path_row $out $path
}

# ==============================================================
# Logic paths
# ==============================================================

# The 20 worst clk paths that neither start nor end at a macro, a read
# register, a port or a reset pin
set_mode func
section $out "Logic paths, 20 worst, func slow"
set logic 0
foreach path [find_timing_paths -from [get_clocks clk] -to [get_clocks clk] -scenes func_slow -path_delay max \
                -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  if {[regexp {_mem\[|/RESET_B$|/SET_B$} "$start $end"]} {
    continue
  }
  path_row $out $path
  if {[incr logic] == 20} {
    break
  }
}

section $out "Reset recovery, ten worst, func slow"
foreach path [find_timing_paths -to [get_pins -hierarchical */RESET_B] -scenes func_slow -path_delay max \
                -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  path_row $out $path
}

# ==============================================================
# Crossings and ports
# ==============================================================

section $out "Ring crossings, five worst each way, func slow"
foreach {from to} {ring_clk clk clk ring_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -scenes func_slow -path_delay max \
                  -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    path_row $out $path
  }
}

foreach {clock ports} {ro_clk {ro_data[*] ro_valid} trig_clk {trig[*]}} {
  foreach scene {func_slow func_fast} {
    foreach {check kind} {setup max hold min} {
      section $out "$clock outputs, $check, $scene"
      foreach path [find_timing_paths -to [get_ports $ports] -scenes $scene -path_delay $kind \
                      -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
        path_row $out $path
      }
    }
  }
}

close $out
file rename -force $report_dir/trial_paths.txt.part $report_dir/trial_paths.txt

# ==============================================================
# hold_slacks.tcl  Hold slack of every near endpoint by parasitics
# ==============================================================

# The same final database is timed with the parasitics that each
# repair stage sees: placement estimates (clock tree stage), global
# route estimates (route stage) or the extracted wires that sign-off
# reads. hold_margins.py compares the three on the same endpoints.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set layout_dir $::env(BUILD)/layout
set report_dir $layout_dir/reports
set kind       $::env(HOLD_PARASITICS)
file mkdir $report_dir

switch $kind {
  placement {
    source $flow_dir/modes.tcl
    estimate_parasitics -placement
  }
  global_route {
    # The route stage's own resources
    foreach {layer adjustment} {Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    global_route -allow_congestion -congestion_iterations 100
    source $flow_dir/modes.tcl
    estimate_parasitics -global_routing
  }
  extracted {
    read_corner_spefs $::env(SPEF_IN)
    source $flow_dir/modes.tcl
  }
  default {
    error "hold_slacks: unknown parasitics $kind"
  }
}

# --------------------------------------------------------------
# Endpoints within reach of a margin
# --------------------------------------------------------------

# Every endpoint whose hold slack is below 0.5 ns in a scene, with its
# worst path only
set slack_limit 0.5
set table [open $report_dir/hold_slacks_$kind.tsv.part w]
puts $table [join {scene endpoint slack_ns} \t]
foreach {mode sdc} $::env(MODE_SDCS) {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set count 0
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 200000 \
                    -endpoint_path_count 1 -slack_max $slack_limit] {
      puts $table [join [list $scene [get_full_name [get_property $path endpoint]] \
                           [format %.4f [get_property $path slack]]] \t]
      incr count
    }
    puts "hold slacks: $kind $scene $count endpoints below $slack_limit ns"
  }
}
close $table
file rename -force $report_dir/hold_slacks_$kind.tsv.part $report_dir/hold_slacks_$kind.tsv

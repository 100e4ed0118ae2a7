# ==============================================================
# route_routed.tcl  Marker cleanup and repair on extracted wires
# ==============================================================

finish_route

# laypnr 0.25.0 panics in the design repair of a round that falls back
# to local changes (lp-opt buf/sites.rs:98, index out of bounds), every
# time on the same saved database: 6 of about 15 layouts of release 1.4.
# -skip_design leaves slew and capacitance to the repair before routing,
# and sign-off's electrical check judges them on the routed die.
repair_routed_timing -hold_margin $::routed_hold_margin -hold_args $::hold_options -skip_design \
  -extract_args "-ext_model_file $::rc_rules" \
  -route_args "-output_drc $::report_dir/route_drc.rpt"

set ::route_markers [finish_route]

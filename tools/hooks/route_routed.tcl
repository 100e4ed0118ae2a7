# ==============================================================
# route_routed.tcl  Marker cleanup and repair on extracted wires
# ==============================================================

finish_route

repair_routed_timing -hold_margin $::routed_hold_margin -hold_args $::hold_options \
  -extract_args "-ext_model_file $::rc_rules" \
  -route_args "-output_drc $::report_dir/route_drc.rpt"

set ::route_markers [finish_route]

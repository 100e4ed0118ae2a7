# ==============================================================
# place_groute_timing.tcl  Failing paths by register at global route
# ==============================================================

report_failing_paths -scene $::timing_scene -format tsv -max_count 200 \
  -file $::report_dir/groute_failing_$::timing_scene.tsv

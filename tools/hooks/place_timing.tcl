# ==============================================================
# place_timing.tcl  Failing paths by register after placement
# ==============================================================

report_failing_paths -scene $::timing_scene -format tsv -max_count 200 \
  -file $::report_dir/place_failing_$::timing_scene.tsv

# ==============================================================
# cts_options.tcl  Bounds and skew options of the tree builder
# ==============================================================

# Without a skew bound laypnr's tree builder spends skew on data paths.
# -latency_as_skew builds the read registers' set_clock_latency as
# real delay in the tree and then drops the setting.
lappend ::cts_options -max_sink_slew $::sink_slew -max_skew $::tree_skew -latency_as_skew

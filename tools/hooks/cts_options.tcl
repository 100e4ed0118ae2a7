# ==============================================================
# cts_options.tcl  Bounds and skew options of the tree builder
# ==============================================================

# Without a skew bound laypnr's tree builder spends skew on data paths.
# -latency_as_skew builds the read registers' set_clock_latency as
# real delay in the tree and then drops the setting.
lappend ::cts_options -max_sink_slew $::sink_slew -max_skew $::tree_skew -latency_as_skew

# Left to itself the tree builder aims its leaves at the libraries'
# pace, 83.6 ps at the registers (LPN-0154), and sizes every stage for
# it, which costs about 1 mW in the clock tree. -max_slew 0.12 lets it
# aim at what -max_sink_slew leaves after routing, 120 ps.
lappend ::cts_options -max_slew 0.12

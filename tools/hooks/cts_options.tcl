# ==============================================================
# cts_options.tcl  Skew and sink slew bounds of the tree builder
# ==============================================================

# Without a skew bound laypnr's tree builder spends skew on data paths.
lappend ::cts_options -max_sink_slew $::sink_slew -max_skew $::tree_skew

# ==============================================================
# hold_options.tcl  Hold repair keeps only the margin asked for
# ==============================================================

# laypnr's hold repair also pads endpoints that already meet the margin
# "too narrowly for coupling and variation" (RSZ-9495): 1,353 cells in
# one routed repair and 318 in one fast-corner pass of the repair on
# sign-off's parasitics. -hold_missed_only leaves that out, so each
# stage repairs to its own margin and no further.
lappend ::hold_options -hold_missed_only

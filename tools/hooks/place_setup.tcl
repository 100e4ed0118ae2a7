# ==============================================================
# place_setup.tcl  Repair settings of the placer
# ==============================================================

# The die is set by the pad ring, and the rows east of the west block
# stay three quarters empty, so cell area is cheap against period.
set_opt_config -area_per_period 20

# The flow's worst ends are test ports timed at the core period, which
# repair goes by first. Closing every end within reach keeps it from
# stopping there.
set_opt_config -close_reachable 1

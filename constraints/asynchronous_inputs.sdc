# ==============================================================
# asynchronous_inputs.sdc  Reset and accept pads in functional modes
# ==============================================================

# --------------------------------------------------------------
# Reset and accept
# --------------------------------------------------------------

set asynchronous_inputs [get_ports {rst_n accept}]

# rst_n asserts asynchronously and accept is a camera signal with no
# clock. Each reaches only two-flop synchronizers, which need the edge
# within one core period.
set_max_delay $clk_period -ignore_clock_latency -from $asynchronous_inputs

# No hold at synchronizers of an input without a clock
set_false_path -hold -from $asynchronous_inputs

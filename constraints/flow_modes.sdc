# ==============================================================
# flow_modes.sdc  Synthesis and layout, all modes together
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

# test_mode and scan_en stay free, so clk also reaches the sample and
# ring registers through the test clock muxes. Paths between the
# domains are then timed as clk to clk as well, which gives shift and
# capture their hold repair. test_mode gets no delay, as every mode
# holds it constant.
source $constraints/clocks_functional.sdc

# --------------------------------------------------------------
# Board and interfaces
# --------------------------------------------------------------

source $constraints/electrical.sdc
source $constraints/ports_functional.sdc

# Test ports at the core period. Hold keeps the floors of shift mode.
# Outputs get the whole period, because their pads alone take half of
# it, and shift leaves them 30 ns.
set test_input_min  1.0
set test_input_max  [expr {0.25 * $clk_period}]
set test_output_min 0.0
set test_output_max 0.0

source $constraints/ports_test.sdc

# --------------------------------------------------------------
# Paths that no mode has
# --------------------------------------------------------------

# Through the test clock muxes the sample and ring ports also meet
# registers clocked by clk. A port is timed against its own clock in
# func and against clk in shift, never one clock at the port and the
# other at the register, so cut those mixed paths.
set_false_path -from [get_clocks smp_clk]  -through [get_ports {smp_data[*] smp_valid}] -to [get_clocks clk]
set_false_path -from [get_clocks clk]      -through [get_ports {smp_data[*] smp_valid}] -to [get_clocks smp_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports {ring_in ring_load}]     -to [get_clocks clk]
set_false_path -from [get_clocks clk]      -through [get_ports {ring_in ring_load}]     -to [get_clocks ring_clk]
set_false_path -from [get_clocks clk]      -through [get_ports ring_out]                -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports ring_out]                -to [get_clocks clk]

# Sample and ring registers reach the readout pads only as scan chain
# ends in test mode, where clk clocks them.
set_false_path -from [get_clocks {smp_clk ring_clk}] -to [get_clocks {ro_clk trig_clk}]

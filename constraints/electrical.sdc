# ==============================================================
# electrical.sdc  Margins, derates, board drivers and loads
# ==============================================================

# --------------------------------------------------------------
# Margins
# --------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------
# Board
# --------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]

set_load 5.0  [all_outputs]
set_load 10.0 [get_ports {trig[*] trig_clk}]

# --------------------------------------------------------------
# Design rules
# --------------------------------------------------------------

set_max_fanout 8 [current_design]

# ==============================================================
# ports_test.sdc  Board timing of scan shift and capture
# ==============================================================

# In test mode clk clocks every register, the scan inputs share
# smp_data[7:0] and the scan outputs leave on ro_data[7:0], so every
# data port is timed against clk. test_mode itself is a static select
# with no timing. The values come from the including file.

# --------------------------------------------------------------
# Inputs, against clk
# --------------------------------------------------------------

set test_inputs [get_ports {smp_data[*] smp_valid rst_n accept ring_in ring_load scan_en}]

set_input_delay -clock clk -add_delay -max $test_input_max $test_inputs
set_input_delay -clock clk -add_delay -min $test_input_min $test_inputs

# --------------------------------------------------------------
# Outputs, against clk
# --------------------------------------------------------------

# ro_clk and trig_clk count too: in test mode they are plain outputs of
# the divide-by-2 register.
set test_outputs [get_ports {ro_data[*] ro_valid ro_clk trig[*] trig_clk ring_out}]

set_output_delay -clock clk -add_delay -max $test_output_max $test_outputs
set_output_delay -clock clk -add_delay -min $test_output_min $test_outputs

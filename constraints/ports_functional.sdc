# ==============================================================
# ports_functional.sdc  Board timing of the functional interfaces
# ==============================================================

# Delays count from the clock at its pad, as the board sees it.

# --------------------------------------------------------------
# Sample input, against smp_clk
# --------------------------------------------------------------

set sample_inputs [get_ports {smp_data[*] smp_valid}]

set_input_delay -clock smp_clk -max 4.0 $sample_inputs
set_input_delay -clock smp_clk -min 1.0 $sample_inputs

# --------------------------------------------------------------
# Readout, against ro_clk
# --------------------------------------------------------------

set readout_outputs [get_ports {ro_data[*] ro_valid}]

set_output_delay -clock ro_clk -max 7.0  $readout_outputs
set_output_delay -clock ro_clk -min -1.0 $readout_outputs

# The readout registers load only on the clk edge at which ro_clk
# falls, so no data leaves on the edge where ro_clk rises. Move the
# hold check one clk period on, to the next real launch, which must
# not reach the pad before 1.0 ns after that ro_clk rising edge. The
# testbench asserts that ro_data and ro_valid change only on those edges.
set_multicycle_path -hold 1 -from [get_clocks clk] -to [get_clocks ro_clk]

# With ro_clk half a clk period late, a launch reaches the ro_clk rise
# 1.5 clk periods on, but the timer pairs the edge half a period before
# it with a launch that never happens. Move the setup launch back one
# clk period to the real one. The hold check above then lands on the
# next real launch, half a clk period after the ro_clk rise. The same
# testbench assertion covers this.
if {$readout_late} {
  set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks ro_clk]
}

# --------------------------------------------------------------
# Trigger outputs, against trig_clk
# --------------------------------------------------------------

set trigger_outputs [get_ports {trig[*]}]

set_output_delay -clock trig_clk -max 7.0 $trigger_outputs
set_output_delay -clock trig_clk -min 0.0 $trigger_outputs

# The trigger registers also load only where trig_clk falls, so the
# hold check moves one clk period on, as for the readout. The same
# testbench assertion covers trig.
set_multicycle_path -hold 1 -from [get_clocks clk] -to [get_clocks trig_clk]

# --------------------------------------------------------------
# Register ring, against ring_clk
# --------------------------------------------------------------

set ring_inputs [get_ports {ring_in ring_load}]

set_input_delay  -clock ring_clk -max 22.0 $ring_inputs
set_input_delay  -clock ring_clk -min 0.0  $ring_inputs
set_output_delay -clock ring_clk -max 22.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0  [get_ports ring_out]

# ==============================================================
# clocks_functional.sdc  Chip clocks and their crossings
# ==============================================================

# --------------------------------------------------------------
# Pad clocks
# --------------------------------------------------------------

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name smp_clk  -period 10.0        [get_ports smp_clk]
create_clock -name ring_clk -period 50.0        [get_ports ring_clk]

# --------------------------------------------------------------
# Forwarded clocks
# --------------------------------------------------------------

# One divide-by-2 register on clk drives both pads. The clocks stand on
# the output ports, so that the board timing counts from the pad pin
# and the tree builder never sees a clock on the register's own output.
# With readout_late set, ro_clk leaves through a falling-edge copy of
# the divider, so its edges follow the falling edges of clk.
if {$readout_late} {
  create_generated_clock -name ro_clk -source [get_ports clk] -edges {2 4 6} [get_ports ro_clk]
} else {
  create_generated_clock -name ro_clk   -source [get_ports clk] -divide_by 2 [get_ports ro_clk]
}
create_generated_clock -name trig_clk -source [get_ports clk] -divide_by 2 [get_ports trig_clk]

# --------------------------------------------------------------
# Crossings between clk, smp_clk and ring_clk
# --------------------------------------------------------------

# The three pad clocks are asynchronous. Every path between them ends
# in a synchronizer, or in data held until a synchronized pointer or
# handshake lets the other side read it, so each is bounded to one core
# period and has no hold check.
set crossing_bound $clk_period

# FIFO write pointer, FIFO words and drop counter into clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]

# No hold for them at clk edges, which have no fixed phase to smp_clk
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# FIFO read pointer and the sample reset release into smp_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]

# No hold for them at smp_clk edges, which have no fixed phase to clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# Ring request and update registers into clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# No hold for them at clk edges, which have no fixed phase to ring_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Ring acknowledge and status snapshot into ring_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# No hold for them at ring_clk edges, which have no fixed phase to clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

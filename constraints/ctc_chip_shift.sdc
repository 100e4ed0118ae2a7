# ==============================================================
# ctc_chip_shift.sdc  Scan shift and capture at 25 MHz
# ==============================================================

set constraints [file dirname [file normalize [info script]]]
set clk_period  40.0

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Test mode: the clock muxes hand clk to the sample and ring domains,
# resets come straight from rst_n and the macros are disabled.
# scan_en stays free, so both shift and capture paths are timed,
# between the domains too.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------
# Board and interfaces
# --------------------------------------------------------------

source $constraints/electrical.sdc

set test_input_min  [expr {0.025 * $clk_period}]
set test_input_max  [expr {0.25 * $clk_period}]
set test_output_min 0.0
set test_output_max [expr {0.25 * $clk_period}]

source $constraints/ports_test.sdc

# ==============================================================
# ctc_chip_fast_bist.sdc  Memory BIST at 140 MHz
# ==============================================================

set constraints [file dirname [file normalize [info script]]]
set clk_period   7.143
set readout_late 1

source $constraints/bist_mode.sdc

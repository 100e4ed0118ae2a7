# ==============================================================
# ctc_chip_func.sdc  Functional mode at 120 MHz
# ==============================================================

set constraints [file dirname [file normalize [info script]]]
set clk_period   8.333
set readout_late 0

source $constraints/functional_mode.sdc

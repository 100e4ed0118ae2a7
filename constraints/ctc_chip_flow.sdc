# ==============================================================
# ctc_chip_flow.sdc  Synthesis and layout, all modes together
# ==============================================================

set constraints [file dirname [file normalize [info script]]]
set clk_period   8.333
set readout_late 0

source $constraints/flow_modes.sdc

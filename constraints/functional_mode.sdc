# ==============================================================
# functional_mode.sdc  Functional mode on the pad clocks
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

source $constraints/clocks_functional.sdc

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# Functional mode: the pad clocks reach their own domains, the reset
# synchronizers are in use and the readout pads carry readout data
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low in functional use
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------
# Board and interfaces
# --------------------------------------------------------------

source $constraints/electrical.sdc
source $constraints/ports_functional.sdc
source $constraints/asynchronous_inputs.sdc

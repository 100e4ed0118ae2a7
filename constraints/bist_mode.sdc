# ==============================================================
# bist_mode.sdc  Memory BIST on the functional clocks
# ==============================================================

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

source $constraints/clocks_functional.sdc

# --------------------------------------------------------------
# Mode
# --------------------------------------------------------------

# BIST runs with test_mode low, on the functional clocks
set_case_analysis 0 [get_ports test_mode]

# Scan enable is held low while BIST runs
set_case_analysis 0 [get_ports scan_en]

# No case analysis goes on the macros' BIST_EN pins in this mode or in
# func. Their Liberty gives BIST_EN no timing arc, and each port's
# functional and BIST pins are checked under their own MEN pins, so
# both sets are timed in both modes. That also covers a BIST start or
# abort while the write and read ports are in use.

# --------------------------------------------------------------
# Board and interfaces
# --------------------------------------------------------------

source $constraints/electrical.sdc
source $constraints/ports_functional.sdc
source $constraints/asynchronous_inputs.sdc

# ==============================================================
# ctc_chip.modes.toml  Modes of the 120 MHz levels
# ==============================================================

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctc_chip_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ctc_chip_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctc_chip_shift.sdc"]

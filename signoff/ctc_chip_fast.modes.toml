# ==============================================================
# ctc_chip_fast.modes.toml  Modes of the 140 MHz speed grade
# ==============================================================

# --------------------------------------------------------------
# Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ctc_chip_fast_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ctc_chip_fast_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ctc_chip_shift.sdc"]

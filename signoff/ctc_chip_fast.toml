# ==============================================================
# ctc_chip_fast.toml  Sign-off configuration of the 140 MHz grade
# ==============================================================

include = ["signoff/ctc_chip_fast.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip_fast.modes.toml"]
design  = "designs/ctc_chip_fast.json"

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# --------------------------------------------------------------
# Files from the flow
# --------------------------------------------------------------

[files]
synth = "build/ctc_chip_fast/synth/ctc_chip_fast.v"
def   = "build/ctc_chip_fast/layout/6_final.def"
gds   = "build/ctc_chip_fast/layout/6_final.gds"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

# The kit's extra rules run on one core and take about 90 minutes on
# this die, so they run in a configuration of their own.
[decks]
extra_rules = false

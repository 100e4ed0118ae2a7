# ==============================================================
# ctc_chip_long.toml  Sign-off configuration of the long-history level
# ==============================================================

include = ["signoff/ctc_chip_long.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip.modes.toml"]
design  = "designs/ctc_chip_long.json"

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# --------------------------------------------------------------
# Files from the flow
# --------------------------------------------------------------

[files]
synth = "build/ctc_chip_long/synth/ctc_chip_long.v"
def   = "build/ctc_chip_long/layout/6_final.def"
gds   = "build/ctc_chip_long/layout/6_final.gds"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

# The kit's extra rules run on one core and take about two hours on
# ctc_chip's die; ctc_chip_long_drc_extra.toml runs them.
[decks]
extra_rules = false

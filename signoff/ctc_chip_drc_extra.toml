# ==============================================================
# ctc_chip_drc_extra.toml  Chip with the kit's extra DRC rules
# ==============================================================

# The main configuration with the kit's extra rules turned on, for a
# drc run of its own (--only drc and its own --out): they take almost
# two hours on this die.
include = ["signoff/ctc_chip.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip.modes.toml"]
design  = "$design"

[vars]
design = "design.json"
synth  = "build/synth/ctc_chip.v"
layout = "build/layout"

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# --------------------------------------------------------------
# Files from the flow
# --------------------------------------------------------------

[files]
synth = "$synth"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

[decks]
extra_rules = true

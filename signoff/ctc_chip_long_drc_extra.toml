# ==============================================================
# ctc_chip_long_drc_extra.toml  Long level with the kit's extra DRC rules
# ==============================================================

# The long level's configuration with the kit's extra rules turned on,
# for a drc run of its own (--only drc and its own --out): they take
# almost two hours on ctc_chip's die and run on one core.
include = ["signoff/ctc_chip_long.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip.modes.toml"]
design  = "$design"

[vars]
design = "designs/ctc_chip_long.json"
synth  = "build/ctc_chip_long/synth/ctc_chip_long.v"
layout = "build/ctc_chip_long/layout"

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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

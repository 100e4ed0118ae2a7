# ==============================================================
# ctc_chip.toml  Sign-off configuration of the sector trigger chip
# ==============================================================

include = ["signoff/ctc_chip.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip.modes.toml"]
design  = "design.json"

# --------------------------------------------------------------
# Macros
# --------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# --------------------------------------------------------------
# Files from the flow
# --------------------------------------------------------------

[files]
synth = "build/synth/ctc_chip.v"
def   = "build/layout/6_final.def"
gds   = "build/layout/6_final.gds"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

# The kit's extra rules run on one core and take almost two hours on a
# die of this size; a release run of over 10,000 cells leaves them out
# too. ctc_chip_drc_extra.toml runs them.
[decks]
extra_rules = false

# --------------------------------------------------------------
# Goals of release 1.4
# --------------------------------------------------------------

# The workload's power at the typical corner, after the alignment
# line's row gates and the hold repair recovered at its causes
[[goal]]
figure = "power_mw"
max    = 40.5

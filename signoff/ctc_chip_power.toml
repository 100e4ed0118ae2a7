# ==============================================================
# ctc_chip_power.toml  Chip power of the workload at one corner
# ==============================================================

# For a power run of its own (--only power and its own --out). The
# corner is the typical one unless -D corner=fast_1p32V_m40C is given.
include = ["signoff/ctc_chip.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip.modes.toml"]
design  = "$design"

[vars]
corner      = "typ_1p20V_25C"
align_depth = "24"
design      = "design.json"
synth       = "build/synth/ctc_chip.v"
layout      = "build/layout"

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
# Power
# --------------------------------------------------------------

[power]
corner   = "$corner"
workload = "+test=workload +align_depth=$align_depth"

# ==============================================================
# ctc_chip_fast_power.toml  Fast grade chip power of the workload
# ==============================================================

# For a power run of its own (--only power and its own --out). The
# corner is the typical one unless -D corner=fast_1p32V_m40C is given.
include = ["signoff/ctc_chip_fast.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip_fast.modes.toml"]
design  = "$design"

[vars]
corner      = "typ_1p20V_25C"
align_depth = "24"
design      = "designs/ctc_chip_fast.json"
synth       = "build/ctc_chip_fast/synth/ctc_chip_fast.v"
layout      = "build/ctc_chip_fast/layout"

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

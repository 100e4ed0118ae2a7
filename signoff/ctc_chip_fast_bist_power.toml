# ==============================================================
# ctc_chip_fast_bist_power.toml  Fast grade chip power over one BIST run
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

# The window holds the first March run of the testbench's bist run at
# 7.143 ns, and neither the ring load that starts it nor the one that
# reads its result. BIST_EN of the macros is high from 303,873.9 ns to
# 391,675.7 ns, 12,292 clk cycles of which 12,288 access all six
# macros. The testbench polls the ring for done while BIST runs, so
# ring shifts and one polling load fall inside the window.
[power]
mode     = "bist"
corner   = "$corner"
workload = "+test=bist +align_depth=$align_depth"
from_ns  = 303873.5
to_ns    = 391676.0

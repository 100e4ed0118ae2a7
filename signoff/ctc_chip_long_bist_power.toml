# ==============================================================
# ctc_chip_long_bist_power.toml  Long-history chip power over one BIST run
# ==============================================================

# For a power run of its own (--only power and its own --out). The
# corner is the typical one unless -D corner=fast_1p32V_m40C is given.
include = ["signoff/ctc_chip_long.limits.toml", "signoff/ctc_chip.common.toml",
           "signoff/ctc_chip.modes.toml"]
design  = "$design"

[vars]
corner      = "typ_1p20V_25C"
align_depth = "24"
design      = "designs/ctc_chip_long.json"
synth       = "build/ctc_chip_long/synth/ctc_chip_long.v"
layout      = "build/ctc_chip_long/layout"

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
# Power
# --------------------------------------------------------------

# The window holds the first March run of the testbench's bist run, and
# neither the ring load that starts it nor the one that reads its
# result. BIST_EN of the macros is high from 305,203.6 ns to
# 510,053.3 ns, 24,580 clk cycles of which 24,576 access all six
# macros. The testbench polls the ring for done while BIST runs, so
# ring shifts and three polling loads fall inside the window.
[power]
mode     = "bist"
corner   = "$corner"
workload = "+test=bist +align_depth=$align_depth"
from_ns  = 305203.5
to_ns    = 510053.5

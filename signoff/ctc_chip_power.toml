# ==============================================================
# ctc_chip_power.toml  Chip power of the workload at one corner
# ==============================================================

# For a power run of its own (--only power and its own --out). The
# corner is the typical one unless -D corner=fast_1p32V_m40C is given.
include = ["signoff/ctc_chip.limits.toml", "signoff/ctc_chip.common.toml"]

[vars]
corner      = "typ_1p20V_25C"
align_depth = "24"

# --------------------------------------------------------------
# Power
# --------------------------------------------------------------

[power]
corner   = "$corner"
workload = "+test=workload +align_depth=$align_depth"

# ==============================================================
# checks_tools.mk  Simulator and timer commands of own checks
# ==============================================================

# --------------------------------------------------------------
# Simulation (poppy)
# --------------------------------------------------------------

# Netlists run from X with the kit's cell models. Specify blocks are
# off, so cells switch in zero time; the SRAM models take FUNCTIONAL.
# The level's defines pick its top module and ring layout in the
# testbenches.
CHECK_THREADS  ?= 3
CHECK_SEED     ?= 1

SIMULATE        = poppy sim --threads $(CHECK_THREADS) --seed $(CHECK_SEED) \
                  -nospecify -DFUNCTIONAL $(addprefix -D,$(LEVEL_DEFINES)) --timescale 1ns/1ps
SIM_LIBRARY     = -v
SIM_DEFINE      = +define+
SIM_INCLUDE     = +incdir+
SIM_TOP         = --top

# --------------------------------------------------------------
# Timing and layout queries (laypnr)
# --------------------------------------------------------------

CHECK_PNR       = laypnr -threads $(CHECK_THREADS) -exit -no_splash

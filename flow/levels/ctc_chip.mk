# ==============================================================
# ctc_chip.mk  Build settings of the 512-word level
# ==============================================================

LEVEL_SRAM     := RM_IHPSG13_2P_512x32_c2_bm_bist
LEVEL_DEFINES  :=
LEVEL_DESIGN   := design.json
LEVEL_BUILD    := build
LEVEL_SDC      := ctc_chip
LEVEL_PICTURES :=

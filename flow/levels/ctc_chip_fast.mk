# ==============================================================
# ctc_chip_fast.mk  Build settings of the 140 MHz speed grade
# ==============================================================

LEVEL_SRAM     := RM_IHPSG13_2P_512x32_c2_bm_bist
LEVEL_DEFINES  := CTC_FAST=1
LEVEL_DESIGN   := designs/ctc_chip_fast.json
LEVEL_BUILD    := build/ctc_chip_fast
LEVEL_SDC      := ctc_chip_fast
LEVEL_PICTURES := _fast

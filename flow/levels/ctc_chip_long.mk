# ==============================================================
# ctc_chip_long.mk  Build settings of the long-history level
# ==============================================================

LEVEL_SRAM     := RM_IHPSG13_2P_1024x32_c2_bm_bist
LEVEL_DEFINES  := CTC_LONG=1
LEVEL_DESIGN   := designs/ctc_chip_long.json
LEVEL_BUILD    := build/ctc_chip_long
LEVEL_SDC      := ctc_chip
LEVEL_PICTURES := _long

# ==============================================================
# ctc_chip_long.tcl  Floorplan and clock settings of the long-history level
# ==============================================================

set level_top   ctc_chip_long
set sram_cell   RM_IHPSG13_2P_1024x32_c2_bm_bist

# No outline floor: the utilization rule sets the rows.
set outline_rows 0

# The 1024x32 reads 0.9 ns later than the 512x32 at the slow corner
# with derates, so its read paths need 0.35 to 0.5 ns more offset than
# ctc_chip's. The macro clock pins come earlier, which also widens the
# hold window at the macro inputs.
set read_delay  0.3
set macro_delay -0.5

# The ring's test clock tap aims the ring registers' mean arrival this
# far after their clk copies'. The datapath segment's update registers
# spread over 0.47 ns in the taller west block, and with the means
# matched the earliest groups reached their copies before the copies'
# clock (185 hold cells in trial A). The control segment's captures of
# the status snapshot take a later ring (one cell with the ring 0.33 ns
# late in trial B).
set ring_tap_offset 0.2

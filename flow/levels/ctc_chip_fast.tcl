# ==============================================================
# ctc_chip_fast.tcl  Floorplan and clock settings of the 140 MHz grade
# ==============================================================

set level_top   ctc_chip_fast
set sram_cell   RM_IHPSG13_2P_512x32_c2_bm_bist

# ctc_chip's 142 rows are the floor. Cells that the 140 MHz closure
# adds may raise the count by the utilization rule.
set outline_rows 142

# The west block fence takes the core's full height.
set west_block_height 0

# ctc_chip's offsets: read registers 0.3 ns after the other registers,
# macro clock pins 0.1 ns before them.
set read_delay  0.3
set macro_delay -0.1

# The ring's test clock tap aims the ring registers' mean arrival at
# their clk copies' mean.
set ring_tap_offset 0.0

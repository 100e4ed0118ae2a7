# ==============================================================
# ctc_chip_long.tcl  Floorplan and clock settings of the long-history level
# ==============================================================

set level_top   ctc_chip_long
set sram_cell   RM_IHPSG13_2P_1024x32_c2_bm_bist

# No outline floor: the utilization rule sets the rows.
set outline_rows 0

# The west block fence stops 400 um above the capture strip. The kit's
# fill keeps 1 um from every cell's transistors, so over the datapath
# Metal2 to Metal5 reach only 11 to 14% of coverage, and the empty rows
# above the fence take fill of about 40%. An 800 um density window of
# the kit's deck (MxFil.h, 25% at least) that lies in the core, with no
# pad ring or macro in it, passes only with about half its height over
# the datapath. The lowest window read 20.7% with the fence over the
# full height (trial P16d), 23.3% at ctc_chip's 506.76 um (P16e), 24.6%
# at 460 um (P16f), 25.8% at 420 um (P16g) and 26.6% at 400 um (P16h),
# where the fence holds its cells at 77% and setup is +0.515 ns.
set west_block_height 400.0

# The 1024x32 reads 0.9 ns later than the 512x32 at the slow corner
# with derates, so its read paths need more offset than ctc_chip's.
# The macro clock pins come 0.5 ns early, which also widens the hold
# window at the macro inputs: +0.528 ns on the read paths and 121 hold
# cells at the macro inputs (trial P16a), against +0.346 ns and 340
# with the read registers 0.7 ns late (P16b) and +0.448 ns and 182
# with -0.3 and +0.5 ns (P16c).
set read_delay  0.3
set macro_delay -0.5

# clk trunk from the pad to the tree's root, and the tree builder's
# bound on skew
set trunk_cell sg13g2_buf_8
set trunk_step 600.0
set tree_skew  0.25

# Window of clk arrivals (ns, slow corner, func mode, routed wires)
# that the routed tree's cell sizes aim at outside the macro clock pins
# and read registers: 0.13 ns wide, under the specification's spread
# of 0.15 ns per region. Run P19's routed tree spanned 3.10 to
# 3.34 ns.
set clock_window {3.14 3.27}

# The ring's test clock tap aims the ring registers' mean arrival this
# far after their clk copies'. The datapath segment's update registers
# spread over 0.47 ns in the taller west block, and with the means
# matched the earliest groups reached their copies before the copies'
# clock (185 hold cells in trial P16a). The control segment's captures
# of the status snapshot take a later ring (one cell with the ring
# 0.33 ns late in trial P16b).
set ring_tap_offset 0.2

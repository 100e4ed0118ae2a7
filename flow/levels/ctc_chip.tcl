# ==============================================================
# ctc_chip.tcl  Floorplan and clock settings of the 512-word level
# ==============================================================

set level_top   ctc_chip
set sram_cell   RM_IHPSG13_2P_512x32_c2_bm_bist

# Release 1.2's outline (142 rows, 6,580 x 1,270.08 um) is kept for the
# package, so a smaller netlist lowers the utilization instead of the
# die.
set outline_rows 142

# The west block fence takes the core's full height.
set west_block_height 0

# Read registers 0.3 ns after the other registers, macro clock pins
# 0.1 ns before them. Later macro clock pins at 0.2 and 0.6 ns took
# 468 more tree buffers, 1.2 mW and 156 more hold cells at the macro
# inputs in release 1.4's trials.
set read_delay  0.3
set macro_delay -0.1

# clk trunk from the pad to the tree's root, and the tree builder's
# bound on skew
set trunk_cell sg13g2_buf_8
set trunk_step 600.0
set tree_skew  0.25

# Window of clk arrivals (ns, slow corner, func mode, routed wires)
# that the routed tree's cell sizes aim at outside the macro clock pins
# and read registers: 0.13 ns wide, under the specification's spread
# of 0.15 ns per region, and ending below the latency of 3.308 ns that
# release 1.4's tree had. Run P19's routed tree spanned 3.17 to
# 3.46 ns. A trunk of buf_16 on the routed die and a window 0.08 ns
# sooner took the clk copies 0.1 ns further ahead of the ring registers
# in shift mode, whose tap the first pass does not move, and 305 hold
# cells into the ring.
set clock_window {3.15 3.28}

# The ring's test clock tap aims the ring registers' mean arrival this
# far after their clk copies'. At the copies' mean the earliest ring
# registers capture the copies too soon and take hold cells by the
# hundred.
set ring_tap_offset 0.2

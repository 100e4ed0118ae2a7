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

# At ctc_chip's offsets (read registers 0.3 ns late, macro clock pins
# 0.1 ns early) the read paths had -0.131 ns (trial P17a). The read
# registers' loads had 1.6 ns to spare and the paths into the macros
# 0.96 ns, so both offsets grow: +0.384 ns with the read registers
# 0.6 ns late and the pins 0.4 ns early, and 212 hold cells, against
# +0.401 ns and 327 with 0.4 and 0.6 ns (P17b and P17c).
set read_delay  0.6
set macro_delay -0.4

# clk trunk from the pad to the tree's root, and the tree builder's
# bound on skew. buf_16 stages at 900 um take the 1.9 mm to the root in
# three stages where buf_8 at 600 um took four, and the registers' clk
# latency fell from 3.10 to 3.41 ns to 2.91 to 3.12 ns (P17b, P17d).
set trunk_cell sg13g2_buf_16
set trunk_step 900.0
set tree_skew  0.25

# Window of clk arrivals (ns, slow corner, func mode, routed wires)
# that the routed tree's cell sizes aim at outside the macro clock pins
# and read registers: 0.13 ns wide, under the specification's spread
# of 0.15 ns per region. Run P19's routed tree spanned 3.10 to
# 3.43 ns; on its wires the sizes alone reached 3.02 to 3.16 ns, and a
# window ending at 3.10 ns left the second pass 0.14 ns it could not
# close.
set clock_window {3.02 3.15}

# The ring's test clock tap aims the ring registers' mean arrival this
# far after their clk copies'. At the mean itself the ring registers
# spread from 0.22 ns before the copies to 0.26 ns after them, and the
# early ones took 560 hold cells into the copies (P17a).
set ring_tap_offset 0.2

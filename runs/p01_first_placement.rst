..
   ==============================================================
   p01_first_placement.rst  First full-size placement and global route
   ==============================================================

=================================
P1: First Placement of the Chip
=================================

Run P1 took the full RTL (ALIGN_DEPTH 16) from synthesis through the
floorplan, scan insertion, placement and global route with
``make place groute`` at commit 1504538. A clean clone at commit
7bb386d gave the same placed figures (34,870 cells, +0.136 ns).

Synthesis gave 29,232 cells, 26,909 of them logic cells without
buffers and ties, 6,845 flip-flops and 555,047 um2 of cell area, against
the plan's estimate of 17,000 cells. The crossbar alone is about 7,200
cells and the alignment line about 3,100. The planned size of 32,000
cells as placed is met at ALIGN_DEPTH 16 (34,870 placed cells), so the
parameter stays at 16.

Results
=======

The figures below are the flow's own, at the slow corner with 5% OCV.

.. table:: Run P1

   ====================  ====================  ====================
   Figure                Placement             Global route
   ====================  ====================  ====================
   func setup WNS        +0.136 ns             +0.307 ns
   bist setup WNS        +0.136 ns             +0.307 ns
   TNS                   0                     0
   Overflow              n/a                   5 gcells, 1 track each
   Cells                 34,870                34,870
   Utilization           53.3%                 53.3%
   Scan chains           8, 855 to 856 flops   8, 855 to 856 flops
   ====================  ====================  ====================

The worst placed path is a recovery check from the clk reset
synchronizer to an SRAM output register::

   u_core.u_reset_control.u_clk_rst_sync.q -> load_slew55611 -> ... ->
   u_core.u_reset_control.u_clk_rst_mux.u_mux/X (2.52 ns) -> ... ->
   u_core.raw_mem[1].u_sram.a_q[17] (recovery check)

Repair built the reset, test_mode and scan_en nets as chains of 30 and
more buffers rather than trees. The slack is positive, but the chains
waste about 4 ns of the reset path and will not hold once the clock tree
adds latency. Real buffer trees for these nets are the next change.

Congestion
==========

The congestion map (``doc/images/congestion.png``) shows the west
fence, which holds the trigger datapath and the ring's datapath
segment, at about 62% density, with the crossbar hottest. Four of the
five overflowed gcells lie there (x 684 to 741 um, y 518 to 540 um),
under a TopMetal1 strap, where the grid's via stacks from Metal1 leave
two vertical tracks per gcell. The fifth is on the pin edge of
patch_mem[0] and patch_mem[1]. The band under the macros is busy but
does not overflow elsewhere, and no static configuration wire crosses
it, which is the case R7 of the design review.

Decisions
=========

The trial runs during the flow's development, whose scripts are not
kept, decided three settings of the committed flow. Buffers that repair
adds joined their driver's fence group even when they stood next to
far loads, and legalization pulled cells up to 3 mm back into the
fence (placed WNS -9.7 ns); each repair is now followed by moving cells
into the fence they stand in (-1.6 ns on the same trial floorplan). The
placer's own timing buffering built chains of the weakest cells on the
crossbar fan-outs, so it is off and repair builds those trees after
placement. Before the clock tree, ro_clk and trig_clk have no latency,
so the readout and trigger outputs read 3 to 5 ns short; each now gets
the measured delay from the divider to its pad.

Not run
=======

Hold, clock trees, detailed routing, DRC and the sign-off command's
timing were not run in P1. The utilization of 53.3% is above the
specification's 52%, because the core height was sized from the
synthesized area with a scan allowance only.

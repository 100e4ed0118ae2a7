..
   ==============================================================
   p20_clock_tree.rst  clk tree evened out on the routed die
   ==============================================================

==========================================
P20: Release 1.6, clk Tree on Routed Wires
==========================================

Run P19 signed off release 1.6 with clk trees later and wider than the
figures listed before it: ctc_chip 3.460 ns and 0.288 ns (listed 3.308 ns
and 0.198 ns), ctc_chip_long 3.338 ns and 0.199 ns (3.631 ns and 0.175 ns),
ctc_chip_fast 3.431 ns and 0.274 ns (3.124 ns and 0.201 ns), all at the
slow corner in func mode on extracted wires, the designed offsets of the
read registers and macro clock pins aside (``reports/clock_regions.txt``).

Cause
=====

The tree builder balances each region within about 0.17 ns on placement
estimates. On the routed wires, with sign-off's 12% more capacitance at
the slow corner, whole branches behind one clock gate move together. On
run P19's ctc_chip the late tail under the patch macros was the buffer
writer's patch gate (146 registers, 3.356 to 3.430 ns) and the control
segment's copy gate (up to 3.460 ns), the early tail ungated leaves and
the raw readout's gates (3.17 to 3.21 ns). Within one gate's registers
the spread was mostly under 0.1 ns.

Fix
===

The routed repair stage (flow/eco.tcl) now evens out the tree before it
repairs setup and hold (flow/clock_balance.tcl). It reads the extracted
wires at the slow corner in func mode and walks the tree from the root.
A branch whose registers lie outside the level's window gets new sizes on
its own stem, the driver and the cells above it that drive nothing else:
buffers and delay gates among each other, inverters among each other, so
every pin stays and the extracted wires stay valid while the swaps are
judged. Each swap is judged by the worst and the total time that the
branch's registers and a sample of its siblings' lie outside the window,
with the registers' clock slew under 0.135 ns. The stage runs three
times, each pass on the previous pass's extracted wires, since the
router lays the nets of swapped cells anew and a long one comes back on
other tracks. The last pass swaps only cells whose nets span at most
200 um.

.. table:: Windows of the routed passes (flow/levels/\*.tcl, clock_window)

   ===============  ===========  =====================================
   Level            Window (ns)  Run P19's routed tree (ns)
   ===============  ===========  =====================================
   ctc_chip         3.15-3.28    3.17-3.46
   ctc_chip_long    3.14-3.27    3.10-3.34
   ctc_chip_fast    3.02-3.15    3.10-3.43
   ===============  ===========  =====================================

Trials
======

Every trial took run P19's routed dies (the synthesized netlists,
placements, trees and routes of run P19) and changed the routed repair
stage and its settings. Figures are the flow's final timing: latest
register and the spreads of the west block, the band under the patch
macros and the band under the raw macros.

.. table:: Trials, flow's final timing (slow corner, func mode)

   =====  ===============  ==========================================  ==========  ======================  ==========
   Trial  Level            Change                                      clk tree,   Spreads (ns)            Ring hold
                                                                       max (ns)                            cells
   =====  ===============  ==========================================  ==========  ======================  ==========
   P19    ctc_chip         none (run P19)                              3.460       0.198, 0.288, 0.199     164
   P19    ctc_chip_long    none (run P19)                              3.338       0.191, 0.199, 0.127     256
   P19    ctc_chip_fast    none (run P19)                              3.431       0.168, 0.274, 0.209     50
   P20a   ctc_chip         one pass                                    3.338       0.140, 0.172, 0.146     not run
   P20a   ctc_chip_long    one pass                                    3.293       0.142, 0.143, 0.107     not run
   P20a   ctc_chip_fast    one pass, window 2.97-3.10                  3.284       0.218, 0.196, 0.139     not run
   P20b   ctc_chip         two passes                                  3.315       0.140, 0.133, 0.141     not run
   P20b   ctc_chip_long    two passes                                  3.332       0.139, 0.183, 0.101     not run
   P20b   ctc_chip_fast    two passes, window 2.97-3.10                3.264       0.185, 0.183, 0.084     not run
   P20c   ctc_chip         buf_16 trunk, window 3.07-3.20, two         3.238       0.125, 0.155, 0.106     224
   P20d   ctc_chip         P20c, last pass on nets up to 200 um        3.266       0.151, 0.149, 0.104     305
   P20e   ctc_chip         two passes, last on nets up to 200 um       3.327       0.169, 0.155, 0.137     not run
   P20e   ctc_chip_long    two passes, last on nets up to 200 um       3.293       0.150, 0.143, 0.107     256
   P20e   ctc_chip_fast    two passes, last on nets up to 200 um       3.310       0.183, 0.229, 0.200     not run
   P20f   ctc_chip         three passes, last on nets up to 200 um     3.314       0.139, 0.131, 0.141     264
   P20f   ctc_chip_long    three passes, last on nets up to 200 um     3.332       0.139, 0.183, 0.101     256
   P20f   ctc_chip_fast    three passes, last on nets up to 200 um     3.251       0.184, 0.145, 0.111     82
   =====  ===============  ==========================================  ==========  ======================  ==========

In its own view, on the wires it read, P20a's pass reached 3.155 to
3.281 ns on ctc_chip (spreads 0.121, 0.115 and 0.121 ns). The router then
laid the swapped cells' nets anew, and one of them, the 1 mm input net of
a buffer in the upper tree that went from buf_8 to buf_16, came back
0.03 ns slower for 3,773 registers. The later passes even out such moves,
but each one's own swaps move their branches again: on the long level a
swap below the control segment's copy gate laid its 700 um net anew and
put its registers 0.05 ns later (P20b), which the last pass, kept to
short nets, did not take back (0 swaps in P20f). Kept to short nets in
its second pass (P20e), the fast grade's last pass could not reach the
branches that the first pass had moved.

P20c swapped the trunk's buf_8 stages for buf_16 on the routed die, which
brings the root 0.09 ns sooner on the same wires, and met ctc_chip's
listed figures (3.266 ns and 0.151 ns in P20d). But it took the clk
copies 0.1 ns further ahead of the ring registers in shift mode (copies
3.179 ns against ring registers 3.386 ns, run P19 3.278 ns and 3.385 ns),
and the register ring then took 305 hold cells, over the bar of 300, so
the trunk stays as built.

P20f is the flow of commit 1f15ecf. Its passes swapped 216, 68 and 6
cells on ctc_chip, 38, 13 and 0 on ctc_chip_long and 243, 107 and 2 on
ctc_chip_fast. ctc_chip's workload drew 40.393 mW at the typical corner
(``make power-workload``, goal 40.5 mW).

Sign-off
========

Run P20 is ``make signoff`` with ``SIGNOFF_FLAGS=--record``, once for each
level, side by side in three clean clones of commit 105f0dc beside the
locked files. Each level rebuilt run P19's synthesized netlist and placed
DEF and trial P20f's final DEF, whose checksums ``make check-frozen`` now
holds. The sign-off command's verdicts::

   SIGNOFF PASS ctc_chip: 29 passed; not applicable: frozen, rebuil  t,
     levels, faults, record  
   SIGNOFF PASS ctc_chip_long: 29 passed; not applicable: frozen, r  ebuilt,
     levels, faults, record  
   SIGNOFF PASS ctc_chip_fast: 29 passed; not applicable: frozen, r  ebuilt,
     levels, faults, record  

and the hold repair bars of the own checks::

   PASS hold causes: 551 cells (bar 1700), 264 in u_core.u_register  _ring (bar 300)
   PASS hold causes: 329 cells (bar 1700), 256 in u_core.u_register  _ring (bar 300)
   PASS hold causes: 282 cells (bar 1700), 82 in u_core.u_register_  ring (bar 300)

(ctc_chip, ctc_chip_long and ctc_chip_fast in that order).

.. table:: Run P20 against run P19

   =================================  =========  =========  =========  =========  =========  =========
   Figure                             ctc_chip   ctc_chip   long       long       fast       fast
                                      P19        P20        P19        P20        P19        P20
   =================================  =========  =========  =========  =========  =========  =========
   setup, func and bist, slow (ns)    +0.820     +0.842     +0.687     +0.668     +0.504     +0.545
   setup, worst corner (ns)           +0.820     +0.842     +0.687     +0.668     +0.393     +0.363
   hold, worst (ns)                   +0.069     +0.071     +0.071     +0.071     +0.071     +0.071
   power, workload, typical (mW)      39.84      40.39      41.35      41.49      42.25      42.72
   hold repair cells, in the ring     446, 164   551, 264   326, 256   329, 256   238, 50    282, 82
   latency, pad to pad (ns)           113.71     113.70     114.00     113.99     101.12     101.05
   static IR drop                     0.28%      0.29%      0.33%      0.33%      0.30%      0.31%
   clk tree, latest register (ns)     3.460      3.314      3.338      3.332      3.431      3.251
   clk tree, widest spread (ns)       0.288      0.141      0.199      0.183      0.274      0.184
   =================================  =========  =========  =========  =========  =========  =========

The fast grade's worst setup is a trigger output at the fast corner (review
R57), +0.363 ns.

Against the figures listed before release 1.6 (ctc_chip 3.308 and
0.198 ns, ctc_chip_long 3.631 and 0.175 ns, ctc_chip_fast 3.124 and
0.201 ns), run P20 meets ctc_chip's spread, ctc_chip_long's latency and
ctc_chip_fast's spread, and misses ctc_chip's latency by 6 ps,
ctc_chip_long's spread by 0.008 ns and ctc_chip_fast's latency by
0.127 ns. ctc_chip's spread is within the specification's 0.15 ns in
every region.

Steps
=====

The steps of each level, side by side, took:

* ctc_chip, 16 passed: layout 1,970 s, hold_margins 57 s, frozen 2 s, signoff 4,224 s, floorplan 3 s, checks 102 s, check_cases 170 s, ring_map 0 s, lint 4 s, release13 243 s, power 1,829 s, power_case 50 s, views 44 s, views_case 13 s, handoff 3 s, antenna 1,994 s (178 minutes).
* ctc_chip_long, 17 passed: layout 1,598 s, hold_margins 29 s, frozen 2 s, signoff 4,953 s, floorplan 2 s, checks 111 s, check_cases 181 s, ring_map 1 s, lint 3 s, release13 220 s, bench_depth 83 s, power 1,762 s, power_case 60 s, views 45 s, views_case 10 s, handoff 3 s, antenna 2,482 s (192 minutes).
* ctc_chip_fast, 16 passed: layout 2,961 s, hold_margins 69 s, frozen 3 s, signoff 3,641 s, floorplan 2 s, checks 107 s, check_cases 182 s, ring_map 1 s, lint 3 s, release13 228 s, power 1,904 s, power_case 53 s, views 48 s, views_case 10 s, handoff 3 s, antenna 2,012 s (187 minutes).

Every step of ``make signoff`` passed on every level.

Not run or not met
==================

The clk tree targets and three of the six figures listed before release
1.6 are missed as given above. ctc_chip_long met both its figures with two
passes (trial P20e), but the flow is one for all levels, and with two
passes ctc_chip's latency came to 3.327 ns and ctc_chip_fast's spread to
0.229 ns. ctc_chip's workload is 0.11 mW under its goal, against 0.66 mW
in run P19. The kit's extra DRC rules were not run on run P20's GDS, and no
release run with the release bars was made. The sign-off antenna check
still reads no gate area for the pad inputs; the strict deck found 0 markers
on all three levels. Mutants
90, 93, 98 and 106 survive on every level (16 of 20 control mutants
caught). The bench's twelve runs took 121, 112 and 132 s. No CI dry run
was made of commit 105f0dc, whose changes lie in the layout stages after
placement, which CI does not run.

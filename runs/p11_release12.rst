..
   ==============================================================
   p11_release12.rst  Alignment depth, spares and ring test clock
   ==============================================================

=====================================================
P11 and P12: Alignment Depth, Spares, Ring Test Clock
=====================================================

Release 1.2 puts the design back at its planned size, carries spare cells
for metal-only changes and removes the largest cause of hold repair at its
source. Runs P11a to P11c place the design at ALIGN_DEPTH = 16, 20 and 24,
run P11d lays out depth 24 with the spares but with the ring clock mux's
clk input where the tree builder puts it, and run P12 is ``make signoff``
with ``SIGNOFF_FLAGS=--record`` at commit 69882b7 from a clean checkout.

Alignment depth
===============

Runs P11a to P11c synthesized and placed the design at ALIGN_DEPTH = 16, 20
and 24 side by side, each in its own build folder with 4 router threads,
from the flow of commit d21e59b. Their floorplans were then drawn again with
the flow of commit 8187f08, which counts the spare clusters in the row
formula. Depth 8 is run P10 (8 threads).

.. table:: ALIGN_DEPTH runs

   =====  =====  ===========  ========  ==============  ====  =============
   Run    Depth  Synthesized  Placed    Placed slack    Rows  die_area_um2
   =====  =====  ===========  ========  ==============  ====  =============
   P10    8      23,346       28,256    -0.335 ns       136   8,207,892
   P11a   16     25,089       30,528    +0.327 ns       139   8,282,509
   P11b   20     25,251       30,946    +0.200 ns       141   8,332,254
   P11c   24     25,881       31,340    -0.638 ns       142   8,357,126
   =====  =====  ===========  ========  ==============  ====  =============

The placed slack at depths 8 and 24 is the ro_data output against an
estimated ro_clk latency before the clock tree (-0.64 ns on ro_data[5] at
24), which is met once the tree is built. Depth 24 comes nearest 32,000
placed cells and takes 142 rows, the most that the outline goal allows, so
it is built. The testbench passes at depth 24 with +align_depth=24 in every
run: 12.25 cycles of trigger latency and 100.02 vectors/us with none
dropped, as at depth 8.

Spare cells
===========

Each of the 13 clusters holds 24 spare cells (3 inverters, 2 buffers, 2
NAND2, 2 NOR2, an AND2, an OR2, an AOI21, an OAI21, an AOI22, an XOR2, a
MUX2, 2 scan flops with reset, 2 delay cells, 2 antenna diodes, a clock gate
and a clock buffer) and 7 tie cells (424.5 um2), 403 cells and 5,519 um2 in
all, at the grid points of 600 um by 240 um that
clear the macro row. Every stage reports them::

   floorplan: cells 648185 um2 and 13 spare clusters of 425 um2, macros 903901 um2
   spares: 13 clusters of 31 cells, 425 um2 each
   spares: place ends with 403 spare cells in 13 clusters, all fixed and tied
   spares: cts ends with 403 spare cells in 13 clusters, all fixed and tied
   spares: route ends with 403 spare cells in 13 clusters, all fixed and tied
   spares: eco ends with 403 spare cells in 13 clusters, all fixed and tied
   spares: final ends with 403 spare cells in 13 clusters, all fixed and tied

The clusters' lower-left cells stand at x = 665 um to 6,065 um every 600 um
on the row at y = 487 um, and at x = 665, 1,265 and 1,865 um on the row at
y = 727 um in the west block. No sign-off check flagged a spare, so no check
needed an allow entry for one. The clock gate report's two bad cases
disconnected every clock gate's enable, the spares' too, and stopped on the
spares' dont_touch tie nets. They now spoil only the design's gates.

Ring test clock
===============

In release 1.1 the tree builder had hung the ring clock mux's clk input on
the first level below the clk root, and 1,336 hold cells served the ring's
update registers into their clk copies. At depth 24 (run P11d) it hung the
input one level above the copy gate's branch, and 250 cells served them.
Run P12 moves the input onto the copy gate's branch after the tree is
built::

   test clock: ring mux clk input from clknet_leaf_0_clk_trunk_net_5 to clknet_3_0_0_clk_trunk_net_5,
     ring registers 3.486 ns predicted against copy registers 3.343 ns

The final stage reads the arrivals on extracted wires::

   shift mode, slow corner             sinks    min_ns   mean_ns    max_ns
   ring registers                       2073     3.571     3.655     3.808
   clk copy registers                    863     3.362     3.487     3.539
   worst hold slack, shift mode         slow_ns   fast_ns
   ring registers into clk registers       0.41     0.174
   clk registers into ring registers      0.602     0.216

.. table:: Hold repair cells by cause

   ======================================  ========  ========  ========
   Cause                                   P10       P11d      P12
   ======================================  ========  ========  ========
   ring registers into clk registers       1,336     250       46
   clk registers into ring registers       1         7         20
   scan paths                              702       1,234     1,421
   scan paths into read registers          24        43        48
   sample inputs                           219       297       290
   macro inputs                            399       334       321
   resets                                  6         4         20
   other functional paths                  406       944       1,169
   total                                   3,093     3,113     3,335
   ======================================  ========  ========  ========

The update-to-copy cells went, and the captures into the ring took 13 more.
The other causes grew by 426 cells from P11d to P12, 309 of them on the
ring's own shift-to-update paths (184 to 493). Most of those cells come from
the repair on the routed die (447 in P12, 182 in P11d). Six of them, timed
on P12's final layout, read the same hold slack in func mode, where the
pad's ring_clk clocks the ring, as in shift mode, where clk does through the
mux (+0.15 to +0.18 ns at the fast corner), so the tap does not enter these
paths. The update registers arrive 0.018 ns after the shift registers on
average in P12 and 0.003 ns in P11d. The layouts differ from the tree stage
on, since the tap adds a load to one clk tree net and the repairs then part
ways, and P11d also ran the routed-die repair without the setup pass below.
A skew change of that size moves the 874 near-alike shift-to-update paths
across the 0.1 ns hold margin together, so the growth is taken as the
routing's spread. It was not tried away.

Setup on the routed die
=======================

The first layout with the tap read +0.121 ns of setup on sign-off's
parasitics, under the 0.4 ns that release 1.1 holds. The worst paths were the
scan inputs from the sample pads in func mode, which the crossing bound of
one core period times and which hold repair on estimated wires had padded
well past their need (+0.51 ns of hold at the slow corner on
smp_data[3] to its chain head), and a BIST comparator path with an
sg13g2_nand4_1 driving 0.09 pF (+0.123 ns). The routed-die repair now
repairs setup first on the slow corner's parasitics, with sizes, buffers and
pin swaps only, and then hold as before. With a margin of 0.45 ns it gave
+0.416 ns, since it estimates the nets that it changes. With 0.5 ns it gives
+0.493 ns, and hold repair still ends at +0.097 ns in shift mode at the slow
corner.

Power
=====

The power check reads 43.50 mW (run P10: 39.29 mW). The alignment line's
registers take 2.75 mW more and the clock tree buffers 1.20 mW more, and the
spare cells draw nothing. ``scripts/power_groups.py`` on the instance tables
of runs P10 (before) and P12 (after) gives::

   Power by group (mW, cells)
                                    before          after    change
   output and input pads      14.84     88   14.85     88     +0.01
   spare cells                 0.00      0    0.00    403     +0.00
   SRAM macros                 5.04      6    5.04      6     +0.00
   clock gates                 0.11     45    0.12     45     +0.00
   registers                  11.15   6475   13.83   7243     +2.69
   clock tree buffers          5.44   1424    6.64   1616     +1.20
   hold repair                 0.30   3093    0.40   3333     +0.10
   slew and load repair        1.26   4074    1.42   4692     +0.16
   combinational               1.15  18090    1.20  19838     +0.05

   Registers and clock gates by unit (mW, cells)
                                                    before          after    change
   u_align_delay                               1.21    337    3.96   1105     +2.75
   u_sample_input                              1.77    613    1.75    613     -0.01
   u_patch_crossbar                            1.71    507    1.70    507     -0.01
   u_patch_sum                                 1.35    402    1.36    402     +0.01
   u_register_ring.u_datapath_segment          1.33   2600    1.32   2600     -0.00
   u_buffer_writer                             0.98    258    0.98    258     -0.00
   u_sliding_sum                               0.93    256    0.93    256     -0.00
   u_neighbor_majority                         0.62    124    0.60    124     -0.02
   (other units, each within 0.01 mW)

   total                      39.29          43.50            +4.21

clk arrivals
============

The final stage's clock report gives the clk arrivals by region in func mode
at the slow corner, on extracted wires::

   region                  sinks   min_ns  mean_ns   max_ns spread_ns
   west block               3291    3.362    3.482    3.597    0.235
   under patch macros        817    3.465    3.539    3.660    0.195
   under raw macros          185    3.470    3.541    3.604    0.134
   macro read registers      384    3.839    3.880    3.921    0.082
   macro clock pins           24    3.374    3.403    3.433    0.059
   all                      4701    3.362    3.526    3.921    0.560

Against run P10 the mean latency rose by 0.43 ns and the west block took
768 more sinks. The targets of 3.0 ns and 0.15 ns stay missed, as the
pending row clk-tree-targets records.

Sign-off of run P12
===================

Run P12 rebuilt the layout from a clean checkout at commit 69882b7 in 13
minutes, and its final DEF equals that of the development build before it
(MD5 c5418d6984a1b37bb497d34a95d43355). The sign-off command's summary lines
follow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  bench        17 of 17 items passed, 92 s
   PASS  grid         11 of 11 items passed, 94 s
   PASS  macros       7 of 7 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    18 of 18 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 150 s
   PASS  electrical   28 of 28 items passed, 153 s
   PASS  corners      15 of 15 items passed, 157 s
   PASS  slack        63 of 63 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  exceptions   3 of 3 items passed, 277 s
   PASS  clocks       27 of 27 items passed, 280 s
   PASS  constrained  26 of 26 items passed, 280 s
   PASS  sdc          31 of 31 items passed, 281 s
   PASS  rtl          6 of 6 items passed, 364 s
   PASS  routing      6 of 6 items passed, 432 s
   PASS  power        5 of 5 items passed, 495 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  gatesim      24 of 24 items passed, 1173 s
   PASS  lvs          25 of 25 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Release 1.1 against release 1.2

   ===============================  ============  ============
   Figure                           P10           P12
   ===============================  ============  ============
   ALIGN_DEPTH                      8             24
   synthesized cells                23,324        25,859
   routed cells, spares apart       33,218        36,784
   die height                       1,243.62 um   1,270.08 um
   setup, func and bist, slow       +0.824 ns     +0.494 ns
   hold, worst                      +0.129 ns     +0.097 ns
   power on the workload            39.29 mW      43.50 mW
   IR drop, worst rail              0.30%         0.33%
   clk latency, worst region max    3.242 ns      3.660 ns
   hold repair cells                3,093         3,335
   scan chains                      809 to 810    905 to 906
   trigger latency, pad to pad      13.60 cycles  13.61 cycles
   ===============================  ============  ============

Of the 11 steps of ``make signoff``, 10 passed and the views step failed.
The own checks passed: scan shift through all 8 chains, the four-state run
on RTL and netlist, the netlist BIST on all six macros in 12,296 cycles, the
accept sweep around a BIST start, current density, latency (13.61 cycles)
and the floorplan check, and every bad case failed as it must. The four
power runs passed (1,379 s) with the figures of the integration notes, the
largest being 98.10 mW and 61.07 mA of VDD current in BIST at the fast
corner.

The views step failed. The read-back of the SPEF files stopped on the 286
open outputs of the spare cells, which the parasitics report lists among
the unannotated drivers and which have no net to look up::

   [ERROR STA-2200] get_property was given no object. The call within found nothing.
   FAIL views: check_parasitics slow

Commit f1d7b4f counts the spare outputs apart and still fails on any other
driver without parasitics. On the same layout the views then read back
within 0.009 ns of sign-off in every mode and corner, with every net
annotated but the 72 pad nets and the 286 open spare outputs, and the views'
bad case failed as it must. The strict antenna deck found 0 markers on the
GDS of run P12 (1,314 s).

Not run or not checked
======================

* Capture with the gates and the moved test clock is timed, not simulated;
  the shift simulation passes.
* No metal-only change has used the spares yet.

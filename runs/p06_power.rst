..
   ==============================================================
   p06_power.rst  Power recovery of release 1.1, runs P6 to P10
   ==============================================================

==========================================
P6 to P10: Power Recovery for Release 1.1
==========================================

Release 1.0 drew 56.45 mW in the sign-off power check (run R1), of which
14.8 mW went into the pads' board loads. Release 1.1 takes power from the
core with the function, the outline and the other targets held, against a
target of 50.8 mW. Runs P6 to P9 were made in a used build folder, stage by
stage. Run P10 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit
1fa15c8, from a clean checkout with an empty build folder, and rebuilt the
layout of run P9 exactly (same final DEF, MD5 845ddc15...).

Where the power went
====================

The power check's instance table of run R1, summed by cell group and by
register bank with scripts/power_groups.py, showed three causes.

* Registers drew 19.7 mW, almost all of it internal power at the clock pin.
  An idle register on clk draws 5.2 uW, and the datapath stages, the 392
  sample FIFO entries, the 384 macro read registers, the frame shifter, the
  BIST broadcast registers and the status counters were clocked on every
  edge, although in the workload a vector reaches the core in only 53% of
  clk cycles and most of these banks load far more seldom.
* The tree's 8.4 mW followed the same registers, since a leaf buffer
  switches whenever its registers are clocked.
* Port B of the four patch macros read the readback address on every edge
  of a hold (patch_hold was set in 27% of the workload), 36 pJ a read,
  although only the status snapshot of each ring load uses the word.

Runs
====

Each run below changed one thing that the run before it showed.

* P6 (commit c9147cc, with the flow of release 1.0). 42 clock gates on the
  banks above and port B's read enables tied to the memory enables. The
  power check read 41.36 mW. The flow's final timer read -0.413 ns: each
  gate counted as one load of the clk pad, so the trunk's root moved 1.2 mm
  east of the registers to (3,605, 562) um, the trunk grew to nine stages
  and the clk latency to 3.9 ns.
* P7 (commit 795e633). The gates move to their registers before the root is
  placed, and the root stands at the centroid of the registers, each gate
  weighing as many registers as it drives: (2,178, 603) um. The trunk takes
  sg13g2_buf_8 every 600 um and a sg13g2_buf_16 root. The scan order enters
  each macro's read registers once. Sign-off's slack, electrical and clocks
  checks passed with setup +0.407 ns and hold +0.042 ns. The worst setup
  paths were the scan inputs: in func mode the path from smp_data[7] into
  the first flop of chain 7, 3.6 mm away, is timed at the core period behind
  the 4 ns input delay. The flow's final timer read -0.481 ns of hold
  against sign-off's +0.25 ns on the same path, because make had kept run
  P6's SPEF beside the new DEF (the DEF was a target without a recipe).
* P8 (the RTL of P7 with the flow of commit f8e0da2). Each chain starts at
  its end nearer its scan input pad (three chains turned), and each stage's
  DEF is a grouped target of its recipe. The flow read setup +0.686 ns.
* P9 (commit f8e0da2, with the patch readback of commit a9d47cf). Port B of
  the patch macros reads once a load, in cycle C+2 of the copy handshake.
  The whole sign-off run passed every check but record, whose figures had
  moved as intended. The project's current check failed on five VSS vias
  whose array lies 1.6 um into the next 50 um tile of its own search; the
  check now searches the neighbouring tiles (commit 19de110).
* P10 (commit 1fa15c8). The same layout from a clean checkout, with the
  figures recorded.

Power
=====

The groups of run R1 against run P10 follow (mW and cells).

.. table:: Power by group, R1 against P10

   =========================  ========  ======  ========  ======  ========
   Group                      R1        Cells   P10       Cells   Change
   =========================  ========  ======  ========  ======  ========
   output and input pads      14.82     88      14.84     88      +0.02
   SRAM macros                10.13     6       5.04      6       -5.10
   clock gates                0.01      3       0.11      45      +0.11
   registers                  19.70     6,463   11.15     6,475   -8.55
   clock tree buffers         8.37      1,308   5.44      1,424   -2.92
   hold repair                0.30      3,315   0.30      3,093   0.00
   slew and load repair       1.70      5,124   1.26      4,074   -0.44
   other logic                1.43      21,770  1.15      18,090  -0.28
   total                      56.45             39.29             -17.16
   =========================  ========  ======  ========  ======  ========

The registers and clock gates of each unit follow (mW and cells).

.. table:: Registers and clock gates by unit, R1 against P10

   ==================================  ======  =====  ======  =====  ======
   Unit                                R1      Cells  P10     Cells  Change
   ==================================  ======  =====  ======  =====  ======
   u_patch_crossbar                    2.87    506    1.71    507    -1.15
   u_sample_input                      2.78    604    1.77    613    -1.01
   u_patch_sum                         2.25    399    1.35    402    -0.89
   u_align_delay                       1.95    336    1.21    337    -0.74
   u_register_ring.u_datapath_segment  1.82    2,599  1.33    2,600  -0.49
   u_buffer_writer                     1.48    256    0.98    258    -0.50
   u_sliding_sum                       1.47    254    0.93    256    -0.53
   patch_mem[*] read registers         1.28    256    0.06    272    -1.22
   u_neighbor_majority                 0.87    123    0.62    124    -0.25
   u_raw_readout                       0.74    149    0.21    153    -0.54
   u_memory_bist                       0.72    138    0.38    142    -0.34
   raw_mem[*] read registers           0.65    128    0.03    136    -0.62
   u_register_ring.u_control_segment   0.47    644    0.46    645    -0.02
   u_trigger_output                    0.17    36     0.03    37     -0.14
   others                              0.19    38     0.20    38     +0.01
   ==================================  ======  =====  ======  =====  ======

The ring's shift registers (874 and 299 flops on ring_clk) shift on every
ring_clk edge that does not load, as the ring's function requires, and stay
ungated. The datapath segment's 1.33 mW is now almost all theirs.

The SRAM figure needs a note. The power check takes signals that share a
value as independent. In run P6, with B_REN tied to B_MEN and the patch
reads still running in every cycle of a hold, it counted 0.27 x 0.27 of
those reads: holding B_REN and B_BIST_REN of the patch macros at 1 in the
same activity file raised the macros from 6.31 mW to 9.93 mW. The drop of
run P6 was therefore 3.6 mW too large. Run P9 reads port B once a load, so
those reads are gone from the macros and the figure no longer rests on that
count. The patch macros draw 0.52 mW each in run P10 against 1.75 mW in
run R1, and the raw macros 1.47 mW against 1.56 mW.

Clock gates
===========

The final stage's gate report (reports/clock_gates.txt) gives each gate's
registers, its distance from their centroid, its clock arrival and the
setup slack of its enable in func mode at the slow corner. Run P10 has 45
gates (35 on clk, 8 on smp_clk, 2 on ring_clk) with 16 to 863 registers
each, 4,941 in all, every gate within 78 um of its registers' centroid.
The gate sits ahead of its subtree, so its clock arrives 0.35 to 1.21 ns
before its registers', and its enable has that much less time. The worst
enable slack is +2.521 ns (the datapath segment's copy gate, 863
registers), then +3.030 ns (the readout's event timestamp) and +3.093 ns
(the frame shifter). Sign-off times the gating checks of every gate in
every mode and corner in its slack check, which passed.

Clock tree
==========

The clk arrivals by region, slow corner, func mode, on extracted wires, are
given in the specification's Clock trees section for runs P5 and P10. Most
branches now pass a gate and its subtree, which adds about 0.2 ns, and the
tree builder balances gated branches coarsely. The mean latency of the
registers rose from 2.84 ns to 3.03 to 3.15 ns by region, and the spread to
0.15 to 0.28 ns, over the specification's targets of 3.0 ns and 0.15 ns.
Three attempts on the placed layout of run P9, judged at the tree stage
with the router's estimate (west block mean 2.949 ns, spread 0.175 ns):

.. table:: Tree attempts at the tree stage, west block

   ==================================  =========  ========  ===========
   Attempt                             Mean       Spread    Tree cells
   ==================================  =========  ========  ===========
   as built (P9)                       2.949 ns   0.175 ns  as P9
   skew bound 0.10 ns, not 0.25 ns     3.558 ns   0.199 ns  more
   gates cloned for 64 registers each  3.190 ns   0.119 ns  more
   level balancing                     2.949 ns   0.175 ns  same
   ==================================  =========  ========  ===========

None was kept. The miss is listed in signoff/pending, and sign-off's clock,
port skew and slack checks pass. The tree cells fell from 1,308 (8.37 mW) to
1,424 cells drawing 5.44 mW: more cells in the gated subtrees, each
switching less.

Hold repair by cause
====================

``make hold-causes`` follows each hold cell to the endpoints that it serves
and to its start. Run R1 against run P10:

.. table:: Hold cells by cause

   ===============================  ======  ======
   Cause                            R1      P10
   ===============================  ======  ======
   scan path into a read register   86      24
   other scan paths                 635     702
   sample inputs                    211     219
   macro inputs                     384     399
   reset                            2       6
   other functional paths           1,997   1,743
   total                            3,315   3,093
   ===============================  ======  ======

The scan order cut the hold cells on paths into the late read registers
from 86 to 24. Of the functional cells, 1,287 serve the capture path from
the ring update registers to their clk copy in test mode, where clk reaches
the ring's registers through the test clock mux ahead of the copy gate's
branch (1,415 in run R1), and 188 the path from the ring's shift registers
to the newly gated update registers. Both draw little power, since the ring
registers switch at ring_clk's rate, and were left. The macro inputs keep
the 0.1 ns of fast-corner margin that rerouting needs.

Sign-off
========

The sign-off command's summary of run P10 follows. The lock is not applicable
there, since the clean checkout stood apart from the locked limits; run P9, in
the working checkout, compared the lock and passed it (3 of 3 items). Every
figure moved against release 1.0 as intended, and ``--record`` wrote the new
ones to runs/signoff.csv. The exceptions are the same 17, and they cover 5,042
endpoints against 5,038 in run R1::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  antenna      1 of 1 items passed, 49 s
   PASS  bench        17 of 17 items passed, 68 s
   PASS  grid         11 of 11 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 90 s
   PASS  crossings    18 of 18 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 106 s
   PASS  electrical   28 of 28 items passed, 109 s
   PASS  corners      15 of 15 items passed, 111 s
   PASS  slack        63 of 63 items passed, 113 s
   PASS  macros       7 of 7 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  constrained  26 of 26 items passed, 192 s
   PASS  clocks       27 of 27 items passed, 192 s
   PASS  exceptions   3 of 3 items passed, 192 s
   PASS  sdc          31 of 31 items passed, 192 s
   PASS  rtl          6 of 6 items passed, 220 s
   PASS  routing      6 of 6 items passed, 361 s
   PASS  power        5 of 5 items passed, 678 s
   PASS  ir           2 of 2 items passed, 1004 s
   PASS  lvs          25 of 25 items passed, 1044 s
   PASS  gatesim      24 of 24 items passed, 1180 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  drc          3 of 3 items passed, 1368 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_vectors_per_us=100.02 bench_dropped_vectors=0 
   bench_trigger_latency_cycles=12.25 synth_cells=23324 die_area_um2=8.183e+06 
   core_area_um2=2.9849e+06 cell_area_um2=6.7638e+05 wire_length_um=2.4741e+06 
   power_mw=39.295 period_ns=8.333 setup_slack_ns=0.82444 
   hold_slack_ns=0.12882 timed_endpoints=66615 exceptions=17 
   excepted_endpoints=5042 max_delays_ns=8.333 multicycles=1
   SIGNOFF PASS ctc_chip: 28 passed; not applicable: lock, frozen, rebuilt, 
   levels, faults, record

Before and after
================

The table compares the main figures of release 1.0 and run P10.

.. table:: R1 against P10

   ================================  ====================  ====================
   Figure                            R1                    P10
   ================================  ====================  ====================
   power                             56.45 mW              39.29 mW
   setup slack, slow corner          +0.647 ns             +0.824 ns
   hold slack, worst corner          +0.142 ns (fast)      +0.129 ns (fast)
   die                               6,580 x 1,258.74 um   6,580 x 1,243.62 um
   cells, synthesis (sign-off)       27,668                23,324
   cells, routed                     37,985                33,218
   utilization                       52.5%                 52.9%
   clock gates                       3                     45
   hold cells                        3,315                 3,093
   wire length                       2,598 mm              2,474 mm
   ================================  ====================  ====================

Not done or not checked
=======================

* The ideas were judged at the layout and the sign-off power check, not by a
  power report at placement: the activity exists only as sign-off's
  simulation of a final netlist.
* Scan capture with the gates is not simulated. The scan shift check covers
  shift only, with every gate open through scan_en.
* Mutants 93 (vec_gap without its reset) and 109 (bist_active left out of
  the admission of an accept) survive in the mutation check's draw. Neither
  changes a port: vec_gap is read only with vec_valid, and the accept that
  109 admits in the first cycle of a BIST run is dropped as pending one cycle
  later and counted after the same snapshot. The own check
  ``make check-bist-accept`` places an accept in each cycle from 4 before to
  3 after a BIST start and passes on the RTL and on mutant 109 alike.
* The specification's clk tree targets are missed, as above.

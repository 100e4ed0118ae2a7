..
   ==============================================================
   p18_release16.rst  BIST abort fix and release 1.6 on three levels
   ==============================================================

==================================================
P18: Release 1.6, the BIST Abort on Every Level
==================================================

A datapath reset that aborts a BIST run, in the run or in the load that
starts it, kept bist_running high to the end of cycle C+8, two cycles after
datapath_clear falls, on all three levels. The sequencer took the abort
through the same LEAVE sequence as a natural end, which waits four cycles
for the last compares, and cleared ``active`` only at its end. ``active`` is
bist_running, and it also holds the buffer writer, the accept admission and
the patch hold. The reset's own snapshot read bist_running = 1, and the
vectors that left the FIFO in C+7 and C+8 took timestamps 0 and 1 without
being written or counted (review R58).

The bench's model expected bist_running = 1 in that snapshot. It now
expects 0, and the bist_restart run gained datapath resets with samples
streaming, one in the load that starts a run and one during a run, each
read back with a load at the fourth ring_clk edge after it. On the RTL
before the fix, sign-off's bench check failed bist_restart on every level
(ctc_chip shown; ctc_chip_long and ctc_chip_fast gave the same lines)::

   BENCH FAIL at 4417232.097 ns: BIST start with a datapath reset, samples
     streaming: running 1 done 0 cycles 0 bist_fail 000000000000, expected
     0 0 0 000000000000
   BENCH FAIL ...: datapath reset load during a run, samples streaming:
     running 1 ... bist_fail 001000000000, expected 0 0 0 001000000000
   BENCH FAIL ...: load at the fourth ring_clk edge after a BIST start with
     a datapath reset: written_count 16, timestamp 18

Fix
===

The first fix (commit 5629bb5) cleared ``active`` on the abort's first
edge, the end of C+3. The reset's snapshot and the written count then
passed, but the first functional write after the reset, issued in C+7 and
taken by the macros at the end of C+8, reached raw_mem[0] and raw_mem[1]
on the edge after the macros first saw BIST_EN low: the enable still fell
at the end of C+6. The SRAM model stopped bist_restart on every level and
ctc_chip_long's bist run with ``port A functional access next to a BIST_EN
change``. The two extra cycles of ``active`` had hidden that spacing.

An abort issues no access from its first cycle, so the last access comes a
cycle earlier than at a natural end. The second fix (commit e5b538c) drops
the enable one cycle earlier in LEAVE on an abort, two edges after the last
access is issued, as at a natural end. BIST_EN falls at the macros at the
end of C+5, both ports are idle on the edges that end C+5, C+6 and C+7, and
the first write reaches them at the end of C+8. With both fixes the twelve
bench runs pass on every level.

.. table:: Bench on the three levels (sign-off's bench check)

   ============================  ===============  ===============  ===============
   RTL                           ctc_chip         ctc_chip_long    ctc_chip_fast
   ============================  ===============  ===============  ===============
   before the fix, new bench     11 of 12         11 of 12         11 of 12
   first fix (5629bb5)           11 of 12         10 of 12         11 of 12
   both fixes (e5b538c)          12 of 12         12 of 12         12 of 12
   ============================  ===============  ===============  ===============

Layouts
=======

Every level was laid out anew, from synthesis to the final stage, with the
flow and settings of releases 1.4, 1.5 and the fast grade's trials. Trials
P18a were built at 5629bb5, with the first fix, and the layouts of run P18
at e5b538c. The fast grade's setup bar is +0.35 ns (specification,
section 19), and trial P18a missed it by 10 ps on one path:

.. table:: Flow's final timing of the trials (slow corner, func and bist)

   =====  =========  ===============  ===================  =====================================
   Trial  Commit     Level            Setup, ns            Worst path
   =====  =========  ===============  ===================  =====================================
   P18a   5629bb5    ctc_chip         +0.511               ro_data[0] against ro_clk
   P18a   5629bb5    ctc_chip_long    +0.550               a read path of raw_mem[1]
   P18a   5629bb5    ctc_chip_fast    +0.340               reset recovery of the ro_clk register
   P18b   5629bb5    ctc_chip_fast    +0.340               the same, same final DEF
   P18c   5629bb5    ctc_chip_fast    +0.040               reset recovery into u_align_delay
   =====  =========  ===============  ===================  =====================================

The fast grade's falling-edge ro_clk register (ro_fwd_clk) stands above its
pad, 4.6 mm east of the reset synchronizer, and its reset recovery is a
half clk period. In P18a it was the only path under +0.43 ns::

   0.340  u_reset_control.u_clk_rst_sync.q -> u_clock_control.ro_fwd_clk/RESET_B
   0.433  u_memory_bist.pair[1].u_pair.expect_output[0] -> ...fail[1]/D
   0.454  raw_mem[1]/B_DOUT[22] -> raw_mem[1].u_sram.b_q[22]/D

Trial P18b set a latency of 0.3 ns on the register's clock pin for the
tree builder. The builder kept no latency there, since its sink is the
inverter ahead of the clock pin (CTS-0940), and the final DEF came out equal
to P18a's. Trial P18c put a delay cell (sg13g2_dlygate4sd1_1) in front of
that inverter after the tree. The register's own path gained, but the
repair then buffered the reset net only as far as its new worst path
needed, and every reset recovery into u_align_delay and the datapath
segment read +0.040 to +0.066 ns (+0.040 ns overall). The change was
taken out. The layouts of run P18, at e5b538c, came out at +0.365 ns on
the same path, over the bar, with no setting changed.

Sign-off
========

Run P18 is ``make signoff`` with ``SIGNOFF_FLAGS=--record``, once for each
level (``LEVELS=ctc_chip``, ``LEVELS=ctc_chip_long`` and
``LEVELS=ctc_chip_fast``), side by side in three clean clones of commit
8e2b272 beside the locked files. Each level rebuilt the synthesized netlist,
placed DEF and final DEF that CI and ``make check-frozen`` now hold. A first
attempt with all three levels in one checkout lost ctc_chip_long's GDS: the
kit's cell library writes a preprocessed copy of its bond pad code under a
fixed name in the temporary folder and deletes it, and two seal ring steps
running at once took it from each other. Each layout folder now gives the
kit's scripts a temporary folder of its own (commit 8e2b272).

The sign-off command's verdicts::

   SIGNOFF FAIL ctc_chip (not signed off): 28 passed; failed: goals; not
     applicable: frozen, rebuilt, levels, faults, record
   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 40.85 (at most 40.5)
   SIGNOFF PASS ctc_chip_long: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record
   SIGNOFF PASS ctc_chip_fast: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record

Of the project's own checks, make hold-causes failed on two levels::

   FAIL hold causes: 480 cells captured in u_core.u_register_ring, over the bar of 300
   FAIL hold causes: 887 cells captured in u_core.u_register_ring, over the bar of 300
   PASS hold causes: 362 cells (bar 1700), 88 in u_core.u_register_ring (bar 300)

(ctc_chip, ctc_chip_long and ctc_chip_fast in that order). Every other own
check that ran passed on all three levels; the steps are listed below.

.. table:: Run P18 against runs P15, P16 and P17

   =================================  =========  =========  =========  =========  =========  =========
   Figure                             ctc_chip   ctc_chip   long       long       fast       fast
                                      P15        P18        P16        P18        P17        P18
   =================================  =========  =========  =========  =========  =========  =========
   setup, func and bist, slow (ns)    +0.990     +0.947     +0.516     +0.500     +0.448     +0.393
   setup, worst corner (ns)           +0.990     +0.947     +0.516     +0.500     n/a        +0.378
   hold, worst (ns)                   +0.071     +0.070     +0.071     +0.071     +0.074     +0.072
   power, workload, typical (mW)      40.40      40.85      42.00      42.51      not run    43.75
   hold repair cells, in the ring     347, 45    815, 480   306, 171   1145, 887  288, 119   362, 88
   latency, pad to pad (ns)           114.01     114.76     113.73     113.99     101.20     101.27
   static IR drop                     0.29%      0.29%      0.32%      0.31%      not run    0.30%
   =================================  =========  =========  =========  =========  =========  =========

Run P17's fast figures are the flow's final timing of trial P17d, not a
sign-off run. The fast grade's worst setup is a trigger output at the fast
corner (review R57), +0.378 ns against +0.095 ns in trial P17d.

Power goal of ctc_chip
======================

The workload draws 40.85 mW against the goal of 40.5 mW that release 1.4
met at 40.40 mW. By group (``scripts/power_groups.py``) the clock tree
draws 6.39 mW in 1,935 cells, against 5.95 mW in 1,844 cells in run P15,
and every other group is within 0.1 mW of P15's. Trial P18a's tree had
1,929 cells as well. The flow and settings are release 1.4's, and the
tree is larger on both new placements. Trial P18d, below, drew 40.81 mW.

Hold repair in the register ring
================================

The ring registers' shift-mode arrivals spread over 0.41 ns on ctc_chip,
from 0.20 ns before their clk copies to 0.21 ns after them, with the
ring's test clock tap at the copies' mean as in release 1.4, and over
0.56 ns on ctc_chip_long with its tap 0.2 ns late. The crossings between
the ring registers and their copies took 352 and 494 hold cells. Trial P18d, ctc_chip with its
tap 0.2 ns after the copies as on the other two levels, took 147 ring
cells of 463 (setup +0.977 ns, hold +0.072 ns in the flow's final timing)
and drew 40.81 mW in a power run of its own. It clears the ring bar but
not the power goal, so it was not built, and both misses stand in
``signoff/pending``.

Steps
=====

The steps of each level, side by side, took:

* ctc_chip, 14 passed and 2 failed (the sign-off command and the own
  checks): layout 750 s, hold_margins 30 s, frozen 2 s, signoff 3,929 s,
  floorplan 2 s, checks 79 s, check_cases 187 s, ring_map 1 s, lint 4 s,
  release13 266 s, power 2,174 s, power_case 53 s, views 43 s, views_case
  12 s, handoff 3 s, antenna 1,684 s (154 minutes).
* ctc_chip_long, 16 passed and 1 failed (the own checks): layout 941 s,
  hold_margins 39 s, frozen 2 s, signoff 4,534 s, floorplan 1 s, checks
  77 s, check_cases 195 s, ring_map 1 s, lint 3 s, release13 161 s,
  bench_depth 79 s, power 2,174 s, power_case 47 s, views 40 s, views_case
  9 s, handoff 2 s, antenna 2,022 s (172 minutes).
* ctc_chip_fast, 16 passed: layout 964 s, hold_margins 43 s, frozen 2 s,
  signoff 3,791 s, floorplan 2 s, checks 118 s, check_cases 199 s,
  ring_map 0 s, lint 4 s, release13 249 s, power 2,453 s, power_case 62 s,
  views 55 s, views_case 10 s, handoff 2 s, antenna 1,666 s (160 minutes).

The strict antenna deck found 0 markers on the GDS of all three levels. The
views' read-back held every mode's setup and hold within 2% of the period
of sign-off's on all three levels, and the BIST window check held the
March run of each level's power run. The power runs of all three levels
are given in the integration notes.

Not run or not met
==================

The kit's extra DRC rules were not run on run P18's GDS. No release run
with the release bars was made, since ctc_chip and ctc_chip_long miss a
bar of their own. The mutants 90, 98 and 106 of the BIST pair's clock gate
enable survive on every level beside mutant 93. Run P16's survivor 110 is
not among them. The bench's twelve runs took 79 to 100 s with
three sign-off runs side by side. The fixes were not reviewed by a reader
outside the change; review R58 records the fault, its failing cases and
the covering runs.

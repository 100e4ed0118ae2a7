..
   ==============================================================
   README.rst  Table of layout runs
   ==============================================================

==========
Run Record
==========

Each row is one run of the make flow from a clean build folder, at the
commit named, with 8 router threads. Setup slack is at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainty, and
hold slack is the worst over the three corners. Rows at placement and
global route give the flow's own timer; rows at the GDS give the
sign-off command's figures on extracted parasitics, over the func, bist
and shift modes. DRC counts the router's markers, and in rows P4 to R1, P9
to R2, P12 to R3, P13 to R4 and P14 to R5 also the kit's deck (in rows R1,
R2, R3, R4 and R5 with its extra rules, in a run of their own), and in rows
P16 and R6 the deck of both levels (R6 with the extra rules on the long
level's GDS). Area is standard-cell area
without fill, decap or tap.

.. table:: Runs

   =======  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======
   Run      Commit      Stage         WNS (ns)   TNS (ns)  Hold      Overflow  DRC        Cells  Cell area    Util.
   =======  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======
   P1       1504538     placement     +0.136     0.000     not run   n/a       not run    34870  699602 um2   53.3%
   P1       1504538     global route  +0.307     0.000     not run   5 gcells  not run    34870  699602 um2   53.3%
   P2       6a2cd61     GDS           +0.744     0.000     +0.085    0         0 router   37977  729873 um2   52.0%
   P3       4417790     GDS           +0.227     0.000     +0.033    0         0 router   38349  734752 um2   52.2%
   P4       cbd138f     sign-off      +0.227     0.000     +0.033    0         0          38349  734752 um2   52.2%
   P5       d41686a     placement     -0.205     -0.278    not run   n/a       not run    33437  664319 um2   51.0%
   P5       d41686a     sign-off      +0.647     0.000     +0.142    0         0          37985  709962 um2   52.5%
   R1       426de11     release       +0.647     0.000     +0.142    0         0          37985  709962 um2   52.5%
   P6       c9147cc     GDS, flow     -0.413     -0.413    +0.115    n/a       0 router   34115  684468 um2   53.2%
   P7       795e633     slack only    +0.407     0.000     +0.042    n/a       0 router   34587  692009 um2   53.5%
   P8       f8e0da2     GDS, flow     +0.686     0.000     +0.125    n/a       0 router   33778  681079 um2   53.1%
   P9       f8e0da2     sign-off      +0.824     0.000     +0.129    0         0          33218  676381 um2   52.9%
   P10      1fa15c8     sign-off      +0.824     0.000     +0.129    0         0          33218  676381 um2   52.9%
   R2       e581b5d     release       +0.824     0.000     +0.129    0         0          33218  676381 um2   52.9%
   P11a     d21e59b     placement     +0.327     0.000     not run   n/a       not run    30528  664177 um2   51.0%
   P11b     d21e59b     placement     +0.200     0.000     not run   n/a       not run    30946  678765 um2   51.1%
   P11c     d21e59b     placement     -0.638     -1.400    not run   n/a       not run    31340  695316 um2   50.9%
   P11d     8187f08     final, flow   +0.465     0.000     +0.131    n/a       0 router   36414  748932 um2   52.8%
   P12      69882b7     placement     -0.885     -2.325    not run   n/a       not run    31488  695510 um2   51.1%
   P12      69882b7     global route  -0.086     -0.105    not run   0 gcells  not run    31488  695510 um2   51.1%
   P12      69882b7     sign-off      +0.494     0.000     +0.097    0         0          36784  751376 um2   52.9%
   R3       a359b56     release       +0.494     0.000     +0.097    0         0          36784  751376 um2   52.9%
   P13      c045764     sign-off      +0.494     0.000     +0.097    0         0          36784  751376 um2   52.9%
   R4       3b1a55c     release       +0.494     0.000     +0.097    0         0          36784  751376 um2   52.9%
   P14base  e8fa6eb     final, flow   +0.721     0.000     +0.127    n/a       0 router   36974  753600 um2   53.0%
   P14j     afc3f6b     final, flow   +0.977     0.000     +0.072    n/a       0 router   32744  721005 um2   51.9%
   P14      0e96a2f     sign-off      +0.979     0.000     +0.072    0         0          32744  721005 um2   51.9%
   P15      f3773fc     sign-off      +0.990     0.000     +0.071    0         0          32798  722522 um2   52.0%
   R5       b5374ca     release       +0.990     0.000     +0.071    0         0          32798  722522 um2   52.0%
   P16a     96e63bf     final, flow   +0.528     0.000     +0.072    0 gcells  0 router   33487  727723 um2   52.2%
   P16b     01714ac     final, flow   +0.346     0.000     +0.071    n/a       0 router   33043  725314 um2   52.1%
   P16c     01714ac     final, flow   +0.448     0.000     +0.071    n/a       0 router   33673  729307 um2   52.2%
   P16d     0891fdc     final, flow   +0.537     0.000     +0.069    n/a       0 router   33936  731918 um2   52.3%
   P16d     66cf853     sign-off      +0.538     0.000     +0.069    0         4 density  33936  731918 um2   52.3%
   P16e     66cf853     final, flow   +0.466     0.000     +0.071    n/a       0 router   33122  723211 um2   52.1%
   P16f     66cf853     final, flow   +0.551     0.000     +0.072    n/a       0 router   32887  722603 um2   52.1%
   P16g     66cf853     final, flow   +0.428     0.000     +0.068    n/a       0 router   34313  749383 um2   52.7%
   P16h     66cf853     final, flow   +0.515     0.000     +0.071    n/a       0 router   32759  718446 um2   52.0%
   P16      1a599b8     sign-off      +0.516     0.000     +0.071    0         0          32759  718446 um2   52.0%
   R6       d11f6e6     release       +0.516     0.000     +0.071    0         0          32759  718446 um2   52.0%
   P17a     30b76bb     final, flow   -0.196     -8.021    +0.069    n/a       0 router   35719  743750 um2   52.7%
   P17b     dae32a5     final, flow   +0.384     0.000     +0.072    n/a       0 router   33127  720872 um2   51.9%
   P17c     dae32a5     final, flow   +0.401     0.000     +0.071    n/a       0 router   33336  722853 um2   52.0%
   P17d     84ef0a1     final, flow   +0.448     0.000     +0.074    n/a       0 router   32412  714808 um2   51.7%
   P17e     84ef0a1     final, flow   +0.512     0.000     +0.062    n/a       0 router   32880  719691 um2   51.9%
   P17      84ef0a1     final, flow   +0.448     0.000     +0.074    0 gcells  0 router   32412  714808 um2   51.7%
   P18a     5629bb5     final, flow   +0.511     0.000     +0.072    n/a       0 router   33332  729017 um2   52.2%
   P18a     5629bb5     final, flow   +0.550     0.000     +0.071    n/a       0 router   33104  721329 um2   52.0%
   P18a     5629bb5     final, flow   +0.340     0.000     +0.071    n/a       0 router   33228  723071 um2   52.0%
   P18b     5629bb5     final, flow   +0.340     0.000     +0.071    n/a       0 router   33228  723071 um2   52.0%
   P18c     5629bb5     final, flow   +0.040     0.000     +0.070    n/a       0 router   34433  738122 um2   52.5%
   P18      8e2b272     sign-off      +0.947     0.000     +0.070    0         0          34014  734605 um2   52.4%
   P18      8e2b272     sign-off      +0.500     0.000     +0.071    0         0          34056  748520 um2   52.7%
   P18      8e2b272     sign-off      +0.378     0.000     +0.072    0         0          33371  736098 um2   52.4%
   P18d     8e2b272     final, flow   +0.977     0.000     +0.072    n/a       0 router   33616  729449 um2   52.2%
   P19a     3387cb0     final, flow   +0.934     0.000     +0.072    n/a       0 router   33754  729461 um2   52.2%
   P19a     3387cb0     final, flow   +0.504     0.000     +0.070    n/a       0 router   32750  718914 um2   52.0%
   P19a     3387cb0     final, flow   +0.229     0.000     +0.067    n/a       0 router   33641  727242 um2   52.1%
   P19b     3387cb0     final, flow   +0.675     0.000     +0.070    n/a       0 router   33757  729282 um2   52.2%
   P19c     3387cb0     final, flow   +0.758     0.000     +0.073    n/a       0 router   33731  724054 um2   52.0%
   P19c     3387cb0     final, flow   +0.683     0.000     +0.071    n/a       0 router   32708  712831 um2   51.9%
   P19c     3387cb0     final, flow   -0.131     -0.131    +0.065    n/a       0 router   34737  728870 um2   52.2%
   P19d     3387cb0     final, flow   +0.901     0.000     +0.071    n/a       0 router   33874  726756 um2   52.1%
   P19e     3387cb0     final, flow   +0.666     0.000     +0.060    n/a       0 router   33608  726128 um2   52.1%
   P19f     3387cb0     final, flow   +0.500     0.000     +0.071    n/a       0 router   34094  723494 um2   52.0%
   P19g     3387cb0     final, flow   +0.824     0.000     +0.070    n/a       0 router   33702  723726 um2   52.0%
   P19      bc7aeb2     sign-off      +0.820     0.000     +0.069    0         0          33702  723726 um2   52.0%
   P19      bc7aeb2     sign-off      +0.687     0.000     +0.071    0         0          32708  712831 um2   51.9%
   P19      bc7aeb2     sign-off      +0.504     0.000     +0.071    0         0          34094  723494 um2   52.0%
   P20      105f0dc     sign-off      +0.842     0.000     +0.071    0         0          33807  726703 um2   52.1%
   P20      105f0dc     sign-off      +0.668     0.000     +0.071    0         0          32711  713277 um2   51.9%
   P20      105f0dc     sign-off      +0.545     0.000     +0.071    0         0          34099  725693 um2   52.1%
   =======  ==========  ============  =========  ========  ========  ========  =========  =====  ===========  =======

Runs P6 to P10 are the power recovery of release 1.1 (record P6 to P10),
and run R2 is its release run. Runs P11a to P11c place the design at
ALIGN_DEPTH = 16, 20 and 24 with 4 router threads each, run P11d lays out
depth 24 with the spare cells and the ring clock mux's test input where the
tree builder put it (commit 8187f08 with the tap left out, to the final
stage), run P12 is the record run of release 1.2 (record P11 and P12), and run R3
its release run. Run P13 is the record run of release 1.3, release 1.2's
layout with the metal-only change (record P13), whose cells and area are
release 1.2's, one spare buffer now in use, and run R4 its release run.
Run P14base lays out release 1.3's sources on release 1.3's flow, run P14j
is one of the trial layouts of release 1.4, run P14 its first record run,
which failed the views' read-back, run P15 its record run (record P14
and P15), and run R5 its release run.
Runs P17a to P17e are trial layouts of the 140 MHz speed grade
ctc_chip_fast, the first part of release 1.6, at clk 7.143 ns (P17b and
P17c with the clock offsets named in the record on dae32a5's flow, P17e with
the trunk's step of 1,200 um on 84ef0a1's), judged on the flow's final
timing, and row P17 rebuilt P17d's final DEF in the main build folder. No
sign-off run of a fast layout was made in this part. Runs P18a to P18d
and P18 belong to release 1.6's fix of the BIST abort (record P18). The
three rows of P18a and of P18 give ctc_chip, ctc_chip_long and
ctc_chip_fast in that order: P18a at the first fix, P18 the record run,
``make signoff`` once for each level at 8e2b272, whose ctc_chip failed its
power goal (40.85 mW against 40.5 mW). Rows P18b and P18c are fast-grade
trials on 5629bb5 with the changes to the ro_clk register's clock named in
the record, and row P18d a ctc_chip trial on 8e2b272 with the ring's test
clock tap 0.2 ns late. None of the three was built. Runs P19a to P19g and
P19 belong to release 1.6's patch word mend and its sign-off (record P19).
Rows P19a and P19c, and the three rows of P19, give ctc_chip, ctc_chip_long
and ctc_chip_fast in that order. The trials were made in worktrees of
3387cb0's RTL with the flow changes named in the record, from P19a's
placement except P19f; P19g is P19c's ctc_chip with the scan stitch's
lockup latch fix, and P19 the record run, ``make signoff`` once for each
level at bc7aeb2, which rebuilt P19g's, P19c's long and P19f's final DEFs. The
three rows of P20 give ctc_chip, ctc_chip_long and ctc_chip_fast in that
order: the record run of the clk tree's routed repair passes, ``make
signoff`` once for each level at 105f0dc, which rebuilt run P19's
placements, trees and routes and the final DEFs of trial P20f (record
P20; its trials are judged on the clk tree alone and have no rows here). Run R6 is the release run of release 1.5, whose row gives the long level;
its ctc_chip is run P15's layout again. Runs P16a to P16h are trial layouts of the long-history level
ctc_chip_long of release 1.5 (P16e to P16h with the fence height named in
the record, on 66cf853's flow), and row P16 its record run, which rebuilt
P16h's final DEF; ctc_chip's record run P16 rebuilt run P15's layout and
figures to the last digit (record P16). Rows P16a to P16h and P16 are the
long level's; row P16d at sign-off failed the kit's metal density rules in
four layers.
From P11d on, the cell count and area leave out the 403 spare cells
(5,519 um2), which the utilization includes.
Rows marked flow give the flow's own timer at the final stage, and row P7
the sign-off command's slack, electrical and clocks checks alone. Run P8
took the RTL of commit 795e633 with the flow of commit f8e0da2. The flow's
final stage of run P7 read run P6's SPEF, so only sign-off's figures stand
for it.

Slack is the same in func and bist, because the two modes differ only
in which memory ports are active, and both port sets are timed in each
mode. Row P5 at placement gives the flow's estimate before the clock tree,
whose worst path is the ro_data[7] output against an estimated ro_clk
latency; it is met once the tree is built.

The flow's own timer at the final stage and the sign-off command read the
worst slack of each mode at the slow corner as below. From run P5 on, the
flow's final stage reads parasitics extracted as sign-off extracts them.

.. table:: Flow and sign-off, worst slack by mode at the slow corner

   =====  ======  ============  ===============  ===========  ===============
   Run    Mode    Setup, flow   Setup, sign-off  Hold, flow   Hold, sign-off
   =====  ======  ============  ===============  ===========  ===============
   P4     func    -0.166 ns     +0.227 ns        +0.214 ns    +0.224 ns
   P4     bist    -0.166 ns     +0.227 ns        +0.214 ns    +0.224 ns
   P4     shift   +17.756 ns    +18.354 ns       +0.065 ns    +0.033 ns
   P5     func    +0.645 ns     +0.647 ns        +0.374 ns    +0.374 ns
   P5     bist    +0.645 ns     +0.647 ns        +0.374 ns    +0.374 ns
   P5     shift   +18.055 ns    +18.055 ns       +0.418 ns    +0.411 ns
   P10    func    +0.824 ns     +0.824 ns        +0.293 ns    +0.293 ns
   P10    bist    +0.824 ns     +0.824 ns        +0.293 ns    +0.293 ns
   P10    shift   +14.951 ns    +14.950 ns       +0.300 ns    +0.300 ns
   P12    func    +0.493 ns     +0.494 ns        +0.280 ns    +0.280 ns
   P12    bist    +0.493 ns     +0.494 ns        +0.280 ns    +0.280 ns
   P12    shift   +18.032 ns    +18.032 ns       +0.097 ns    +0.097 ns
   =====  ======  ============  ===============  ===========  ===============

At the fast corner run P5 reads +0.973 ns of setup and +0.142 ns of hold
in the flow, against +0.972 ns and +0.142 ns at sign-off, run P10 reads
+1.367 ns and +0.129 ns in the flow, against +1.367 ns and +0.129 ns, and
run P12 reads +1.315 ns and +0.138 ns, against +1.314 ns and +0.138 ns.

Records of the runs that decided something:

* `P1, first placement <p01_first_placement.rst>`_
* `P2, first full pass to the GDS <p02_first_full_pass.rst>`_
* `P3, the sign-off fixes <p03_signoff_fixes.rst>`_
* `P4, sign-off of the GDS <p04_signoff_pass.rst>`_
* `P5, closure of the P4 review: depth 8, clock structure, read bands <p05_closure.rst>`_
* `R1, release 1.0 with the release bars and the kit's extra DRC rules <r1_release.rst>`_
* `P6 to P10, power recovery of release 1.1: clock gates, patch readback, clk trunk <p06_power.rst>`_
* `R2, release 1.1 with the release bars and the kit's extra DRC rules <r2_release.rst>`_
* `P11 and P12, release 1.2: alignment depth, spare cells, ring test clock <p11_release12.rst>`_
* `R3, release 1.2 with the release bars and the kit's extra DRC rules <r3_release.rst>`_
* `P13, release 1.3: the metal-only change <p13_release13.rst>`_
* `R4, release 1.3 with the release bars and the kit's extra DRC rules <r4_release.rst>`_
* `P14 and P15, release 1.4: hold and power at their causes, with trials P14a to P14k <p14_release14.rst>`_
* `R5, release 1.4 with the release bars and the kit's extra DRC rules <r5_release.rst>`_
* `P16, release 1.5: the long-history level, with trials P16a to P16h <p16_release15.rst>`_
* `R6, release 1.5 with the release bars and the kit's extra DRC rules on the long level <r6_release.rst>`_
* `P17, release 1.6, first part: the 140 MHz grade's bench and trials P17a to P17e <p17_fast_trials.rst>`_
* `P18, release 1.6: the BIST abort fixed on every level, trials P18a to P18d and the sign-off of all three levels <p18_release16.rst>`_
* `P19, release 1.6: the patch word mend, ctc_chip's power and the ring's hold cells, trials P19a to P19g and the sign-off of all three levels <p19_release16.rst>`_

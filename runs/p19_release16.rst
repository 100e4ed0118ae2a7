..
   ==============================================================
   p19_release16.rst  Patch word mend and release 1.6 signed off
   ==============================================================

==============================================
P19: Release 1.6, Patch Word and Clock Tree
==============================================

Run P18 left release 1.6 with a fault that its BIST abort fix brought with
it, and two of its three levels over their own bars. A load whose datapath
reset aborts a BIST run takes its snapshot at the end of C+4, when
``active`` has fallen and patch_hold counts again, but its readback read
slot in C+2 fell while the run still held the ports. The snapshot then
showed port B's last BIST word, from another address (review R59). ctc_chip
drew 40.85 mW against its goal of 40.5 mW, and ctc_chip and ctc_chip_long
took 480 and 887 hold cells in the register ring against the bar of 300.

Patch word
==========

A register now takes patch_read at the readback slot, and the snapshot
shows the port B word only when its own load's read was made (commit
3387cb0). The bench's bist_restart run holds patch_hold through its
datapath resets during BIST, at three cuts in March elements 9 and 10, and
checks the reset load's patch_word (zero) and the next load's (the word at
readback_addr). On the RTL before the mend it failed all three cuts on
every level, ctc_chip shown::

   BENCH FAIL at 4065938.774 ns: datapath reset load, faulty read in cycle
     C+2: patch_word aaaaaaaa...aaaaaaaa, expected 00000000...00000000,
     word at readback_addr 55555555...55555555
   BENCH FAIL: 3 mismatches

With the mend, the twelve runs pass on every level. The ring maps and the
interface (sections 6.3 and 10) state the outcome.

Layouts
=======

Every level was laid out anew from the mended RTL. The trials started from
the placement of trial P19a, which has the flow and settings of run P18,
and changed the clock tree stage and what follows it, except P19f, which
changed the fast grade's placement.

.. table:: Trials, flow's final timing (slow corner, func mode) and own checks

   =====  ===============  ===============================  ========  ==========  ===========  ==========  ========
   Trial  Level            Change                           Setup     clk tree,   Widest       Ring hold   Power
                                                            (ns)      max (ns)    spread (ns)  cells       (mW)
   =====  ===============  ===============================  ========  ==========  ===========  ==========  ========
   P19a   ctc_chip         none (run P18's flow)            +0.934    3.794       0.339        161 of 420  40.85
   P19a   ctc_chip_long    none                             +0.504    3.214       0.222        179 of 406  not run
   P19a   ctc_chip_fast    none                             +0.229    3.320       0.338        53 of 151   not run
   P19b   ctc_chip         tap 0.2 ns late, NDR on half     +0.675    3.751       0.319        not run     40.85
   P19c   ctc_chip         tap 0.2 ns late, leaf slew 120   +0.758    3.413       0.250        185 of 454  39.84
   P19g   ctc_chip         P19c, lockup latch fix           +0.824    3.460       0.288        164 of 446  39.84
   P19c   ctc_chip_long    leaf slew 120 ps                 +0.683    3.338       0.199        256 of 326  41.35
   P19c   ctc_chip_fast    leaf slew 120 ps                 -0.131    3.194       0.281        not run     not run
   P19d   ctc_chip         tap 0.2 ns late, leaf slew 100   +0.901    3.874       0.232        168 of 478  40.37
   P19e   ctc_chip         P19c, tree on slow wires         +0.666    4.048       0.475        not run     not run
   P19b   ctc_chip_long    NDR on half                      +0.504    not read    not read     not run     not run
   P19b   ctc_chip_fast    NDR on half                      -0.191    not read    not read     not run     not run
   P19f   ctc_chip_fast    P19c, clk reset placement        +0.500    3.431       0.274        50 of 238   not run
   =====  ===============  ===============================  ========  ==========  ===========  ==========  ========

The clk tree is the widest, ``clk tree, max`` the latest register and
``widest spread`` the widest region of ``reports/clock_regions.txt``, with
the read registers and macro clock pins aside. Power is the workload at the
typical corner (``make power-workload``), and "not run" means the trial was
not taken that far.

Power
-----

P19a drew 40.85 mW, as run P18 did, with the clock tree at 6.38 mW in 1,930
cells. The tree builder logged its leaf aim as the libraries' pace::

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew
     of 83.6 ps at the registers (the libraries' pace and -load_ratio; -max_slew
     sets another) and drive 8 pin(s) at most (set_max_fanout).

It sized every stage for that, far inside sign-off's 150 ps. Clock nets
with a non-default rule on the upper half of the tree (P19b) changed
nothing (40.85 mW). With ``-max_slew 0.12`` (P19c) the leaves aim at 120 ps,
what ``-max_sink_slew`` leaves after routing, and the tree took 1,854 cells
for 5.34 mW, the workload 39.84 mW, and the tree's latency fell by 0.3 ns.
An aim of 100 ps (P19d) gave 40.37 mW. The largest clock slew at a
register in run P19 is 82.7 ps at the typical corner, in sign-off's clocks
check.

Lockup latch on a full leaf
---------------------------

P19c's ctc_chip failed sign-off's fanout rule on one clock leaf::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_7__00526_/Y 9 (at most 8)

The scan stitch behind the tree had hung a lockup latch on a full inverter
leaf, whose siblings were full too (``scan: lockup latch gate on the full
clock net clknet_leaf_7__00526_``). Such a latch now gets a copy of the leaf
cell on the same parent (commit 30c2b16), and a latch with no room at all
stops the stage. P19g is P19c's ctc_chip with that fix, the same tree and
placement, and 9 loads on no clock net.

Ring hold cells
---------------

ctc_chip's ring test clock tap moved to 0.2 ns after the clk copies' mean,
as on the other levels. Every trial of every level then held the ring under
the bar of 300 (50 to 256 cells). In run P18 the long level's 887 ring cells
were mostly the status snapshot's captures into the control segment and
that segment's shift chain; in run P19 150 of its 256 are the datapath
segment's update registers into their clk copies.

Fast grade reset recovery
-------------------------

P19a and P19c of the fast grade missed its setup bar of +0.35 ns on one path,
the reset release into the falling-edge ro_clk register, which has half a
clk period::

   0.229  u_reset_control.u_clk_rst_sync.q -> u_clock_control.ro_fwd_clk/RESET_B

The register stands above its pad at the core's east end, and the clk reset
mux at the middle of its tree (x = 2,060 um in P19a), 3.5 mm away, so the
path was a chain of 20 buf_16 repeaters. The synchronizer and its mux are
now placed halfway to the register (commit 658c158, at x = 3,825 um in
P19f), and the path reads +0.576 ns; the next reset path, a whole period,
reads +0.648 ns. The other levels have no falling-edge register there and
keep their placement.

clk tree
--------

No trial brought the tree back to the figures listed before release 1.6 on
every level. At the placement estimate the builder balances each region
within 0.11 to 0.17 ns (P19a: west block 0.107 ns, under the patch macros
0.170 ns). The extracted wires at nominal capacitance widen that to 0.172
and 0.284 ns, and sign-off's 12% more capacitance at the slow corner to
0.199 and 0.339 ns, 0.1 ns later on average. Two leaves of P19g 0.19 ns
apart on extracted wires were 0.06 ns apart in the estimate, the difference
lying in a few upper-tree stages whose routed wires came out longer. Building
the tree on the slow corner's capacitance (P19e) gave a larger, later tree
(1,959 cells, 4.048 ns, 0.475 ns), and a repair of the routed tree by the
tree builder kept no round. The figures stand in ``signoff/pending``.

.. table:: clk arrival by region, run P19, slow corner, func mode, extracted wires (ns)

   ==================  ========  ========  ========  ========  ========  ========
   Region              ctc_chip  ctc_chip  long      long      fast      fast
                       max       spread    max       spread    max       spread
   ==================  ========  ========  ========  ========  ========  ========
   west block          3.377     0.198     3.295     0.191     3.272     0.168
   under patch macros  3.460     0.288     3.338     0.199     3.431     0.274
   under raw macros    3.368     0.199     3.324     0.127     3.361     0.209
   ==================  ========  ========  ========  ========  ========  ========

Against the figures listed before release 1.6 (ctc_chip 3.308 and 0.198 ns,
ctc_chip_long 3.631 and 0.175 ns, ctc_chip_fast 3.124 and 0.201 ns) only
ctc_chip_long's latency is back; against run P18 (3.892 and 0.218 ns, 3.739
and 0.423 ns, 3.285 and 0.252 ns) ctc_chip and ctc_chip_long are sooner,
the fast grade later and wider.

Sign-off
========

Run P19 is ``make signoff`` with ``SIGNOFF_FLAGS=--record``, once for each
level (``LEVELS=ctc_chip``, ``LEVELS=ctc_chip_long`` and
``LEVELS=ctc_chip_fast``), side by side in three clean clones of commit
bc7aeb2 beside the locked files. Each level rebuilt the synthesized
netlist, placed DEF and final DEF of its trial (P19g, P19c and P19f), whose
checksums ``make check-frozen`` and CI now hold. The sign-off command's
verdicts::

   SIGNOFF PASS ctc_chip: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record
   SIGNOFF PASS ctc_chip_long: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record
   SIGNOFF PASS ctc_chip_fast: 29 passed; not applicable: frozen, rebuilt,
     levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s        (ctc_chip, power_mw 39.84 at most 40.5)

and the hold repair bars of the own checks::

   PASS hold causes: 446 cells (bar 1700), 164 in u_core.u_register_ring (bar 300)
   PASS hold causes: 326 cells (bar 1700), 256 in u_core.u_register_ring (bar 300)
   PASS hold causes: 238 cells (bar 1700), 50 in u_core.u_register_ring (bar 300)

(ctc_chip, ctc_chip_long and ctc_chip_fast in that order). Every step of
``make signoff`` passed on every level.

.. table:: Run P19 against run P18

   =================================  =========  =========  =========  =========  =========  =========
   Figure                             ctc_chip   ctc_chip   long       long       fast       fast
                                      P18        P19        P18        P19        P18        P19
   =================================  =========  =========  =========  =========  =========  =========
   setup, func and bist, slow (ns)    +0.947     +0.820     +0.500     +0.687     +0.393     +0.504
   setup, worst corner (ns)           +0.947     +0.820     +0.500     +0.687     +0.378     +0.393
   hold, worst (ns)                   +0.070     +0.069     +0.071     +0.071     +0.072     +0.071
   power, workload, typical (mW)      40.85      39.84      42.51      41.35      43.75      42.25
   hold repair cells, in the ring     815, 480   446, 164   1145, 887  326, 256   362, 88    238, 50
   latency, pad to pad (ns)           114.76     113.71     113.99     114.00     101.27     101.12
   static IR drop                     0.29%      0.28%      0.31%      0.33%      0.30%      0.30%
   clk tree, latest register (ns)     3.892      3.460      3.739      3.338      3.285      3.431
   =================================  =========  =========  =========  =========  =========  =========

The fast grade's worst setup is a trigger output at the fast corner (review
R57), +0.393 ns.

Steps
=====

The steps of each level, side by side, took:

* ctc_chip, 16 passed: layout 643 s, hold_margins 17 s, frozen 1 s,
  signoff 5,541 s, floorplan 2 s, checks 113 s, check_cases 159 s,
  ring_map 0 s, lint 3 s, release13 200 s, power 1,492 s, power_case 40 s,
  views 34 s, views_case 10 s, handoff 2 s, antenna 1,588 s (164 minutes).
* ctc_chip_long, 17 passed: layout 740 s, hold_margins 60 s, frozen 3 s,
  signoff 5,591 s, floorplan 2 s, checks 86 s, check_cases 175 s,
  ring_map 1 s, lint 3 s, release13 157 s, bench_depth 80 s, power 1,385 s,
  power_case 47 s, views 45 s, views_case 13 s, handoff 3 s, antenna
  2,006 s (173 minutes).
* ctc_chip_fast, 16 passed: layout 684 s, hold_margins 36 s, frozen 2 s,
  signoff 5,101 s, floorplan 2 s, checks 89 s, check_cases 200 s,
  ring_map 1 s, lint 3 s, release13 205 s, power 1,637 s, power_case 46 s,
  views 35 s, views_case 8 s, handoff 2 s, antenna 1,618 s (161 minutes).

A CI dry run of commit a3ec60c (the code of bc7aeb2) passed 40 of 40 steps
in 4,099 s while the three sign-off runs shared the machine.

Not run or not met
==================

The clk tree targets and the figures listed before release 1.6 are missed
as given above. The kit's extra DRC rules were not run on run P19's GDS,
and no release run with the release bars was made. The sign-off antenna
check still reads no gate area for the pad inputs (note: not checked, for
want of ANTENNAGATEAREA in the LEF); the strict deck found 0 markers on all
three levels. Mutants 90, 93, 98 and 106 survive on every level (16 of 20
control mutants caught). The bench's twelve runs took 83, 82 and 97 s.
The bench's patch word checks use three fixed cuts in March elements 9 and
10, none in the mask pass or with samples streaming.

..
   ==============================================================
   p13_release13.rst  Metal-only change of release 1.3
   ==============================================================

=====================================
P13: Release 1.3, a Metal-Only Change
=====================================

Release 1.3 changes release 1.2's layout in the metal and via layers alone,
so that the BIST start clears bist_fail for the snapshot of its own ring
load (review R28). Run P13 is ``make signoff`` with ``SIGNOFF_FLAGS=--record``
at commit c045764, from a clean checkout with an empty build folder. It
rebuilt release 1.2's layout, applied the change and signed off the changed
layout with its own configuration, ``signoff/ctc_chip_eco.toml``.

Start
=====

The rebuild of release 1.2 (486 s) gave the final DEF of runs P12 and R3,
MD5 c5418d6984a1b37bb497d34a95d43355, which the change checks against
``eco/release12_def.md5`` before it starts. The patched copy of the RTL,
model and testbench (``eco/bist_fail_clear.patch``) was synthesized with
release 1.2's script. Its registers, macros and pads are release 1.2's, each
fed by the same registers and ports but the 12 fail flags, which lose
pair_clear and gain issue_clear (``make eco-synth``). Synthesis places its
buffers by timing over the whole chip, so the netlist has 25,910 cells
against 25,881, with 27 more buffers, and one register resized.

Edit list
=========

``flow/metal_eco.tcl`` read the edit list from release 1.2's final
netlist. Every load of a pair's pair_clear and of its buffers was sorted by
the registers that it reaches. In each pair, pair_clear also feeds the
check pipeline (check_macro, check_output), the clock gate's enable and a
scan input, and those loads stayed. The loads that reach only fail flags
moved to the net at pair_clear's D pin, which carries the clear input, as
listed below from ``reports/eco_edits.txt``::

   pair pin                   from                                to
   0    spare_07_buf_2_1/A    spare tie                           net70114
   0    spare_07_buf_2_1/X    open                                eco_pair0_clear
   0    _27771_/B1            pair[0].u_pair.pair_clear           eco_pair0_clear
   0    _27823_/B1            net70687                            eco_pair0_clear
   0    _27769_/A             net70687                            eco_pair0_clear
   0    _27869_/B1            net70687                            eco_pair0_clear
   0    _27916_/A1            net70687                            eco_pair0_clear
   1    _27969_/B1            net70744                            issue_clear
   1    _28019_/B1            net70744                            issue_clear
   1    _28068_/B1            net70744                            issue_clear
   1    _28115_/B1            net70744                            issue_clear
   2    _28266_/B1            pair[2].u_pair.pair_clear           net70114
   2    fanout70789/A         pair[2].u_pair.pair_clear           net70114

_27769_ forms check_output and not pair_clear, the compare term of three of
pair 0's flags, so it moved with the flags' last gates (review R36). In
pair 2 the buffer fanout70789 drove three fail flag gates alone, so its
input moved and it keeps its loads. Pair 0's five pins would have given
net70114 nine loads, over the Liberty's fanout limit of 8, so they took the
nearest spare buffer, spare_07_buf_2_1 at 4,867.2 um by 487.6 um, which
net70114 drives. Pair 1's four pins join issue_clear, which then has 8
loads. The change used no spare flop, delay cell or diode.

Route
=====

The stage put the six Metal5 blockages over the macros back, removed the
wires of the 8 nets whose pins changed, routed them incrementally with the
routing stage's layers and adjustments, and removed the blockages before
writing. The whole stage took 3 s at 8 threads. The router left no marker,
check_antennas found no violation, and no other net's wiring changed: a
comparison of the two DEFs finds exactly the 8 nets. The stage also checks
that no cell was added, removed, resized or moved, and that every other
spare is fixed and tied::

   pins_moved                   11
   spares_used                  1
   nets_rerouted                8
   antenna_rounds               0
   router_markers               0
   cells_changed                0

The rerouted nets are drawn in red, with the spare circled, in the window
below (``make doc-eco-picture``). The long run from x 2,870 to 4,850 um is
issue_clear and net70114 along the band under the patch macros, and the
loop down to y 488 um is pair 0's repeater.

.. image:: ../doc/images/eco_change.png

Sign-off's frozen check compared the changed DEF with release 1.2's final
DEF. It kept the base layers, the placement, ports, pins, pin order,
outline and clock tree, and the TopVia1 to TopMetal2 layers unchanged, with
cells_added, cells_removed, cells_resized and cells_moved at 0 and
nets_rerouted at 8. A first configuration had listed in ``layers`` the
layers that the change needs. The check holds the layers that it names, so
it failed on each of them and showed the nets that change each mask, listed
below.

.. table:: Masks that release 1.3 changes

   ======  =========================================================
   Layer   Nets that change it
   ======  =========================================================
   Metal1  2 (eco_pair0_clear, net70687 at new pin vias)
   Via1    2
   Metal2  8
   Via2    8
   Metal3  8
   Via3    5
   Metal4  5
   Via4    3 (issue_clear, net70114, net70744)
   Metal5  3
   ======  =========================================================

Three of the rerouted nets ran on Metal5 in release 1.2 and lose those
wires, so Metal5 and Via4 change even though the new wiring would not need
them. Holding them would need the old wires kept in place, which the
incremental router does not do.

Timing of the rerouted nets
===========================

``reports/eco_timing.txt`` gives the worst setup and hold path through each
rerouted net in every mode, at both corners, on the changed layout's
extracted wires. The worst over the modes are listed below.

.. table:: Slack through the rerouted nets (ns)

   ==============================  ============  ===========
   Net                             Setup, slow   Hold, fast
   ==============================  ============  ===========
   issue_clear                     +2.368        +0.361
   net70114                        +2.368        +0.781
   eco_pair0_clear                 +2.368        +0.962
   pair[0].u_pair.pair_clear       +5.865        +0.396
   net70687                        +5.865        +0.485
   net70744                        +6.190        +0.379
   pair[2].u_pair.pair_clear       +6.597        +0.136
   ==============================  ============  ===========

The hold path through pair[2]'s pair_clear is the scan path into
issue_addr[7]. It read +0.138 ns before the change, the worst hold at the
fast corner of release 1.2, and reads +0.136 ns now, since the net lost two
loads. The whole die reads +0.494 ns of setup in func and bist at the slow
corner (release 1.2: +0.494 ns), +0.097 ns of hold in shift at the slow
corner and +0.136 ns at the fast corner (release 1.2: +0.138 ns).

Sign-off
========

The change's configuration names the patched copy's design description,
the resynthesized patched netlist (equiv), the patched RTL (rtl, gatesim)
and the patched bench (bench, coverage, mutants), and the changed layout.
Its summary lines follow::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  grid         11 of 11 items passed, 81 s
   PASS  bench        17 of 17 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 91 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  electrical   28 of 28 items passed, 97 s
   PASS  corners      15 of 15 items passed, 102 s
   PASS  slack        63 of 63 items passed, 107 s
   PASS  macros       7 of 7 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  crossings    18 of 18 items passed, 140 s
   PASS  exceptions   3 of 3 items passed, 153 s
   PASS  clocks       27 of 27 items passed, 154 s
   PASS  constrained  26 of 26 items passed, 154 s
   PASS  sdc          31 of 31 items passed, 154 s
   PASS  frozen       11 of 11 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  rtl          6 of 6 items passed, 254 s
   PASS  power        5 of 5 items passed, 471 s
   PASS  routing      6 of 6 items passed, 472 s
   PASS  ir           2 of 2 items passed, 602 s
   PASS  lvs          25 of 25 items passed, 919 s
   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  drc          3 of 3 items passed, 1714 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctc_chip: 30 passed; not applicable: rebuilt, levels, faults, record

The main figures against release 1.2's run P12 are listed below. Only the
figures of the nets that the change touched and of the patched RTL move.

.. table:: Release 1.2 and release 1.3

   ===============================  ============  ============
   Figure                           P12           P13
   ===============================  ============  ============
   setup, func and bist, slow       +0.494 ns     +0.494 ns
   setup, shift, slow               +18.03 ns     +18.02 ns
   hold, shift, slow                +0.097 ns     +0.097 ns
   hold, every mode, fast           +0.138 ns     +0.136 ns
   power, workload, typical         43.505 mW     43.509 mW
   wire length                      2,641,300 um  2,642,958 um
   synthesized cells                25,859        25,888
   mutants, control draw            100%, 85%     100%, 90%
   coverage, lines and branches     99.3%, 99.3%  99.55%, 99.67%
   IR drop                          0.33%         0.33%
   ===============================  ============  ============

The control draw lost mutant 90 (a pair's broadcast clock gate held open),
which sign-off's own rule now sets aside and redraws. Mutants 94 and 110
survive as in release 1.2. The added bench case reaches two more lines
and one more branch.

Own checks, power, views and antennas
=====================================

Every step of ``make signoff`` after the sign-off command ran on
build/eco/layout, with the own checks that simulate RTL on the patched copy.
The own checks gave the lines below, and every bad case failed as it must::

   PASS scan: 8 chains shifted 1844 times at 25 MHz, every cell seen in place 32 times
   PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in 21166 samples from 300 ns, 8 frames for 8 accepts
   PASS bist: done on all 6 macros without a fail flag in 12296 cycles (limit 40000)
   PASS bist_accept: accepts seen -4 to 3 cycles from a BIST start give the frame or the run as specified
   PASS current: every supply wire and via of VDD and VSS within the technology LEF's DC current density
   PASS latency: 113.43 ns (13.61 cycles) from sample pad to trigger pad, bound 133.3 ns
   PASS macro wires

The check of wires over the macros read 6 macros and 37,297 nets and found
3,046 shapes that enter a macro outline, all at their own pins; on release
1.2's final DEF it reads 37,296 nets and passes too. A shape passes inside a
macro's pin and its via landing, or in a band beside an edge pin no deeper
than the pin and one track pitch along the edge, where the router reaches an
off-track pin: without that band release 1.2's DEF fails on the access jogs
of 647 nets, none over 0.21 um deep. Its case, a Metal5 wire of net _00001_
over raw_mem[0], failed as it must. The four
power runs (1,284 s) gave 43.509 mW and 23.88 mA on the workload at the
typical corner, 53.471 mW and 26.74 mA at the fast corner, 79.053 mW and
53.98 mA in BIST at the typical corner and 98.101 mW and 61.07 mA at the
fast corner, and 37.88 and 42.64 mA as the full-rate estimate. After each
BIST run the window check simulated the patched bench with its monitor::

   PASS bist window: 304,203.500 to 406,645.500 ns holds March run 1 and neither the load that starts it nor the one that reads its result
   FAIL bist window: the window holds ring load 5 (304,121.200 to 304,178.499 ns), which starts March run 1
   tests/cases/bist_window_over_load.sed: failed as it must

The views were built from build/eco/layout and read back within 0.009 ns
of sign-off's slack. The SPEF read-back annotates every net but the 72 pad
nets and 285 open spare outputs, one fewer than in release 1.2, since the
repeater now drives a net. The hand-off GDS check then gave::

   handoff gds: sha256 2b5f66a9a153548d720881cde0167c8365577bcdeab200d3df728ae023a243b1  build/views/ctc_chip.gds
   handoff gds: sha256 2b5f66a9a153548d720881cde0167c8365577bcdeab200d3df728ae023a243b1  build/eco/layout/6_final.gds
   handoff gds: 8 of 37297 nets differ from build/layout/6_final.def
   handoff gds: net net70114, segment Metal5 (4146.140 490.040 4869.220 490.240) not in the base
   handoff gds: Metal5 (67/0) of cell ctc_chip covers the segment
   PASS handoff gds: checksum and changed segment

and its case, release 1.2's GDS in place of the view, failed::

   FAIL handoff gds: Metal5 segment of net70114 at (4146.140 490.040 4869.220 490.240) is not covered by build/layout/6_final.gds (144.616 um2 bare)
   case-handoff-gds: failed as it must

The kit's antenna deck in its strict form found no marker on the changed
GDS (1,131 s)::

   PASS antenna: no gate over the limits without a diode (metal 200, via 20)

All 14 steps of ``make signoff`` passed, in 5,108 s (85 minutes) from the
clean checkout: the rebuild of release 1.2 486 s, the patched copy and its
synthesis 23 s, the change with its reports and GDS 247 s, sign-off
1,721 s, the own checks and bad cases 134 s, the power runs and their
cases 1,306 s, the views, their case and the hand-off check 56 s and the
antenna deck 1,135 s. The machine ran other jobs beside it, so sign-off
took longer than in run R3 (1,156 s).

Testbench
=========

The patched bench replaces the run with a fault on patch_mem[2]'s port B by
the run bist_restart, which first runs that whole test and then a second
start, a start refused during a frame and two datapath resets with the
faulty read in flight. The bench has twelve runs, sign-off's limit. On
release 1.2's RTL the case fails, as it must (``make eco-case-r12``)::

   BENCH FAIL at 3072000.945 ns: BIST start load: running 1 done 0 cycles 1 bist_fail 001000000000, expected 1 0 1 000000000000
   BENCH FAIL: 2 mismatches
   tests/cases/bist_restart_r12.args: failed as it must

On the patched RTL it passes::

   [539190.040 ns] BIST took 12296 cycles, fail flags 001000000000
   [2659968.005 ns] sweep: 3 snapshots running, 4 done
   BENCH PASS

Not run or not exercised
========================

The stage's repair of an antenna violation with a spare diode has not run,
since the reroute broke no rule, and there is no hold repair with spare
delay cells in it, since every rerouted path has hold in hand. The clocking
and stitching of a used spare flop are still unexercised. The bad case of
``make eco-source`` (a patch that no longer applies cleanly) was tried by
hand and has no make rule.

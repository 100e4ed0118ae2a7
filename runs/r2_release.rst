..
   ==============================================================
   r2_release.rst  Release 1.1 sign-off run
   ==============================================================

==================
R2: Release 1.1
==================

Run R2 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` at commit
e581b5d, the release commit of release 1.1, from a clean checkout with an
empty build folder: the rebuild to the GDS (465 s), the whole sign-off run
with the release bars (1,324 s), the project's own checks and their bad
cases, the hand-off views with their read-back and the strict antenna deck.
The pending list holds two rows of the project's own: the antenna
stand-in's ``tool:`` row and the specification's clk tree targets.

The release run rebuilt run P10's layout exactly. Its final DEF has the same
MD5 sum as run P10's (845ddc156b00194977dc25e5cce88374), and KLayout's
strmcmp finds no difference between the two GDS files. The sign-off
command's record check therefore compares R2's main figures with those that
run P10 wrote to runs/signoff.csv, and all 19 agree.

Sign-off
========

The sign-off command's summary lines follow::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  bench        17 of 17 items passed, 78 s
   PASS  grid         11 of 11 items passed, 79 s
   PASS  crossings    18 of 18 items passed, 105 s
   PASS  macros       7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  parasitics   3 of 3 items passed, 118 s
   PASS  electrical   28 of 28 items passed, 120 s
   PASS  corners      15 of 15 items passed, 124 s
   PASS  slack        63 of 63 items passed, 126 s
   PASS  coverage     3 of 3 items passed, 132 s
   PASS  clocks       27 of 27 items passed, 209 s
   PASS  exceptions   3 of 3 items passed, 209 s
   PASS  constrained  26 of 26 items passed, 210 s
   PASS  sdc          31 of 31 items passed, 210 s
   PASS  rtl          6 of 6 items passed, 236 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  power        5 of 5 items passed, 850 s
   PASS  ir           2 of 2 items passed, 935 s
   PASS  lvs          25 of 25 items passed, 979 s
   PASS  gatesim      24 of 24 items passed, 999 s
   PASS  mutants      2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1318 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_vectors_per_us=100.02 bench_dropped_vectors=0
   bench_trigger_latency_cycles=12.25 synth_cells=23324 die_area_um2=8.183e+06
   core_area_um2=2.9849e+06 cell_area_um2=6.7638e+05 wire_length_um=2.4741e+06
   power_mw=39.295 period_ns=8.333 setup_slack_ns=0.82444
   hold_slack_ns=0.12882 timed_endpoints=66615 exceptions=17
   excepted_endpoints=5042 max_delays_ns=8.333 multicycles=1
   SIGNOFF PASS ctc_chip: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

The release leaves out the kit's extra DRC rules, as it does for a design of
over 10,000 cells. They ran on the release GDS in a run of their own, below.

Own checks
==========

Every own check passed on the final netlist and layout, and each bad case in
tests/cases/ failed as it must::

   PASS scan: 8 chains shifted 1652 times at 25 MHz, every cell seen in place 32 times
   PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in 21166 samples from 300 ns, 8 frames for 8 accepts
   PASS bist: done on all 6 macros without a fail flag in 12296 cycles (limit 40000)
   PASS bist_accept: accepts seen -4 to 3 cycles from a BIST start give the frame or the run as specified
   PASS current: every supply wire and via of VDD and VSS within the technology LEF's DC current density
   PASS latency: 113.34 ns (13.60 cycles) from sample pad to trigger pad, bound 133.3 ns
   check_floorplan: all passed
   PASS ring map: doc/ring_map.rst equals the generated map
   PASS antenna: no gate over the limits without a diode (metal 200, via 20), 0 markers, deck 1,147 s

The netlist BIST run tests all six macros through their BIST ports in
12,296 clk cycles, 102.5 us at 120 MHz, against the bound of 40,000. The
trigger latency from the sample pads to the trigger pads is 13.60 cycles
against 16. The final stage's clock gate report lists the 45 gates with a
worst enable slack of +2.521 ns.

Hand-off views
==============

``make views`` built every view from the routed database of the run, and
each was read back in a fresh session of the timer::

   views: ctc_chip.lef         72 signal pins, 6580.00 x 1243.62 um
   views: ctc_chip_slow.lib    72 pins, 159 arcs, none on scan_en, test_mode
   views: ctc_chip_typ.lib     72 pins, 159 arcs, none on scan_en, test_mode
   views: ctc_chip_fast.lib    72 pins, 159 arcs, none on scan_en, test_mode
   views: ctc_chip_slow.spef   every net annotated but 72 pad nets, 33713 nets in ctc_chip.v
   views: ctc_chip_typ.spef    every net annotated but 72 pad nets, 33713 nets in ctc_chip.v
   views: ctc_chip_fast.spef   every net annotated but 72 pad nets, 33713 nets in ctc_chip.v
   views: pins  ctc_chip.lef 76 (72 signal, 4 supply), GDS 76 names in 90 labels, netlist 72 ports, with supplies 76
   views: pins  90 of 90 labels inside a shape of their pin on the label's layer
   views: setup func slow    views   +0.825 ns  sign-off   +0.824 ns  difference 0.000 ns  PASS
   views: hold func slow     views   +0.293 ns  sign-off   +0.293 ns  difference 0.001 ns  PASS
   views: setup func fast    views   +1.367 ns  sign-off   +1.367 ns  difference 0.000 ns  PASS
   views: hold func fast     views   +0.129 ns  sign-off   +0.129 ns  difference 0.000 ns  PASS
   views: setup bist slow    views   +0.825 ns  sign-off   +0.824 ns  difference 0.000 ns  PASS
   views: hold bist slow     views   +0.293 ns  sign-off   +0.293 ns  difference 0.001 ns  PASS
   views: setup bist fast    views   +1.367 ns  sign-off   +1.367 ns  difference 0.000 ns  PASS
   views: hold bist fast     views   +0.129 ns  sign-off   +0.129 ns  difference 0.000 ns  PASS
   views: setup shift slow   views  +14.951 ns  sign-off  +14.950 ns  difference 0.001 ns  PASS
   views: hold shift slow    views   +0.300 ns  sign-off   +0.300 ns  difference 0.000 ns  PASS
   views: setup shift fast   views  +18.971 ns  sign-off  +18.980 ns  difference 0.009 ns  PASS
   views: hold shift fast    views   +0.129 ns  sign-off   +0.129 ns  difference 0.000 ns  PASS

The sizes of the views are given below.

.. table:: Views of release 1.1 (build/views)

   ==============================================  ==============
   File                                            Size (bytes)
   ==============================================  ==============
   ctc_chip.gds                                    103,720,942
   ctc_chip.lef                                    44,131
   ctc_chip_slow.lib, _typ.lib, _fast.lib          about 208,000
   ctc_chip.v, ctc_chip_pg.v                       5,528,003 and 6,529,885
   ctc_chip_slow.spef, _typ.spef, _fast.spef       about 38,364,000
   ctc_chip_func.sdc, _bist.sdc, _shift.sdc        7,860, 8,103, 3,581
   ctc_chip_pads.rst, ctc_chip_pads.csv            88 pads each
   ==============================================  ==============

Extra DRC rules
===============

The kit's extra rules ran with the separate configuration, in a run of its
own and its own output folder, on the GDS of run P10, which is the release
GDS (same DEF, no difference by strmcmp)::

   signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR

   PASS  drc          3 of 3 items passed, 6466 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 863 KLayout rules, density
   SIGNOFF PARTIAL ctc_chip_drc_extra (not signed off): 1 passed

The run found zero markers, as on the GDS of release 1.0. It took 1 h 48 min,
most of it in one single-threaded part of the deck, while runs P10 and R2
shared the machine.

Not run or left out
===================

* The sign-off antenna check cannot see the inputs of the bond pads and of
  the output pad cells; the strict deck above stands in, as the pending
  list's tool row says.
* The 955 Pad.fR markers where a bond pad meets its I/O cell lie inside the
  kit's cells and are not counted, in the main run and the extra one alike.
* The specification's clk tree targets are missed (latency up to 3.24 ns
  against 3.0 ns, spread up to 0.281 ns against 0.15 ns), as the pending
  list's second row says; sign-off's clock, port skew and slack checks pass.
* Mutants 93 and 109 survive (90% of the control logic's mutants caught,
  bar 70%); neither changes a port (record P6 to P10).
* IR drop is static with ideal supplies at the core pads; power comes from a
  simulation without cell delays; equivalence holds scan_en and test_mode
  at 0. Capture in scan mode is timed, not simulated, and no test patterns
  are delivered.

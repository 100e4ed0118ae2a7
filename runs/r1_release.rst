..
   ==============================================================
   r1_release.rst  Release 1.0 sign-off run
   ==============================================================

==================
R1: Release 1.0
==================

Run R1 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` at commit
426de11, the release commit, from a clean checkout with an empty build
folder: the rebuild to the GDS (546 s), the whole sign-off run with the
release bars (1,129 s), the project's own checks and their bad cases, the
hand-off views with their read-back and the strict antenna deck. The
pending list holds one row, the antenna stand-in's ``tool:`` row.

The release run rebuilt run P5's layout exactly. Its final DEF has the same
MD5 sum as run P5's (7c738a58c3886757299bbc7e259e6bb7), and KLayout's
strmcmp finds no difference between the two GDS files. The sign-off
command's record check therefore compares R1's main figures with those that
run P5 wrote to runs/signoff.csv, and all 19 agree.

Sign-off
========

The sign-off command's summary lines follow::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  bench        17 of 17 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  grid         11 of 11 items passed, 91 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  crossings    18 of 18 items passed, 95 s
   PASS  electrical   28 of 28 items passed, 97 s
   PASS  corners      15 of 15 items passed, 99 s
   PASS  slack        63 of 63 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 106 s
   PASS  macros       7 of 7 items passed, 112 s
   PASS  rtl          6 of 6 items passed, 143 s
   PASS  exceptions   3 of 3 items passed, 174 s
   PASS  constrained  26 of 26 items passed, 174 s
   PASS  clocks       27 of 27 items passed, 174 s
   PASS  sdc          31 of 31 items passed, 174 s
   PASS  routing      6 of 6 items passed, 362 s
   PASS  power        5 of 5 items passed, 635 s
   PASS  ir           2 of 2 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 839 s
   PASS  lvs          25 of 25 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1129 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_vectors_per_us=100.02 bench_dropped_vectors=0
   bench_trigger_latency_cycles=12.25 synth_cells=27668
   die_area_um2=8.2825e+06 core_area_um2=3.0733e+06 cell_area_um2=7.0996e+05
   wire_length_um=2.5984e+06 power_mw=56.453 period_ns=8.333
   setup_slack_ns=0.64697 hold_slack_ns=0.14234 timed_endpoints=66339
   exceptions=17 excepted_endpoints=5038 max_delays_ns=8.333 multicycles=1
   SIGNOFF PASS ctc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release leaves out the kit's extra DRC rules, as it does for a design of
over 10,000 cells. They ran on the release GDS in a run of their own, below.

Own checks
==========

Every own check passed on the final netlist and layout, and each of the 10
bad cases in tests/cases/ failed as it must::

   PASS scan: 8 chains shifted 1648 times at 25 MHz, every cell seen in place 32 times
   PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in 21166 samples from 300 ns, 8 frames for 8 accepts
   PASS bist: done on all 6 macros without a fail flag in 12296 cycles (limit 40000)
   PASS current: every supply wire and via of VDD and VSS within the technology LEF's DC current density
   PASS latency: 112.86 ns (13.54 cycles) from sample pad to trigger pad, bound 133.3 ns
   check_floorplan: all passed
   PASS ring map: doc/ring_map.rst equals the generated map
   PASS antenna: no gate over the limits without a diode (metal 200, via 20), 0 markers, deck 1,051 s

The netlist BIST run tests all six macros through their BIST ports in
12,296 clk cycles, 102.5 us at 120 MHz, against the bound of 40,000. The
trigger latency from the sample pads to the trigger pads is 13.54 cycles
against 16.

Hand-off views
==============

``make views`` built every view from the routed database of the run, and
each was read back in a fresh session of the timer::

   views: ctc_chip.lef         72 signal pins, 6580.00 x 1258.74 um
   views: ctc_chip_fast.lib    72 pins, 159 arcs, none on scan_en, test_mode
   views: ctc_chip.lef         72 signal pins, 6580.00 x 1258.74 um
   views: ctc_chip_slow.lib    72 pins, 159 arcs, none on scan_en, test_mode
   views: ctc_chip.lef         72 signal pins, 6580.00 x 1258.74 um
   views: ctc_chip_typ.lib     72 pins, 159 arcs, none on scan_en, test_mode
   views: ctc_chip_fast.spef   every net annotated but 72 pad nets, 38495 nets in ctc_chip.v
   views: ctc_chip_slow.spef   every net annotated but 72 pad nets, 38495 nets in ctc_chip.v
   views: ctc_chip_typ.spef    every net annotated but 72 pad nets, 38495 nets in ctc_chip.v
   views: pins  ctc_chip.lef 76 (72 signal, 4 supply), GDS 76 names in 90 labels, netlist 72 ports, with supplies 76
   views: pins  90 of 90 labels inside a shape of their pin on the label's layer
   views: setup func slow    views   +0.645 ns  sign-off   +0.647 ns  difference 0.002 ns  PASS
   views: hold func slow     views   +0.374 ns  sign-off   +0.374 ns  difference 0.000 ns  PASS
   views: setup func fast    views   +0.973 ns  sign-off   +0.972 ns  difference 0.001 ns  PASS
   views: hold func fast     views   +0.142 ns  sign-off   +0.142 ns  difference 0.000 ns  PASS
   views: setup bist slow    views   +0.645 ns  sign-off   +0.647 ns  difference 0.002 ns  PASS
   views: hold bist slow     views   +0.374 ns  sign-off   +0.374 ns  difference 0.000 ns  PASS
   views: setup bist fast    views   +0.973 ns  sign-off   +0.972 ns  difference 0.001 ns  PASS
   views: hold bist fast     views   +0.142 ns  sign-off   +0.142 ns  difference 0.000 ns  PASS
   views: setup shift slow   views  +18.055 ns  sign-off  +18.055 ns  difference 0.000 ns  PASS
   views: hold shift slow    views   +0.418 ns  sign-off   +0.411 ns  difference 0.007 ns  PASS
   views: setup shift fast   views  +19.191 ns  sign-off  +19.201 ns  difference 0.010 ns  PASS
   views: hold shift fast    views   +0.142 ns  sign-off   +0.142 ns  difference 0.000 ns  PASS

.. table:: Views of release 1.0 (build/views)

   ==============================================  ==============
   File                                            Size (bytes)
   ==============================================  ==============
   ctc_chip.gds                                    107,271,000
   ctc_chip.lef                                    44,131
   ctc_chip_slow.lib, _typ.lib, _fast.lib          about 208,000
   ctc_chip.v, ctc_chip_pg.v                       6,045,164 and 7,190,056
   ctc_chip_slow.spef, _typ.spef, _fast.spef       about 42,242,000
   ctc_chip_func.sdc, _bist.sdc, _shift.sdc        7,860, 8,103, 3,581
   ctc_chip_pads.rst, ctc_chip_pads.csv            88 pads each
   ==============================================  ==============

Extra DRC rules
===============

The kit's extra rules ran with the separate configuration, in a run of its
own and its own output folder, on the GDS of run P5, which is the release
GDS (same DEF, no difference by strmcmp)::

   signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR

   PASS  drc          3 of 3 items passed, 5976 s
           gds/wires  0 shapes of the database are missing from the GDS
           gds/cells  0 cells differ between the GDS and the database
           deck       ran 863 KLayout rules, density
   SIGNOFF PARTIAL ctc_chip_drc_extra (not signed off): 1 passed

The run found zero markers. On run P4's GDS the same configuration found 7
markers of one rule, Slt.c (TopMetal1 and TopMetal2 wider than 30 um both
ways without a slit), all on the feeds from the core supply pads to the core
ring. The feeds are now drawn as fingers of at most 29 um with 7 um gaps
(flow/pdn.tcl), which also keeps TM2.bR, and the markers are gone. The run
takes 1 h 40 min, most of it in one single-threaded part of the deck.

Not run or left out
===================

* The sign-off antenna check cannot see the inputs of the bond pads and of
  the output pad cells; the strict deck above stands in, as the pending
  list's tool row says.
* The 955 Pad.fR markers where a bond pad meets its I/O cell lie inside the
  kit's cells and are not counted, in the main run and the extra one alike.
* Mutant 104 survives, as in run P5 (95% of the control logic's mutants
  caught, bar 70%).
* IR drop is static with ideal supplies at the core pads; power comes from a
  simulation without cell delays; equivalence holds scan_en and test_mode
  at 0. Capture in scan mode is timed, not simulated, and no test patterns
  are delivered.

..
   ==============================================================
   p04_signoff_pass.rst  Whole sign-off run with density fill
   ==============================================================

=======================
P4: Sign-off of the GDS
=======================

Run P4 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit
cbd138f: a clean rebuild to the GDS (509 s), now with the Activ and
GatPoly fill, the whole sign-off run (1,624 s) and the project's own
checks. The layout is the one of run P3, rebuilt from the same scripts;
only the GDS gained the fill. The sign-off command wrote its main
figures to runs/signoff.csv.

Sign-off
========

The sign-off command's summary lines follow::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  bench        17 of 17 items passed, 83 s
   PASS  placement    3 of 3 items passed, 89 s
   PASS  grid         11 of 11 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  crossings    18 of 18 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  macros       7 of 7 items passed, 144 s
   PASS  electrical   28 of 28 items passed, 145 s
   PASS  corners      15 of 15 items passed, 153 s
   PASS  slack        63 of 63 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 166 s
   PASS  rtl          6 of 6 items passed, 272 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  clocks       27 of 27 items passed, 275 s
   PASS  constrained  26 of 26 items passed, 275 s
   PASS  sdc          31 of 31 items passed, 275 s
   PASS  routing      6 of 6 items passed, 452 s
   PASS  power        5 of 5 items passed, 545 s
   PASS  ir           2 of 2 items passed, 736 s
   PASS  gatesim      24 of 24 items passed, 999 s
   PASS  mutants      2 of 2 items passed, 1127 s
   PASS  lvs          25 of 25 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1616 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_vectors_per_us=100.02 bench_dropped_vectors=0 bench_trigger_latency_cycles=12.25
   synth_cells=29210 die_area_um2=8.3571e+06 core_area_um2=3.1397e+06 cell_area_um2=7.3475e+05
   wire_length_um=2.7774e+06 power_mw=59.077 period_ns=8.333 setup_slack_ns=0.22698
   hold_slack_ns=0.033204 timed_endpoints=70179 exceptions=17 excepted_endpoints=5042
   max_delays_ns=8.333 multicycles=1
   SIGNOFF PASS ctc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Three mutants survive, none of them in the bar's count: 18 and 24 change
only test-mode logic (the port B BIST enable of patch_mem[3] in test mode,
and the test input of the sample-side reset mux, which only shows if
test_mode fell without a reset), and 104 moves the accept_dropped count
of an accept in the first cycle of a BIST run by one cycle, which the
specification leaves free.

The notes of the run that say what a check left out are these. The
crossing from rst_n in shift mode is listed as "other" and taken on its
reason. The antenna check cannot see the inputs of the bond pads and of
the output pads, whose LEF gives no gate area. The kit's extra DRC rules
were not run (``extra_rules = false``), and 955 Pad.fR markers where a
bond pad meets its I/O cell lie inside the kit's cells and are not
counted. IR drop is static, with ideal supplies at the eight core supply
pads, and power comes from a simulation without cell delays. Equivalence
and the RTL comparison hold scan_en and test_mode at 0.

.. table:: Sign-off figures of run P4

   ============================  ==========================================
   Figure                        Value
   ============================  ==========================================
   setup slack                   +0.227 ns (func and bist, slow corner)
   hold slack                    +0.033 ns (shift, slow corner)
   hold slack, fast corner       +0.084 ns (func and bist)
   clk latency and skew          2.72 ns, 0.589 ns
   clock-pin slew (typical)      55 ps
   port register skew            0.154 ns
   static IR drop                0.44% (5.2 mV)
   power                         59.1 mW (macros 10.1, pads 14.9)
   wire length                   2,777 mm, 302,499 vias
   router and DRC violations     0 and 0
   placed cells                  38,349 (26,909 logic cells synthesized)
   utilization                   52.2%
   mutants caught                93% of 30, 95% of 20 in control logic
   coverage                      99.2% of lines, 99.3% of branches
   ============================  ==========================================

Own checks
==========

Every own check passed on the final netlist and layout, and every bad
case in tests/cases/ failed as it must::

   PASS scan: 8 chains shifted 1744 times at 25 MHz, every cell seen in place 32 times
   PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in 21166 samples from 300 ns
   PASS bist: done on all 6 macros without a fail flag in 12296 cycles (limit 40000)
   PASS current: every supply wire and via of VDD and VSS within the technology LEF's DC current density
   PASS latency: 113.72 ns (13.65 cycles) from sample pad to trigger pad, bound 133.3 ns
   check_floorplan: all passed

The flow's own timer reads -0.166 ns of setup at the slow corner on the
final layout, where sign-off reads +0.227 ns. The difference lies in
the paths from the smp_data[7:0] pads into the scan inputs of the chain
heads, which the flow's timer starts later than sign-off does because it
adds the smp_clk latency to the input delay (0.93 ns in run P2). Sign-off's figure is the
one that counts; the flow's view is noted so that it does not mislead a
later run.

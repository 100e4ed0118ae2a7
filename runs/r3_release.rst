..
   ==============================================================
   r3_release.rst  Release 1.2 sign-off run
   ==============================================================

==================
R3: Release 1.2
==================

Run R3 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` at commit
a359b56, the release commit of release 1.2, from a clean checkout with an
empty build folder: the rebuild to the GDS (473 s), the whole sign-off run
with the release bars, the project's own checks and their bad cases, the
four power runs, the hand-off views with their read-back and the strict
antenna deck. The pending list holds two rows of the project's own: the
antenna stand-in's ``tool:`` row and the specification's clk tree targets.

The release run rebuilt run P12's layout exactly. Its final DEF has the same
MD5 sum as run P12's (c5418d6984a1b37bb497d34a95d43355), so the sign-off
command's record check compares R3's main figures with those that run P12
wrote to runs/signoff.csv, and all 19 agree.

Sign-off
========

The sign-off command's summary lines follow::

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  grid         11 of 11 items passed, 64 s
   PASS  bench        17 of 17 items passed, 74 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  parasitics   3 of 3 items passed, 100 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  electrical   28 of 28 items passed, 105 s
   PASS  corners      15 of 15 items passed, 108 s
   PASS  slack        63 of 63 items passed, 111 s
   PASS  crossings    18 of 18 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 122 s
   PASS  exceptions   3 of 3 items passed, 163 s
   PASS  clocks       27 of 27 items passed, 163 s
   PASS  constrained  26 of 26 items passed, 163 s
   PASS  sdc          31 of 31 items passed, 164 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  power        5 of 5 items passed, 397 s
   PASS  routing      6 of 6 items passed, 398 s
   PASS  ir           2 of 2 items passed, 631 s
   PASS  lvs          25 of 25 items passed, 740 s
   PASS  gatesim      24 of 24 items passed, 1017 s
   PASS  drc          3 of 3 items passed, 1111 s
   PASS  mutants      2 of 2 items passed, 1152 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ctc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks, power, views and antennas
=====================================

Every step of ``make signoff`` after the sign-off command passed. The own
checks gave the lines below, and all 11 bad cases failed as they must::

   PASS scan: 8 chains shifted 1844 times at 25 MHz, every cell seen in place 32 times
   PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in 21166 samples from 300 ns, 8 frames for 8 accepts
   PASS bist: done on all 6 macros without a fail flag in 12296 cycles (limit 40000)
   PASS bist_accept: accepts seen -4 to 3 cycles from a BIST start give the frame or the run as specified
   PASS current: every supply wire and via of VDD and VSS within the technology LEF's DC current density
   PASS latency: 113.43 ns (13.61 cycles) from sample pad to trigger pad, bound 133.3 ns

The four power runs (1,151 s) read the figures of run P12: 43.505 mW and
23.88 mA on the workload at the typical corner, 53.467 mW and 26.74 mA at
the fast corner, 79.047 mW and 53.97 mA in BIST at the typical corner and
98.095 mW and 61.07 mA at the fast corner, the VDD currents being those of
every cell but the pad cells. The views read back within 0.009 ns of
sign-off in every mode and corner, with every net of each SPEF annotated but
the 72 pad nets and the 286 open spare outputs. The strict antenna deck
found 0 markers (1,030 s). All 11 steps of ``make signoff`` passed.

Extra DRC rules
===============

The kit's extra DRC rules ran once, in their own configuration
(signoff/ctc_chip_drc_extra.toml) and folder, on the GDS of run P12, which
KLayout's strmcmp finds equal to R3's. They took 6,982 s and passed::

   PASS  drc          3 of 3 items passed, 6982 s
           note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

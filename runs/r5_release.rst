..
   ==============================================================
   r5_release.rst  Release 1.4 sign-off run
   ==============================================================

==================
R5: Release 1.4
==================

Run R5 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` at commit
b5374ca, the release commit of release 1.4, from a clean clone beside the
locked files with an empty build folder. It rebuilt the layout and ran the
sign-off configuration (``signoff/ctc_chip.toml``) with the release bars,
the hold margin table, the project's own checks and their bad cases, the
alignment miter and the ring gate bench against release 1.3's modules, the
four power runs with the BIST window check, the hand-off views with their
read-back, the hand-off GDS check and the strict antenna deck. The pending
list holds two rows of the project's own: the antenna stand-in's ``tool:``
row and the specification's clk tree targets.

Rebuild
=======

The rebuild (301 s) gave the final DEF of run P15, MD5
854bebfac207931941078524f9ca3692, and KLayout's strmcmp finds its GDS equal
to run P15's. The sign-off command's record check therefore compares R5's
main figures with those that run P15 wrote to runs/signoff.csv.

Sign-off
========

The sign-off command's summary lines follow::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  grid         11 of 11 items passed, 55 s
   PASS  bench        17 of 17 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  crossings    18 of 18 items passed, 66 s
   PASS  macros       7 of 7 items passed, 68 s
   PASS  parasitics   3 of 3 items passed, 80 s
   PASS  electrical   28 of 28 items passed, 82 s
   PASS  corners      15 of 15 items passed, 92 s
   PASS  slack        63 of 63 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  clocks       27 of 27 items passed, 133 s
   PASS  constrained  26 of 26 items passed, 134 s
   PASS  sdc          31 of 31 items passed, 134 s
   PASS  exceptions   3 of 3 items passed, 134 s
   PASS  rtl          6 of 6 items passed, 155 s
   PASS  routing      6 of 6 items passed, 311 s
   PASS  power        5 of 5 items passed, 365 s
   PASS  lvs          25 of 25 items passed, 513 s
   PASS  ir           2 of 2 items passed, 742 s
   PASS  drc          3 of 3 items passed, 843 s
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  mutants      2 of 2 items passed, 1141 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ctc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Steps
=====

All 14 steps of ``make signoff`` passed in 3,825 s (64 minutes): layout 301
s, hold_margins 10 s, signoff 1,145 s, floorplan 0 s, checks 41 s,
check_cases 70 s, ring_map 0 s, release13 84 s, power 1,248 s, power_case 24
s, views 22 s, views_case 4 s, handoff 1 s, antenna 875 s. The figures are
run P15's: 40.400 mW on the workload, setup +0.990 ns, hold +0.071 ns, 347
hold cells with 45 in the ring, latency 13.68 cycles, BIST 12296 cycles on
the netlist, and the views read back within 0.002 ns. The strict antenna
deck found 0 markers.

Extra DRC rules
===============

The kit's extra DRC rules ran in their own configuration and folder on run
P15's GDS, which is R5's by strmcmp::

   signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR

The run gave::

   PASS  drc          3 of 3 items passed, 4985 s
   note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

in 4,985 s of wall time (83 minutes).

Open
====

The open items are those of the record of P14 and P15: the clk tree
targets, the antenna stand-in, the power goal's narrow margin and the
limits of the miter and the ring gate bench.

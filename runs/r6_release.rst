..
   ==============================================================
   r6_release.rst  Release 1.5 sign-off run
   ==============================================================

==================
R6: Release 1.5
==================

Run R6 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` at commit
d11f6e6, the release commit of release 1.5, from a clean clone beside the
locked files with an empty build folder. It laid out and signed off both
levels side by side, each with its sign-off configuration
(``signoff/ctc_chip.toml``, ``signoff/ctc_chip_long.toml``) and the release
bars, the hold margin table, ctc_chip's check against release 1.4's final
DEF, the project's own checks and their bad cases, the width lint, the
alignment miter and the ring gate bench, the long level's bench on
ctc_chip's depth, the four power runs with the BIST window check, the
hand-off views with their read-back, the hand-off GDS check and the strict
antenna deck. The pending list holds two rows of the project's own: the
antenna stand-in's ``tool:`` row and the specification's clk tree targets.

Rebuild
=======

The rebuild gave ctc_chip's final DEF with run P15's checksum,
854bebfac207931941078524f9ca3692, and the long level's with run P16's,
6dec7a75b6526916894de31a15c304ed. The sign-off command's record check
therefore compares R6's main figures with those that runs P15 and P16 wrote
to runs/signoff.csv.

Sign-off
========

ctc_chip gave::

   SIGNOFF PASS ctc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ctc_chip_long, whose summary lines follow::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  placement    3 of 3 items passed, 99 s
   PASS  bench        17 of 17 items passed, 111 s
   PASS  grid         11 of 11 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  crossings    18 of 18 items passed, 128 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  electrical   28 of 28 items passed, 137 s
   PASS  macros       7 of 7 items passed, 138 s
   PASS  corners      15 of 15 items passed, 142 s
   PASS  slack        63 of 63 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 288 s
   PASS  clocks       27 of 27 items passed, 289 s
   PASS  constrained  26 of 26 items passed, 289 s
   PASS  sdc          31 of 31 items passed, 289 s
   PASS  routing      6 of 6 items passed, 450 s
   PASS  rtl          6 of 6 items passed, 746 s
   PASS  lvs          25 of 25 items passed, 1647 s
   PASS  power        5 of 5 items passed, 1648 s
   PASS  ir           2 of 2 items passed, 2202 s
   PASS  gatesim      24 of 24 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 2378 s
   PASS  mutants      2 of 2 items passed, 2481 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ctc_chip_long: 30 passed; not applicable: frozen, rebuilt, levels, faults

Steps
=====

Both levels passed all 16 of their steps, side by side in 6,166 s (103
minutes). ctc_chip: layout 425 s, hold_margins 13 s, release14 0 s,
signoff 2,461 s, floorplan 1 s, checks 56 s, check_cases 93 s, ring_map
1 s, lint 1 s, release13 109 s, power 1,476 s, power_case 25 s, views 25 s,
views_case 5 s, handoff 0 s, antenna 1,140 s. ctc_chip_long: layout 502 s,
hold_margins 24 s, signoff 2,486 s, floorplan 2 s, checks 59 s,
check_cases 101 s, ring_map 0 s, lint 1 s, release13 111 s, bench_depth
50 s, power 1,409 s, power_case 23 s, views 25 s, views_case 5 s, handoff
1 s, antenna 1,367 s. The figures are runs P15's and P16's: on ctc_chip
40.400 mW, setup +0.990 ns and hold +0.071 ns, and on ctc_chip_long
42.004 mW, setup +0.516 ns, hold +0.071 ns, 306 hold cells with 171 in the
ring, latency 13.65 cycles and BIST 24,584 cycles on the netlist. The
strict antenna deck found 0 markers on both GDS.

Extra DRC rules
===============

The kit's extra rules ran on the long level's GDS of run P16 in their own
configuration and folder (``signoff run
signoff/ctc_chip_long_drc_extra.toml --only drc``), beside runs P16 and
R6, and gave::

   PASS  drc          3 of 3 items passed, 9502 s

with 955 Pad.fR markers inside the kit's pad cells not counted, as on
ctc_chip. KLayout's strmcmp finds that GDS equal to R6's. ctc_chip's GDS
is release 1.4's, on which the extra rules passed in R5's record.

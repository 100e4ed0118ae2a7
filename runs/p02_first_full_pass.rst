..
   ==============================================================
   p02_first_full_pass.rst  First run to GDS and sign-off
   ==============================================================

==============================
P2: First Full Pass to the GDS
==============================

Run P2 is ``make signoff`` at commit 6a2cd61: a clean rebuild from
synthesis through placement, clock trees, routing, fill cells and the
GDS (389 s), then the whole sign-off run (18 minutes), then the
project's own checks.

Layout
======

The flow's figures of the final layout are given below, at the slow
corner with 5% OCV unless a row names another corner.

.. table:: Run P2, flow figures

   ==========================  ===================================
   Figure                      Value
   ==========================  ===================================
   placed cells                35,227 (51.2%)
   final cells                 37,977
   cell area                   729,873 um2
   utilization                 52.0%
   clk tree                    1,225 buffers, latency 2.35 to 2.92 ns
   smp_clk capture flops       49, spread 0.179 ns
   router markers              0
   antenna violations          0
   ==========================  ===================================

Changes against P1
==================

The control nets (scan_en, test_mode and the three synchronized resets)
were chains of 30 to 47 buffers in P1, partly because the clk reset mux
stood at the west pad, 2.2 mm from its synchronizer. They now get trees
built from the load locations, eight loads a level (scan_en 979 buffers
in 4 levels, clk reset 613 in 4), and each reset mux moves to the middle
of its tree. The worst recovery arrival fell from 6.84 to 4.57 ns, and
placed recovery slack rose from +0.71 to +3.29 ns.

The five overflowed gcells of P1 sat under the TopMetal1 straps, where
the via stacks from Metal1 had 14 cut columns and blocked nearly every
Metal2 and Metal4 track below. Two columns left no overflow; four still
left one gcell.

The supply pads' feed vias landed on the grid's own strap vias, some off
the 5 nm grid, which gave 150 router markers, now 0. The grid
generator's Metal5 blockage over a macro covered every other track, and
9 nets crossed patch_mem[0]; each macro now gets one blockage over its
outline. The core height is sized from the routed cell area (142 rows),
which took utilization from 54.2% in a trial route to 52.0%.

Sign-off
========

The sign-off command passed 19 checks and failed 11. The lines below
are from its report::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          25 of 25 items passed
   ERROR gatesim      error final/build: ... Cannot add cell `\_00461__tree_0_0'
                      because a signal with the same name was already created
   FAIL  routing      error rules: [ERROR DRT-0302] Unsupported multiple pins on bterm accept
                      fail top_layer: 72 nets above Metal5: accept on TopMetal2 ...
   FAIL  parasitics   1349 of 38400 loaded nets have no or partial parasitics
   FAIL  drc          fail rule/AFil.g: Min. global Activ density [%]: 35.00.
                      fail rule/GFil.g: Min. global GatPoly density [%]: 15.00.
   figures: setup_slack_ns=0.74417 hold_slack_ns=0.084751 die_area_um2=8.3571e+06

Setup slack was +0.744 ns and hold slack +0.085 ns over func, bist and
shift at the three corners.

Causes and fixes
================

Three causes account for every failure.

The control-tree buffers were named like their output nets. The
sign-off netlist reader refuses that, so gatesim, equivalence, rtl,
structure, crossings, power and IR could not run, and the extraction
lost the parasitics of 1,349 such nets. Buffers and nets now carry
distinct names.

Each port had two terminals on TopMetal2, one over the pad cell's pin
and one over the bond pad, and the joint strip between them was
TopMetal2 too. The routing check allows no signal above Metal5 (the
specification's signal layers) and the router's checker one pin a
port. Each port now has one terminal on Metal5 over its bond pad, and
the strips are Metal5.

The GDS step left out Activ and GatPoly fill, which the kit's filler
takes most of an hour to draw on a die this size, so the global density
rules failed. An own fill in tiles is the next change.

The own checks ran after the sign-off command. check_floorplan stopped
on the final DEF (an odb call that wires of a routed net do not have),
the current-density check found no current file since IR had not run,
and the scan, four-state and netlist BIST checks passed (BIST done in
12,296 cycles on all six macros).

..
   ==============================================================
   r4_release.rst  Release 1.3 sign-off run
   ==============================================================

==================
R4: Release 1.3
==================

Run R4 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` at commit
3b1a55c, the release commit of release 1.3, from a clean clone with an
empty build folder. It rebuilt release 1.2's layout, applied the metal-only
change, and ran the change's sign-off configuration
(``signoff/ctc_chip_eco.toml``) with the release bars, the project's own
checks and their bad cases, the restart case on both RTLs, the four power
runs with the BIST window check, the hand-off views with their read-back,
the hand-off GDS check and the strict antenna deck, all on the changed
layout. The pending list holds two rows of the project's own: the antenna
stand-in's ``tool:`` row and the specification's clk tree targets.

Rebuild
=======

The rebuild of release 1.2 (388 s) gave the final DEF of runs P12, R3 and
P13, MD5 c5418d6984a1b37bb497d34a95d43355, and the change (222 s with its
reports and GDS) gave the final DEF of run P13, MD5
ee27aed886d52f9c6b46cf84dd22308c. The sign-off command's record check
therefore compares R4's main figures with those that run P13 wrote to
runs/signoff.csv, and all 19 agree. The GDS files carry the time at which
they were written, so their checksums differ from run to run: KLayout's
strmcmp finds release 1.2's GDS of this run equal to that of a second
rebuild made beside it (``make signoff-r12``, below).

Sign-off
========

The sign-off command's summary lines follow::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  bench        17 of 17 items passed, 64 s
   PASS  parasitics   3 of 3 items passed, 73 s
   PASS  grid         11 of 11 items passed, 75 s
   PASS  electrical   28 of 28 items passed, 78 s
   PASS  corners      15 of 15 items passed, 79 s
   PASS  slack        63 of 63 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  macros       7 of 7 items passed, 117 s
   PASS  crossings    18 of 18 items passed, 123 s
   PASS  constrained  26 of 26 items passed, 127 s
   PASS  clocks       27 of 27 items passed, 128 s
   PASS  exceptions   3 of 3 items passed, 128 s
   PASS  sdc          31 of 31 items passed, 128 s
   PASS  frozen       11 of 11 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  rtl          6 of 6 items passed, 212 s
   PASS  routing      6 of 6 items passed, 315 s
   PASS  power        5 of 5 items passed, 761 s
   PASS  lvs          25 of 25 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 1139 s
   PASS  gatesim      24 of 24 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ctc_chip: 31 passed; not applicable: rebuilt, levels, faults

The frozen check compared the changed DEF with release 1.2's final DEF and
held the base layers, placement, ports, pins, pin order, outline, clock tree
and the TopVia1 to TopMetal2 layers; the goals gave cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 8. Setup is
+0.494 ns in func and bist and +18.02 ns in shift at the slow corner; hold is
+0.097 ns in shift at the slow corner and +0.136 ns in every mode at the
fast corner; the workload draws 43.509 mW, all as in run P13.

Own checks, power, views and antennas
=====================================

Every step after the sign-off command ran on build/eco/layout, with the
own checks that simulate RTL on the patched copy. They gave the lines
below, and all 18 bad cases failed as they must (13 of the checks, the
restart case on release 1.2's RTL and the cell comparison's case, the
power stream and BIST window cases, the views' case and the hand-off GDS
case)::

   PASS scan: 8 chains shifted 1844 times at 25 MHz, every cell seen in place 32 times
   PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in 21166 samples from 300 ns, 8 frames for 8 accepts
   PASS bist: done on all 6 macros without a fail flag in 12296 cycles (limit 40000)
   PASS bist_accept: accepts seen -4 to 3 cycles from a BIST start give the frame or the run as specified
   PASS current: every supply wire and via of VDD and VSS within the technology LEF's DC current density
   PASS latency: 113.43 ns (13.61 cycles) from sample pad to trigger pad, bound 133.3 ns
   PASS macro wires
   PASS eco cells: the same registers, macros and pads, fed alike but for the fail flags
   PASS ring map: doc/ring_map.rst equals the generated map
   tests/cases/bist_restart_r12.args: failed as it must
   PASS bench: build/eco/cases/restart_eco_sim.log

The four power runs (1,120 s) gave 43.509 mW and 23.88 mA on the workload
at the typical corner, 53.471 mW and 26.74 mA at the fast corner, 79.053 mW
and 53.98 mA in BIST at the typical corner and 98.101 mW and 61.07 mA at the
fast corner, and 37.88 and 42.64 mA as the full-rate estimate, the figures of
run P13. After each BIST run::

   PASS bist window: 304,203.500 to 406,645.500 ns holds March run 1 and neither the load that starts it nor the one that reads its result

The views were built from build/eco/layout and read back: 12 slack figures
within 0.009 ns of sign-off's, every net of each SPEF annotated but the
72 pad nets and the 285 open spare outputs. The hand-off GDS check gave::

   handoff gds: sha256 a6876114d8732fba53876980e29e917a5c7b7b913eda1356522c3e9c4b8eb81b  build/views/ctc_chip.gds
   handoff gds: sha256 a6876114d8732fba53876980e29e917a5c7b7b913eda1356522c3e9c4b8eb81b  build/eco/layout/6_final.gds
   handoff gds: 8 of 37297 nets differ from build/layout/6_final.def
   handoff gds: net net70114, segment Metal5 (4146.140 490.040 4869.220 490.240) not in the base
   handoff gds: Metal5 (67/0) of cell ctc_chip covers the segment
   PASS handoff gds: checksum and changed segment

The kit's antenna deck in its strict form found no marker on the changed
GDS (973 s)::

   PASS antenna: no gate over the limits without a diode (metal 200, via 20)

The sign-off antenna check, tried again here with signoff 1.6d, still reads
the gate areas from the LEF alone, so the ``tool:`` row stays.

All 15 steps of ``make signoff`` passed, in 4,214 s (70 minutes) from the
clean clone: the rebuild of release 1.2 388 s, the patched copy and its
synthesis 23 s, the change 222 s, sign-off 1,250 s, the floorplan check
1 s, the own checks 37 s and their bad cases 72 s, the ring map 1 s, the
restart and cell cases 48 s, the power runs 1,120 s and their cases 22 s,
the views 39 s and their case 8 s, the hand-off check 10 s and the antenna
deck 973 s. A run of the kit's extra DRC rules (below) and the release 1.2
sign-off (below) ran beside it from its 13th and 42nd minute.

Extra DRC rules
===============

The kit's extra DRC rules ran once, in their own configuration
(signoff/ctc_chip_drc_extra.toml) and folder, on this run's GDS of release
1.3, with ``-D layout=build/eco/layout -D design=build/eco/src/design.json
-D synth=build/eco/synth/ctc_chip.v``. They took 5,309 s and passed::

   PASS  drc          3 of 3 items passed, 5309 s
           note: not counted: 955 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Release 1.2 beside it
=====================

``make signoff-r12`` ran at the same commit in a second clean clone with
its own empty build folder. It rebuilt release 1.2 to the GDS (366 s) and
signed it off with release 1.2's configuration, RTL and testbench::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ctc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks, bad cases, four power runs (43.505 mW and 23.88 mA on the
workload at the typical corner, 98.095 mW and 61.07 mA in BIST at the fast
corner, as in run R3), views, hand-off check and strict antenna deck (0
markers) passed: all 12 steps in 3,680 s (61 minutes). Its GDS of release
1.2 and this run's are equal by strmcmp, though their checksums differ by
the time stamp that each GDS carries.

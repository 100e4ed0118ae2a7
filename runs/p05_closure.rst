..
   ==============================================================
   p05_closure.rst  Closure of the review of run P4
   ==============================================================

=====================================
P5: Closure of the Review of Run P4
=====================================

Run P5 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit
d41686a, from a clean checkout with an empty build folder: the rebuild to
the GDS (602 s), the whole sign-off run (1,496 s), the project's own
checks, the hand-off views and the strict antenna deck. The kit's extra DRC
rules ran on the same GDS in a run of their own and found no marker (record R1).

Changes since run P4
====================

The review of run P4 found seven faults (R15 to R21 in the design review).
Each was fixed at its cause.

* ALIGN_DEPTH is 8, the low end of its accepted range, since every stage was
  over the planned size at 16. The floorplan script recomputed the outline
  at 52%: 139 rows instead of 142, and a die of 6,580.00 x 1,258.74 um.
* The a_q and b_q registers of each macro are held by a placement region to
  the four rows below its halo, where its DOUT pins end.
* clk runs on a trunk of six sg13g2_buf_16 from the W1 pad to a root at the
  centroid of its loads, and the clock gates and test clock muxes stand at
  the centroid of their registers. The macro clock pins arrive 0.1 ns before
  the registers and the read registers 0.3 ns after them, by design.
* The hold repair on the routed die and the final timing read parasitics
  extracted as sign-off extracts them, scaled by corner.
* The supply pad feeds are drawn as fingers of at most 29 um, which the
  kit's extra slit rule asks for.

The first placement with the read bands showed that a clock tree grown from
the new root by the tree builder, with the gates and muxes where the placer
had left them, waited up to 1 ns for the deepest branch (latency 3.56 ns).
Moving the gates and muxes to their registers brought it to 2.8 ns. The
first hold repair on the sign-off parasitics ran without them, since the
repair reads one set of parasitics for all scenes and not the scenes' own,
and put in 1,143 buffers for a view without wires; it now reads each
corner's parasitics in turn.

Sign-off
========

The sign-off command's summary lines follow::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  bench        17 of 17 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  electrical   28 of 28 items passed, 99 s
   PASS  grid         11 of 11 items passed, 104 s
   PASS  corners      15 of 15 items passed, 108 s
   PASS  slack        63 of 63 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    18 of 18 items passed, 126 s
   PASS  macros       7 of 7 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  constrained  26 of 26 items passed, 194 s
   PASS  sdc          31 of 31 items passed, 194 s
   PASS  clocks       27 of 27 items passed, 194 s
   PASS  rtl          6 of 6 items passed, 271 s
   PASS  routing      6 of 6 items passed, 455 s
   PASS  power        5 of 5 items passed, 562 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  lvs          25 of 25 items passed, 1044 s
   PASS  gatesim      24 of 24 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1288 s
   PASS  drc          3 of 3 items passed, 1496 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_vectors_per_us=100.02 bench_dropped_vectors=0
   bench_trigger_latency_cycles=12.25 synth_cells=27668
   die_area_um2=8.2825e+06 core_area_um2=3.0733e+06 cell_area_um2=7.0996e+05
   wire_length_um=2.5984e+06 power_mw=56.453 period_ns=8.333
   setup_slack_ns=0.64697 hold_slack_ns=0.14234 timed_endpoints=66339
   exceptions=17 excepted_endpoints=5038 max_delays_ns=8.333 multicycles=1
   SIGNOFF PASS ctc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Before and after
================

The table compares the main figures of the two runs.

.. table:: P4 against P5

   ================================  ====================  ====================
   Figure                            P4                    P5
   ================================  ====================  ====================
   ALIGN_DEPTH                       16                    8
   die                               6,580 x 1,270.08 um   6,580 x 1,258.74 um
   cells, synthesis (sign-off)       29,210                27,668
   cells, placement                  34,870 (P1)           33,437
   cells, routed                     38,349                37,985
   utilization                       52.2%                 52.5%
   setup slack, slow corner          +0.227 ns             +0.647 ns
   hold slack, worst corner          +0.033 ns (shift)     +0.142 ns (fast)
   worst read path of a macro        +0.217 ns             +0.966 ns
   clk latency, mean of registers    2.87 ns               2.84 ns
   clk spread, registers by region   0.12 to 0.16 ns       0.04 to 0.09 ns
   static IR drop                    0.44% (5.2 mV)        0.43% (5.2 mV)
   power                             59.1 mW               56.5 mW
   wire length                       2,777 mm              2,598 mm
   ================================  ====================  ====================

The clk arrivals by region, on parasitics extracted as sign-off extracts
them, are given in the specification's Clock trees section for both runs.
Run P4's are measured on its routed database with the same script.

Read paths
==========

The ten worst setup paths out of each macro at the slow corner in
functional mode, all into that macro's a_q or b_q registers, have the slacks
below (ns, worst first). Run P4's are measured on its routed database with
the same parasitics and script (flow/final_timing.tcl).

.. table:: Ten worst read paths of each macro

   ============  ===  ======================================================================
   Macro         Run  Slack (ns)
   ============  ===  ======================================================================
   patch_mem[0]  P4   0.835 0.838 0.843 0.848 0.850 0.852 0.855 0.856 0.856 0.860
   \             P5   1.011 1.016 1.082 1.095 1.104 1.104 1.111 1.113 1.116 1.118
   patch_mem[1]  P4   0.217 0.712 0.728 0.787 0.811 0.812 0.815 0.815 0.819 0.822
   \             P5   1.073 1.101 1.108 1.109 1.112 1.115 1.116 1.119 1.119 1.120
   patch_mem[2]  P4   0.801 0.802 0.803 0.804 0.837 0.842 0.843 0.845 0.847 0.848
   \             P5   1.094 1.108 1.113 1.115 1.120 1.122 1.122 1.123 1.124 1.126
   patch_mem[3]  P4   0.735 0.737 0.764 0.766 0.869 0.875 0.905 0.907 0.908 0.909
   \             P5   1.106 1.123 1.140 1.149 1.150 1.153 1.155 1.158 1.159 1.160
   raw_mem[0]    P4   0.938 0.938 0.938 0.939 0.946 0.951 0.953 0.959 0.960 0.962
   \             P5   1.066 1.068 1.069 1.070 1.071 1.074 1.079 1.080 1.082 1.084
   raw_mem[1]    P4   0.766 0.909 0.915 0.915 0.915 0.919 0.925 0.926 0.926 0.928
   \             P5   0.966 1.038 1.039 1.043 1.057 1.065 1.074 1.075 1.076 1.082
   ============  ===  ======================================================================

The read registers now sit within 35 um of their DOUT pins and no repair
buffer lies on a read path. The worst setup path of the chip is no longer a
read path but the reset recovery from the clk reset synchronizer into the
raw write registers (+0.647 ns), which runs through the test reset mux.

Flow and sign-off
=================

The flow's final stage reads SPEF from the same extractor as sign-off, with
the capacitance scaled by 1.12 and 0.88 for the slow and fast corners, and
leaves the pad nets with their pin loads. Its slack agrees with sign-off's
within 10 ps in every mode and corner (run table). Before, the router's
own extraction put about 1.6 pF of bond pad and pad pin metal on each pad
net and read the clock tree 0.1 ns faster than sign-off.

The same cause left hold at +0.033 ns in run P4: the repair on the routed
die saw the smp_data scan inputs of shift mode 0.1 ns better than sign-off
did. Run P5's hold repair on the routed die reads the sign-off parasitics,
once with each corner's, with 0.05 ns in hand at the slow corner and 0.1 ns
at the fast corner, and put in 1,665 buffers.

Own checks
==========

Every own check passed on the final netlist and layout, and every bad case
in tests/cases/ failed as it must::

   PASS scan: 8 chains shifted 1648 times at 25 MHz, every cell seen in place 32 times
   PASS xprop: ro_valid, ro_clk, trig, trig_clk and ring_out known in 21166 samples from 300 ns, 8 frames for 8 accepts
   PASS bist: done on all 6 macros without a fail flag in 12296 cycles (limit 40000)
   PASS current: every supply wire and via of VDD and VSS within the technology LEF's DC current density
   PASS latency: 112.86 ns (13.54 cycles) from sample pad to trigger pad, bound 133.3 ns
   check_floorplan: all passed
   PASS ring map: doc/ring_map.rst equals the generated map
   PASS antenna: no gate over the limits without a diode (metal 200, via 20), 0 markers, deck 1,177 s
   views: pins  ctc_chip.lef 76 (72 signal, 4 supply), GDS 76 names in 90 labels, netlist 72 ports, with supplies 76
   views: pins  90 of 90 labels inside a shape of their pin on the label's layer
   views: setup func slow    views   +0.645 ns  sign-off   +0.647 ns  difference 0.002 ns  PASS
   views: hold shift slow    views   +0.418 ns  sign-off   +0.411 ns  difference 0.007 ns  PASS

Not run or left out
===================

The notes of the run that say what a check left out are these, with what
stands in for each.

* The kit's extra DRC rules were left out of the main run
  (``extra_rules = false``). They ran on the same GDS in a run of their own
  (``signoff/ctc_chip_drc_extra.toml``) and found no marker (record R1).
  The 955 Pad.fR markers where a bond pad meets its I/O cell lie inside the
  kit's cells and are not counted.
* The antenna check cannot see the inputs of the bond pads and of the output
  pad cells, whose LEF gives no gate area. The strict antenna deck stands in
  (own checks above), and ``signoff/pending`` lists the item as a tool row.
* Mutant 104 survives in the control logic (95% caught, bar 70%). It moves
  the accept_dropped count of an accept in the first cycle of a BIST run by
  one clk cycle, between two status snapshots that are at least 24 cycles
  apart, so no port can see it. The testbench checks that cycle against the
  model on both sides.
* IR drop is static, with ideal supplies at the core supply pads, and leaves
  out the pads' own current and the IOVDD and IOVSS rails. Power comes from a
  simulation without cell delays.
* Equivalence and the RTL comparison hold scan_en and test_mode at 0.
* The two multicycle hold exceptions of the readout and trigger outputs
  (constraints/ports_functional.sdc) rest on the testbench's assertion that
  ro_data, ro_valid and trig change only on their launch edges.

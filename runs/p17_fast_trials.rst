..
   ==============================================================
   p17_fast_trials.rst  Bench and trial layouts of ctc_chip_fast
   ==============================================================

===========================================================
P17: Release 1.6, First Part, the 140 MHz Speed Grade
===========================================================

Release 1.6 adds ctc_chip_fast, ctc_chip with clk at 7.143 ns in func and
bist, built from the same sources with the define CTC_FAST. This first
part brings the testbench to the new period and finds the layout by
trials. Each trial is a layout built to the final stage at 8 router
threads in a folder of its own, judged on the flow's final timing with
OpenROAD's extraction (``reports/final_timing.txt``, ``make
trial-report``, ``make hold-causes`` and ``reports/clock_regions.txt``).
No sign-off run was made of a fast layout. Run P17 is trial P17d rebuilt
in the main build folder at commit 84ef0a1, whose final DEF came out with
the trial's checksum (3058df6b308a5c623b761cfe31dec59c).

ctc_chip and ctc_chip_long synthesize to their released netlists byte for
byte at every commit of this part (``make check-frozen-synth``), and at
commit 84ef0a1, after the flow changes, and again at commit 28c3e96, the
last of this part's code, both rebuilt their final DEFs with the checksums
of runs P15 and P16 (854bebfac207931941078524f9ca3692 and
6dec7a75b6526916894de31a15c304ed). A CI run of commit 9924888 from a clean
clone passed all 38 steps of the three levels side by side in 23 minutes.

Bench at 7.143 ns
=================

The released bench (commit 99e8257) ran with a design description at
7.143 ns, and its clock at 7.144 ns, since it halved the period and rounded
each phase to the picosecond. Ten of the twelve runs passed and two failed::

   readout: BENCH FAIL at 551848.996 ns: event vector 48707 with lookback 20,
            accept saw vectors 48728 to 48736
   abort:   BENCH FAIL at 379078.500 ns: timestamp of vector 31451 moved by -6228

The bench now clocks clk at the given period to the picosecond (3.572 ns
low and 3.571 ns high at 7.143 ns), and at 8.333 ns keeps the released
4.167 ns phases. Each failure was traced and put in one of three classes:
a tolerance of the bench tied to 120 MHz (A), a fault of the design that
the independent clocks reach at 120 MHz too (B), or a fault that only the
new period creates (C).

* readout (A). The accept came 20 to 60 ns after a link reset, whose load
  was at 549834.420 ns. Vector 48727 entered the FIFO before the third clk
  edge of the load and was kept; vector 48728 entered at 549857.955 ns and
  was lost when link_clear cleared the FIFO. The check's lower bound, any
  vector written from 8 clk periods before the accept (57 ns at 7.144 ns),
  took vector 48728, which the chip never wrote; at 8.333 ns the bound fell
  before the loss. The check is now the specification's relation in clk
  edges (the newest window vector is the last one written into the FIFO
  before the clk edge two periods ahead of the first clk edge after the
  accept edge, and a link reset loses what enters after cycle C), which is
  tighter at both periods.
* abort (A). A frame cut by a datapath reset after 24 bytes was read after
  the bench had dropped its timestamp reference, and became the reference
  of the next interval. The next reset, drawn 100 to 2,000 ns into the next
  frame, landed after that 1.886 us frame had ended, and the whole frame
  was compared with the stale reference (-6,228 is the vector count between
  the two resets). At 8.333 ns every reset cut its 2.2 us frame, which hid
  it. Frames are now judged by the interval in which they start, the first
  frame after a datapath reset alone must show timestamp 0 on the first
  vector written from cycle C+4, and the abort run's reset lands 6 to 120
  ro_clk periods into the frame, drawn as before at 8.333 ns.
* ring (C). The ring run gained loads at the third and fourth ring edges
  after an accepted load, over eight phases of ring edge 0 against clk and
  with ring_clk at 50.0 and 50.5 ns. On the RTL of commit 30b76bb, before
  the handshake's sixth step, ctc_chip_fast failed at 7.143 ns in three
  phases (ring edge 0 at 0.03, 0.25 and 0.45 ns before a clk edge, ring_clk
  at 50.5 ns), whose acknowledge came 7 x 7.143 = 50.001 ns after the
  catching edge and was seen at ring edge 1::

     BENCH FAIL: ring load 5: ring_error 0, expected 1

  ctc_chip passed at 8.333 ns. With the sixth step (commit baa6bfc) all
  three levels pass at their own periods.

Two cases must end in BENCH FAIL at both periods, and do at 8.333 ns on
ctc_chip and ctc_chip_long and at 7.143 ns on ctc_chip_fast, where the
released checks passed both: ``make case-bench-accept`` (a third accept
synchronizer stage, whose frames agree with their own timestamps) and
``make case-bench-timestamp`` (a datapath reset that keeps the
timestamp). Under CTC_FAST the output timing check holds ro_clk to every
falling clk edge and ro_data and ro_valid to the rising edge half a period
before ro_clk falls; on the RTL before the readout change every ro_clk edge
fails it.

ctc_chip's and ctc_chip_long's stimulus is unchanged: a monitor bound into
the bench hashed every pad value with its time to the picosecond, and the
released bench and the new one gave equal digests on 11 of the 12 runs of
each level, the workload included (ctc_chip a186e4b312be39c8). The ring
run is equal up to the released run's end (5,658,526.060 ns on ctc_chip,
5,677,726.060 ns on ctc_chip_long), after which the new loads follow. Each
level keeps twelve runs.

Period sweep
============

``make bench-sweep`` builds a level's bench once in Verilator and runs its
twelve runs at each clk period with three sweep seeds, which move the
random stimulus and the ring clock's phase. It ran at 7.0, 7.143, 7.5, 8.0,
8.333 (8.334) and 8.4 ns on the RTL of both ctc_chip_fast and ctc_chip.

.. table:: Period sweep, runs passed of 36 at each period

   =============  ======  =======  ======  ======  ======  ======
   RTL            7.0 ns  7.143    7.5 ns  8.0 ns  8.333   8.4 ns
   =============  ======  =======  ======  ======  ======  ======
   ctc_chip_fast  36      36       36      36      36      36
   ctc_chip       33      33       36      36      36      36
   =============  ======  =======  ======  ======  ======  ======

ctc_chip's three misses at 7.0 and 7.143 ns are its ring run with each seed
(C, the handshake of review R52, for which its RTL is not built). The
first sweep also failed the clock_stop run with seed 3 at 7.0, 8.0, 8.333
and 8.4 ns on both RTLs::

   BENCH FAIL at 1402567.820 ns: test mode: trig_count_major 3, board saw 2

A trigger was sampled by trig_clk at the clk edge at which the run's visit
to test mode disarmed the output checks, and the bench's board model,
which counted only while they were armed, missed the rise (A). It now
counts whenever rst_n is high and test_mode low, and the second sweep,
above, passed the run everywhere. No fault of class B was found.

Coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``)
give the same figures on all three levels: 99.58% of the lines and 99.69%
of the branches, mutants 30 of 30 and 18 of 20 in control logic, with
survivors 93 (vec_gap never reset) and 110 (bist_active dropped from the
accept's admission), as in run P16. Their argument from run P16 holds at
140 MHz, since the snapshot stays in cycle C+4.

The bench is over its limit of 40 s on this machine for every level.
Sign-off's bench check, on the machine at a load of 0.3, reported that
the runs took 83 s in all on ctc_chip_fast and 68 s on ctc_chip (at
commit d684740); run one at a time, the twelve runs
took 63.8 s (ctc_chip_fast), 64.8 s (ctc_chip) and 54.9 s (ctc_chip_long)
at best of three, and release 1.5's unchanged ctc_chip bench 54.4 s, which
took 30 s in a CI run of release 1.5. By instruction counts the fast
grade's runs are 16% longer than ctc_chip's, because each vector spans
more clk cycles, and the ring runs 3 to 4% longer on every level. Nothing
was shortened beyond parking smp_clk while the new ring trials shift. The
miss stays listed.

Readout at 70 MHz
=================

ro_data is launched on the clk edge at which the divider falls and the
board samples it at the next ro_clk rise, one clk period later. At
ctc_chip's offsets and RTL (trial P17a) the readout outputs read
-0.196 ns of setup at the slow corner and -0.177 ns at the fast one, and
+5.002 ns and +5.459 ns of hold. Either remedy moves half a clk period
(3.571 ns) from hold to setup at the pads. The two differ inside:

* ro_clk from a falling-edge copy of the divider adds one register, whose
  only path is the divider's half period into it.
* ro_data and ro_valid from falling-edge registers would give nine
  registers half a period from the serializer. In P17a the worst path into
  the readout output registers, from the datapath clear, had +2.032 ns of
  a full period, which is -1.54 ns at half of it.

The first is built. With it the readout outputs read the figures below
(trial P17d, ``make trial-report``).

.. table:: Readout outputs against ro_clk, func mode

   =========  ===============  ===============  ===============  ===============
   Trial      Setup, slow      Setup, fast      Hold, slow       Hold, fast
   =========  ===============  ===============  ===============  ===============
   P17a       -0.196 ns        -0.177 ns        +5.002 ns        +5.459 ns
   P17d       +2.444 ns        +3.093 ns        +1.663 ns        +1.937 ns
   =========  ===============  ===============  ===============  ===============

In shift mode the falling-edge register launches at 20 ns and its pad path
has the 25% output delay behind it, so 9.75 ns. In trial P17c the register
stood 5 mm from its pad, and the path read -0.170 ns::

   u_core.u_clock_control.ro_fwd_clk$_DFF_NN0_/CLK   23.96
   u_core.u_clock_control.ro_fwd_clk$_DFF_NN0_/Q     25.05   (0.18 pF, 1.12 ns slew)
   u_pad_s59_ro_clk/pad                              29.92
   data required time                                29.75
   slack (VIOLATED)                                  -0.17

The placement stage now puts the register in the bottom row above the
ro_clk pad, and the path read +2.124 ns in trial P17d.

Trial layouts
=============

P17a took ctc_chip's settings at 7.143 ns: read registers 0.3 ns after the
other registers, macro clock pins 0.1 ns before them, the ring's test clock
tap at the copies' mean and a buf_8 clk trunk at 600 um steps. Its read
paths missed by up to 0.131 ns, and its synthesis, which still saw the
readout outputs miss, gave a slower netlist (25,424 cells against 24,681
with the readout change): its worst logic path had +0.477 ns where the
later trials had +0.51 to +0.91 ns. Its ring took 560 hold cells on the
ring registers into their clk copies in shift mode, because the ring
registers spread from 0.22 ns before the copies to 0.26 ns after them
(``reports/ring_test_clock.txt``).

The read registers' loads had 1.6 ns to spare and the paths into the macros
0.96 ns, so both offsets grew. P17b put the read registers 0.6 ns late and
the macro clock pins 0.4 ns early, and P17c 0.4 ns and 0.6 ns, both with the
ring tap 0.2 ns after the copies, as on the long level. P17d added the
buf_16 trunk at 900 um steps and the ro_clk register at its pad to P17b,
and P17e lengthened the trunk's steps to 1,200 um. The table gives each
trial's worst path of each class, in ns at the slow corner in func mode
unless the column says otherwise.

.. table:: Trials of ctc_chip_fast, flow's final timing

   =====================  =======  =======  =======  =======  =======
   Figure                 P17a     P17b     P17c     P17d     P17e
   =====================  =======  =======  =======  =======  =======
   read registers (ns)    +0.3     +0.6     +0.4     +0.6     +0.6
   macro clock pins (ns)  -0.1     -0.4     -0.6     -0.4     -0.4
   trunk                  8/600    8/600    8/600    16/900   16/1200
   setup, func slow       -0.196   +0.384   +0.401   +0.448   +0.512
   setup, func fast       -0.177   +0.272   +0.272   +0.095   +0.460
   setup, shift slow      +2.366   +0.589   -0.170   +2.124   +1.644
   hold, worst corner     +0.069   +0.072   +0.071   +0.074   +0.062
   read, patch_mem[0]     -0.070   +0.594   +0.594   +0.623   +0.609
   read, patch_mem[1]     -0.007   +0.608   +0.486   +0.448   +0.550
   read, patch_mem[2]     -0.078   +0.683   +0.556   +0.602   +0.585
   read, patch_mem[3]     -0.131   +0.384   +0.401   +0.498   +0.551
   read, raw_mem[0]       -0.080   +0.582   +0.554   +0.609   +0.602
   read, raw_mem[1]       -0.120   +0.581   +0.490   +0.576   +0.588
   into a macro           +0.956   +2.963   +1.410   +1.169   +1.124
   DOUT into BIST         +1.602   +1.587   +1.567   +1.947   +1.529
   worst logic path       +0.477   +0.909   +0.693   +0.575   +0.512
   reset recovery         +0.431   +0.961   +0.602   +0.700   +0.873
   ring crossings         +0.797   +2.767   +3.239   +3.101   +2.810
   ro_clk, setup slow     -0.196   +2.420   +1.959   +2.444   +2.120
   ro_clk, hold fast      +5.459   +1.876   +2.081   +1.937   +1.929
   trig, setup slow       +0.744   +1.261   +1.270   +0.643   +1.625
   trig, setup fast       +0.218   +0.272   +0.272   +0.095   +0.460
   hold cells, all        911      212      327      288      306
   hold cells, ring       565      52       162      119      104
   clk latency (ns)       3.61     3.10     3.31     2.91     3.38
                          -3.89    -3.41    -3.60    -3.12    -3.76
   spread, worst region   0.261    0.284    0.280    0.201    0.331
   cells                  35,719   33,127   33,336   32,412   32,880
   cell area (um2)        743,750  720,872  722,853  714,808  719,691
   utilization            52.7%    51.9%    52.0%    51.7%    51.9%
   =====================  =======  =======  =======  =======  =======

Every trial has 142 rows (the floor; the utilization rule gives 141 for
the synthesized 637,246 um2 and 13 spare clusters), a die of 6,580.00 x
1,270.08 um (8,357,126 um2 against the goal of 8,431,744), no router marker
and no antenna violation. The ring crossings are bounded to one clk period
by their max delays. The clk latency is the range of the mean of the
three register regions' slowest and fastest sinks at the slow corner with
late derates (``reports/clock_regions.txt``); the designed offsets of the
read registers and macro clock pins are left out, and so is the falling-edge
ro_clk register.

P17d is built. It meets the setup bar of +0.35 ns with +0.448 ns (the
patch_mem[1] read path), holds at +0.074 ns, and comes nearest to the
specification's clk tree targets. P17e's longer trunk steps gave more setup
(+0.512 ns) and more margin on trig at the fast corner, but the tree
builder then grew the tree below the root by 0.5 ns, so its register
latency rose to 3.38 to 3.76 ns: the trunk's own 0.15 ns were lost several
times over. The results move by up to 0.1 ns between trials that differ
in one setting, which is the noise of placement and repair at this size.

Run P17
=======

Run P17 is trial P17d rebuilt in the main build folder at commit 84ef0a1
(``make TOP=ctc_chip_fast final trial-report groute``), with the same final
DEF. Its settings are those of ``flow/levels/ctc_chip_fast.tcl``: read
registers 0.6 ns late, macro clock pins 0.4 ns early, the ring's test clock
tap 0.2 ns after the copies, a buf_16 clk trunk at 900 um steps, and the
floor of 142 rows. Its global route from the placed design has no overflow,
with its hot spots where ctc_chip has them, over the crossbar in the west
block and in the pin band under the macros (``doc/images/congestion_fast.png``).
Its worst setup paths at the slow corner in func mode are these, from
``reports/trial_paths.txt``::

   Read paths of patch_mem[1], ten worst, func slow
     0.448  patch_mem[1]/A_DOUT[12] -> patch_mem[1].u_sram.a_q[12]$_DFF_PN0_/D
   Logic paths, 20 worst, func slow
     0.575  u_register_ring.u_control_segment.settings[16]$_DFF_PN0_/Q
              -> u_raw_readout.event_timestamp[15]$_DFF_PN0_/D
     0.592  u_buffer_writer.timestamp[11]$_DFF_PN0_/Q -> u_buffer_writer.timestamp[12]$_DFF_PN0_/D
   Reset recovery, ten worst, func slow
     0.700  u_reset_control.u_clk_rst_sync.q$_DFF_PN0_/Q
              -> u_clock_control.ro_fwd_clk$_DFF_NN0_/RESET_B

Hold repair by cause (``make hold-causes``), against ctc_chip's run P15:

.. table:: Hold cells by cause, P15 and P17

   ====================================  =====  =====
   Cause                                 P15    P17
   ====================================  =====  =====
   scan paths into the read registers    1      3
   other scan paths                      1      4
   sample inputs                         0      0
   macro inputs                          281    145
   resets                                0      3
   ring registers into clk registers     0      24
   clk registers into ring registers     7      2
   other functional paths                57     107
   total                                 347    288
   captured in u_register_ring           45     119
   ====================================  =====  =====

clk arrival by region (``reports/clock_regions.txt``, slow corner, func
mode, late derates, the falling-edge ro_clk register left out)::

   region                  sinks   min_ns  mean_ns   max_ns spread_ns
   west block               3362    2.905    2.971    3.067    0.163
   under patch macros        860    2.924    3.034    3.124    0.199
   under raw macros          141    2.905    3.001    3.105    0.201
   macro read registers      384    3.566    3.686    3.803    0.237
   macro clock pins           24    2.481    2.548    2.617    0.136

The specification's targets of 3.0 ns and 0.15 ns are missed by 0.124 ns
and 0.051 ns. The latest registers lie under the raw macros, 4 mm east of
the tree's root, and the trunk's steps of 1,200 um (P17e) made the tree
below the root deeper rather than shorter. The pending row
clk-tree-targets gives the figures.

The own checks that need no sign-off run were run on P17's final netlist
and layout: the netlist BIST run passes on all six macros in 12,296 cycles
with clk at 7.143 ns (``make check-bist-netlist``), the scan shift through
all 8 chains (920 and 921 flops, 2 lockup latches) and the four-state run
pass (``make check-scan check-xprop``), and the pad-to-pad latency is
101.20 ns (14.17 cycles) against 114.3 ns, on the bench's 12.62 cycles
and the pad delays of the flow's extraction (``make check-latency``)::

   bench      90.14 ns  12.62 cycles, test=workload,align_depth=24.log
   input       2.96 ns  smp_clk pad to u_core.u_sample_input.capture_valid$_DFF_PN0_/Q
   output      8.10 ns  clk pad to trig[0]
   PASS latency: 101.20 ns (14.17 cycles) from sample pad to trigger pad, bound 114.3 ns

Not run in this part: the sign-off command on any fast layout, the power
runs, the views and the kit's decks. Open for the closure: the trigger
outputs' margin at the fast corner (review R57), the clk tree targets, and
the sign-off of the level.

..
   ==============================================================
   p16_release15.rst  Long-history level ctc_chip_long of release 1.5
   ==============================================================

===============================================
P16: Release 1.5, the Long-History Level
===============================================

Release 1.5 adds ctc_chip_long, ctc_chip with six
RM_IHPSG13_2P_1024x32_c2_bm_bist macros, built from the same sources with
the define CTC_LONG, and keeps ctc_chip as release 1.4. Trial layouts P16a
to P16h decided the derivative's clock offsets, the ring's test clock tap
and the height of its west block fence, each on the final DEF of a layout
built to the final stage at 8 router threads. Run P16 is ``make signoff``
with ``SIGNOFF_FLAGS=--record``, once for each level (``LEVELS=ctc_chip``
and ``LEVELS=ctc_chip_long``), side by side in two clean clones of commit
1a599b8 beside the locked files.

ctc_chip
========

ctc_chip at its default setting synthesizes to release 1.4's netlist byte
for byte, and its placed and final DEF keep release 1.4's checksums
(bf6721a7985d826a61288da92270dfcb and 854bebfac207931941078524f9ca3692,
run P15). Every flow change of this release leaves ctc_chip's stages as
they were: the level's settings hold release 1.4's values (outline floor
of 142 rows, macro clock pins 0.1 ns early and read registers 0.3 ns
late, the tap at the copies' mean, the fence over the full core height),
and the clock tree stage's sweep of unloaded tree buffers finds none on
ctc_chip. ``make signoff`` holds the final DEF to that checksum
(``check-release14``), and CI the placed one.

Outline
=======

The floorplan script counts the rows by the specification's rule: the
synthesized cells at their scan flops' size, 640,216 um2, and 16 spare
clusters of 425 um2, grown by 11%, with the macros' 1,585,004 um2, over
52% of the 5,849.28 um core width, give 201 rows (759.78 um). The plan
expected 202 from an estimate of 655,000 um2 of cells. The die is
6,580.00 x 1,493.10 um (9,824,598 um2, goal at most 9,874,343). The band
under the macro row is 354.41 um high, and the taller core holds 16 spare
clusters on ctc_chip's grid (496 cells) against ctc_chip's 13.

Read paths and clock offsets
============================

Placement alone gave the read paths -0.07 ns at zero offsets (clock to
DOUT 7.78 ns with the derate), against +0.85 ns for ctc_chip's macros, so
0.8 ns of offset was needed where ctc_chip has 0.4 ns. Three trials
divided it between earlier macro clock pins and later read registers,
each read at the final stage with extracted wires
(``reports/memory_summary.txt``).

.. table:: Offsets of the macro clock pins and read registers

   ======  =====================  ========  ===========  ===========  ======  ======
   Trial   Macro pins, read regs  Setup     Worst read   Worst into   Macro   Ring
                                  slow, ns  path, ns     macro, ns    hold    hold
                                                                      cells   cells
   ======  =====================  ========  ===========  ===========  ======  ======
   P16a    -0.5 ns, +0.3 ns       +0.528    +0.528       +1.366       121     280
   P16b    -0.1 ns, +0.7 ns       +0.346    +0.346       +1.434       340     29
   P16c    -0.3 ns, +0.5 ns       +0.448    +0.448       +1.624       182     367
   ======  =====================  ========  ===========  ===========  ======  ======

Earlier macro clock pins serve both the read paths and the macros' input
hold, which needs 0.36 ns after the macro's clock: P16a took 121 hold cells
at the macro inputs against 340 with later read registers (P16b). The
paths into the macros kept over 1.3 ns. P16a's offsets are built. Its 280
ring cells were update registers of the datapath segment capturing into
their clk copies in test mode (185 cells): the taller west block spreads
those registers' arrivals over 0.47 ns, and the test clock tap, which
matches the ring's mean arrival to the copies', left the earliest groups
0.1 ns before the copies' clock. In P16b the tap had happened to land
0.33 ns late and the ring took 29 cells. The long level's tap therefore
aims 0.2 ns after the copies' mean (``ring_tap_offset``), and trial P16d
gave 0 cells on those paths and 294 in all (102 in the ring).

West block height and metal density
===================================

The sign-off run of P16d's layout (commit 66cf853) failed the kit's
density rules MxFil.h on Metal2 to Metal5::

   fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   window (800,400) - (1600,1200): ratio 22.298%

The fill keeps 1 um from every cell's transistors, so over the datapath
Metal2 to Metal5 reach only 11 to 14% (routing and fill together), and the
windows that lie wholly in the core, with no pad ring or macro in them,
fall below 25%. On ctc_chip's lower core every such window reaches into
the north pad ring. The west block fence now stops above the capture
strip at a height set by the level, so that the empty rows above it take
fill of about 40%. The lowest window of each layer was measured on the
final GDS.

.. table:: Fence height and the lowest density window

   ======  ===============  =====  =====  =====  =====  ========  ==========
   Trial   Fence height     M2     M3     M4     M5     Setup,    Util.
                                                        slow, ns
   ======  ===============  =====  =====  =====  =====  ========  ==========
   P16d    729.78 um        22.1%  20.7%  20.9%  20.7%  +0.537    52.3%
   P16e    506.76 um        24.4%  23.9%  23.3%  23.9%  +0.466    52.1%
   P16f    460 um           25.7%  25.8%  24.6%  25.7%  +0.551    52.1%
   P16g    420 um           27.4%  27.5%  25.8%  27.3%  +0.428    52.7%
   P16h    400 um           28.3%  28.3%  26.6%  27.3%  +0.515    52.0%
   ======  ===============  =====  =====  =====  =====  ========  ==========

The fence holds its cells at 77% at 400 um, where ctc_chip's holds them at
61%. The datapath still routed without a marker, its clock arrivals came
closer together (west block spread 0.174 ns against 0.291 ns in P16d),
and the fewer cells went with less repair. 400 um is built.

P16d's layout also left three tree buffers of the ring clock mux's tree
driving nothing (clkbuf_8_2__f__00558_ and two more), which the views'
read-back rejected. The clock tree stage now removes every clock net
without a load and the buffers above it; it finds none on ctc_chip.

Routed-die hold margins
=======================

The routed-die repair now writes its own view of the near hold endpoints
after each pass, and ``make hold-margins`` holds it against the extracted
wires of the finished die. On the long level's layout of P16d the view was
at most 0.019 ns optimistic (p99 0.001 ns, patch_mem[3] A_DIN[31]), and
on ctc_chip at most 0.011 ns, against the margins of 0.05 ns (slow) and
0.07 ns (fast) that the repair keeps. The figure of 0.06 ns that those
margins rested on came from release 1.2's reroute.

Trial runs
==========

Each trial ran on the commit named, with the change in the second column
where it was not yet committed. Setup and hold are the flow's final
timing; sign-off's slack check read +0.538 ns and +0.069 ns on P16d.

.. table:: Trial layouts of ctc_chip_long

   =====  ====================================================  =====  =====  ========  ========  ======
   Run    Change                                                Hold   Ring   Setup     Hold      Cells
                                                                cells  cells  slow, ns  fast, ns
   =====  ====================================================  =====  =====  ========  ========  ======
   P16a   first layout, macro -0.5 ns, read +0.3 ns (96e63bf)    450    280    +0.528    +0.072    33,487
   P16b   macro -0.1 ns, read +0.7 ns (01714ac)                  383    29     +0.346    +0.071    33,043
   P16c   macro -0.3 ns, read +0.5 ns (01714ac)                  615    367    +0.448    +0.071    33,673
   P16d   tap 0.2 ns after the copies (66cf853)                  294    102    +0.537    +0.069    33,936
   P16e   fence 506.76 um (4c3eaf3's rule)                       288    146    +0.466    +0.071    33,122
   P16f   fence 460 um                                           232    100    +0.551    +0.072    32,887
   P16g   fence 420 um                                           n/a    n/a    +0.428    +0.068    34,313
   P16h   fence 400 um (4c3eaf3)                                 306    171    +0.515    +0.071    32,759
   =====  ====================================================  =====  =====  ========  ========  ======

Run P16
=======

Run P16 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit
1a599b8, once with ``LEVELS=ctc_chip`` and once with
``LEVELS=ctc_chip_long``, side by side in two clean clones beside the
locked files, each with an empty build folder. Each level wrote its own
copy of runs/signoff.csv; ctc_chip's rows came out equal to run P15's, and
the long level's rows are new. The sign-off command gave::

   SIGNOFF PASS ctc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ctc_chip_long: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock compared. ctc_chip's final DEF has run P15's checksum, and
the long level's is P16h's (6dec7a75b6526916894de31a15c304ed), so the flow
repeats at 8 router threads. All 16 steps of each level passed, in 5,628 s for ctc_chip
(layout 395 s, hold_margins 12 s, release14 0 s, signoff 2,427 s,
floorplan 1 s, checks 46 s, check_cases 77 s, ring_map 0 s, lint 1 s,
release13 98 s, power 1,387 s, power_case 25 s, views 24 s, views_case
5 s, handoff 0 s, antenna 1,131 s) and 5,982 s for ctc_chip_long (layout
464 s, hold_margins 24 s, signoff 2,453 s, floorplan 1 s, checks 48 s,
check_cases 86 s, ring_map 0 s, lint 1 s, release13 103 s, bench_depth
46 s, power 1,295 s, power_case 26 s, views 27 s, views_case 5 s, handoff
1 s, antenna 1,402 s), beside the kit's extra DRC rules on the long
level's GDS. The views read back within 0.002 ns of sign-off on both
levels, and the strict antenna deck found 0 markers on either GDS.

.. table:: ctc_chip (release 1.4's layout) against ctc_chip_long, run P16

   ==================================  ===============  ===============
   Figure                              ctc_chip         ctc_chip_long
   ==================================  ===============  ===============
   setup, func and bist, slow corner   +0.990 ns        +0.516 ns
   setup, shift, slow corner           +5.797 ns        +6.696 ns
   worst hold, every mode and corner   +0.071 ns        +0.071 ns
   hold repair cells, in the ring      347, 45          306, 171
   workload power, typical corner      40.40 mW         42.00 mW
   IR drop                             0.29%            0.32% (3.9 mV)
   trigger latency                     13.68 cycles     13.65 cycles
   BIST on the netlist                 12,296 cycles    24,584 cycles
   chains                              8 of 920         8 of 922 to 924
   synthesized cells                   24,527           24,715
   routed cells, spares apart          32,798           32,759
   utilization                         52.0%            52.0%
   die area                            8,357,126 um2    9,824,598 um2
   mutants                             100% and 90%     100% and 90%
   coverage, lines and branches        99.58%, 99.69%   99.58%, 99.69%
   bench, all twelve runs              52 s             49 s
   ==================================  ===============  ===============

The long level's worst setup path is a read path of patch_mem[1]
(+0.515 ns in the flow's final timing); by macro the worst read paths lie
between +0.515 and +0.707 ns, the paths into the macros between +1.458
and +3.291 ns, and the macro inputs hold by +0.071 to +0.152 ns at the fast
corner. The routed-die repair's view was at most 0.024 ns optimistic on its
final layout (raw_mem[1] A_DIN[29], make hold-margins). Its clk arrivals
lie between 3.420 and 3.631 ns, with a spread of 0.149 to 0.175 ns in each
region, and the macro clock pins between 2.839 and 3.048 ns. In test mode
the ring registers arrive from 3.484 to 3.915 ns and their copies from
3.449 to 3.510 ns; the worst hold between them is +0.094 ns and +0.096 ns at
the fast corner.

Hold repair on the long level by cause: 93 at the macro inputs, 39 ring
registers into clk registers, 1 clk register into the ring, 161 other
functional paths, 5 scan and 7 scan into read registers. Most of the ring's
171 cells are functional captures into the ring's own copies.

The bench's twelve runs took 52 s (ctc_chip) and 49 s (ctc_chip_long) in
all, with both record runs, the kit's extra DRC rules and both levels'
power runs sharing the machine, against the limit of 40 s; a CI run of
the same commit on a quieter machine took 30 s and 31 s.

Mutant survivors
================

The same two control mutants survive on both levels, and no port can tell
either from the design.

93, ``u_core.u_sample_input.vec_gap`` is never reset. vec_gap is loaded on
every pop of the FIFO, on the edge at which vec_valid rises. Every reader
uses it only together with that valid or a delayed copy of it: the written
count, the alignment count and blanking, and the gap flags of the sum,
crossbar and patch stages, whose registers load only with their stage's
valid. After rst_n the first pop loads it before anything reads it.

110, ``~bist_active`` dropped from take_accept. It differs only in the
first active BIST cycle, since written_count is cleared at the end of it.
There the mutant takes an accept that the design refuses and drops it one
cycle later, so the drop is counted one edge later. The start load's own
snapshot comes before both counts and the next one a whole ring load after
both. The registers that the taken accept loads are loaded again by the
next taken accept before any frame reads them, and its read address
reaches the raw macros only while their port B is idle.

Power
=====

The workload draws 42.00 mW on the long level at the typical corner,
against ctc_chip's 40.40 mW. The larger macros take 1.85 mW more and the
clock tree 0.06 mW more, while the repair, hold and combinational cells
take 0.35 mW less on the smaller repair of the long level. By group
(``python3 scripts/power_groups.py`` on both runs' power/instances.tsv)::

   group                     ctc_chip   ctc_chip_long
   output and input pads       14.791          14.793
   SRAM macros                  5.035           6.882
   clock gates                  0.175           0.174
   registers                   11.484          11.536
   clock tree buffers           5.953           6.012
   hold repair                  0.072           0.007
   slew and load repair         1.529           1.404
   combinational                1.360           1.197
   total                       40.400          42.004

.. table:: Power and VDD current by run, run P16

   ============================  ===================  ===================
   Run                           ctc_chip             ctc_chip_long
   ============================  ===================  ===================
   workload, typical             40.40 mW, 21.3 mA    42.00 mW, 22.7 mA
   workload, fast                49.61 mW, 23.9 mA    51.66 mW, 25.4 mA
   BIST, typical                 74.16 mW, 49.9 mA    83.96 mW, 58.1 mA
   BIST, fast                    92.09 mW, 56.5 mA    106.12 mW, 67.2 mA
   full input rate, typical      55.73 mW, 33.6 mA    59.25 mW, 36.6 mA
   full input rate, fast         68.79 mW, 37.9 mA    73.31 mW, 41.3 mA
   ============================  ===================  ===================

The long level's BIST window runs from 305,203.5 to 510,053.5 ns and holds
its first March run of 1,024 words with three polling loads and neither the
load that starts it nor the one that reads its result. Static IR drop is
0.32% (3.9 mV) on the long level and 0.29% on ctc_chip, and every supply
wire and via of both lies within the technology LEF's current density.

Open
====

* The clk tree targets of the specification (3.0 ns, 0.15 ns) are missed
  on both levels; signoff/pending gives run P16's figures.
* Nothing keeps the rows above the long level's fence empty (review R48),
  and the tap offset was chosen on the full-height fence (review R49).
* The bench's twelve runs went over 40 s on the loaded machine of run P16.
* The long level's power and currents rest on the kit's SRAM models, as
  ctc_chip's do.

..
   ==============================================================
   p14_release14.rst  Hold and power recovery of release 1.4
   ==============================================================

=================================================
P14: Release 1.4, Hold and Power at Their Causes
=================================================

Release 1.4 is a new base with the function of release 1.3. Its changes
after the freeze rest on ``make hold-causes`` and the power report of run
P13 and on review rows R37 to R40, as the plan asked. Trial layouts P14a to
P14k judged each change on the final DEF of a layout built to the final
stage (``make final`` and ``make hold-causes``, 3 to 4 minutes at 8 router
threads), and power on the workload at the typical corner where it could
move. Run P14 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit
0e96a2f, from a clean checkout with an empty build folder. It signed off but
failed the views' read-back, and run P15 repeats it at commit f3773fc
with that fault mended.

Starting point
==============

Release 1.3's sources with its patch folded into rtl/ and tb/, laid out by
release 1.3's flow on this machine (run P14base, commit e8fa6eb), gave
2,995 hold cells, not the 3,333 of release 1.2's database: the patched RTL
synthesizes to other buffers (25,910 cells against 25,881), and the layout
follows. The table below gives both by cause. Its power on the workload is
42.81 mW, against P13's 43.51 mW on release 1.2's layout.

.. table:: Hold cells by cause, before and after

   ====================================  =====  =======  ==========
   Cause                                 P13    P14base  P15
   ====================================  =====  =======  ==========
   scan paths                            1,420  1,120    1
   scan paths into macro read registers  48     7        1
   sample inputs                         290    230      0
   macro inputs                          321    318      281
   resets                                20     2        0
   ring registers into clk registers     46     0        0
   clk registers into ring registers     20     12       7
   other functional paths                1,168  1,306    57
   total                                 3,333  2,995    347
   of them captured in u_register_ring   1,847  2,084    45
   ====================================  =====  =======  ==========

Paths read and causes found
===========================

Ring shift to update. The update registers sat behind one gate per segment,
so the launch and capture branches parted near the ring tree's root: 651
cells in P14base on the datapath segment's shift_reg[i] to update_reg[i].
Each group of about 62 bits now has an update gate and a matched shift
gate of the same cell, and ``flow/ring_gates.tcl`` moves the pair onto one
leaf buffer after the tree is built, since the tree builder had hung them
on different leaves in 11 of 15 pairs, though they stood side by side.
The cells fell to 179 with the gates alone (P14c) and 75 with the pairs on
one leaf (P14d).

The 371 unnamed ring cells. The paths into the control segment's shift
register in shift mode start at the status snapshot, a clk register on a
gate next to the trunk, and pass the readback mux (an a22oi cell, which
is why make hold-causes could not name a register start). In test mode
the ring's registers take clk through the ring clock mux and the whole
ring tree, and arrived 0.21 to 0.29 ns after the snapshot at the fast
corner, which took 683 cells on 266 bits in P14d. ``lift_control_gates``
hangs each control group's gates on the net of the ring tree, of the same
polarity and with room, that brings its shift registers nearest the
snapshot's arrival: 386 cells in P14e. Release 1.3's ring-load input paths
into the shift registers' hold mux are gone with the mux.

Scan order. The chains are stitched again behind the clock tree, so that
flops of one leaf net follow one another in a depth-first walk of the tree
(``flow/scan_stitch.tcl``). On one placement and tree, scan cells fell from
1,595 to 16 and read-register scan cells from 38 to 17.

Sample inputs. smp_clk's tree arrives about 1.5 ns after the pad at the
capture flops, against the 1.0 ns minimum input delay. The pads now meet a
falling-edge stage, which sits near the middle of the 1.0 to 4.0 ns window,
ahead of the rising-edge stage of release 1.3 (P14a onward). With the
falling edge alone the sample reached the FIFO one sample period sooner and
the bench's trigger and drop checks failed in 4 of 12 runs. Placed by the
tool, some falling-edge flops stood up to 3.4 mm from their pads and missed
setup by 1.6 ns at placement (P14b), so each is placed above its pad. The
cells on the sample inputs went from 230 to 0.

Macro inputs. The macros hold their inputs for 0.36 ns after the clock at
the fast corner, against about 0.15 ns from a register's clock to Q. With
the macro clock pins 0.2 ns after the registers and the read registers
0.6 ns after (P14e to P14g) the macro input cells were 483 and 438, and
with release 1.3's offsets (P14h) 282, while the tree took 0.23 mW less.
Release 1.3's offsets stay, and the remaining macro input cells are the
macros' own hold time. At 0.4 and 0.8 ns (P14f) the routed die missed setup
by 0.99 ns.

The router's padding. The hold repair of the router pads endpoints that
already meet the margin ``for coupling and variation``: 1,353 cells in one
routed repair of P14f and 318 in one fast pass of the repair on sign-off's
parasitics. Sign-off times the same parasitics with its 5% OCV and the
specification's uncertainty and needs no such padding, so the hook
``tools/hooks/hold_options.tcl`` turns it off in every stage. The cells
fell from 2,202 (P14e) to 649 (P14g).

Margins
=======

``make hold-margins`` times one final database with the parasitics that
each repair stage sees and compares each estimate with the extracted wires
on the same endpoints, those under 0.2 ns of extracted hold slack. On
P14base the placement estimates were 0.045 ns optimistic at the 99th
percentile (0.197 ns at most, on raw_mem[1]'s A_DIN[31]), and the global
route's 0.061 ns (0.160 ns at most). The flow's final timing and sign-off's
slack check agree within 0.001 ns on the same parasitics (P14g: hold
+0.071 against +0.0706 ns, setup +0.900 against +0.8997 ns). The margins
are therefore 0.05 ns at the clock tree and 0.06 ns at global route, each
the 99th percentile of its estimate's optimism, and the few endpoints past
it are repaired on the routed die. There the repair reads sign-off's
parasitics, and only the reroute of its own nets moves timing, which
release 1.2's record measured at up to 0.06 ns on the macro inputs: 0.05 ns
at the slow corner and 0.07 ns at the fast one. On run P15's final database
the estimates stay inside these margins at the 99th percentile:

::

   # endpoints with extracted hold slack below 0.2 ns; optimism = estimate - extracted, in ns
   stage          scene        endpoints missing     p50     p90     p99     max  worst endpoint
   placement      bist_fast         7165       0   0.005   0.013   0.037   0.188  u_core.u_buffer_writer.patch_wdata[59]$_DFF_PN0_/D
   placement      func_fast         7165       0   0.005   0.013   0.037   0.188  u_core.u_buffer_writer.patch_wdata[59]$_DFF_PN0_/D
   placement      shift_fast        8035       0   0.004   0.012   0.028   0.188  u_core.u_buffer_writer.patch_wdata[59]$_DFF_PN0_/D
   global_route   bist_fast         7165       0   0.003   0.009   0.020   0.088  u_core.patch_mem[2].u_sram.u_macro/B_ADDR[2]
   global_route   func_fast         7165       0   0.003   0.009   0.020   0.088  u_core.patch_mem[2].u_sram.u_macro/B_ADDR[2]
   global_route   shift_fast        8035       0   0.004   0.013   0.040   0.056  u_core.u_register_ring.u_datapath_segment.dp_cfg[474]$_DFF_PN0_/D
   global_route   shift_slow           1       0   0.264   0.264   0.264   0.264  u_core.u_raw_readout.u_accept_sync.meta$_DFF_PN0_/D

Power
=====

The workload draws 40.400 mW at the typical corner in run P15, against
43.51 mW in run P13 and 42.81 mW in P14base, under the goal of 40.5 mW.
``scripts/power_groups.py`` gives the groups and units of P14base against
P15 (power/instances.tsv of each run)::

   Power by group (mW, cells)
                                    before          after    change
   output and input pads      14.85     88   14.79     88     -0.06
   spare cells                 0.00    403    0.00    403     +0.00
   SRAM macros                 5.04      6    5.04      6     -0.00
   clock gates                 0.11     45    0.17     99     +0.06
   registers                  13.83   7243   11.48   7362     -2.35
   clock tree buffers          5.85   1399    5.95   1844     +0.11
   hold repair                 0.38   2995    0.07    347     -0.31
   slew and load repair        1.49   5136    1.53   4584     +0.04
   fill, taps, antennas        0.00 110430    0.00 110454     -0.00
   combinational               1.25  20160    1.36  18564     +0.11
   
   Registers and clock gates by unit (mW, cells)
                                                    before          after    change
   u_align_delay                               3.95   1105    1.29   1197     -2.67
   u_sample_input                              1.76    613    2.11    662     +0.35
   u_patch_crossbar                            1.71    507    1.70    507     -0.00
   u_patch_sum                                 1.36    402    1.37    402     +0.01
   u_register_ring.u_datapath_segment          1.33   2600    1.29   2627     -0.04
   u_buffer_writer                             0.97    258    1.01    258     +0.04
   u_sliding_sum                               0.93    256    0.94    256     +0.01
   u_neighbor_majority                         0.59    124    0.62    124     +0.03
   u_register_ring.u_control_segment           0.45    645    0.45    650     -0.01
   u_memory_bist                               0.38    142    0.37    142     -0.01
   u_raw_readout                               0.21    153    0.21    153     +0.00
   u_core                                      0.09     17    0.09     17     -0.00
   u_reset_control                             0.08     18    0.08     18     -0.00
   patch_mem[*]                                0.06    272    0.06    272     -0.00
   raw_mem[*]                                  0.03    136    0.03    136     -0.00
   u_trigger_output                            0.03     37    0.03     37     +0.00
   u_clock_control                             0.01      1    0.01      1     -0.00
   (top level)                                 0.01      2    0.01      2     -0.00
   
   total                      42.81          40.40            347

The alignment line took 2.67 mW less in its registers and gates. It still
draws 1.29 mW, not the plan's estimate of about 0.5 mW, because every vector
still reaches the D pins of all 1,104 row flops (0.815 mW in P14j) and the
60 read pointers take every clk edge (0.369 mW). The hold repair took
0.31 mW less. The falling-edge stage adds 49 flops at 100 MHz to the sample
input (0.35 mW), and the clock tree grew by 445 buffers and 0.11 mW for the
54 new gates' subtrees. A gate for the pointers (P14k) lowered their
register power by 0.06 mW but came out of the tree builder with a clock tree
0.45 mW larger, so it was taken back. In these trials the tree moved by up
to that much between layouts of the same RTL, more than the goal's margin
of 0.1 mW, so a change that moves the tree is judged on its own layout.

Trial runs
==========

Each trial ran on the commit named, with the change in the second column
where it was not yet committed.

.. table:: Trial layouts

   =======  ==========================================================  =======  =====  ========  ========  ========
   Run      Change                                                      Hold     Ring   Setup     Hold      Power
                                                                        cells    cells  slow, ns  fast, ns  mW
   =======  ==========================================================  =======  =====  ========  ========  ========
   P14base  release 1.3's sources, patch folded (e8fa6eb)               2,995    2,084  +0.721    +0.127    42.81
   P14a     ring gates, falling-edge capture (db52f97)                  stopped  n/a    n/a       n/a       not run
   P14b     stitch through inverters, outline floor (a220cc6)           stopped  n/a    -0.83     n/a       not run
   P14c     falling-edge flops above their pads (3156375)               3,177    1,931  +0.879    +0.121    not run
   P14d     ring pairs on one leaf, margins 0.05 and 0.06 ns            3,215    1,722  +0.813    +0.128    not run
   P14e     control gates lifted, macro +0.2 ns, read +0.6 ns           2,202    1,124  +1.025    +0.125    not run
   P14f     macro +0.4 ns, read +0.8 ns, fast margin 0.07 ns            stopped  n/a    -0.99     n/a       not run
   P14g     hold_options hook, macro +0.2 ns, read +0.6 ns (bec1d22)    649      133    +0.900    +0.071    43.97
   P14h     macro -0.1 ns, read +0.3 ns (81d02fd)                       538      155    +0.540    +0.070    43.74
   P14i     scan restitch, routed repair without its design repair      n/a      n/a    n/a       n/a       n/a
            (4754f33)
   P14j     circular alignment line (afc3f6b)                           345      37     +0.977    +0.072    40.38
   P14k     pointer gate (22fb3e8)                                      331      41     +1.035    +0.072    40.69
   =======  ==========================================================  =======  =====  ========  ========  ========

P14a stopped at placement, where the scan stitch met the inverted clock
net of the falling-edge flops. P14b and P14f stopped at routing, where the
router panicked in its routed repair with setup missed on the routed die
by the figure given. P14d's first attempt stopped on a fault of
``flow/ring_gates.tcl``, which
iterated over a buffer that it had removed; it was fixed and run again.
P14i's figures were not kept: its power run read the build folder while
P14j rebuilt it. Setup and hold are the flow's final timing, which sign-off's slack
check matched within 0.001 ns in P14g. P14k's gate lowered the pointers'
register power by 0.06 mW, but its clock tree came out 0.45 mW larger, so
the gate was taken back (0e96a2f) and run P14 builds P14j's layout.

Run P14
=======

Run P14 gave ``SIGNOFF PASS ctc_chip: 28 passed`` (lock not applicable in
its clone, which had no locked files beside it), every own check and its
cases, the power runs and the strict antenna deck passed, but ``make views``
failed::

   Error: views.tcl, 284 views: ctc_chip_fast.spef leaves nets without parasitics: clknet_leaf_0_clk_trunk_net_5
   FAIL views: check_parasitics fast

The tree builder had given the ring clock mux a leaf buffer of its own,
clkbuf_leaf_0_clk_trunk_net_5, and the test clock tap moved the mux's
input away and left that buffer driving nothing through routing and repair
to the final database. Sign-off's checks do not look for a cell without
loads. The tap now removes a buffer that it empties (commit f3773fc). Its
figures were those of trial P14j to the last digit (40.378 mW, 345 hold
cells), which showed the flow to repeat at 8 threads.

Run P15
=======

Run P15 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` at commit
f3773fc, from a clean clone beside the locked files with an empty
build folder. The sign-off command gave::

   SIGNOFF PASS ctc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock compared. All 14 steps of ``make signoff`` passed in 4,213 s
(layout 313 s, hold_margins 12 s, signoff 1428 s, floorplan 1 s, checks 45
s, check_cases 77 s, ring_map 0 s, release13 81 s, power 1339 s, power_case
25 s, views 24 s, views_case 5 s, handoff 1 s, antenna 862 s).
runs/signoff.csv now holds its figures.

.. table:: Release 1.3 against release 1.4

   ==================================  =============  =============
   Figure                              P13            P15
   ==================================  =============  =============
   hold repair cells                   3,333          347
   of them in u_register_ring          1,847          45
   workload power, typical corner      43.51 mW       40.40 mW
   setup, func and bist, slow corner   +0.494 ns      +0.990 ns
   worst hold, every mode and corner   +0.097 ns      +0.071 ns
   trigger latency                     13.61 cycles   13.68 cycles
   BIST on the netlist                 12,296 cycles  12,296 cycles
   chains                              8, 905 to 906  8 of 920
   placed cells                        31,488         30,207
   routed cells                        36,784         32,798
   utilization                         52.9%          52.0%
   IR drop                             0.33%          0.29%
   mutants                             100% and 90%   100% and 90%
   ==================================  =============  =============

By capturing unit the hold cells lie in the macros' wrappers (231, the
macros' own input hold), several units (52), the ring (45) and the sample
input (15). The views read back within 0.002 ns of sign-off, and the hand-
off GDS is the final layout's. The strict antenna deck found 0 markers on
its GDS. The kit's extra DRC rules run on its GDS in a configuration and
folder of their own beside the release run.

Open
====

* The clk tree targets of the specification (3.0 ns, 0.15 ns) are missed,
  as in every release; signoff/pending gives run P15's figures.
* The workload meets its power goal by about 0.1 mW. In the trials the
  clock tree of one RTL moved by up to 0.45 mW between layouts, so the goal
  is met by this layout and not with a margin for such a move.
* The macro inputs keep most of the hold cells. Later macro clock pins
  were tried in P14e to P14g and cost power and cells.
* The routed-die margins (0.05 and 0.07 ns) rest on release 1.2's
  measurement of the reroute after the repair, not measured again here.
* The alignment miter proves the line at ALIGN_DEPTH = 24 on the RTL with a
  latch-and-AND model of the clock gate; the random simulation runs the
  kit's gate model. Scan shift, the ring's own copy logic and the netlist
  lie outside it. The ring gate bench is a random simulation with scan_en
  low, not a proof.
* The router's routed repair runs without its design repair, because the
  router panicked there (tools/README.rst).
* Run P14 ran in a clone without the locked files beside it, so its lock
  check was not applicable; run P15 compared them.

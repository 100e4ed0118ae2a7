# lyonesse-ctc: sector cluster trigger chip

`ctc_chip` is the cluster trigger for one hexagonal sector of a Cherenkov
telescope camera, in IHP SG13G2 at 120 MHz. It takes 12 trigger channels of
4 bits at 100 MS/s, forms 12 patch sums through a programmable crossbar,
discriminates each patch at two thresholds, applies a next-neighbour
majority and drives two trigger outputs. Six two-port 512x32 SRAMs keep
5.12 us of raw and patch history, read out on a byte-wide port after a camera
accept. Configuration and status travel over a register ring that threads
every chip of the camera. The chip has an 88-pad ring, memory BIST over the
macros' own BIST ports and 8 scan chains. `ctc_chip_long` is the same chip
with six 1024x32 SRAMs, 10.24 us of history, for accepts up to 7 us after
their event. `ctc_chip_fast` is ctc_chip at 140 MHz, its speed grade, with
ro_clk and trig_clk at 70 MHz. All three levels are built from one source;
the defines CTC_LONG and CTC_FAST select the other two.

![Routed layout of ctc_chip, run P20](doc/images/layout.png)

**Release 1.6 is signed off on all three levels.** It fixes the BIST
sequencer's abort (a datapath reset that aborts a run ends bist_running at
the end of cycle C+3, and the macros' BIST_EN falls two edges after the
last access, review R58) and the patch word of that reset's own load,
which reads zero because its readback read was not made (review R59), and
it adds the 140 MHz speed grade ctc_chip_fast. Its layouts even out the
clk tree on the routed die: the routed repair stage runs three times and
sizes the tree's buffers and inverters into a window of arrivals for each
level. Run P20 (`make signoff` with `SIGNOFF_FLAGS=--record`, once for
each level in three clean clones of commit 105f0dc beside the locked
files, record `runs/p20_clock_tree.rst`) gave `SIGNOFF PASS` with 29
checks passed on ctc_chip, ctc_chip_long and ctc_chip_fast, and every own
check of `make signoff` passed on every level. Later commits change
documents, the run record and the pending list's text only.

## Targets and results

Figures come from run P20 (commit 105f0dc); the run names refer to
`runs/`. Sign-off figures are the `signoff` command's own, on parasitics
extracted from the routed layout, over the func, bist and shift modes at
the slow (1.08 V, 125 C), typical and fast corners with 5% OCV. Each level
is one flat layout, so its timing is flat. ctc_chip_fast runs clk at
7.143 ns and ro_clk and trig_clk at 14.286 ns in func and bist; its other
targets are ctc_chip's.

| Target | Specification | ctc_chip | ctc_chip_long | ctc_chip_fast |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in func, bist and shift | PASS, 29 passed | PASS, 29 passed | PASS, 29 passed |
| Setup, slow corner, 5% OCV | 0 ns or better; bar +0.4 ns (fast grade +0.35 ns) in func and bist | +0.842 ns; shift +5.213 ns | +0.668 ns; shift +5.645 ns | +0.545 ns (+0.363 ns at the fast corner, a trigger output, review R57); shift +1.208 ns |
| Hold, slow and fast corners | 0 ns or better | +0.071 ns | +0.071 ns | +0.071 ns |
| Clocks | clk from a pad, 250 ps setup and 50 ps hold uncertainty; ro_clk and trig_clk divided | met | met | met |
| Sample input, readout, trigger outputs, ring | 1.0 to 4.0 ns; 7.0 ns and 1.0 ns against ro_clk; 7.0 ns and 10 pF against trig_clk; 22 ns | met | met | met |
| Outline | 6,580 um wide (south row), height from 52% utilization | 6,580.00 x 1,270.08 um, 8,357,126 um2 | 6,580.00 x 1,493.10 um, 9,824,598 um2 | 6,580.00 x 1,270.08 um, 8,357,126 um2 |
| Core utilization | 52% | 52.1% | 51.9% | 52.1% |
| History and accept | 512 and 1,024 vectors | 512 vectors, lookback 0 to 255 | 1,024 vectors, lookback 0 to 800 | 512 vectors, lookback 0 to 255 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 113.70 ns (13.64 cycles) | 113.99 ns (13.68 cycles) | 101.05 ns (14.15 cycles) |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped | 100.02 vectors/us, 0 dropped | 100.02 vectors/us, 0 dropped |
| BIST on the netlist | all six macros through their BIST ports, within 40,000 cycles | 12,296 cycles | 24,584 cycles | 12,296 cycles |
| Hold repair | at most 1,700 cells, 300 of them captured in the register ring | 551 cells, 264 in the ring | 329 cells, 256 in the ring | 282 cells, 82 in the ring |
| Power, workload, typical corner | ctc_chip at most 40.5 mW; the other levels reported against it | 40.39 mW | 41.49 mW | 42.72 mW |
| Scan | 8 chains within 10% | 920 and 921 flops, 2 lockup latches | 922 and 923 flops, 2 lockup latches | 920 and 921 flops, 2 lockup latches |
| Signal layers, grid | Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2; TM2.bR | met | met | met |
| Static IR drop, EM | 3% per rail; technology LEF limits | 0.29% (3.5 mV); met | 0.33% (4.0 mV); met | 0.31% (3.7 mV); met |
| DRC, LVS, antennas | no violation | 0, clean; strict antenna deck 0 markers | 0, clean; strict antenna deck 0 markers | 0, clean; strict antenna deck 0 markers |
| Testbench | twelve runs; mutants 85% and 70%; coverage 90% | 100% and 80%; 100% of lines and branches | 100% and 80%; 100% of lines and branches | 100% and 80%; 100% of lines and branches |
| Bench time | 40 s for all twelve runs | 121 s (missed) | 112 s (missed) | 132 s (missed) |
| clk tree, flow's final timing | latency 3.0 ns, spread 0.15 ns per region | 3.314 ns (missed), 0.141 ns (met in every region) | 3.332 ns (missed), 0.183 ns under the patch macros (missed; 0.139 and 0.101 ns elsewhere) | 3.251 ns (missed), 0.184 ns in the west block (missed; 0.145 and 0.111 ns elsewhere) |

The bench times are sign-off's "runs took" figures with three levels'
sign-off runs side by side on this machine.

The VDD current and power by group of every level, workload and BIST at
the typical and fast corners, are given in the integration notes.

## Status

Closed in release 1.6: the BIST abort on every level (bist_running ends
at the end of C+3, BIST_EN falls at the macros at the end of C+5 with both
ports idle through the end of C+7, the first write after the reset at the
end of C+8); the patch word of a load whose readback read fell while BIST
held the ports, which reads zero (ring maps, interface sections 6.3 and
10); the 140 MHz grade with its clk reset synchronizer placed halfway to
the falling-edge ro_clk register, whose reset recovery is a half clk
period; ctc_chip's power goal (40.39 mW against 40.5 mW), with the clock
tree's leaves aimed at 120 ps of slew at the registers; the hold repair bar
in the register ring on every level, with ctc_chip's ring test clock tap
0.2 ns after the clk copies as on the other levels; the clk tree's spread
on the routed die, from 0.288, 0.199 and 0.274 ns at the widest region in
run P19 to 0.141, 0.183 and 0.184 ns, within the figures listed before
release 1.6 on ctc_chip and ctc_chip_fast; every level held to its
synthesized and placed checksums of run P19 in CI and in `make signoff`,
and to its final checksum of run P20 in `make signoff`.

Open, and what a reader should know:

- The specification's clk tree targets (latency at most 3.0 ns, spread at
  most 0.15 ns per region) are missed on every level: the latency
  everywhere, the spread under ctc_chip_long's patch macros (0.183 ns) and
  in ctc_chip_fast's west block (0.184 ns). Against the figures listed
  before release 1.6, ctc_chip's latency of 3.314 ns is 6 ps over
  3.308 ns, ctc_chip_long's spread 0.008 ns over 0.175 ns and
  ctc_chip_fast's latency of 3.251 ns 0.127 ns over 3.124 ns; the other
  three figures are met. The routed repair passes reach their windows on
  the wires they read, and the nets of swapped cells, laid anew, move
  their branches by up to 0.05 ns. With two passes (trial P20e)
  ctc_chip_long met both its figures but the other levels did not
  (`clk-tree-targets` in `signoff/pending`, with the trials). Sign-off's
  clock, port skew and slack checks pass.
- The trigger outputs of ctc_chip_fast meet the 7.0 ns of trig_clk at
  70 MHz only by the lag of the trig_clk pad path behind the trig
  registers', which follows the divider's placement: +0.363 ns at the fast
  corner in run P20 (review R57).
- The sign-off antenna check cannot see the inputs of the bond pads and
  output pads, whose LEF gives no gate area. `signoff/pending` lists it as
  a `tool:` row, retried in run P20; the kit's antenna deck in its strict
  form (`make check-antenna`) stands in.
- The bench's twelve runs take 112 to 132 s in sign-off's bench check with
  three levels' sign-off runs side by side, over the limit of 40 s.
- Mutants 90, 98 and 106 (the BIST pair's clock gate enable held, inverted
  or without its clear) and 93 (`vec_gap` never reset) survive on every
  level; 16 of 20 control mutants are caught, against the limit of 70%.
  The bench needs a check that tells them from the design.
- After an abort, bist_running reads 0 while the BIST sequencer finishes
  its LEAVE steps, to the end of C+8, and a start in that window would be
  refused. No start can arrive so soon, as loads are spaced by the ring
  handshake.
- The bench's abort checks use fixed cases: the timestamp four ring_clk
  edges after a reset is bounded to 1 to 511 rather than matched against
  the vector record, the start load's snapshot is not checked where a run
  is left running, the patch word is checked at three fixed cuts in March
  elements 9 and 10 (not in the mask pass, nor with samples streaming),
  and at 7.143 ns the last cut leaves about 2 us between the reset word's
  shift and its load.
- Nothing keeps the rows above the long level's west block fence free of
  cells, on which its metal density windows rest (reviews R48 and R55).
  The layout passed sign-off's density rules.
- The SRAM wrapper `sram_2p_512x32` holds the 1024x32 macro under
  CTC_LONG, so its name misstates the long level's memory (review R54).
- The kit's extra DRC rules are left out of the main runs, as a release of
  over 10,000 cells does, and run in configurations of their own
  (`signoff/ctc_chip_drc_extra.toml`, `signoff/ctc_chip_long_drc_extra.toml`);
  they were not run on run P20's GDS.
- No release run with the release bars was made: the sign-off command
  takes `--record` and `--release` only in runs of their own.
- The Pad.fR markers where a bond pad meets its I/O cell are the kit's and
  not counted by sign-off.
- The alignment line's equality with release 1.3's is proved for
  ALIGN_DEPTH = 24 on the RTL, and the ring gate bench is a random
  simulation with scan_en low; both run on each level. Scan shift, the
  ring's copy logic and the netlist lie outside them.
- The router panicked in its routed repair's design repair in 6 of about
  15 layouts of release 1.4; that repair runs without it (tools/README.rst).

## Release 1.6

Release 1.6 is built by `make signoff` from this commit, which lays out and
signs off the three levels side by side (`LEVELS=` names one or two).
Integration receives the views that `make views` builds from each level's
final database (make signoff does this), reads `doc/integration.rst`, and
finds the spare cells in each layout folder's `reports/spare_cells.txt`.
The views of ctc_chip are in `build/views/`, and those of the other levels
in `build/ctc_chip_long/views/` and `build/ctc_chip_fast/views/`, each
named after its level:

| View | ctc_chip | ctc_chip_long and ctc_chip_fast |
|---|---|---|
| GDS with seal ring and fill | `ctc_chip.gds` | `LEVEL.gds` |
| LEF abstract | `ctc_chip.lef` | `LEVEL.lef` |
| Liberty, slow, typical and fast | `ctc_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `LEVEL_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlist, without and with supply pins | `ctc_chip.v`, `ctc_chip_pg.v` | `LEVEL.v`, `LEVEL_pg.v` |
| SPEF, slow, typical and fast | `ctc_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `LEVEL_slow.spef`, `_typ.spef`, `_fast.spef` |
| SDC of each mode | `ctc_chip_func.sdc`, `_bist.sdc`, `_shift.sdc` | `LEVEL_func.sdc`, `_bist.sdc`, `_shift.sdc` |
| pad map | `ctc_chip_pads.rst`, `.csv` | `LEVEL_pads.rst`, `.csv` |
| ring register map | `doc/ring_map.rst` | `doc/ring_map_long.rst`, `doc/ring_map_fast.rst` |

The views are built, not committed. The read-back holds each mode's setup
and hold at the slow and fast corners within 2% of the period of sign-off's,
and the LEF's pins to the GDS labels and the netlist's ports. `make
check-handoff-gds` holds the view GDS to the final layout's by its checksum.
All three levels have release 1.4's ports, pad order and ring fields, with
the long level's lookback, readback address and written count wider; its
west and east pads are spread over the taller edges.

## Earlier releases

To rebuild an earlier release, check out its commit into an empty build
folder and run `make signoff` there.

| Release | Commit | Signed off in | What it is |
|---|---|---|---|
| 1.5 | d11f6e6 | release run R6 (`runs/r6_release.rst`) | ctc_chip_long added, ctc_chip kept as release 1.4; the long level's last signed-off layout (42.00 mW, 103 minutes for both levels) |
| 1.4 | b5374ca | release run R5 (`runs/r5_release.rst`) | ctc_chip's last signed-off layout; 40.40 mW (64 minutes) |
| 1.3 | 3b1a55c | release run R4 (`runs/r4_release.rst`) | a metal-only change on release 1.2's layout; its `make signoff` rebuilds release 1.2, applies the change into `build/eco/layout` and signs that off (70 minutes); `make signoff-r12` there signs off release 1.2 alone |
| 1.2 | a359b56 | release run R3 (`runs/r3_release.rst`) | ALIGN_DEPTH = 24 and the spare cells, 43.50 mW (66 minutes) |
| 1.1 | e581b5d | release run R2 (`runs/r2_release.rst`) | ALIGN_DEPTH = 8, 39.29 mW |
| 1.0 | 426de11 | release run R1 (`runs/r1_release.rst`) | 56.45 mW |

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.
The miter's proof takes SBY (`sby`). Every target takes the level as
`TOP=ctc_chip` (the default), `TOP=ctc_chip_long` or `TOP=ctc_chip_fast`;
the other two levels build in `build/ctc_chip_long/` and
`build/ctc_chip_fast/`.

| Command | What it does |
|---|---|
| `make test` | the CI suite, on the three levels side by side: sign-off lock, design, bench, coverage and mutants; the width lint; the alignment miter and the ring gate bench; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check; the ring map check; all with their bad cases; every level's synthesized netlist and placed DEF against run P19's; the bench's failing cases; the long level's bench on ctc_chip's depth, which must fail (24 minutes for the three levels side by side in a CI dry run of commit ac97d4e on a quiet machine; 68 minutes for commit a3ec60c with three sign-off runs on the same machine) |
| `make signoff` | on the three levels side by side: clean rebuild to GDS, the hold margin table, the synthesized netlists against run P19's checksums and the final DEFs against run P20's, the whole sign-off run (`signoff/ctc_chip.toml`, `signoff/ctc_chip_long.toml`, `signoff/ctc_chip_fast.toml`), the project's own checks (scan shift, four-state run, netlist BIST, accept against a BIST start, current density, latency, wires over the macros, hold bars, floorplan, ring map, width lint, clock gate report, the miter and the ring gate bench) and their bad cases, the power runs, the hand-off views with their read-back and the hand-off GDS check, and the strict antenna deck (178, 192 and 187 minutes for ctc_chip, ctc_chip_long and ctc_chip_fast in run P20, side by side in clones of their own); `LEVELS=` names one level, `SIGNOFF_FLAGS=--release` gives the release bars, `--record` renews the level's rows of `runs/signoff.csv` |
| `make power` | power of the workload and of one BIST run at the typical and fast corners, each in a sign-off configuration and folder of its own, with the VDD current, the full-rate estimate (`make power-stream`) and the check that the BIST window holds one whole March run (`make bist-window`) |
| `make gds` | synthesis through the GDS into the level's `layout/` folder |
| `make hold-margins` | the final database timed with the parasitics of each repair stage and the routed-die repair's own view, and each one's hold optimism against the extracted wires |
| `make bench-sweep` | the level's twelve bench runs at clk periods from 7.0 to 8.4 ns with three sweep seeds, outside CI (`SWEEP_PERIODS`, `SWEEP_SEEDS`), in `checks/bench_sweep/` |
| `make case-bench-accept`, `make case-bench-timestamp` | the bench on a raw_readout that takes accepts a cycle late and on a buffer writer whose datapath reset keeps the timestamp; each must end in BENCH FAIL |
| `make trial-report` | the final timing of the level's layout by class of path (read paths of each macro, paths into the macros, read registers into their loads, logic paths with their units, reset recovery, ring crossings, forwarded clock outputs) in `reports/trial_paths.txt` |
| `make hold-causes` | hold-repair cells of the final DEF by cause and by capturing unit; fails above 1,700 cells or 300 in the register ring |
| `make lint-widths` | width findings of the RTL's elaboration, and literal widths beside depth names (`case-lint-widths` gives its bad cases) |
| `make check-frozen` | the level's final DEF against run P20's checksum (`check-frozen-synth` and `check-frozen-placed` for the synthesized netlist and the placed DEF, `case-frozen` its bad case) |
| `make check-align-miter`, `make check-ring-gates` | the alignment line and the ring segments against release 1.3's modules (`case-align-miter` and `case-ring-gates` give their bad cases) |
| `make views` | hand-off views of the final database in `FINAL_LAYOUT` into the level's `views/` folder (GDS, LEF, Liberty and SPEF per corner, netlists with and without supplies, mode SDCs, pad map), read back and compared with the sign-off report |
| `make check-ring-map` | the level's committed ring map against the one generated from `rtl/ctc_pkg.sv` |
| `make check-antenna` | the kit's antenna deck in its strict form on the final GDS (about 20 minutes) |
| `signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR` | the kit's extra DRC rules on ctc_chip's final GDS (about 90 minutes); `signoff/ctc_chip_long_drc_extra.toml` for the long level |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-macro-wires`, `make check-handoff-gds` | no signal wire over a macro outline in the final DEF; the view GDS is the final layout's |
| `make doc-pictures` | the layout picture, the spare cluster picture and the congestion map into `doc/images/` (names ending in `_long` and `_fast` for the other levels) |
| `python3 scripts/power_groups.py A B` | power by cell group and unit from two runs' `power/instances.tsv` |

`build/` may be a link to a cache folder; CI starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ctc_pkg.sv` holds the ring layout and the level's depth |
| `tb/` | reference model, testbench and SRAM model of every level |
| `designs/` | the design descriptions of ctc_chip_long and ctc_chip_fast (`design.json` is ctc_chip's) |
| `tests/` | benches of the own checks and release 1.3's alignment line and ring segments as their reference; `tests/cases/` holds bad inputs they must reject |
| `doc/` | specification, interface, ring maps, design review, integration notes |
| `constraints/` | SDC by mode and interface; each level's mode files set its clk period and source the shared ones |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, extraction, fill and view scripts; `flow/levels/` holds each level's settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, specification limits and the pending list |
| `scripts/` | the project's own checks, test runners and generators |
| `runs/` | run table and run records |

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

![Routed layout of ctc_chip_long, run P16](doc/images/layout_long.png)

**Release 1.5 is signed off. Release 1.6, the speed grade ctc_chip_fast,
is in progress and not signed off**: its first part, the level, its bench
at 7.143 ns and its trial layouts, has landed (section "Release 1.6, first
part" below). ctc_chip and ctc_chip_long are still releases 1.4 and 1.5,
and `make signoff` rebuilds and checks both as before.

Release 1.5 adds ctc_chip_long and keeps ctc_chip
exactly as release 1.4: ctc_chip synthesizes to release 1.4's netlist byte
for byte and rebuilds its final DEF with run P15's checksum
(854bebfac207931941078524f9ca3692), which `make signoff` checks. The long
level has 201 rows by the utilization rule (die 6,580 x 1,493.10 um), its
macro clock pins 0.5 ns ahead of the registers for the 1024x32's slower
read, the ring's test clock tap 0.2 ns after the copies, and its west block
fence held to 400 um of the core's height so that the kit's metal density
windows over the datapath pass. Every width that follows the buffer depth
derives from ADDR_BITS, and a width lint of both levels guards it.

Run P16 (`make signoff` with `--record` at commit 1a599b8, once for each
level, from clean checkouts) gave `SIGNOFF PASS ctc_chip: 29 passed` and
`SIGNOFF PASS ctc_chip_long: 29 passed` in all three modes, and all 16 steps
of each level passed, every own check with its failing cases, the power
runs, the views' read-back (within 0.002 ns) and the strict antenna deck
included (record `runs/p16_release15.rst`). ctc_chip's final DEF came out
with release 1.4's checksum and its figures equal to run P15's.

Release run R6 (`make signoff` with `SIGNOFF_FLAGS=--release` at the
release commit d11f6e6, from a clean clone) rebuilt both final DEFs with
run P15's and run P16's checksums and gave `SIGNOFF PASS ctc_chip: 30
passed` and `SIGNOFF PASS ctc_chip_long: 30 passed` with the release bars,
each record check agreeing with its level's 19 main figures. All 16 steps
of each level passed, side by side in 103 minutes, and the kit's extra DRC
rules passed on the long level's GDS of run P16, equal to R6's by strmcmp,
in a run of their own (record `runs/r6_release.rst`).

## Targets and results

Figures come from run P16 (commit 1a599b8, `make signoff --record` once for
each level), which release run R6 (commit d11f6e6) repeats; the run names
refer to `runs/`. Sign-off figures are the
`signoff` command's own, on parasitics extracted from the routed layout,
over the func, bist and shift modes at the slow (1.08 V, 125 C), typical and
fast corners with 5% OCV. Each level is one flat layout, so its timing is
flat. ctc_chip's figures are release 1.4's (run P15) to the last digit, as
its layout is.

| Target | Specification | ctc_chip (release 1.4's layout) | ctc_chip_long | Run |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS in func, bist and shift | 29 passed; 30 with the release bars | 29 passed; 30 with the release bars | P16, R6 |
| Final DEF | ctc_chip: release 1.4's | 854bebfac207931941078524f9ca3692, run P15's | 6dec7a75b6526916894de31a15c304ed, new | P16 |
| Setup, slow corner 1.08 V 125 C, 5% OCV | 0 ns or better in every mode; +0.4 ns in func and bist | +0.990 ns (func, bist), +5.797 ns (shift) | +0.516 ns (func, bist; a read path of patch_mem[1]), +6.696 ns (shift) | P16 |
| Hold, slow and fast corners | 0 ns or better | +0.071 ns (shift, fast) | +0.071 ns (func and bist, fast) | P16 |
| Core clock | 120 MHz from a pad, 250 ps setup and 50 ps hold uncertainty | met in every mode and corner | met in every mode and corner | P16 |
| Sample input, readout, trigger outputs, ring | 1.0 to 4.0 ns; 7.0 ns and 1.0 ns against ro_clk; 7.0 ns and 10 pF against trig_clk; 22 ns | met | met | P16 |
| Outline | 6,580 um wide (south row), height from 52% utilization; die_area_um2 at most 8,357,127 and 9,874,343 | 6,580.00 x 1,270.08 um, 8,357,126 um2 | 6,580.00 x 1,493.10 um (201 rows), 9,824,598 um2 | P16 |
| Core utilization | 52% | 52.0% | 52.0% | P16 |
| History and accept | 512 and 1,024 vectors | 512 vectors, lookback 0 to 255 | 1,024 vectors, lookback 0 to 800 (L), a larger setting taken as 800, accept up to 7 us after its event | P16 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 13.68 cycles | 13.65 cycles (113.73 ns) | P16 |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped | 100.02 vectors/us, 0 dropped | P16 |
| BIST on the netlist | all six macros through their BIST ports, within 40,000 cycles | 12,296 cycles | 24,584 cycles | P16 |
| Hold repair | at most 1,700 cells, 300 of them captured in the register ring | 347 cells, 45 in the ring | 306 cells, 171 in the ring | P16 |
| Power, workload, typical corner | ctc_chip at most 40.5 mW; the long level reported against it | 40.40 mW | 42.00 mW (ctc_chip 40.40 mW): macros +1.85 mW, clock tree +0.06 mW, repair and logic -0.35 mW | P16 |
| Scan | 8 chains within 10% | 8 of 920 flops, 2 lockup latches | 8 of 922 to 924 flops, 2 lockup latches | P16 |
| Signal layers, grid | Metal1 to Metal5; grid on Metal5, TopMetal1, TopMetal2; TM2.bR | met | met | P16 |
| Static IR drop, EM | 3% per rail; technology LEF limits | 0.29% (3.5 mV); met | 0.32% (3.9 mV); met | P16 |
| DRC, LVS, antennas | no violation | 0, clean; strict antenna deck 0 markers | 0, clean (metal density windows at 26.6% and more); strict antenna deck 0 markers | P16 |
| Testbench | twelve runs, 40 s; mutants 85% and 70%; coverage 90% | 100% and 90%; 99.58% of lines, 99.69% of branches | 100% and 90%; 99.58% of lines, 99.69% of branches | P16 |
| Bench time | 40 s for all twelve runs | 52 s in run P16 on a loaded machine, 30 s in a CI run | 49 s in run P16, 31 s in a CI run | P16 |
| Width lint | no width finding in the RTL | passes | passes | P16 |

The VDD current of the long level's core cells and macros is 22.7 mA on the
workload at 1.20 V and at most 67.2 mA, in BIST at the fast corner's 1.32 V
(ctc_chip 21.3 and 56.5 mA, run P16). The integration notes give both
levels' currents and power by group.

## Release 1.6, first part: ctc_chip_fast

ctc_chip_fast is ctc_chip's RTL, macros, package, pads and interface
budgets with clk at 7.143 ns in func and bist. Under the define CTC_FAST,
ro_clk leaves through a falling-edge copy of the divider, half a clk period
late, so that the readout board keeps 1.5 clk periods of setup at 70 MHz,
and the ring handshake takes one more step (acknowledge 8 clk periods after
the request is caught), so that a ring_load at the third ring edge after a
load is ignored and flagged in every clock phase. Its figures below come
from run P17 (trial P17d rebuilt at commit 84ef0a1, the flow's final timing
on extracted wires, not a sign-off run) and from the bench and own checks
named in the record `runs/p17_fast_trials.rst`. Its layout is not signed
off.

| Target | Specification | ctc_chip_fast | Run |
|---|---|---|---|
| Setup, slow corner, func and bist | +0.35 ns at 7.143 ns | +0.448 ns (a read path of patch_mem[1]); trials P17a to P17e: -0.196 to +0.512 ns | P17 |
| Hold | 0 ns or better | +0.074 ns (fast corner) | P17 |
| Readout against ro_clk at 70 MHz | 7.0 ns, 1.0 ns hold | +2.444 / +1.663 ns (slow), +3.093 / +1.937 ns (fast) | P17 |
| Trigger outputs against trig_clk at 70 MHz | 7.0 ns, 10 pF | +0.643 ns (slow), +0.095 ns (fast), review R57 | P17 |
| Outline | at most 8,431,744 um2, 142 to 145 rows | 142 rows, 6,580 x 1,270.08 um, 8,357,126 um2 | P17 |
| Core utilization | 52% | 51.7% (rule gives 141 rows, the floor is 142) | P17 |
| clk tree | 3.0 ns, 0.15 ns per region | 2.905 to 3.124 ns, spread up to 0.201 ns (missed, pending) | P17 |
| Hold repair | at most 1,700 cells, 300 in the ring | 288 cells, 119 in the ring | P17 |
| Trigger latency | 16 cycles (114.3 ns) | 12.62 cycles in the bench; 101.20 ns (14.17 cycles) pad to pad | P17 |
| BIST on the netlist | 40,000 cycles | 12,296 cycles at 7.143 ns | P17 |
| Scan | 8 chains within 10% | 8 of 920 and 921 flops, 2 lockup latches | P17 |
| Bench at 7.143 ns | twelve runs pass | 12 of 12; ctc_chip and ctc_chip_long 12 of 12 at 8.333 ns with the released stimulus | P17 |
| Period sweep | 7.0 to 8.4 ns, three seeds | 216 of 216 on the fast grade's RTL; ctc_chip's RTL fails its ring run at 7.0 and 7.143 ns (the fault of R52, fixed under CTC_FAST) | P17 |
| Mutants, coverage | 85% and 70%; 90% | 100% and 90%; 99.58% of lines, 99.69% of branches | P17 |
| Bench time | 40 s for all twelve runs | 83 s (68 s for ctc_chip) in sign-off's bench check on this machine, over the limit | P17 |

Closed in this part: the level (define, design description, sign-off
configuration with the locked limits, mode SDCs, flow settings, ring map),
CI on all three levels, the released levels held to their synthesized,
placed and final checksums with a failing case, the bench at 7.143 ns and
its failures classified, the ring handshake and the readout at 70 MHz,
the trial layouts with the read path offsets, ring tap, clk trunk and
ro_clk register placement chosen from their paths. Open: the sign-off of
the level, its power runs, views and decks (the second part of the
release), the trigger outputs' margin at the fast corner (review R57),
and the clk tree targets.

## Status

Closed: both levels from one source (the define CTC_LONG, widths from
ADDR_BITS, the width lint with its failing cases), the long level's
function (lookback up to 800, written count saturating at 1,024, BIST over
1,024 words, ring of 1,177 bits with its own map), the bench and model of
both levels with ctc_chip's twelve runs unchanged, the long level's floorplan
and clock offsets chosen by trials P16a to P16h, its west block fence and
ring test clock tap, the measured routed-die hold margins, sign-off of both
levels, every own check on both levels with its failing cases, the power
runs, views with their read-back, the hand-off GDS check and the strict
antenna deck on both levels. ctc_chip rebuilds release 1.4's final DEF,
which `make signoff` checks. The review of the plan of release 1.5 (R41 to
R47) and of the trials' changes (R48 to R50) is in `doc/design_review.rst`.

Open, and what a reader should know:

- ctc_chip_fast is not signed off. Its first part ends at the flow's final
  timing of trial layouts; no sign-off run, power run, view or deck was run
  on a fast layout (record `runs/p17_fast_trials.rst`).
- ctc_chip_fast's trigger outputs meet the 7.0 ns of trig_clk at 70 MHz
  only by the lag of the trig_clk pad path behind the trig registers', which
  follows the divider's placement: +0.095 ns at the fast corner in run P17
  (review R57).
- The specification's own clk tree targets (latency at most 3.0 ns, spread
  at most 0.15 ns per region) are missed on every level: ctc_chip 3.31 ns
  and 0.198 ns (release 1.4's layout), ctc_chip_long 3.63 ns and 0.175 ns
  (run P16), whose macro clock pins run 0.5 ns ahead of the registers, and
  ctc_chip_fast 3.124 ns and 0.201 ns (run P17), where they were pursued.
  The row `clk-tree-targets` in `signoff/pending` gives the figures and the
  attempts. Sign-off's clock, port skew and slack checks pass on the
  released levels.
- The sign-off antenna check cannot see the inputs of the bond pads and
  output pads, whose LEF gives no gate area. `signoff/pending` lists it as a
  `tool:` row; the kit's antenna deck in its strict form (`make
  check-antenna`) stands in on both levels' GDS (run P16).
- The bench's twelve runs are over the limit of 40 s: sign-off's bench
  check on this machine, quiet, reported 83 s for ctc_chip_fast and 68 s
  for ctc_chip (commit d684740), where release 1.5's ctc_chip runs took
  30 s in a CI run of run P16 and take 54 s here one at a time. The fast
  grade's runs are 16% longer than ctc_chip's by instruction count, since
  each vector spans more clk cycles, and the ring run of every level grew
  by 3 to 4% with its loads at the third and fourth ring edges.
- The ring run's check of the handshake at 7.143 ns shows the fault of
  review R52 only with ring_clk 1% slow (50.5 ns), which the interface now
  allows; at exactly 50.0 ns the five-step acknowledge comes 1 ps after ring
  edge 1.
- Mutants 93 (`vec_gap` never reset) and 110 (`bist_active` dropped from
  the accept's admission) survive on every level; the record of run P16
  shows why no port can tell either from the design.
- Nothing keeps the rows above the long level's west block fence free of
  cells, on which its metal density windows rest (lowest 26.6% against
  25%). The layout is deterministic and passes; a moved placement would
  fail only in `make signoff` (reviews R48 and R55). A placement blockage
  holds them when the long level is next laid out.
- The SRAM wrapper `sram_2p_512x32` holds the 1024x32 macro under
  CTC_LONG, so its name misstates the long level's memory (review R54). It
  is renamed when the released netlists next change.
- The long level's tap offset of 0.2 ns was chosen on the full-height fence;
  on the built fence the ring takes 171 hold cells against its bar of 300
  (review R49).
- The kit's extra DRC rules are left out of the main runs, as a release of
  over 10,000 cells does, and run in configurations of their own
  (`signoff/ctc_chip_drc_extra.toml`, `signoff/ctc_chip_long_drc_extra.toml`).
  ctc_chip's passed on release 1.4's GDS in 4,985 s (run R5's record),
  and the long level's on its GDS of run P16 in 9,502 s (record
  `runs/r6_release.rst`).
- The Pad.fR markers where a bond pad meets its I/O cell are the kit's and
  not counted by sign-off.
- The alignment line's equality with release 1.3's is proved for
  ALIGN_DEPTH = 24 on the RTL, and the ring gate bench is a random
  simulation with scan_en low; both run on each level. Scan shift, the
  ring's copy logic and the netlist lie outside them.
- The macro inputs keep 281 hold cells on ctc_chip and 93 on the long level,
  the macros' own input hold of 0.36 ns at the fast corner against a
  register's clock to Q.
- ctc_chip's workload power meets its goal by 0.10 mW, on release 1.4's
  layout, which this release does not change.
- The router panicked in its routed repair's design repair in 6 of about
  15 layouts of release 1.4; that repair runs without it (tools/README.rst).

## Release 1.5

Release 1.5 is built by `make signoff` from this commit, which lays out and
signs off both levels side by side (`LEVELS=ctc_chip` or
`LEVELS=ctc_chip_long` for one). Integration receives the views that `make
views` builds from each level's final database (make signoff does this),
reads `doc/integration.rst`, and finds the spare cells in each layout
folder's `reports/spare_cells.txt`:

| View | ctc_chip, in `build/views/` | ctc_chip_long, in `build/ctc_chip_long/views/` |
|---|---|---|
| GDS with seal ring and fill | `ctc_chip.gds` | `ctc_chip_long.gds` |
| LEF abstract | `ctc_chip.lef` | `ctc_chip_long.lef` |
| Liberty, slow, typical and fast | `ctc_chip_slow.lib`, `_typ.lib`, `_fast.lib` | `ctc_chip_long_slow.lib`, `_typ.lib`, `_fast.lib` |
| netlist, without and with supply pins | `ctc_chip.v`, `ctc_chip_pg.v` | `ctc_chip_long.v`, `ctc_chip_long_pg.v` |
| SPEF, slow, typical and fast | `ctc_chip_slow.spef`, `_typ.spef`, `_fast.spef` | `ctc_chip_long_slow.spef`, `_typ.spef`, `_fast.spef` |
| SDC of each mode | `ctc_chip_func.sdc`, `_bist.sdc`, `_shift.sdc` | `ctc_chip_long_func.sdc`, `_bist.sdc`, `_shift.sdc` |
| pad map | `ctc_chip_pads.rst`, `.csv` | `ctc_chip_long_pads.rst`, `.csv` |
| ring register map | `doc/ring_map.rst` | `doc/ring_map_long.rst` |

The views are built, not committed. The read-back holds each mode's setup
and hold at the slow and fast corners within 2% of the period of sign-off's,
and the LEF's pins to the GDS labels and the netlist's ports. `make
check-handoff-gds` holds the view GDS to the final layout's by its checksum.
Both levels have release 1.4's ports, pad order and ring fields, with the
long level's lookback, readback address and written count wider; its west
and east pads are spread over the taller edges.

## Earlier releases

To rebuild an earlier release, check out its commit into an empty build
folder and run `make signoff` there.

| Release | Commit | Signed off in | What it is |
|---|---|---|---|
| 1.4 | b5374ca | release run R5 (`runs/r5_release.rst`) | ctc_chip alone, the new base that this release keeps; 40.40 mW (64 minutes) |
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
| `make test` | the CI suite, on the three levels side by side: sign-off lock, design, bench, coverage and mutants; the width lint; the alignment miter and the ring gate bench; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check; the ring map check; all with their bad cases; the released levels' synthesized netlists and placed DEFs against their releases'; the bench's failing cases; the long level's bench on ctc_chip's depth, which must fail (23 minutes for the three levels side by side in a CI run of commit 9924888) |
| `make signoff` | on the released levels side by side: clean rebuild to GDS, the hold margin table, the final DEFs against release 1.4's and 1.5's checksums, the whole sign-off run (`signoff/ctc_chip.toml`, `signoff/ctc_chip_long.toml`), the project's own checks (scan shift, four-state run, netlist BIST, accept against a BIST start, current density, latency, wires over the macros, hold bars, floorplan, ring map, width lint, clock gate report, the miter and the ring gate bench) and their bad cases, the power runs, the hand-off views with their read-back and the hand-off GDS check, and the strict antenna deck (103 minutes for both levels side by side in release run R6); `LEVELS=` names one level, `SIGNOFF_FLAGS=--release` gives the release bars, `--record` renews the level's rows of `runs/signoff.csv` |
| `make power` | power of the workload and of one BIST run at the typical and fast corners, each in a sign-off configuration and folder of its own, with the VDD current, the full-rate estimate (`make power-stream`) and the check that the BIST window holds one whole March run (`make bist-window`) |
| `make gds` | synthesis through the GDS into the level's `layout/` folder |
| `make hold-margins` | the final database timed with the parasitics of each repair stage and the routed-die repair's own view, and each one's hold optimism against the extracted wires |
| `make bench-sweep` | the level's twelve bench runs at clk periods from 7.0 to 8.4 ns with three sweep seeds, outside CI (`SWEEP_PERIODS`, `SWEEP_SEEDS`), in `checks/bench_sweep/` |
| `make case-bench-accept`, `make case-bench-timestamp` | the bench on a raw_readout that takes accepts a cycle late and on a buffer writer whose datapath reset keeps the timestamp; each must end in BENCH FAIL |
| `make trial-report` | the final timing of the level's layout by class of path (read paths of each macro, paths into the macros, read registers into their loads, logic paths with their units, reset recovery, ring crossings, forwarded clock outputs) in `reports/trial_paths.txt` |
| `make hold-causes` | hold-repair cells of the final DEF by cause and by capturing unit; fails above 1,700 cells or 300 in the register ring |
| `make lint-widths` | width findings of the RTL's elaboration, and literal widths beside depth names (`case-lint-widths` gives its bad cases) |
| `make check-frozen` | the final DEF of ctc_chip or ctc_chip_long against release 1.4's or 1.5's checksum (`check-frozen-synth` and `check-frozen-placed` for the synthesized netlist and the placed DEF, `case-frozen` its bad case) |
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

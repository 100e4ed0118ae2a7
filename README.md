# lyonesse-ctc: sector cluster trigger chip

`ctc_chip` is the cluster trigger for one hexagonal sector of a Cherenkov
telescope camera, in IHP SG13G2 at 120 MHz. It takes 12 trigger channels of
4 bits at 100 MS/s, forms 12 patch sums through a programmable crossbar,
discriminates each patch at two thresholds, applies a next-neighbour
majority and drives two trigger outputs. Six two-port 512x32 SRAMs keep
5.12 us of raw and patch history, read out on a byte-wide port after a camera
accept. Configuration and status travel over a register ring that threads
every chip of the camera. The chip has an 88-pad ring, memory BIST over the
macros' own BIST ports and 8 scan chains.

![Routed layout of release 1.4, run P15](doc/images/layout.png)

**Release 1.4 is signed off.** Release 1.4 is a new base, with every mask
made again, and has exactly the function of release 1.3 (commit 3b1a55c):
the same ports, pad order, ring fields and behaviour, the BIST start's clear
of bist_fail included. It recovers hold repair cells and power at their
causes. The alignment line is a circular buffer that clocks one row of 48
flops for each vector instead of all 1,104, each group of ring bits takes
its shift and update clocks from a matched pair of gates on one clock
buffer, the sample pads meet a falling-edge stage, the scan chains follow
the finished clock tree, and the hold repair keeps only margins derived from
measured estimate errors. Hold repair falls from 3,333 cells in release 1.3
to 347 (45 captured in the register ring), and the workload's power from
43.51 mW to 40.40 mW.

Run P15 (`make signoff` with `--record` at commit f3773fc, from a clean
checkout) gave `SIGNOFF PASS ctc_chip: 29 passed` in all three modes, and
every own check, power run, view and the strict antenna deck passed (record
`runs/p14_release14.rst`). The first record run, P14, signed off too but
failed the views' read-back on a clock buffer that the ring's test clock tap
had left driving nothing; the tap now removes it.

Release run R5 (`make signoff` with `SIGNOFF_FLAGS=--release` at the
release commit b5374ca, from a clean clone) rebuilt the final DEF with run
P15's checksum and gave `SIGNOFF PASS ctc_chip: 30 passed` with the release
bars, its record check agreeing with run P15's 19 main figures; all 14
steps passed in 64 minutes, and the kit's extra DRC rules passed on the
same GDS in a run of their own (record `runs/r5_release.rst`).


## Targets and results

Figures come from run P15 (commit f3773fc), which release run R5 (commit
b5374ca) repeats; the run names refer to `runs/`.
Sign-off figures are the `signoff` command's own, on parasitics extracted
from the routed layout, over the func, bist and shift modes at the slow
(1.08 V, 125 C), typical and fast corners with 5% OCV. The chip is one flat
level, so its timing is flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power | at most 40.5 mW on the workload (func, typical corner) since release 1.4, 50.8 mW before | 40.40 mW (release 1.3: 43.51 mW); pads 14.79, macros 5.04, registers 11.48, clock tree 5.95 (release 1.3: 14.85, 5.04, 13.83, 6.76) | P15 |
| Hold repair | at most 1,700 cells, 300 of them captured in the register ring (release 1.4) | 347 cells, 45 in the ring (release 1.3: 3,333 and 1,847) | P15 |
| Setup, slow corner 1.08 V 125 C, 5% OCV | 0 ns or better in func, bist, shift; +0.4 ns in func and bist since release 1.1 | +0.990 ns (func, bist), +5.797 ns (shift) | P15 |
| Hold, slow and fast corners | 0 ns or better | +0.072 ns (func and bist, fast), +0.071 ns (shift, fast), +0.173 ns (shift, slow), +0.202 ns (func, slow) | P15 |
| Core clock | 120 MHz from a pad, 250 ps setup and 50 ps hold uncertainty | met in every mode and corner; clk latency 3.05 ns | P15 |
| Sample input | 1.0 to 4.0 ns after smp_clk (100 MHz, asynchronous) | met, captured on the falling edge at the pads | P15 |
| Readout | 7.0 ns setup, 1.0 ns hold against ro_clk (60 MHz) | met at both corners | P15 |
| Trigger outputs | 7.0 ns against trig_clk (60 MHz), 10 pF | met at both corners | P15 |
| Ring | 20 MHz, asynchronous, 22 ns in and out | met | P15 |
| Modes | func, bist at 120 MHz, shift at 25 MHz | one SDC each; sdc, constrained, exceptions pass | P15 |
| Outline | 6,580 um wide (south row), height from 52% utilization; die_area_um2 at most 8,357,127 | 6,580.00 x 1,270.08 um, 8,357,126 um2, release 1.2's outline kept | P15 |
| Core utilization | 52% | 52.0%, release 1.2's outline with fewer cells (release 1.3: 52.9%) | P15 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, and Metal1 at pins; routing check, floorplan check and the check of wires over the macros pass | P15 |
| Power grid | Metal5, TopMetal1, TopMetal2; TM2.bR | release 1.2's grid script, unchanged | P15 |
| Static IR drop | 3% per rail | 0.29% (3.5 mV), pads as the only sources | P15 |
| DC electromigration | technology LEF limits | met on every supply segment and via | P15 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 13.68 cycles (114.0 ns): 12.25 from the testbench plus slow-corner pad delays | P15 |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped (testbench workload) | P15 |
| BIST | all six macros through their BIST ports, within 40,000 cycles | netlist run passes in 12,296 cycles; injected macro faults read fail | P15 |
| Scan | 8 chains within 10%, every register on a chain | 8 chains of 920 flops, stitched again behind the clock tree, 2 lockup latches, the 49 falling-edge capture flops at the heads of the chains; shift simulation passes | P15 |
| Size | about 32,000 cells, corrected to 31,500 as placed | 24,549 synthesized, 30,207 placed, 32,798 routed, 403 spare cells apart; the planned size is corrected to 30,207 as placed | P15 |
| Testbench quality | mutants 85% and 70%, coverage 90% | 100% and 90%; 99.58% of lines, 99.69% of branches | P15 |
| DRC and LVS | no violation | 0 and clean | P15 |
| Antennas | no violation | sign-off check passes; the strict deck, which sees the pad inputs too, finds 0 markers | P15 |
| Function of release 1.3 | the same aligned output and ring registers | the alignment miter (induction proof on all 12 channels and a random simulation) and the ring gate bench pass against release 1.3's modules, and fail on their bad cases | P15 |

The VDD current of the core cells and macros is 21.3 mA on the workload at
1.2 V, and at most 56.5 mA, in BIST at the fast corner's 1.32 V; the
integration notes (`doc/integration.rst`) give it for the workload, one BIST
run and an upper estimate at the full input rate, at both corners (run P15).

## Status

Closed: the specification and interface (`doc/`), the reference model and
the self-checking testbench (release 1.3's, with the restart case), the RTL
of every unit with its clock gates, constraints for the three modes,
synthesis, equivalence of the placed and final netlists with the RTL, the
floorplan with the pad ring in the plan's order and release 1.2's outline,
the power grid, scan with the chains stitched again behind the clock tree,
placement with read bands at the macros and the sample capture flops above
their pads, the spare cell clusters, the designed clk tree with the ring's
test clock tap and the ring's matched gate pairs, routing, the setup and
hold repair on the routed die, fill, the GDS with seal ring, the whole
sign-off run, the project's own checks, the hold bars (`make hold-causes`),
the power runs of the workload and of BIST at both corners, the hand-off
views with their read-back, the pad map and the ring map. The plan of
release 1.4 was reviewed (findings R37 to R40 in `doc/design_review.rst`),
and each finding is fixed and covered by a run.

Open, and what a reader should know:

- The specification's own clk tree targets (latency at most 3.0 ns, spread
  at most 0.15 ns per region) are missed: latency up to 3.31 ns and spread
  up to 0.198 ns under the raw macros in run P15 (release 1.3: 3.66 ns and
  0.235 ns). The row `clk-tree-targets` in `signoff/pending` gives the
  figures and the three attempts of release 1.1. Sign-off's clock, port skew and slack checks pass.
- The sign-off antenna check cannot see the inputs of the bond pads and
  output pads, whose LEF gives no gate area. `signoff/pending` lists it as a
  `tool:` row; the kit's antenna deck in its strict form (`make check-antenna`)
  stands in and finds 0 markers on the release GDS (run P15). The
  sign-off check, tried again in run P15 (signoff 1.6d), still reads the
  gate areas from the LEF alone.
- The kit's extra DRC rules are left out of the main run, as a release of
  over 10,000 cells does. They run in a configuration of their own
  (`signoff/ctc_chip_drc_extra.toml`), which passed on release 1.4's GDS
  in 4,985 s (run R5's record; the GDS of run P15, equal to R5's by
  strmcmp).
- The Pad.fR markers where a bond pad meets its I/O cell are the kit's and
  not counted by sign-off.
- The alignment line's equality with release 1.3's is proved for
  ALIGN_DEPTH = 24 on the RTL, with the clock gate as a latch and AND model
  and the copy register loading delay_update exactly under delay_copy; the
  random simulation runs the kit's gate model. Scan shift, the ring's copy
  logic and the netlist lie outside both checks. The ring gate bench is a
  random simulation with scan_en low, not a proof.
- The macro inputs keep 281 hold cells, the macros' own hold time of
  0.36 ns at the fast corner against a register's clock to Q. Later macro
  clock pins took more power and more cells in trials P14e to P14g.
- The workload's power meets its goal by 0.10 mW. In trials of the same
  RTL the clock tree moved by up to 0.45 mW between layouts, so a change
  that moves the tree must be judged on its own layout.
- The router panicked in its routed repair's design repair in 6 of about
  15 layouts; that repair now runs without it (tools/README.rst).
- The sign-off power check takes signals that share a value as independent
  (record P6 to P10); releases 1.2 to 1.4 read port B once per load, so
  their figure does not rest on that count.

## Release 1.4

Release 1.4 is built by `make signoff` from this commit. Integration
receives the views that `make views` builds from the final database in
`build/layout` (make signoff does this), reads `doc/integration.rst`, and
finds the spare cells in `build/layout/reports/spare_cells.txt`:

| View | File in `build/views/` |
|---|---|
| GDS with seal ring and fill | `ctc_chip.gds` |
| LEF abstract | `ctc_chip.lef` |
| Liberty, slow, typical and fast | `ctc_chip_slow.lib`, `ctc_chip_typ.lib`, `ctc_chip_fast.lib` |
| netlist, without and with supply pins | `ctc_chip.v`, `ctc_chip_pg.v` |
| SPEF, slow, typical and fast | `ctc_chip_slow.spef`, `ctc_chip_typ.spef`, `ctc_chip_fast.spef` |
| SDC of each mode | `ctc_chip_func.sdc`, `ctc_chip_bist.sdc`, `ctc_chip_shift.sdc` |
| pad map | `ctc_chip_pads.rst`, `ctc_chip_pads.csv` |
| ring register map | `doc/ring_map.rst`, generated from `rtl/ctc_pkg.sv` |

The views are built, not committed. The read-back holds each mode's setup
and hold at the slow and fast corners within 2% of the period of sign-off's,
and the LEF's pins to the GDS labels and the netlist's ports. `make
check-handoff-gds` holds the view GDS to the final layout's by its checksum.
The ports, the pad order, the ring's fields and the pad positions are those
of releases 1.0 to 1.3.

## Earlier releases

To rebuild an earlier release, check out its commit into an empty build
folder and run `make signoff` there.

| Release | Commit | Signed off in | What it is |
|---|---|---|---|
| 1.3 | 3b1a55c | release run R4 (`runs/r4_release.rst`) | a metal-only change on release 1.2's layout; its `make signoff` rebuilds release 1.2, applies the change into `build/eco/layout` and signs that off (70 minutes); `make signoff-r12` there signs off release 1.2 alone |
| 1.2 | a359b56 | release run R3 (`runs/r3_release.rst`) | ALIGN_DEPTH = 24 and the spare cells, 43.50 mW (66 minutes) |
| 1.1 | e581b5d | release run R2 (`runs/r2_release.rst`) | ALIGN_DEPTH = 8, 39.29 mW |
| 1.0 | 426de11 | release run R1 (`runs/r1_release.rst`) | 56.45 mW |

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.
The miter's proof takes SBY (`sby`).

| Command | What it does |
|---|---|
| `make test` | the CI suite: sign-off lock, design, bench, coverage and mutants; the alignment miter and the ring gate bench with their bad cases; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check; the ring map check; and their bad cases |
| `make signoff` | clean rebuild to GDS, the hold margin table, the whole sign-off run (`signoff/ctc_chip.toml`), the project's own checks (scan shift, four-state run, netlist BIST, accept against a BIST start, current density, latency, wires over the macros, hold bars, floorplan, ring map, clock gate report, the miter and the ring gate bench) and their bad cases, the power runs, the hand-off views with their read-back and the hand-off GDS check, and the strict antenna deck (64 minutes in release run R5, 70 in run P15); `SIGNOFF_FLAGS=--release` gives the release bars, `--record` renews `runs/signoff.csv` |
| `make power` | power of the workload and of one BIST run at the typical and fast corners, each in a sign-off configuration and folder of its own, with the VDD current, the full-rate estimate (`make power-stream`) and the check that the BIST window holds one whole March run (`make bist-window`) |
| `make gds` | synthesis through the GDS into `build/layout/` |
| `make hold-margins` | the final database timed with the parasitics of each repair stage, and each estimate's hold optimism against the extracted wires |
| `make hold-causes` | hold-repair cells of the final DEF by cause and by capturing unit; fails above 1,700 cells or 300 in the register ring |
| `make check-align-miter`, `make check-ring-gates` | the alignment line and the ring segments against release 1.3's modules (`case-align-miter` and `case-ring-gates` give their bad cases) |
| `make views` | hand-off views of the final database in `FINAL_LAYOUT` (default `build/layout`) into `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlists with and without supplies, mode SDCs, pad map), read back and compared with the sign-off report |
| `make check-ring-map` | the committed ring map against the one generated from `rtl/ctc_pkg.sv` |
| `make check-antenna` | the kit's antenna deck in its strict form on the final GDS (about 16 minutes) |
| `signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS (about 90 minutes) |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make check-macro-wires`, `make check-handoff-gds` | no signal wire over a macro outline in the final DEF; the view GDS is the final layout's |
| `make doc-pictures` | the layout picture, the spare cluster picture and the congestion map into `doc/images/` |
| `python3 scripts/power_groups.py A B` | power by cell group and unit from two runs' `power/instances.tsv` |

`build/` may be a link to a cache folder; CI starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ctc_pkg.sv` holds the ring layout |
| `tb/` | reference model, testbench and SRAM model |
| `tests/` | benches of the own checks and release 1.3's alignment line and ring segments as their reference; `tests/cases/` holds bad inputs they must reject |
| `doc/` | specification, interface, ring map, design review, integration notes |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, extraction, fill and view scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, specification limits and the pending list |
| `scripts/` | the project's own checks, test runners and generators |
| `runs/` | run table and run records |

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

![Routed layout of release 1.3, run P13](doc/images/layout.png)

**Release 1.3 is signed off.** It is a metal-only revision of release 1.2:
the fail flags of the memory BIST now clear on each macro pair's clear
input, one clk edge earlier, so the status snapshot of the ring load that
starts BIST reads bist_fail = 0 and every later snapshot shows only the new
run's fails. The base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2 are
release 1.2's, so a wafer held before metal can take it. The Metal1 to
Metal5 and Via1 to Via4 masks and their fill are made again. Ports, pad
order, the ring's fields and every other behaviour are those of release 1.2.

Run P13 (`make signoff` with `--record` at commit c045764, from a clean
checkout) rebuilt release 1.2's layout with its recorded DEF checksum,
applied the change (`flow/metal_eco.tcl`) and gave `SIGNOFF PASS ctc_chip:
30 passed` on the changed layout in all three modes, sign-off's frozen
check against release 1.2's final DEF included (0 cells added, removed,
resized or moved, 8 nets rerouted), and every own check, power run, view and
the strict antenna deck passed. The change moves 11 pins, uses one spare
buffer and reroutes 8 nets (record `runs/p13_release13.rst`).

Release run R4 (`make signoff` with `SIGNOFF_FLAGS=--release` at the
release commit 3b1a55c, from a clean clone) rebuilt both final DEFs with run
P13's checksums and gave `SIGNOFF PASS ctc_chip: 31 passed` with the release
bars, its record check agreeing with run P13's 19 main figures; all 15 steps
passed in 70 minutes, and the kit's extra DRC rules ran on its GDS in a run
of their own (record `runs/r4_release.rst`).

![Nets rerouted by the change (red) and the spare buffer it uses (circled), run P13](doc/images/eco_change.png)

## Targets and results

Figures come from run P13 (commit c045764), which release run R4 (commit
3b1a55c) repeats; the run names refer to `runs/`. Sign-off figures
are the `signoff` command's own, on parasitics extracted from the routed
layout, over the func, bist and shift modes at the slow (1.08 V, 125 C),
typical and fast corners with 5% OCV. The chip is one flat level, so its
timing is flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power | at most 50.8 mW on the workload (func, typical corner) | 43.51 mW (release 1.2: 43.50 mW); pads 14.85, macros 5.04, registers 13.83, clock tree 6.76 | P13 |
| Setup, slow corner 1.08 V 125 C, 5% OCV | 0 ns or better in func, bist, shift; +0.4 ns in func and bist since release 1.1 | +0.494 ns (func, bist), +18.02 ns (shift) | P13 |
| Hold, slow and fast corners | 0 ns or better | +0.097 ns (shift, slow), +0.136 ns (fast, every mode), +0.280 ns (func, slow) | P13 |
| Core clock | 120 MHz from a pad, 250 ps setup and 50 ps hold uncertainty | met in every mode and corner; clk latency 3.37 ns | P13 |
| Sample input | 1.0 to 4.0 ns after smp_clk (100 MHz, asynchronous) | met | P13 |
| Readout | 7.0 ns setup, 1.0 ns hold against ro_clk (60 MHz) | met at both corners | P13 |
| Trigger outputs | 7.0 ns against trig_clk (60 MHz), 10 pF | met at both corners | P13 |
| Ring | 20 MHz, asynchronous, 22 ns in and out | met | P13 |
| Modes | func, bist at 120 MHz, shift at 25 MHz | one SDC each; sdc, constrained, exceptions pass | P13 |
| Outline | 6,580 um wide (south row), height from 52% utilization; die_area_um2 at most 8,357,127 | 6,580.00 x 1,270.08 um, 8,357,126 um2, release 1.2's | P13 |
| Core utilization | 52% | 52.9%, release 1.2's | P13 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, and Metal1 at pins; routing check, floorplan check and the check of wires over the macros pass | P13 |
| Power grid | Metal5, TopMetal1, TopMetal2; TM2.bR | release 1.2's grid, unchanged | P13 |
| Static IR drop | 3% per rail | 0.33% (3.9 mV), pads as the only sources | P13 |
| DC electromigration | technology LEF limits | met on every supply segment and via | P13 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 13.61 cycles (113.4 ns): 12.25 from the testbench plus slow-corner pad delays | P13 |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped (testbench workload) | P13 |
| BIST | all six macros through their BIST ports, within 40,000 cycles | netlist run passes in 12,296 cycles; injected macro faults read fail | P13 |
| Scan | 8 chains within 10%, every register on a chain | release 1.2's 8 chains of 905 to 906 flops, 2 lockup latches; shift simulation passes; no spare flop used | P13 |
| Size | about 32,000 cells, corrected to 31,500 as placed | release 1.2's cells: 31,488 placed, 36,784 routed, 403 spare cells apart, one of them now used; 25,910 synthesized from the patched RTL | P13 |
| Testbench quality | mutants 85% and 70%, coverage 90% | 100% and 90%; 99.55% of lines, 99.67% of branches | P13 |
| DRC and LVS | no violation | 0 and clean | P13 |
| Antennas | no violation | sign-off check passes; the strict deck, which sees the pad inputs too, finds 0 markers | P13 |
| Metal-only change | base layers, placement, pins, outline and clock tree of release 1.2; no cell added, removed or moved | frozen check passes; 0 cells added, removed, resized or moved; 8 nets rerouted | P13 |

The VDD current of the core cells and macros is 23.9 mA on the workload at
1.2 V, and at most 61.1 mA, in BIST at the fast corner's 1.32 V; the
integration notes (`doc/integration.rst`) give it for the workload, one BIST
run and an upper estimate at the full input rate, at both corners (run P13).

## Status

Closed: the specification and interface (`doc/`), the reference model and
the self-checking testbench, the RTL of every unit with its clock gates,
constraints for the three modes, synthesis, equivalence of the placed and
final netlists with the RTL, the floorplan with the pad ring in the plan's
order, the power grid, scan, placement with read bands at the macros, the
spare cell clusters, the designed clk tree with the ring's test clock tap,
routing, the setup and hold repair on the routed die, fill, the GDS with seal
ring, the whole sign-off run, the project's own checks, the power runs of
the workload and of BIST at both corners, the hand-off views with their
read-back, the pad map and the ring map. Release 1.3's metal-only change is
closed with its patch, edit list, own sign-off configuration and frozen
check. The plan of release 1.3 was reviewed (findings R34 to R36 in
`doc/design_review.rst`), and each finding is fixed and covered by a run.

Open, and what a reader should know:

- The specification's own clk tree targets (latency at most 3.0 ns, spread
  at most 0.15 ns per region) are missed: latency up to 3.66 ns and spread
  up to 0.235 ns (run P12, whose tree release 1.3 keeps). The row
  `clk-tree-targets` in `signoff/pending` gives the three attempts of
  release 1.1. Sign-off's clock, port skew and slack checks pass.
- The sign-off antenna check cannot see the inputs of the bond pads and
  output pads, whose LEF gives no gate area. `signoff/pending` lists it as a
  `tool:` row; the kit's antenna deck in its strict form (`make check-antenna`)
  stands in and finds 0 markers on the release GDS (runs P13 and R4). The
  sign-off check, tried again in run R4 (signoff 1.6d), still reads the gate
  areas from the LEF alone.
- The kit's extra DRC rules are left out of the main run, as a release of
  over 10,000 cells does. They run in a configuration of their own
  (`signoff/ctc_chip_drc_extra.toml`), which passed on release 1.3's GDS in
  5,309 s (run R4).
- The Pad.fR markers where a bond pad meets its I/O cell are the kit's and
  not counted by sign-off.
- The change reroutes three nets that ran on Metal5, so Metal5 and Via4 are
  made again, although its new wiring would not need them. The stage's
  repair of an antenna violation with a spare diode has not run, and it has
  no hold repair with spare delay cells, since no rerouted path needed one.
  A used spare flop's clocking and stitching are still unexercised.
- Hold repair takes 3,333 cells, release 1.2's. By capturing unit, the ring
  takes 1,847 and the alignment line 133, all on scan paths into its stages
  (`make hold-causes`, specification section 13). The tap of release 1.2
  removed the ring's update-to-copy cells (250 to 46 against run P11d), but
  the other causes grew by 424 cells, taken as the routing's spread and not
  tried away (record P11 and P12).
- Two mutants survive in the mutation check's control draw (90%). Mutant 94
  (vec_gap without its reset) and mutant 110 (bist_active left out of an
  accept's admission) change no port: vec_gap is read only with vec_valid,
  and the accept that 110 admits in a BIST run's first cycle is dropped one
  cycle later and counted after the same snapshot. The own check
  `make check-bist-accept` sweeps an accept around a BIST start and passes.
- The sign-off power check takes signals that share a value as independent
  (record P6 to P10); releases 1.2 and 1.3 read port B once per load, so
  their figure does not rest on that count.

## Release 1.3

Release 1.3 is commit 3b1a55c, signed off in release run R4
(`runs/r4_release.rst`) and built by `make signoff`. Its
layout is in `build/eco/layout`, and `build/layout` keeps release 1.2's as
the frozen start. Integration receives the views that `make views
FINAL_LAYOUT=build/eco/layout` builds from the changed database (make
signoff does this), reads `doc/integration.rst`, and finds the spare cells,
with the net of the one that the change uses, in
`build/eco/layout/reports/spare_cells.txt`:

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
check-handoff-gds` holds the view GDS to the changed layout's by its
checksum and finds in it a wire that the change added; its bad case shows
that release 1.2's GDS fails it. The ports, the pad order, the ring's fields
and the pad positions are those of releases 1.0 to 1.2.

## Earlier releases

Release 1.2 is commit a359b56, signed off in release run R3
(`runs/r3_release.rst`) at 43.50 mW with ALIGN_DEPTH = 24 and the spare
cells; its layout is the frozen start of release 1.3. Release 1.1 is commit
e581b5d, signed off in release run R2 (`runs/r2_release.rst`) at 39.29 mW
with ALIGN_DEPTH = 8. Release 1.0 is commit 426de11, signed off in release
run R1 (`runs/r1_release.rst`) at 56.45 mW. To rebuild one of them, check
out its commit into an empty build folder and run `make signoff`, or
`make gds`, a sign-off run and `make views`. From this commit on, `make
signoff-r12` rebuilds and signs off release 1.2 alone, with release 1.2's
configuration, RTL and testbench: at commit 3b1a55c it gave `SIGNOFF PASS
ctc_chip: 30 passed` and passed all 12 steps in 61 minutes, beside run R4
(record R4). Release 1.2's `make signoff` took 66 minutes in run R3, by its
step times; the earlier releases' runs were not timed in full.

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI suite: sign-off lock, design, bench, coverage and mutants; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check; the ring map check; and their bad cases |
| `make signoff` | clean rebuild of release 1.2 to GDS, the metal-only change of release 1.3 into `build/eco/layout`, its whole sign-off run (`signoff/ctc_chip_eco.toml`), the project's own checks on the changed layout (scan shift, four-state run, netlist BIST, accept against a BIST start, current density, latency, wires over the macros, floorplan, ring map, clock gate report, the restart case on both RTLs) and their bad cases, the power runs, the hand-off views with their read-back and the hand-off GDS check, and the strict antenna deck (70 minutes in release run R4, 85 in run P13 beside other jobs); `SIGNOFF_FLAGS=--release` gives the release bars, `--record` renews `runs/signoff.csv` |
| `make signoff-r12` | the same for release 1.2 alone, with its own configuration (`signoff/ctc_chip.toml`), RTL and testbench (61 minutes at commit 3b1a55c, record R4) |
| `make eco-layout` | the metal-only change on `build/layout/6_final.odb`, which must have release 1.2's DEF checksum, into `build/eco/layout`; `make eco-gds` adds its reports and GDS |
| `make eco-source`, `make eco-synth` | the patched copy of the RTL, model and testbench in `build/eco/src`, and its synthesis with the release's script, compared register by register with release 1.2's netlist |
| `make eco-bench`, `make eco-case-r12` | every bench run of the patched copy on the patched RTL; the restart case on release 1.2's RTL, which must fail, and on the patched RTL |
| `make power` | power of the workload and of one BIST run at the typical and fast corners, each in a sign-off configuration and folder of its own, with the VDD current, the full-rate estimate (`make power-stream`) and the check that the BIST window holds one whole March run (`make bist-window`) |
| `make gds` | synthesis through the GDS into `build/layout/` |
| `make views` | hand-off views of the final database in `FINAL_LAYOUT` (default `build/layout`) into `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlists with and without supplies, mode SDCs, pad map), read back and compared with the sign-off report |
| `make check-ring-map` | the committed ring map against the one generated from `rtl/ctc_pkg.sv` |
| `make check-antenna` | the kit's antenna deck in its strict form on the final GDS (about 20 minutes) |
| `signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR -D layout=build/eco/layout -D design=build/eco/src/design.json -D synth=build/eco/synth/ctc_chip.v` | the kit's extra DRC rules on release 1.3's GDS (about 90 minutes); without the `-D` settings, on release 1.2's |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make hold-causes` | hold-repair cells of the final DEF sorted by cause, with the captures between the ring and clk counted apart in each direction, and by capturing unit |
| `make check-macro-wires`, `make check-handoff-gds` | no signal wire over a macro outline in the final DEF; the view GDS is the final folder's, with a wire that the change added |
| `make doc-pictures`, `make doc-eco-picture` | the layout picture, the spare cluster picture and the congestion map, and the window of the change's nets and spares, into `doc/images/` |
| `python3 scripts/power_groups.py A B` | power by cell group and unit from two runs' `power/instances.tsv` |

`build/` may be a link to a cache folder; CI starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ctc_pkg.sv` holds the ring layout |
| `tb/` | reference model, testbench and SRAM model |
| `tests/` | benches of the own checks; `tests/cases/` holds bad inputs they must reject |
| `doc/` | specification, interface, ring map, design review, integration notes |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, metal-only change, extraction, fill and view scripts |
| `eco/` | release 1.3's patch to the RTL, model and testbench, its make rules, and release 1.2's DEF checksum |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, specification limits and the pending list |
| `scripts/` | the project's own checks, test runners and generators |
| `runs/` | run table and run records |

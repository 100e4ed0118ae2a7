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

![Routed layout of run P12](doc/images/layout.png)

**Release 1.2 is signed off.** Release run R3 (`make signoff` with
`SIGNOFF_FLAGS=--release` at the release commit a359b56, from a clean
checkout) gave `SIGNOFF PASS ctc_chip: 30 passed` with the release bars in
all three modes (func, bist, shift), and every step of the project's own
checks, power runs, views and antenna deck passed; the kit's extra DRC
rules, run on the same GDS in a run of their own, found no marker. Run P12
(commit 69882b7) had signed off the same layout and recorded its figures,
which R3 reproduced exactly; P12's views read-back had stopped on the spare
cells' open outputs, which commit f1d7b4f counts apart.

Release 1.2 puts the design back at its planned size, carries spare cells
for metal-only changes and removes the largest cause of hold repair at its
source, with the function at the ports, the outline rule and every target of
release 1.1 held. ALIGN_DEPTH, the sizing parameter, is 24, the value of its
accepted range nearest 32,000 placed cells that fits the outline goal. 13
clusters of spare cells (403 cells) stand over the logic, fixed and tied.
The ring clock mux's test input now taps the copy gate's branch of the clk
tree, and the hold cells on the ring's update-to-copy captures fell from
1,336 (release 1.1) to 46 (record `runs/p11_release12.rst`).

![Spare clusters of run P12](doc/images/spares.png)

## Targets and results

Figures come from run P12 (`make signoff` with `--record` at commit 69882b7,
from a clean checkout) and release run R3 (commit a359b56), which rebuilt
the identical layout (same DEF, GDS equal by strmcmp) and agreed on all 19
recorded figures; the run names refer to `runs/`. Sign-off figures are
the `signoff` command's own, on parasitics extracted from the routed layout,
over the func, bist and shift modes at the slow (1.08 V, 125 C), typical and
fast corners with 5% OCV. The chip is one flat level, so its timing is flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power | at most 50.8 mW on the workload (func, typical corner) | 43.50 mW (release 1.1: 39.29 mW); pads 14.85, macros 5.04, registers 13.83, clock tree 6.64 | P12, R3 |
| Setup, slow corner 1.08 V 125 C, 5% OCV | 0 ns or better in func, bist, shift; +0.4 ns in func and bist since release 1.1 | +0.494 ns (func, bist), +18.03 ns (shift) | P12, R3 |
| Hold, slow and fast corners | 0 ns or better | +0.097 ns (shift, slow), +0.138 ns (fast, every mode), +0.280 ns (func, slow) | P12, R3 |
| Core clock | 120 MHz from a pad, 250 ps setup and 50 ps hold uncertainty | met in every mode and corner; clk latency 3.37 ns; port registers within 0.06 ns of their mean | P12, R3 |
| Sample input | 1.0 to 4.0 ns after smp_clk (100 MHz, asynchronous) | met; port registers within 0.05 ns of their mean | P12, R3 |
| Readout | 7.0 ns setup, 1.0 ns hold against ro_clk (60 MHz) | met at both corners | P12, R3 |
| Trigger outputs | 7.0 ns against trig_clk (60 MHz), 10 pF | met at both corners | P12, R3 |
| Ring | 20 MHz, asynchronous, 22 ns in and out | met | P12, R3 |
| Modes | func, bist at 120 MHz, shift at 25 MHz | one SDC each; sdc, constrained, exceptions pass | P12, R3 |
| Outline | 6,580 um wide (south row), height from 52% utilization; die_area_um2 at most 8,357,127 | 6,580.00 x 1,270.08 um, 8,357,126 um2 (142 rows, spares counted) | P12, R3 |
| Core utilization | 52% | 52.9% (cells and spares without fill, plus macros, over the core) | P12, R3 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; routing check and floorplan check pass | P12, R3 |
| Power grid | Metal5, TopMetal1, TopMetal2; TM2.bR | as specified; 25 TopMetal2 lines, none closer than 5 um | P12, R3 |
| Static IR drop | 3% per rail | 0.33% (3.9 mV, VSS), 0.29% (3.5 mV, VDD), pads as the only sources | P12, R3 |
| DC electromigration | technology LEF limits | met on every supply segment and via | P12, R3 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 13.61 cycles (113.4 ns): 12.25 from the testbench plus slow-corner pad delays | P12, R3 |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped (testbench workload) | P12, R3 |
| BIST | all six macros through their BIST ports, within 40,000 cycles | netlist run passes in 12,296 cycles; injected macro faults read fail | P12, R3 |
| Scan | 8 chains within 10%, every register on a chain | 8 chains of 905 to 906 flops, 2 lockup latches; shift simulation passes; the 26 spare flops join a chain only when a change uses them | P12, R3 |
| Size | about 32,000 cells, corrected to 31,500 as placed | 25,859 synthesized, 31,488 placed, 36,784 routed at ALIGN_DEPTH = 24, 403 spare cells apart | P11c, P12, R3 |
| Testbench quality | mutants 85% and 70%, coverage 90% | 100% and 85%; 99.3% of lines, 99.3% of branches | P12, R3 |
| DRC and LVS | no violation | 0 and clean; the kit's extra rules, run apart, 0 markers | P12, R3 |
| Antennas | no violation | sign-off check passes; the strict deck, which sees the pad inputs too, finds 0 markers | P12, R3 |

The VDD current of the core cells and macros is 23.9 mA on the workload at
1.2 V, and at most 61.1 mA, in BIST at the fast corner's 1.32 V; the
integration notes (`doc/integration.rst`) give it for the workload, one BIST
run and an upper estimate at the full input rate, at both corners (run P12).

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
read-back, the pad map and the ring map. The plan of release 1.2 was
reviewed (findings R29 to R33 in `doc/design_review.rst`), and each finding
is fixed or covered by a run.

Open, and what a reader should know:

- The specification's own clk tree targets (latency at most 3.0 ns, spread
  at most 0.15 ns per region) are missed: latency up to 3.66 ns and spread
  up to 0.235 ns (run P12; release 1.1: 3.24 ns and 0.281 ns). The deeper
  alignment line adds 768 registers to the west block. The row
  `clk-tree-targets` in `signoff/pending` gives the three attempts of
  release 1.1. Sign-off's clock, port skew and slack checks pass.
- The sign-off antenna check cannot see the inputs of the bond pads and
  output pads, whose LEF gives no gate area. `signoff/pending` lists it as a
  `tool:` row; the kit's antenna deck in its strict form (`make check-antenna`)
  stands in and finds 0 markers on the release GDS (runs P12 and R3).
- The kit's extra DRC rules are left out of the main run, as a release of
  over 10,000 cells does. They run in a configuration of their own
  (`signoff/ctc_chip_drc_extra.toml`, about 1 h 50 min).
- The Pad.fR markers where a bond pad meets its I/O cell are the kit's and
  not counted by sign-off.
- Hold repair takes 3,335 cells. The tap removed the ring's update-to-copy
  cells (250 to 46 against a layout of the same depth with the mux input
  where the tree builder had put it, run P11d), but the other causes grew by
  426 cells, 309 of them on the ring's own shift-to-update paths, which the
  tap does not enter. Their capture registers arrive 0.015 ns later against
  their launch than in P11d, which moves the 874 near-alike paths across the
  hold margin together; the growth is taken as the routing's spread and was
  not tried away (record P11 and P12).
- Three mutants survive in the mutation check's control draw (85%, at
  depth 24). Mutant 94 (vec_gap without its reset) and mutant 110
  (bist_active left out of an accept's admission) are those of release 1.1
  under new numbers, and neither changes a port: vec_gap is read only with
  vec_valid, and the accept that 110 admits in a BIST run's first cycle is
  dropped one cycle later and counted after the same snapshot. The own check
  `make check-bist-accept` sweeps an accept around a BIST start and passes.
  Mutant 90 holds one BIST pair's broadcast clock gate open outside a run;
  the registers behind it then reload the idle values that they already
  hold, so only the clock power changes and no test at the ports can see it.
- The sign-off power check takes signals that share a value as independent
  (record P6 to P10); release 1.2 reads port B once per load, so its figure
  does not rest on that count.
- No metal-only change has used the spares yet; the specification and the
  integration notes say how one would.

## Release 1.2

Release 1.2 is commit a359b56. Its `make signoff` run with the release bars
(run R3, `runs/r3_release.rst`) passed from a clean checkout, and the pending
list holds the antenna check's `tool:` row and the clk tree targets' row. Integration
receives the views that `make views` builds from the routed database, reads
`doc/integration.rst`, and finds the spare cells listed in
`build/layout/reports/spare_cells.txt`:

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

The views are built, not committed: `make signoff` builds and reads them
back, or `make gds views` after a sign-off run. The read-back holds each
mode's setup and hold at the slow and fast corners within 2% of the period
of sign-off's, and the LEF's pins to the GDS labels and the netlist's ports.
The ports, the pad order and the ring's fields are those of release 1.0,
and the south row keeps its pad positions. align_delay now reaches 23. The
die is 26.46 um higher than release 1.1's, so the west and east pads stand
further apart (integration notes, Outline).

## Earlier releases

Release 1.1 is commit e581b5d, signed off in release run R2
(`runs/r2_release.rst`) at 39.29 mW with ALIGN_DEPTH = 8. Release 1.0 is
commit 426de11, signed off in release run R1 (`runs/r1_release.rst`) at
56.45 mW. To rebuild either, check out its commit into an empty build folder
and run `make signoff` (about 50 minutes, the antenna deck included), or
`make gds`, a sign-off run and `make views`.

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI suite: sign-off lock, design, bench, coverage and mutants; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check; the ring map check; and their bad cases |
| `make signoff` | clean rebuild to GDS, the whole sign-off run, the project's own checks (scan shift, four-state run, netlist BIST, accept against a BIST start, current density, latency, floorplan, ring map, clock gate report) and their bad cases, the power runs, the hand-off views with their read-back, and the strict antenna deck (about 80 minutes); `SIGNOFF_FLAGS=--release` gives the release bars, `--record` renews `runs/signoff.csv` |
| `make power` | power of the workload and of one BIST run at the typical and fast corners, each in a sign-off configuration and folder of its own, with the VDD current, the full-rate estimate (`make power-stream`) and the check that the BIST window holds one whole March run (`make bist-window`) |
| `make gds` | synthesis through the GDS into `build/layout/` |
| `make views` | hand-off views of the routed die into `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlists with and without supplies, mode SDCs, pad map), read back and compared with the sign-off report |
| `make check-ring-map` | the committed ring map against the one generated from `rtl/ctc_pkg.sv` |
| `make check-antenna` | the kit's antenna deck in its strict form on the final GDS (about 20 minutes) |
| `signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS (about two hours) |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make hold-causes` | hold-repair cells of the final DEF sorted by cause, with the captures between the ring and clk counted apart in each direction |
| `make doc-pictures` | the layout picture, the spare cluster picture and the congestion map into `doc/images/` |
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, extraction, fill and view scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, specification limits and the pending list |
| `scripts/` | the project's own checks, test runners and generators |
| `runs/` | run table and run records |

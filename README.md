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

![Routed layout of run P10](doc/images/layout.png)

**Release 1.1 is signed off.** Release run R2 (`make signoff` with
`SIGNOFF_FLAGS=--release` at the release commit e581b5d, from a clean
checkout) gave `SIGNOFF PASS ctc_chip: 30 passed` with the release bars in
all three modes (func, bist, shift), and every one of the project's own
checks passed; the kit's extra DRC rules, run on the same GDS in a run of
their own, found no marker. Run P10 (commit 1fa15c8) had signed off
the same layout and recorded its figures, which R2 reproduced exactly.

Release 1.1 recovers power with the function, the outline rule and every
other target of release 1.0 held. Clock gates stop register banks that hold
between their loads, the patch readback reads its macros once per ring load
instead of on every edge of a hold, and the clk trunk is sized by stage. The
sign-off power check reads 39.29 mW on the testbench's workload, against
56.45 mW for release 1.0 and a target of 50.8 mW (specification, Power
section; record `runs/p06_power.rst`).

## Targets and results

Figures come from run P10 (`make signoff` with `--record` at commit 1fa15c8,
from a clean checkout) and release run R2 (commit e581b5d), which rebuilt
the identical layout (same DEF, GDS equal by strmcmp) and agreed on all 19
recorded figures; the run names refer to `runs/`. Sign-off figures are the
`signoff` command's own, on parasitics extracted from the routed layout, over
the func, bist and shift modes at the slow (1.08 V, 125 C), typical and fast
corners with 5% OCV. The chip is one flat level, so its timing is flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power | release 1.1: at most 50.8 mW on the workload (func, typical corner) | 39.29 mW (release 1.0: 56.45 mW); pads 14.84, macros 5.04, registers 11.15, clock tree 5.44 | P10, R2 |
| Setup, slow corner 1.08 V 125 C, 5% OCV | 0 ns or better in func, bist, shift; release 1.1 holds +0.4 ns in func and bist | +0.824 ns (func, bist), +14.95 ns (shift) | P10, R2 |
| Hold, slow and fast corners | 0 ns or better | +0.129 ns (fast, every mode), +0.293 ns (func, slow), +0.300 ns (shift, slow) | P10, R2 |
| Core clock | 120 MHz from a pad, 250 ps setup and 50 ps hold uncertainty | met in every mode and corner; clk latency 2.94 ns; port registers within 0.11 ns of their mean | P10, R2 |
| Sample input | 1.0 to 4.0 ns after smp_clk (100 MHz, asynchronous) | met; port registers within 0.05 ns of their mean | P10, R2 |
| Readout | 7.0 ns setup, 1.0 ns hold against ro_clk (60 MHz) | met at both corners | P10, R2 |
| Trigger outputs | 7.0 ns against trig_clk (60 MHz), 10 pF | met at both corners | P10, R2 |
| Ring | 20 MHz, asynchronous, 22 ns in and out | met | P10, R2 |
| Modes | func, bist at 120 MHz, shift at 25 MHz | one SDC each; sdc, constrained, exceptions pass | P10, R2 |
| Outline | 6,580 um wide (south row), height from 52% utilization; die_area_um2 at most 8,357,127 | 6,580.00 x 1,243.62 um, 8,183,020 um2 | P10, R2 |
| Core utilization | 52% | 52.9% (cells without fill plus macros over the core) | P10, R2 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; routing check and floorplan check pass | P10, R2 |
| Power grid | Metal5, TopMetal1, TopMetal2; TM2.bR | as specified; 25 TopMetal2 lines, none closer than 5 um | P10, R2 |
| Static IR drop | 3% per rail | 0.30% (3.6 mV, VSS), 0.26% (3.1 mV, VDD), pads as the only sources | P10, R2 |
| DC electromigration | technology LEF limits | met on every supply segment and via | P10, R2 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 13.60 cycles (113.3 ns): 12.25 from the testbench plus slow-corner pad delays | P10, R2 |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped (testbench workload) | P10, R2 |
| BIST | all six macros through their BIST ports, within 40,000 cycles | netlist run passes in 12,296 cycles; injected macro faults read fail | P10, R2 |
| Scan | 8 chains within 10% | 8 chains of 809 to 810 flops, 2 lockup latches; shift simulation passes | P10, R2 |
| Size | about 32,000 cells, corrected to 33,400 as placed | 23,324 synthesized, 28,256 placed, 33,218 routed at ALIGN_DEPTH = 8 | P10, R2 |
| Testbench quality | mutants 85% and 70%, coverage 90% | 100% and 90%; 99.3% of lines, 99.3% of branches | P10, R2 |
| DRC and LVS | no violation | 0 and clean; the kit's extra rules, run apart, 0 markers | P10, R2 |
| Antennas | no violation | sign-off check passes; the strict deck, which sees the pad inputs too, finds 0 markers | P10, R2 |

## Status

Closed: the specification and interface (`doc/`), the reference model and
the self-checking testbench, the RTL of every unit with its clock gates,
constraints for the three modes, synthesis, equivalence of the placed and
final netlists with the RTL, the floorplan with the pad ring in the plan's
order, the power grid, scan, placement with read bands at the macros, the
designed clk tree, routing, the hold repair on the routed die, fill, the GDS
with seal ring, the whole sign-off run, the project's own checks, the
hand-off views with their read-back, the pad map and the ring map. The power
recovery of release 1.1 was reviewed (findings R22 to R28 in
`doc/design_review.rst`), and each finding is fixed in the documents or
covered by a run.

Open, and what a reader should know:

- The specification's own clk tree targets (latency at most 3.0 ns, spread
  at most 0.15 ns per region) are missed in release 1.1: latency up to
  3.24 ns and spread up to 0.281 ns (run P10), since most branches now pass
  a clock gate and its subtree. Three attempts did not help; the row
  `clk-tree-targets` in `signoff/pending` gives them. Sign-off's clock,
  port skew and slack checks pass.
- The sign-off antenna check cannot see the inputs of the bond pads and
  output pads, whose LEF gives no gate area. `signoff/pending` lists it as a
  `tool:` row; the kit's antenna deck in its strict form (`make check-antenna`)
  stands in and finds 0 markers on the release GDS (runs P10 and R2).
- The kit's extra DRC rules are left out of the main run, as a release of
  over 10,000 cells does. They run in a configuration of their own
  (`signoff/ctc_chip_drc_extra.toml`, about 1 h 40 min).
- The Pad.fR markers where a bond pad meets its I/O cell are the kit's and
  not counted by sign-off.
- Mutants 93 (vec_gap without its reset) and 109 (bist_active left out of
  an accept's admission) survive in the mutation check's draw. Neither
  changes a port: vec_gap is read only with vec_valid, and the accept that
  109 admits in a BIST run's first cycle is dropped one cycle later and
  counted after the same snapshot. The own check `make check-bist-accept`
  sweeps an accept around a BIST start and passes on both.
- The sign-off power check takes signals that share a value as independent.
  With port B's read enable tied to its memory enable, it undercounted the
  patch reads by 3.6 mW in run P6; release 1.1 reads once per load, so its
  figure does not rest on that count (record P6 to P10).
- The routed layout holds 33,218 cells; the clock trees take 1,424 and hold
  repair 3,093, of which 1,287 serve one capture path in test mode (ring
  update registers to their clk copy), left since they draw little power.

## Release 1.1

Release 1.1 is commit e581b5d. Its `make signoff` run with the release bars
(run R2, `runs/r2_release.rst`) passed from a clean checkout, and the pending
list holds the antenna check's `tool:` row and the clk tree targets' row.
Integration receives the views that `make views` builds from the routed
database of that run, and reads `doc/integration.rst`:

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
and the south row keeps its pad positions. The die is 15.12 um lower, so
the west and east pads stand closer together (integration notes, Outline).

## Release 1.0

Release 1.0 is commit 426de11, signed off in release run R1
(`runs/r1_release.rst`) at 56.45 mW. To rebuild it, check out 426de11 into
an empty build folder and run `make signoff` (about 50 minutes, the antenna
deck included), or `make gds`, a sign-off run and `make views`.

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI suite: sign-off lock, design, bench, coverage and mutants; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check; the ring map check; and their bad cases |
| `make signoff` | clean rebuild to GDS, the whole sign-off run, the project's own checks (scan shift, four-state run, netlist BIST, accept against a BIST start, current density, latency, floorplan, ring map, clock gate report) and their bad cases, the hand-off views with their read-back, and the strict antenna deck; `SIGNOFF_FLAGS=--release` gives the release bars, `--record` renews `runs/signoff.csv` |
| `make gds` | synthesis through the GDS into `build/layout/` |
| `make views` | hand-off views of the routed die into `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlists with and without supplies, mode SDCs, pad map), read back and compared with the sign-off report |
| `make check-ring-map` | the committed ring map against the one generated from `rtl/ctc_pkg.sv` |
| `make check-antenna` | the kit's antenna deck in its strict form on the final GDS (about 20 minutes) |
| `signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS (about two hours) |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make hold-causes` | hold-repair cells of the final DEF sorted by cause |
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

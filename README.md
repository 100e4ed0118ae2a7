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

![Routed layout of run P5](doc/images/layout.png)

**Release 1.0 is signed off.** Release run R1 (`make signoff` with
`SIGNOFF_FLAGS=--release` at the release commit 426de11, from a clean
checkout) gave `SIGNOFF PASS ctc_chip: 30 passed` with the release bars in
all three modes (func, bist, shift), and every one of the project's own
checks passed; the kit's extra DRC rules, run on the same GDS in a run of
their own, found no marker. Run P5 (commit d41686a) had signed off the same
layout and recorded its figures, which R1 reproduced exactly. The
RTL was frozen at commit d57b28d and changed once after, to set the sizing
parameter ALIGN_DEPTH to 8 (commit 0415c9e, reason in the specification).

## Targets and results

Figures come from run P5 (`make signoff` at commit d41686a) and release run
R1 (commit 426de11), which rebuilt the identical layout (same DEF, GDS equal
by strmcmp) and agreed on all 19 recorded figures; the run names refer to
`runs/`. Sign-off figures are the
`signoff` command's own, on parasitics extracted from the routed layout, over
the func, bist and shift modes at the slow (1.08 V, 125 C), typical and fast
corners with 5% OCV. The chip is one flat level, so its timing is flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV | 0 ns or better in func, bist, shift | +0.647 ns (func, bist), +18.06 ns (shift) | P5, R1 |
| Hold, slow and fast corners | 0 ns or better | +0.142 ns (fast, every mode), +0.374 ns (func, slow), +0.411 ns (shift, slow) | P5, R1 |
| Core clock | 120 MHz from a pad, 250 ps setup and 50 ps hold uncertainty | met in every mode and corner; clk latency 2.72 ns; registers within 0.09 ns per region | P5, R1 |
| Sample input | 1.0 to 4.0 ns after smp_clk (100 MHz, asynchronous) | met; port registers within 0.36 ns of each other | P5, R1 |
| Readout | 7.0 ns setup, 1.0 ns hold against ro_clk (60 MHz) | met at both corners | P5, R1 |
| Trigger outputs | 7.0 ns against trig_clk (60 MHz), 10 pF | met at both corners | P5, R1 |
| Ring | 20 MHz, asynchronous, 22 ns in and out | met | P5, R1 |
| Modes | func, bist at 120 MHz, shift at 25 MHz | one SDC each; sdc, constrained, exceptions pass | P5, R1 |
| Outline | 6,580 um wide (south row), height from 52% utilization; die_area_um2 at most 8,357,127 | 6,580.00 x 1,258.74 um, 8,282,509 um2 | P5, R1 |
| Core utilization | 52% | 52.5% (cells without fill plus macros over the core) | P5, R1 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; routing check and floorplan check pass | P5, R1 |
| Power grid | Metal5, TopMetal1, TopMetal2; TM2.bR | as specified; 25 TopMetal2 lines, none closer than 5 um | P5, R1 |
| Static IR drop | 3% per rail | 0.43% (5.2 mV), pads as the only sources | P5, R1 |
| DC electromigration | technology LEF limits | met on every supply segment and via | P5, R1 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 13.54 cycles (112.9 ns): 12.25 from the testbench plus slow-corner pad delays | P5, R1 |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped (testbench workload) | P5, R1 |
| BIST | all six macros through their BIST ports, within 40,000 cycles | netlist run passes in 12,296 cycles; injected macro faults read fail | P5, R1 |
| Scan | 8 chains within 10% | 8 chains of 807 to 808 flops, 2 lockup latches; shift simulation passes | P5, R1 |
| Size | about 32,000 cells, corrected to 33,400 as placed | 27,668 synthesized, 33,437 placed, 37,985 routed at ALIGN_DEPTH = 8 | P5, R1 |
| Testbench quality | mutants 85% and 70%, coverage 90% | 100% and 95%; 99.2% of lines, 99.3% of branches | P5, R1 |
| DRC and LVS | no violation | 0 and clean; the kit's extra rules, run apart, 0 markers | P5, R1 |
| Antennas | no violation | sign-off check passes; the strict deck, which sees the pad inputs too, finds 0 markers | P5, R1 |

## Status

Closed: the specification and interface (`doc/`), the reference model and
the self-checking testbench, the RTL of every unit, constraints for the three
modes, synthesis, equivalence of the placed and final netlists with the RTL,
the floorplan with the pad ring in the plan's order, the power grid, scan,
placement with read bands at the macros, the designed clk tree, routing, the
hold repair on the routed die, fill, the GDS with seal ring, the whole
sign-off run, the project's own checks, the hand-off views with their
read-back, the pad map and the ring map. Run P5 closed the review of run P4
(findings R15 to R21 in `doc/design_review.rst`).

Open, and what a reader should know:

- The sign-off antenna check cannot see the inputs of the bond pads and
  output pads, whose LEF gives no gate area. `signoff/pending` lists it as a
  `tool:` row; the kit's antenna deck in its strict form (`make check-antenna`)
  stands in and finds 0 markers on the release GDS (runs P5 and R1).
- The kit's extra DRC rules are left out of the main run, as a release of
  over 10,000 cells does. They run in a configuration of their own
  (`signoff/ctc_chip_drc_extra.toml`, about 1 h 40 min): 0 markers on the
  release GDS. On run P4's GDS they had found 7 Slt.c markers on the supply
  pad feeds, which are now drawn as fingers of at most 29 um.
- The 955 Pad.fR markers where a bond pad meets its I/O cell are the kit's
  and not counted by sign-off.
- Mutant 104 survives: it moves a status count by one clk cycle between two
  snapshots that are at least 24 cycles apart, so no port can see it.
- The routed layout holds 37,985 cells, 4,548 over placement; the clock trees
  take 1,308 and hold repair 3,306, 1,665 of them from the repair on the
  routed die with 0.1 ns in hand at the fast corner.

## Release 1.0

Release 1.0 is commit 426de11. Its `make signoff` run with the release bars
(run R1, `runs/r1_release.rst`) passed from a clean checkout, and the pending
list holds only the antenna check's `tool:` row. Integration receives the
views that `make views` builds from the routed database of that run, and
reads `doc/integration.rst`:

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
of sign-off's (run R1: within 0.010 ns), and the LEF's pins to the GDS labels
and the netlist's ports. To rebuild them, check out 426de11 into an empty
build folder and run `make signoff` (about 50 minutes, the antenna deck
included), or `make gds`, a sign-off run and `make views`.

Open at the release: the antenna stand-in's `tool:` row, mutant 104, and the
items that sign-off leaves out (section 10 of the integration notes).

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI suite: sign-off lock, design, bench, coverage and mutants; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check; the ring map check; and their bad cases |
| `make signoff` | clean rebuild to GDS, the whole sign-off run, the project's own checks (scan shift, four-state run, netlist BIST, current density, latency, floorplan, ring map) and their bad cases, the hand-off views with their read-back, and the strict antenna deck; `SIGNOFF_FLAGS=--release` gives the release bars, `--record` renews `runs/signoff.csv` |
| `make gds` | synthesis through the GDS into `build/layout/` |
| `make views` | hand-off views of the routed die into `build/views/` (GDS, LEF, Liberty and SPEF per corner, netlists with and without supplies, mode SDCs, pad map), read back and compared with the sign-off report |
| `make check-ring-map` | the committed ring map against the one generated from `rtl/ctc_pkg.sv` |
| `make check-antenna` | the kit's antenna deck in its strict form on the final GDS (about 20 minutes) |
| `signoff run signoff/ctc_chip_drc_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the final GDS (about two hours) |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |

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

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

![Routed layout of run P4](doc/images/layout.png)

The design is **signed off**: run P4 (`make signoff` at commit cbd138f)
gave `SIGNOFF PASS ctc_chip: 29 passed` in all three modes (func, bist,
shift), and every one of the project's own checks passed. The RTL is frozen
at commit d57b28d.

## Targets and results

Figures come from commit cbd138f (run P4) unless a row says otherwise; the run names
refer to `runs/`. Sign-off figures are the `signoff` command's own, on
parasitics extracted from the routed layout, over the func, bist and shift
modes at the slow (1.08 V, 125 C), typical and fast corners with 5% OCV. The
chip is one flat level, so its timing is flat.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV | 0 ns or better in func, bist, shift | +0.227 ns (func, bist), +18.35 ns (shift) | P4 |
| Hold, slow and fast corners | 0 ns or better | +0.033 ns (shift, slow), +0.084 ns (func and bist, fast) | P4 |
| Core clock | 120 MHz from a pad, 250 ps setup and 50 ps hold uncertainty | met in every mode and corner; clk latency 2.72 ns, skew 0.59 ns | P4 |
| Sample input | 1.0 to 4.0 ns after smp_clk (100 MHz, asynchronous) | met; the 49 capture flops spread over 0.20 ns | P4 |
| Readout | 7.0 ns setup, 1.0 ns hold against ro_clk (60 MHz) | met at both corners | P4 |
| Trigger outputs | 7.0 ns against trig_clk (60 MHz), 10 pF | met at both corners | P4 |
| Ring | 20 MHz, asynchronous, 22 ns in and out | met | P4 |
| Modes | func, bist at 120 MHz, shift at 25 MHz | one SDC each; sdc, constrained, exceptions pass | P4 |
| Core utilization | 52% | 52.2% (cells without fill plus macros over the core) | P4 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5; routing check and check_floorplan pass | P4 |
| Power grid | Metal5, TopMetal1, TopMetal2; TM2.bR | as specified; 21 TopMetal2 lines, none closer than 5 um | P4 |
| Static IR drop | 3% per rail | 0.44% (5.2 mV), pads as the only sources | P4 |
| DC electromigration | technology LEF limits | met on every supply segment and via (worst TopMetal2 0.89 mA/um of 16) | P4 |
| Trigger latency | 16 core cycles, sample pad to trigger pad | 13.65 cycles (113.7 ns): 12.25 from the testbench plus slow-corner pad delays | P4 |
| Throughput | 100 M vectors/s, no drops | 100.02 vectors/us, 0 dropped (testbench workload) | P4 |
| BIST | all six macros through their BIST ports, within 40,000 cycles | netlist run passes in 12,296 cycles; injected macro faults read fail | P4 |
| Scan | 8 chains within 10% | 8 chains of 855 to 856 flops, 2 lockup latches; shift simulation passes | P4 |
| Size | about 32,000 cells | 29,210 synthesized, 38,349 routed | P4 |
| Testbench quality | mutants 85% and 70%, coverage 90% | 93% and 95%; 99.2% of lines, 99.3% of branches | P4 |
| DRC and LVS | no violation | 0 and clean (kit deck without its extra rules) | P4 |

## Status

Closed: the specification and interface (`doc/`), the reference model and
the self-checking testbench, the RTL of every unit (frozen), constraints for
the three modes, synthesis, equivalence of the placed and final netlists with
the RTL, the floorplan with the pad ring in the plan's order, the power grid,
scan, placement, clock trees, routing, fill, the GDS with seal ring, the whole
sign-off run, the project's own checks and the hand-off views (`make views`).

Open, and what a reader should know:

- The kit's extra DRC rules were not run (`[decks] extra_rules = false`,
  as a release of over 10,000 cells does), and the 955 Pad.fR markers where
  a bond pad meets its I/O cell are the kit's and not counted.
- The antenna check cannot see the inputs of the bond pads and output pads,
  whose LEF gives no gate area; the kit's stricter antenna deck was not run.
- Hold slack is thin in shift mode (+0.033 ns at the slow corner, on scan
  inputs from the smp_data pads).
- The flow's own timer reads -0.166 ns of setup where sign-off reads
  +0.227 ns; run P4 gives the cause.
- Three mutants survive in test-mode and counter-timing logic; runs/P4 and
  the mutant report list them.
- The locked limits give a planned size of 64,000 cells, twice the
  specification's 32,000; `signoff/pending` lists it as the project's own
  row, and it changes no verdict.
- The congestion map in `doc/images` is that of run P1; later runs have no
  overflow.

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI suite: sign-off lock, design, bench, coverage and mutants; synthesis; the flow through placement; equivalence of the placed netlist; the early constraint check; the floorplan check and its bad cases |
| `make signoff` | clean rebuild to GDS, the whole sign-off run, then the project's own checks (scan shift, four-state run, netlist BIST, current density, latency, floorplan) and their bad cases |
| `make gds` | synthesis through the GDS into `build/layout/` |
| `make views` | hand-off views of the routed die into `build/views/` |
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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, fill and view scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, specification limits and the pending list |
| `scripts/` | the project's own checks, test runners and generators |
| `runs/` | run table and run records |

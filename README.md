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

![Layout after global route, run P1](doc/images/layout.png)

The design is **not signed off**. The full-size design is placed on its
floorplan; clock trees, routing and the sign-off run are still open.

## Targets and results

Figures come from commit e524d63 unless a row says otherwise. The run names
refer to `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, slow corner 1.08 V 125 C, 5% OCV, func | 0 ns or better | +0.136 ns placed, +0.307 ns at global route (flow timer) | P1 |
| Setup, same, bist | 0 ns or better | +0.136 ns placed, +0.307 ns at global route (flow timer) | P1 |
| Hold, slow and fast corners | 0 ns or better | not run (no clock tree yet) | |
| Core clock | 120 MHz, uncertainty 250 ps setup, 50 ps hold | constrained in all three modes; early sign-off check passes | P1 |
| Sample input | 1.0 to 4.0 ns after smp_clk | constrained; not yet timed on a routed layout | |
| Readout | 7.0 ns setup, 1.0 ns hold against ro_clk | constrained; not yet timed with a clock tree | |
| Trigger outputs | 7.0 ns against trig_clk, 10 pF | constrained; not yet timed with a clock tree | |
| Ring | 20 MHz, 22 ns in and out | constrained | |
| Modes | func, bist at 120 MHz, shift at 25 MHz | one SDC each; sdc, constrained and exceptions pass in the early check | P1 |
| Core utilization | 52% | 53.3% (placed) | P1 |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5 set, checked by check_floorplan | P1 |
| Power grid layers | Metal5, TopMetal1, TopMetal2 | as specified; TopMetal2 spacing check passes | P1 |
| Static IR drop | 3% per rail | not run | |
| DC electromigration | technology LEF limits | not run | |
| Trigger latency | 16 core cycles, pad to pad | testbench figure pending | |
| BIST | six macros, under 40,000 cycles | testbench figure pending | |
| Scan | 8 chains within 10% | 8 chains of 855 to 856 flops, 2 lockup latches | P1 |
| Size | about 32,000 cells as placed | 29,232 synthesized, 34,870 placed | P1 |

## Status

Closed: specification and interface (`doc/`), reference model and RTL of
every unit, constraints for the three modes, synthesis, equivalence of the
placed netlist with the RTL, floorplan with the pad ring in the plan's order,
power grid, scan insertion and stitching, placement and global route of the
full-size design.

Open: the testbench run in CI with mutants, clock trees, detailed routing,
GDS, the sign-off command's full run in all three modes, the project's own
sign-off scripts (scan shift, four-state simulation, netlist BIST, current
density, latency), RTL freeze. `signoff/pending` lists every sign-off check
that is not met yet, with its reason.

## Use

The sign-off command `signoff` is required, beside the tools listed in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | the CI suite: sign-off function checks, synthesis, flow through placement, equivalence, early constraint check, floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place groute` | floorplan, scan, placement and global route into `build/layout/` |
| `make equiv NETLIST=...` | equivalence of a netlist with the RTL |
| `make early` | sign-off's early constraint check on the placed DEF |

`build/` may be a link to a cache folder; CI starts with it empty.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ctc_pkg.sv` holds the ring layout |
| `tb/` | reference model, testbench and SRAM model |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC by mode and interface |
| `flow/` | floorplan, grid, scan, placement and routing scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, specification limits and the pending list |
| `scripts/` | the project's own checks and generators |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that the project's own checks must reject |

# Ixora-PRU

Ixora-PRU is the robust pose refinement unit of an automotive camera SoC. It
refines a camera pose against up to 1,024 3D-2D correspondences by iteratively
reweighted Levenberg-Marquardt on SE(3). A fixed-point projection pipeline,
robust weight unit and normal-equation accumulator array feed an FP32 solver
that factors the damped 6x6 system by Cholesky and applies each step through a
series-form exponential map. Correspondences and configuration arrive on one
128-bit AXI4-Stream and results leave on another. The block is one flat ASAP7
hard macro, `ixora_pru`, with twelve SRAM macros (two ping-pong sets of four
256x128 record memories and four 256x64 result memories), a power grid fed
from the package bumps, memory BIST and a test access port.

![Routed block](runs/ixora_pru_route.png)

The routed block (`runs/13_release_signoff_pass.rst`): the record and result
macros along the south edge, the 268 vision-fabric pins on the north edge.
Release 1.1 changes three scan connections of this layout and nothing that
the picture shows.

## Release 1.1

Release 1.1 is commit 7aa24a4, a metal-only scan ECO on release 1.0 (commit
0294d97), which is the base that `make` rebuilds under the ECO. `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of 7aa24a4 ended in `SIGNOFF PASS`
with the release bars, and the project's own checks passed in the same run
(`runs/17_release_1_1.rst`). The RTL, the constraints and the layout scripts
of release 1.0 are unchanged, so `make` rebuilds the 1.0 database bit for bit (`make check-base`), and `make
restitch` then re-stitches chain 2 so that no synchronizer stage ahead of
its output drives a pin outside its synchronizer (design review, R26). No
cell is added, removed, resized or moved, and three nets are routed again.
`make signoff` builds both and signs off the ECO's layout with
`signoff/ixora_pru_restitch.toml`, whose `[frozen]` table holds it to the
1.0 database. The hand-off views come from the ECO's layout and read back
clean (`make views-check`, design review R27). Sign-off is the machine's
`signoff` command, and only its `SIGNOFF PASS` counts. The RTL and the
outline are frozen from commit 82f02d8 (the plan, RTL freeze).

| target | requirement | measured (release 1.1, run 17) |
|---|---|---|
| core clock, setup | 800 MHz at SS, 35 ps uncertainty, 5% OCV | +56.6 ps worst setup slack |
| hold | met at FF, 10 ps uncertainty | +9.2 ps in both modes |
| scan shift clock | 100 MHz, every input timed from the edge | +1,150 ps setup |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met |
| port registers | within 30 ps of the mean clock arrival | 13.0 ps at SS on clk (sign-off's bar 62.5 ps); 34.8 ps for the TAP's registers on tck (bar 500 ps) |
| outline | about 1.8:1 at 54% starting utilization; die at most 49,818 um2 | core 293.3 x 163.1 um, 1.798:1, 53.9%; die 49,817 um2 |
| layers | signals on M1 to M7 | none above M7 |
| static IR drop | 3% at 1.25 x peak power, 2.4% at peak | 1.74% VDD, 1.58% VSS at 62.2 mW (2.18%, 1.98% at 1.25 x) |
| Vt mix | SLVT at most 35% of cells | 11.2% |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 |
| throughput | ceil(54 / lanes) x 1,024 cycles plus fill; at most 14,520 at 4 lanes | 14,429 cycles |
| size | about 50,000 cells planned; 75,827 at the first synthesis at 4 lanes (run 05) | 74,450 cells |
| metal-only ECO | no cell added, removed, resized or moved; the re-stitch's nets only | 0, 0, 0, 0; 3 nets rerouted |
| verification | self-checking bench, 90% coverage, mutant bars, netlists | 12 runs pass; 98.6% lines, 97.0% branches; 28 of 30 and 16 of 20 mutants; gatesim 24 of 24 |

Closed: every sign-off check on the ECO's layout, every target of the
table, the synchronizer check (fails on 1.0, passes on 1.1), the hand-off
views with the IR report, read back with no mismatch, and the integration
notes with chain 2's new order.

Open:

- The stitch rule of the layout flow still lets a chain leave a
  synchronizer from its first stage, and every synchronizer has an
  inverting gate between its stages (13 to 29 ps of the first stage's
  resolution time at SS, run 16). Both wait for the next full rebuild. The
  flow's own repair still reads the shift constraints before their scenes;
  sign-off and the views are not affected.
- The core reset synchronizer's second stage drives the SI of
  `status_busy` besides the port flops' resets. It is an output of its
  synchronizer, and the check allows it.
- The block is about 74,000 cells against the requirements' 50,000, as the
  first synthesis found (run 05).
- Power and IR figures rest on estimated macro power (3.5 mW per 256x128,
  2.0 mW per 256x64), and paths through the macros on their typical-only
  timing views. Antenna rules and current density are not checked, because
  the kit has neither.
- Sign-off's equivalence of the RTL with the final netlist leaves 851 of
  43,464 compare points in the accumulator lanes to 20,000 random cycles
  rather than a proof, and the test plan lists six surviving mutants that no
  legal input reaches.
- The stream port flops are not held under the north edge (design review,
  third reading).

The IR drop map of the peak window is `runs/ixora_pru_ir_vdd.png`, from the
release 1.1 run. The drop equals release 1.0's to 0.01 mV on both rails
(12.18 mV on VDD, 11.07 mV on VSS).

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification, with its unit chapters), the interface note, the unit note, the design review, the integration notes, the test plan and the project's own checks |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | the bit-accurate reference model, the double-precision LM reference and the case generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, netlist benches, and the generated cases in `tests/cases/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the layout flow: setup, floorplan, pins, power grid, placement, clock tree, routing, final stage, timing ECO and views |
| `scripts/`, `checks/` | pin order, bump feeds, floorplan check, pictures, landing checks, and the project's own sign-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command for sign-off, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, OpenROAD, KLayout and Python 3 with NumPy.

## Checks

The test command is:

    make ci

It checks that the generated files match their generators, runs the unit
benches, takes the block through synthesis, floorplan and global placement,
runs sign-off's early checks on the placed DEF, proves the placed netlist
equal to the RTL, holds the placement to the floorplan and scan targets, and
runs sign-off's lock, design, bench, coverage and mutant checks.

`make model` regenerates the cases. `make synth`, `floorplan`, `place`, `cts`,
`route` and `final` run the layout stages of release 1.0, and `make
restitch` the scan ECO on its database. `make views` writes the hand-off
views from the ECO's layout, and `make views-check` reads them back. `make
signoff` rebuilds everything from a clean checkout, checks the base against
release 1.0, and runs the whole sign-off of the ECO's layout and the
project's own checks. `make eco` runs a timing ECO
round on the final database (repair on extracted wires, then incremental
routing of the changed cells only) into `eco.odb`; `make signoff` does
not use it, because the final layout meets timing without it.

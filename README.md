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

The routed block of run 08 (`runs/08_final_gds.rst`): the record and result
macros along the south edge, the 268 vision-fabric pins on the north edge.

## Status

The design is **not signed off**. Sign-off is the machine's `signoff` command,
and only its `SIGNOFF PASS` counts. Every item that is not met stands in
`signoff/pending` with its figure and reason. The table gives each target of
the requirements against the last measured figure and the run that gave it.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, setup | 800 MHz at SS, 35 ps uncertainty, 5% OCV | +57 ps worst setup slack (func, SS) | whole sign-off, `runs/10_whole_signoff.rst` |
| hold | met at FF, 10 ps uncertainty | -0.9 ps (func, FF), 4 input endpoints | whole sign-off, run 10 |
| scan shift clock | 100 MHz | +1,161 ps setup, +2.8 ps hold (shift) | whole sign-off, run 10 |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met (slack and clocks checks pass) | whole sign-off, run 10 |
| port-register skew | within 5% or 30 ps of the mean arrival | 34.6 ps against 62.5 ps | whole sign-off, run 10 |
| outline | about 1.8:1 at 54% starting utilization | core 293.3 x 163.1 um, 1.798:1, 53.9% | `runs/08_final_gds.rst` |
| layers | signals on M1 to M7 | none above M7 | whole sign-off, run 10 |
| static IR drop | 3% at 1.25 x peak power (2.4% at peak) | 3.71% on the first grid; 1.55% VDD and 1.50% VSS on the denser grid | run 10, `runs/09_power_grid.rst` |
| Vt mix | SLVT at most 35% of cells | 9.1% | `runs/08_final_gds.rst` |
| throughput | ceil(54 / lanes) x 1,024 cycles plus fill | 14,429 cycles at 4 lanes; the locked 9,400 assumed 6 lanes (pending) | bench `+test=workload` |
| size | about 50,000 cells | 74,450 cells at 4 lanes | whole sign-off, run 10 |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 | whole sign-off, run 10 |
| bench, coverage, mutants | self-checking, 90% lines and branches, mutant bars | 12 runs pass; 98.6% lines, 97.0% branches; 27 of 30 and 15 of 20 caught | whole sign-off, run 10 |
| gate-level simulation | bench on both netlists from random starts | fails: the bench judged outputs before reset (pending) | whole sign-off, run 10 |

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification, with its unit chapters), the interface note, the unit note, the design review, the integration notes, the test plan and the project's own checks |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | the bit-accurate reference model, the double-precision LM reference and the case generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, netlist benches, and the generated cases in `tests/cases/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the layout flow: setup, floorplan, pins, power grid, placement, clock tree, routing, final stage and views |
| `scripts/`, `checks/` | pin order, bump feeds, floorplan check, pictures, landing checks, and the project's own sign-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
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
`route` and `final` run the layout stages, `make views` writes the hand-off
views, and `make signoff` rebuilds everything from a clean checkout and runs
the whole sign-off and the project's own checks.

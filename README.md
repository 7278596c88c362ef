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

The routed block of release 4.0 (`runs/29_first_full_pass_4_0.rst`): the
record and result macros along the south edge, the 268 vision-fabric pins on
the north edge, and under them the port strip that holds the stream and
status pin flops and the input skid buffer.

## Release 4.0

Release 4.0 is the block at the six accumulator lanes that the specification
plans (`ACC_LANES` = 6), at 1 GHz at SS, 0.63 V, 100 C, in the outline,
pins, bump feeds and power grid of release 1.0, so it can replace release
3.0 in the same footprint. A correspondence takes 9 cycles in the
accumulator instead of 14, so a pass over 1,024 correspondences takes 9,309
cycles, 9.3 us at 1 GHz. The lane groups split on an even lane (4 + 2), so
that no pair sum crosses between two group clock gates, and each group
steers its operand multiplexers from its own copy of the cycle word. Every
other unit keeps its RTL and its latency. Sign-off is the machine's
`signoff` command, and only its `SIGNOFF PASS` counts.

Release 4.0 is commit f457d40. `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of it rebuilt the layout from synthesis, bit for bit the layout of
the first full pass (run 29), and ended in `SIGNOFF PASS` with the release
bars, with the project's own checks passing in the same run and the views
read back clean (`runs/30_release_4_0.rst`).

| target | requirement | release 4.0 (runs 29 and 30) | release 3.0 (runs 26 and 27) |
|---|---|---|---|
| core clock, setup | 1 GHz at SS; 35 ps uncertainty, 5% OCV | +45.0 ps, on a lane pair sum | +48.1 ps, in the weight unit's divider |
| hold | met at FF, 10 ps uncertainty | +5.1 ps in both modes | +5.0 ps in both modes |
| scan shift clock | 100 MHz, every input timed from the edge | +823.3 ps setup | +855.9 ps setup |
| scan hops between gated subtrees | hold at FF | +11.3 ps over 447 hops | +12.7 ps over 409 hops |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met; `m_axis_tready` +75.9 ps, outputs +132.7 ps or more at SS | met; `m_axis_tready` +52.0 ps, outputs +140.9 ps or more |
| port registers | within 30 ps of the mean clock arrival | 20.1 ps at SS on clk (sign-off's bar 50 ps); mean 367 ps | 16.9 ps; mean 447 ps |
| outline | about 1.8:1 at 54% starting utilization, frozen at the 1.0 RTL freeze; die at most 49,818 um2 | same die and pins, 49,817 um2; 53.9% starting utilization | 49,817 um2; 53.3% |
| layers | signals on M1 to M7 | none above M7 | none above M7 |
| power over the peak window | no limit; the IR analysis uses it | 75.6 mW, with 45.0 mW of scaled macro estimates | 70.9 mW, with 45.0 mW of scaled macro estimates |
| static IR drop | 3% at 1.25 x peak power, 2.4% at peak | 1.53% VDD, 1.64% VSS | 1.56% VDD, 1.34% VSS |
| Vt mix | SLVT at most 35% of cells | 26.9% | 25.9% |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 | 0 new markers; LVS 7 of 7 |
| throughput | at most 9,400 cycles a pass at 6 lanes (3.0: 14,520 at 4) | 9,309 cycles, 9.3 us | 14,429 cycles, 14.4 us |
| FP32 multiply-add | dependent result within 5 cycles | 5 stages, each +52.7 ps or more | 5 stages, each +77.3 ps or more |
| TAP in shift mode | IEEE 1149.1: data register held outside Capture-DR and Shift-DR | passes on the RTL and the final netlist, and the scan shift check reads IDCODE through Pause-DR | passes on the RTL and the final netlist |
| verification | bench on RTL and netlists, 90% coverage, mutants 26 of 30 and 14 of 20 | 12 runs pass on the RTL and both netlists; 98.8% lines, 97.5% branches; 27 of 30 and 18 of 20 mutants; 7 fault patches caught | 12 runs; 98.8%, 97.5%; 27 of 30 and 18 of 20; 4 fault patches |
| size | about 50,000 cells planned, at most 75,000 at sign-off | 71,987 at synthesis, 14,157 registers | 70,062 at synthesis, 14,045 registers |

Closed in 4.0: every sign-off check at six lanes and 1.0 ns in both modes at
SS and FF, on release 3.0's floorplan and grid with no change; the pass goal
of at most 9,400 cycles; design review rows L1 to L4 (the even group
boundary, the cycle word copies, the IR figure read before the grid was
kept, and the accumulator comparison at six lanes); the TAP reads and the
`trst_n` pulses of the scan shift check and its must-fail rule inside a whole
`make signoff`; the views of the 4.0 layout, read back clean.

Open:

- The block is about 72,000 cells at synthesis against the requirements'
  50,000. The six lanes cost 1,925 cells over release 3.0's four (run 28).
- Power and IR figures rest on estimated macro power, the specification's
  800 MHz figures scaled with the clock (4.375 mW per 256x128, 2.5 mW per
  256x64), and paths through the macros on their typical-only timing views.
  Antenna rules and current density are not checked, because the kit has
  neither.
- Sign-off's comparison of the RTL with the netlist leaves 942 of 43,995
  compare points in the accumulator lanes to 20,000 random cycles rather
  than a proof (825 of 43,659 in release 3.0). The
  comparison of the accumulator array with release 1.1's runs at four and six
  lanes but is bounded to the first 10 cycles, with the multipliers replaced
  in both copies, and is not a proof. It cannot see the group boundary,
  which the accumulator's unit testbench checks.
- The mutant check still leaves 3 of 30 and 2 of 20 alive, the same five
  survivors as in every draw since release 2.0. Each is caught by a unit
  testbench or a check bound into its unit, and sign-off's fault check
  plants all five and sees each testbench fail. Sign-off's own mutant runs
  use the top-level testbench on a flattened copy without assertions, so its
  count does not move.
- At five and seven lanes some pair sums still cross between the groups,
  whatever the boundary, because even products fall on odd lanes in
  alternate cycles. The block is built at six lanes, where none does.
- The plan's restaging for 1 GHz (a third multiply stage, faster recurrences,
  a faster multiply-add datapath and a buffered `m_axis_tready` spine) was
  not built, because sizing at 1.0 ns closed every path. The worst margin is
  +45.0 ps.
- Groups that still hold through a multiplexer, because their load is not
  known a cycle ahead in their unit: the parameter registers of the
  projection and the robust weight unit, the projection's point capture on
  `rec_valid` (131 flops), the pass counters of the accumulator and pass
  control, and, by design review G1, the result stream's output stage. The
  unit gates of release 1.1 stay open through a whole pass.
- The worst hold slack is +5.1 ps at FF, between the two stages of the TAP's
  `trst_n` synchronizer on `tck`, which the flow does not buffer.
- The port strip is a placement region that keeps other logic out of its
  15 um, so about 3,200 um2 under the north pins hold only the 530 pin and
  skid-buffer flops and their two clock gates.
- The shift-mode TAP test of the top-level testbench holds `rst_n` low while
  the chains shift, because the RTL has no chains and its enable assertions
  would fail with every gate open. The scan shift check on the final netlist
  covers the case with `rst_n` high.
- The global placer put the projection at the west end and the accumulator
  at the east end, the other way round from release 3.0. The TAP, the BIST
  controller and the reset synchronizers sit near the middle of the die
  rather than at the west end that the plan gives them, as in release 3.0.
- CI takes about 30 minutes against the 20 minute aim; the mutant step is
  most of it.

Release 3.0 stays buildable from its own commit: `git checkout 59441ff &&
make signoff` rebuilds it and signs it off (`runs/27_release_3_0.rst`).
Release 2.1 builds from commit 06198ab, where `make signoff` rebuilds release
2.0 and the TAP ECO on top of it (`runs/23_release_2_1.rst`). Release 2.0
builds the same way from commit f049432 (`runs/21_release_2_0.rst`) and
release 1.1 from commit 7aa24a4 (`runs/17_release_1_1.rst`).

The IR drop maps of the six-lane peak window are `runs/ixora_pru_ir_vdd.png`
and `runs/ixora_pru_ir_vss.png`, from the views of run 29's layout.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification, with its unit chapters), the interface note, the unit note, the design review, the integration notes, the test plan and the project's own checks |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | the bit-accurate reference model, the double-precision LM reference and the case generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, netlist benches, and the generated cases in `tests/cases/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the layout flow: setup, floorplan, pins, power grid, port strip, placement, clock gate placement, scan, clock tree, routing, final stage, a timing ECO and views |
| `scripts/`, `checks/` | pin order, bump feeds, floorplan check, pictures, landing checks, and the project's own sign-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command for sign-off, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, OpenROAD and OpenSTA, KLayout and Python 3
with NumPy. The bounded comparison of the accumulator array with release 1.1
(`make accumulator-equivalence`, and its six-lane task in CI) also needs
Yosys and SymbiYosys.

## Checks

The test command is:

    make ci

It checks that the generated files match their generators, runs the unit
benches, compares the six-lane accumulator array with release 1.1's for the
first 10 cycles, takes the block through synthesis, floorplan and global placement,
runs sign-off's early checks on the placed DEF, proves the placed netlist
equal to the RTL, holds the placement to the floorplan and scan targets, and
runs sign-off's lock, design, bench, coverage and mutant checks. The bench
and the unit tests run on `rtl/`.

`make model` regenerates the cases. `make synth`, `floorplan`,
`global-place`, `place`, `cts`, `route` and `final` run the layout stages,
each redone only when the content of its inputs changes. `make views`
writes the hand-off views from the final layout and its sign-off run, and `make
views-check` reads them back. `make signoff` rebuilds everything from a clean
checkout, runs the whole sign-off and the project's
own checks (`doc/checks.rst`). `make gate-duty` gives each clock gate's enable duty over
the workload run, and `make accumulator-equivalence` compares the
accumulator array with release 1.1's by bounded model checking at four and
six lanes; neither is part of `make signoff`. `make placed-endpoints` lists
the setup endpoints of the placed database by unit. `make eco` runs a timing ECO round on the final
database (repair on extracted wires, then incremental routing of the changed
cells only) into `eco.odb`; `make signoff` does not use it, because the final
layout meets timing without it.

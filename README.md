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

The routed block of release 2.0 (`runs/20_signoff_2_0.rst`): the record and result macros
along the south edge, the 268 vision-fabric pins on the north edge, and
under them the port strip that holds the stream and status pin flops and
the input skid buffer.

## Release 2.0

Release 2.0 is a power recovery. Each register group of 8 bits or more whose
load cycle is known one cycle ahead has its own clock gate in place of its
hold multiplexer (the plan, Clock gates), so about 5,000 flops that held
their value by reloading it in every cycle of a pass are now clocked only
when they load. The RTL was rebuilt for this and the layout made again in
release 1.0's outline, with its pins, bump feeds and power grid. The same
rebuild retires what release 1.1 left open in the flow: each synchronizer
stage's QN drives the next stage's D with no cell between, the scan stitch
keeps a synchronizer's stages together and leaves it only from its output,
the port flops sit in a placement region under the north pins, and the
flow's repair reads the shift scenes before the shift constraints.

Release 2.0 is commit f049432. `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of it ended in `SIGNOFF PASS` with the release bars, the
project's own checks passed in the same run, and the views read back clean
(`runs/21_release_2_0.rst`). `make signoff` builds the layout from a clean checkout, signs it off with `signoff/ixora_pru.toml` and runs the project's own
checks. Sign-off is the machine's `signoff` command, and only its `SIGNOFF
PASS` counts. The top-level testbench and the test cases are those of
release 1.1, unchanged. The 2.0 RTL is frozen from commit 3e071b2 (the
plan, Release 2.0 RTL freeze).

| target | requirement | release 2.0 (runs 20 and 21) | release 1.1 (run 17) |
|---|---|---|---|
| core clock, setup | 800 MHz at SS, 35 ps uncertainty, 5% OCV | +81.5 ps | +56.6 ps |
| hold | met at FF, 10 ps uncertainty | +5.3 ps in both modes | +9.2 ps |
| scan shift clock | 100 MHz, every input timed from the edge | +1,163 ps setup | +1,150 ps setup |
| scan hops between gated subtrees | hold at FF | +10.1 ps over 427 hops | |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met | met |
| port registers | within 30 ps of the mean clock arrival | 12.8 ps at SS on clk (sign-off's bar 62.5 ps); 11 ps in the project's own check | 13.0 ps at SS on clk |
| outline | about 1.8:1 at 54% starting utilization, frozen at the 1.0 RTL freeze; die at most 49,818 um2 | same die, 49,817 um2; 52.8% starting utilization | 53.9% |
| layers | signals on M1 to M7 | none above M7 | none above M7 |
| power over the peak window | below release 1.1 | 56.4 mW (macros 39.9, sequential 6.0, clock 3.7, combinational 6.8) | 62.2 mW |
| static IR drop | 3% at 1.25 x peak power, 2.4% at peak | 1.15% VDD, 1.08% VSS at 56.4 mW (1.44%, 1.36% at 1.25 x) | 1.74% VDD, 1.58% VSS |
| Vt mix | SLVT at most 35% of cells | 11.0% | 11.2% |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 | 0 new markers; LVS 7 of 7 |
| throughput | at most 14,520 cycles a pass at 4 lanes | 14,429 cycles | 14,429 cycles |
| size | about 50,000 cells planned; 71,000 to 72,500 expected for 2.0 | 67,756 at synthesis (run 18) | 74,562 at synthesis |
| clock gates | enable from a flop, at most about 64 flops a gate, inside their registers' box | 239, 0 outside their registers' box | 114 |
| verification | locked bench on RTL and netlists, 90% coverage, mutants 26 of 30 and 14 of 20 | 12 runs pass on RTL, synthesized and final netlists; 98.7% lines, 97.1% branches; 27 of 30 and 18 of 20 mutants | 28 of 30, 16 of 20 |

Closed in 2.0: every sign-off check in both modes at SS and FF on the
2.0 layout, every target of the table, power over the peak window below
release 1.1's with each gate's enable duty beside its schedule (run 20), the
synchronizer check failing on 1.1 and passing on 2.0, the port flops and the
skid buffer inside the north strip, the stitch rules for synchronizers and
gated groups, the flow's shift scenes, and the hand-off views read back with
no mismatch (42 of 42).

Open:

- The block is about 68,000 cells at synthesis against the requirements'
  50,000, and 4 lanes stay nearest (run 18).
- Power and IR figures rest on estimated macro power (3.5 mW per 256x128,
  2.0 mW per 256x64), and paths through the macros on their typical-only
  timing views. Antenna rules and current density are not checked, because
  the kit has neither.
- Sign-off's comparison of the RTL with the netlist leaves 830 of 43,659
  compare points in the accumulator lanes to 20,000 random cycles rather
  than a proof. The comparison of the 2.0 accumulator array with release
  1.1's is bounded to the first 10 cycles, with the multipliers replaced in
  both copies, and is not a proof (run 19).
- The mutant check leaves 3 of 30 and 2 of 20 mutants alive. The test plan
  lists the five survivors of the draw and the tests they need, which wait
  until the top-level testbench is no longer locked; one, a reciprocal
  remainder bit, needs a point at a depth of exactly a power of two.
- Groups that still hold through a multiplexer, because their load is not
  known a cycle ahead in their unit: the parameter registers of the
  projection and the robust weight unit, the projection's point capture on
  `rec_valid` (131 flops; the record set has a look-ahead that is not wired
  out), the pass counters of the accumulator and pass control, and, by
  design review G1, the result stream's output stage. The unit gates of
  release 1.1 stay open through a whole pass.
- The TAP's data register behind its new gates loads on every `tck` in
  shift mode, where 1.1 held it outside Capture-DR and Shift-DR. The TAP is
  not scanned, and we have not checked what a TAP access during scan shift
  sees.
- The worst hold slack is +5.3 ps at FF, between the two stages of the
  acknowledge synchronizer on `tck`, which the flow no longer buffers.
- The port strip is a placement region that keeps other logic out of its
  15 um, so about 3,200 um2 under the north pins hold only the 530 pin and
  skid-buffer flops and their two clock gates.

Release 1.1 stays buildable from its own commit: `git checkout 7aa24a4 &&
make signoff` rebuilds release 1.0's database, its scan re-stitch ECO and
their sign-off (`runs/17_release_1_1.rst`).

The IR drop map of the peak window is `runs/ixora_pru_ir_vdd.png`, from
run 20.

## Repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification, with its unit chapters), the interface note, the unit note, the design review, the integration notes, the test plan and the project's own checks |
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | the bit-accurate reference model, the double-precision LM reference and the case generator |
| `tb/`, `tests/` | the top-level testbench, unit benches, netlist benches, and the generated cases in `tests/cases/` |
| `constraints/` | one SDC per mode, `func` and `shift` |
| `flow/` | the layout flow: setup, floorplan, pins, power grid, port strip, placement, clock gate placement, scan, clock tree, routing, final stage, timing ECO and views |
| `scripts/`, `checks/` | pin order, bump feeds, floorplan check, pictures, landing checks, and the project's own sign-off checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command for sign-off, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, with Verilator, OpenROAD and OpenSTA, KLayout and Python 3
with NumPy. The bounded comparison of the accumulator array with release 1.1
(`make accumulator-equivalence`) also needs Yosys and SymbiYosys.

## Checks

The test command is:

    make ci

It checks that the generated files match their generators, runs the unit
benches, takes the block through synthesis, floorplan and global placement,
runs sign-off's early checks on the placed DEF, proves the placed netlist
equal to the RTL, holds the placement to the floorplan and scan targets, and
runs sign-off's lock, design, bench, coverage and mutant checks.

`make model` regenerates the cases. `make synth`, `floorplan`,
`global-place`, `place`, `cts`, `route` and `final` run the layout stages,
each redone only when the content of its inputs changes. `make views` writes
the hand-off views from the final layout and its sign-off run, and `make
views-check` reads them back. `make signoff` rebuilds everything from a clean
checkout, runs the whole sign-off and the project's own checks
(`doc/checks.rst`). `make gate-duty` gives each clock gate's enable duty over
the workload run, and `make accumulator-equivalence` compares the
accumulator array with release 1.1's by bounded model checking; neither is
part of `make signoff`. `make eco` runs a timing ECO round on the final
database (repair on extracted wires, then incremental routing of the changed
cells only) into `eco.odb`; `make signoff` does not use it, because the final
layout meets timing without it.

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

The routed block of release 3.0 (`runs/26_first_full_pass_3_0.rst`): the
record and result macros along the south edge, the 268 vision-fabric pins on
the north edge, and under them the port strip that holds the stream and
status pin flops and the input skid buffer.

## Release 3.0

Release 3.0 is the 1 GHz speed grade of the block: `clk` at 1.0 ns at SS,
0.63 V, 100 C, with every other target of the specification unchanged, in
the outline, pins, bump feeds and power grid of release 1.0, so it can
replace release 2.1 in the same footprint. The RTL is that of release 2.1
with the TAP's shift-mode fix folded in, so no ECO stage is left. Synthesis
and every layout stage run at 1.0 ns. No register stage was added, so every
unit keeps its latency and a pass its 14,429 cycles. The faster clock is paid
for in cell sizes and threshold voltage: about a quarter of the cells are
SLVT, against a tenth in release 2.1 (runs 25 and 26). Sign-off is the
machine's `signoff` command, and only its `SIGNOFF PASS` counts.

Release 3.0 is commit 59441ff. `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of it rebuilt the layout from synthesis and ended in `SIGNOFF
PASS` with the release bars, the project's own checks passed in the same
run, the three rules that must see a check fail among them, and the views
read back clean (`runs/27_release_3_0.rst`).

| target | requirement | release 3.0 (runs 26 and 27) | release 2.1 (runs 22 and 23) |
|---|---|---|---|
| core clock, setup | 1 GHz at SS for 3.0, 800 MHz for 2.1; 35 ps uncertainty, 5% OCV | +48.1 ps at 1.0 ns | +81.5 ps at 1.25 ns |
| hold | met at FF, 10 ps uncertainty | +5.0 ps in both modes | +5.3 ps in both modes |
| scan shift clock | 100 MHz, every input timed from the edge | +855.9 ps setup | +1,163 ps setup |
| scan hops between gated subtrees | hold at FF | +12.7 ps over 409 hops | +10.1 ps over 427 hops |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met; `m_axis_tready` +52.0 ps, outputs +140.9 ps or more at SS | met |
| port registers | within 30 ps of the mean clock arrival | 16.9 ps at SS on clk (sign-off's bar 50 ps) | 12.8 ps at SS on clk (bar 62.5 ps) |
| outline | about 1.8:1 at 54% starting utilization, frozen at the 1.0 RTL freeze; die at most 49,818 um2 | same die and pins, 49,817 um2; 53.3% starting utilization | 49,817 um2; 52.8% |
| layers | signals on M1 to M7 | none above M7 | none above M7 |
| power over the peak window | no limit; the IR analysis uses it | 70.9 mW, with 45.0 mW of scaled macro estimates | 56.4 mW, with 36.0 mW of macro estimates |
| static IR drop | 3% at 1.25 x peak power, 2.4% at peak | 1.56% VDD, 1.34% VSS | 1.15% VDD, 1.08% VSS |
| Vt mix | SLVT at most 35% of cells | 25.9% | 11.0% |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 | 0 new markers; LVS 7 of 7 |
| throughput | at most 14,520 cycles a pass at 4 lanes | 14,429 cycles | 14,429 cycles |
| FP32 multiply-add | dependent result within 5 cycles | 5 stages, each stage +77.3 ps or more at 1.0 ns | 5 stages |
| TAP in shift mode | IEEE 1149.1: data register held outside Capture-DR and Shift-DR | passes on the RTL and the final netlist | passes on the patched RTL and the ECO netlist |
| clock gate test enables | tied low where every flop is off the chains, else `scan_en` | 2 tied low, 237 on `scan_en`; `make check-gates` passes | the same, by ECO |
| verification | bench on RTL and netlists, 90% coverage, mutants 26 of 30 and 14 of 20 | 12 runs pass on the RTL and both netlists; 98.8% lines, 97.5% branches; 27 of 30 and 18 of 20 mutants; 4 fault patches caught | 12 runs; 98.8%, 97.5%; 27 of 30 and 18 of 20 |
| size | about 50,000 cells planned | 70,062 at synthesis, 14,045 registers | 67,864 at synthesis, 14,045 registers |

Since the release, main adds tests only: the solver decode testbench with a
fifth fault patch, the TAP accesses in the scan shift check, and a CI step
that now compares the microcode ROM with its generator, which it had run
without the files and so compared nothing. The RTL and the flow are those of
commit 59441ff.

Closed in 3.0: every sign-off check at 1.0 ns in both modes at SS and FF; the
IR drop at the 1 GHz peak window with the scaled macro estimates, on the
grid of release 2.0; the TAP's shift-mode fix in the RTL, so the gate check
and the shift-mode TAP test pass on the synthesized netlist with no ECO; the
views of the 3.0 layout, read back clean.

Open:

- The block is about 70,000 cells at synthesis against the requirements'
  50,000, and 4 lanes stay nearest (run 18).
- Power and IR figures rest on estimated macro power, for 3.0 the
  specification's 800 MHz figures scaled with the clock (4.375 mW per
  256x128, 2.5 mW per 256x64), and paths through the macros on their
  typical-only timing views. Antenna rules and current density are not
  checked, because the kit has neither.
- Sign-off's comparison of the RTL with the netlist leaves 825 of 43,659
  compare points in the accumulator lanes to 20,000 random cycles rather
  than a proof. The comparison of the 2.0 accumulator array with release
  1.1's is bounded to the first 10 cycles, with the multipliers replaced in
  both copies, and is not a proof (run 19).
- The mutant check still leaves 3 of 30 and 2 of 20 alive, the same five
  survivors as in release 2.0's draw. Four of the five are caught by checks
  bound into their units, which run in the unit testbenches. The fifth,
  opcode bit 2 of the solver's halt decode, changes only an opcode that no
  word of the microcode ROM holds. Since release 3.0 a solver testbench on a
  test ROM of the unused opcodes (`make unit-solver-decode`) catches it, and
  sign-off's fault check plants all five and sees each testbench fail.
  Sign-off's mutant runs use the top-level testbench with the real ROM, on a
  flattened copy without assertions, so its count does not move.
- The plan's first restaging for 1 GHz (a third multiply stage, faster
  recurrences, a faster multiply-add datapath and a buffered `m_axis_tready`
  spine) was not built, because sizing at 1.0 ns closed every path. The
  margin is thinner than in 2.1: +48.1 ps against +81.5 ps, in the weight
  unit's divider.
- Groups that still hold through a multiplexer, because their load is not
  known a cycle ahead in their unit: the parameter registers of the
  projection and the robust weight unit, the projection's point capture on
  `rec_valid` (131 flops), the pass counters of the accumulator and pass
  control, and, by design review G1, the result stream's output stage. The
  unit gates of release 1.1 stay open through a whole pass.
- The worst hold slack is +5.0 ps at FF, between the two stages of the
  acknowledge synchronizer on `tck`, which the flow does not buffer.
- The port strip is a placement region that keeps other logic out of its
  15 um, so about 3,200 um2 under the north pins hold only the 530 pin and
  skid-buffer flops and their two clock gates.
- The shift-mode TAP test of the top-level testbench holds `rst_n` low while
  the chains shift, because the RTL has no chains and its enable assertions
  would fail with every gate open. Since release 3.0 the scan shift check
  on the final netlist also reads IDCODE, through Pause-DR too, and pulses
  `trst_n` while the chains shift with `rst_n` high (`make check-scan`, with
  `check-scan-tap-bad` as its must-fail rule). It ran on the release 3.0
  netlist, but not yet inside a whole `make signoff`.
- The top-level testbench's twelve runs took 41 s on the RTL in run 26,
  just over sign-off's 40 s note.

Release 2.1 stays buildable from its own commit: `git checkout 06198ab &&
make signoff` rebuilds release 2.0 and the TAP ECO on top of it, and signs
off the ECO configuration (`runs/23_release_2_1.rst`). Release 2.0 builds
the same way from commit f049432 (`runs/21_release_2_0.rst`) and release
1.1 from commit 7aa24a4 (`runs/17_release_1_1.rst`).

The IR drop map of the peak window at 1 GHz is `runs/ixora_pru_ir_vdd.png`,
from run 26.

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
(`make accumulator-equivalence`) also needs Yosys and SymbiYosys.

## Checks

The test command is:

    make ci

It checks that the generated files match their generators, runs the unit
benches, takes the block through synthesis, floorplan and global placement,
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
accumulator array with release 1.1's by bounded model checking; neither is
part of `make signoff`. `make eco` runs a timing ECO round on the final
database (repair on extracted wires, then incremental routing of the changed
cells only) into `eco.odb`; `make signoff` does not use it, because the final
layout meets timing without it.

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

The routed block of release 2.1 (`runs/22_tap_eco.rst`): the record and result macros
along the south edge, the 268 vision-fabric pins on the north edge, and
under them the port strip that holds the stream and status pin flops and
the input skid buffer.

## Release 3.0 in progress

Main now holds release 3.0, the 1 GHz speed grade: `clk` at 1.0 ns at SS
with every other target unchanged, in the same outline, pins, bump feeds and
grid. The release 2.1 TAP patch is folded into the RTL, so the ECO stage is
retired. Rebuilt at 1.0 ns with no register stage added, the routed block
passes sign-off's timing and electrical checks in both modes at SS and FF,
with setup +48.1 ps and hold +5.0 ps, and about a quarter of its cells are
SLVT against a tenth in release 2.1 (`runs/25_rebuild_at_1ghz.rst`). Each
unit keeps its latency and the pass its 14,429 cycles. Release 3.0 is not
signed off yet: power, IR drop at the scaled macro figures, DRC, LVS, the
gate-level and mutant runs and the project's own checks at 1.0 ns have not
run. The table below is still that of release 2.1 at 800 MHz.

Release 2.1 stays buildable from its own commit: `git checkout 06198ab &&
make signoff` rebuilds release 2.0 and the ECO on top of it, and signs off
the ECO configuration (`runs/23_release_2_1.rst`).

## Release 2.1

Release 2.1 is a functional ECO on the routed release 2.0 layout. Release
2.0 gave every clock gate `scan_en` as its test enable, the TAP's two gates
included, although no TAP flop is on a scan chain, so in shift mode bits 31:8
of the TAP's data register loaded on every `tck` and an IDCODE read through
Pause-DR returned shifted bits. In 2.1 a gate whose flops are all off the
chains takes a constant 0 as its test enable (the plan, Clock gates). The
2.0 RTL and scripts stay frozen in that release: its `make signoff`
rebuilds the 2.0 layout, checks its final DEF against release 2.0's hash,
applies the ECO patch to copies of the RTL and the testbench, and runs the
ECO stage, which puts a tie cell on the fillers beside each TAP gate and
routes only the three changed nets. The ECO is signed off with its own
configuration, with the same limits, a frozen table against the 2.0 database
and its own goals. Sign-off is the
machine's `signoff` command, and only its `SIGNOFF PASS` counts.

Release 2.1 is commit 06198ab. `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of it rebuilt the 2.0 layout bit for bit, made the ECO and ended
in `SIGNOFF PASS` with the release bars; the project's own checks passed in
the same run, the three rules that must see a check fail among them, and the
views read back clean (`runs/23_release_2_1.rst`).

| target | requirement | release 2.1 (runs 22 and 23) | release 2.0 (runs 20 and 21) |
|---|---|---|---|
| core clock, setup | 800 MHz at SS, 35 ps uncertainty, 5% OCV | +81.5 ps | +81.5 ps |
| hold | met at FF, 10 ps uncertainty | +5.3 ps in both modes | +5.3 ps in both modes |
| scan shift clock | 100 MHz, every input timed from the edge | +1,163 ps setup | +1,163 ps setup |
| scan hops between gated subtrees | hold at FF | +10.1 ps over 427 hops | +10.1 ps over 427 hops |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met | met |
| port registers | within 30 ps of the mean clock arrival | 12.8 ps at SS on clk (sign-off's bar 62.5 ps) | 12.8 ps at SS on clk |
| outline | about 1.8:1 at 54% starting utilization, frozen at the 1.0 RTL freeze; die at most 49,818 um2 | same die and pins, 49,817 um2 | 49,817 um2; 52.8% starting utilization |
| layers | signals on M1 to M7 | none above M7 | none above M7 |
| power over the peak window | below release 1.1's 62.2 mW | 56.4 mW | 56.4 mW |
| static IR drop | 3% at 1.25 x peak power, 2.4% at peak | 1.15% VDD, 1.08% VSS | 1.15% VDD, 1.08% VSS |
| Vt mix | SLVT at most 35% of cells | 11.0% | 11.0% |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 | 0 new markers; LVS 7 of 7 |
| throughput | at most 14,520 cycles a pass at 4 lanes | 14,429 cycles | 14,429 cycles |
| TAP in shift mode | IEEE 1149.1: data register held outside Capture-DR and Shift-DR | IDCODE reads through Pause-DR pass on the patched RTL and the ECO netlist | the same test fails on the RTL and the final netlist |
| clock gate test enables | tied low where every flop is off the chains, else `scan_en` | 2 tied low, 237 on `scan_en` (12 macro gates among them); `make check-gates` passes | 239 on `scan_en`; the check fails on the 2 TAP gates |
| ECO | at most 2 cells added, none removed, resized or moved, a few nets rerouted | 2 added, 0 removed, resized or moved, 3 nets rerouted; frozen 6 of 6 | |
| verification | bench on RTL and netlists, 90% coverage, mutants 26 of 30 and 14 of 20 | 12 runs pass on the patched RTL, its synthesis and the ECO netlist; 98.8% lines, 97.5% branches; 27 of 30 and 18 of 20 mutants, the same draw as 2.0; 4 fault patches caught | 98.7%, 97.1%; 27 of 30 and 18 of 20 |
| size | about 50,000 cells planned | 67,864 at synthesis of the patched RTL; layout of 2.0 plus 2 tie cells | 67,744 |

Closed in 2.1: the TAP's data register in shift mode, which release 2.0
listed as open, with a shift-mode TAP test that fails on 2.0 and passes on
2.1 (`make tap-shift-bad`) and a structural check of every gate's test
enable that fails on 2.0 and passes on 2.1 (`make check-gates`,
`check-gates-bad`); every sign-off check in both modes at SS and FF on the
ECO layout with 2.0's figures kept; the 2.0 layout rebuilt bit for bit under
the ECO; tests for four of the five mutant survivors of 2.0's draw.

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
  both copies, and is not a proof (run 19). Neither equivalence run can see
  the ECO, because both hold `scan_en` at 0.
- The mutant check still leaves 3 of 30 and 2 of 20 alive. Four of the five
  survivors are caught by checks bound into their units, which run in the
  unit testbenches and in sign-off's fault check (4 of 4), but sign-off's
  mutant runs use the top-level testbench, which sign-off holds to the
  ports, on a flattened copy without assertions. The fifth, opcode bit 2 of
  the solver's halt decode, changes only an opcode that no microcode word
  holds, so no simulation shows it (run 22).
- Groups that still hold through a multiplexer, because their load is not
  known a cycle ahead in their unit: the parameter registers of the
  projection and the robust weight unit, the projection's point capture on
  `rec_valid` (131 flops), the pass counters of the accumulator and pass
  control, and, by design review G1, the result stream's output stage. The
  unit gates of release 1.1 stay open through a whole pass.
- The worst hold slack is +5.3 ps at FF, between the two stages of the
  acknowledge synchronizer on `tck`, which the flow does not buffer.
- The port strip is a placement region that keeps other logic out of its
  15 um, so about 3,200 um2 under the north pins hold only the 530 pin and
  skid-buffer flops and their two clock gates.
- The shift-mode TAP test holds `rst_n` low while the chains shift, because
  the RTL has no chains and its enable assertions would fail with every gate
  open. A TAP access with the core out of reset during scan shift is not
  simulated.
- The top-level testbench's twelve runs took 37.4 s on the RTL in run 22,
  near sign-off's 40 s.

Release 2.0 stays buildable from its own commit: `git checkout f049432 &&
make signoff` rebuilds it and its sign-off (`runs/21_release_2_0.rst`), and
the release 2.1 flow rebuilds the same 2.0 layout beneath the ECO. Release
1.1 builds the same way from commit 7aa24a4 (`runs/17_release_1_1.rst`).

The IR drop map of the peak window is `runs/ixora_pru_ir_vdd.png`, from
run 20; the ECO leaves the drop unchanged (run 22).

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

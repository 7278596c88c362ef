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

The routed block of release 4.3 (`runs/36_first_full_pass_4_3.rst`): the
record and result macros along the south edge, the 268 vision-fabric pins on
the north edge, and under them the port strip that holds the stream and
status pin flops and the input skid buffer.

## Release 4.3

Release 4.3 is the block at the six accumulator lanes that the specification
plans, at 1 GHz at SS, 0.63 V, 100 C, in the outline, pins, bump feeds and
power grid of release 1.0. It refines every legal problem that release 4.2
left with a zero pivot in every attempt. In release 4.2 the solver could keep
normal equations whose translation terms the Jacobian's column scale had
lost. A record within the depth bound's error of the camera set the starting
scale to 2^-14 m (a camera 211.6 m from the world origin and a record 1.94 m
ahead, at z_min 0), or an accepted step brought every record nearer than the
kept scale (a step of about 30 m towards records 34 m away), and no pass ran
again at the moved scale.

- Each kept pass, the starting pass before the first attempt and each
  accepted candidate, is checked against the scale of its own records. A
  pass that missed them runs once more at the same pose before the solver
  factors its equations, unless the limit leaves no attempt.
- The starting pass runs once, and a problem with a limit of 0 never repeats
  it, so a pass over 1,024 correspondences takes 9,308 cycles, 9.3 us at
  1 GHz, at any z_min.
- The first attempt of a problem takes 11 cycles more, and a repeat one
  pass and 45 cycles. Only problems with a record within about 2E of z_min
  or of the camera, or with a step that halves the nearest depth or
  multiplies it by 16, repeat a pass (interface note, Refinement).

Sign-off is the machine's `signoff` command, and only its `SIGNOFF PASS`
counts. Release 4.3 is commit 6236815. `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of it rebuilt the layout from synthesis, bit for bit the
layout of the first full pass (run 36), and ended in `SIGNOFF PASS` with the
release bars, with the project's own checks passing in the same run and the
views read back 42 of 42 (`runs/37_release_4_3.rst`).

| target | requirement | release 4.3 (runs 36 and 37) | release 4.2 (runs 34 and 35) |
|---|---|---|---|
| core clock, setup | 1 GHz at SS; 35 ps uncertainty, 5% OCV | +41.4 ps, in the robust weight unit's square root | +29.2 ps, in a robust weight scale multiplier |
| hold | met at FF, 10 ps uncertainty | +5.5 ps in both modes | +5.0 ps in both modes |
| scan shift clock | 100 MHz, every input timed from the edge | +852.0 ps setup | +868.9 ps setup |
| scan hops between gated subtrees | hold at FF | +9.7 ps over 406 hops | +10.4 ps over 416 hops |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met; outputs +111.5 ps or more at SS | met; `m_axis_tready` +62.3 ps, outputs +126.1 ps or more at SS |
| port registers | within 30 ps of the mean clock arrival | 18.3 ps at SS on clk (sign-off's bar 50 ps); mean 421 ps | 6.9 ps; mean 466 ps |
| outline | about 1.8:1 at 54% starting utilization, frozen at the 1.0 RTL freeze; die at most 49,818 um2 | same die and pins, 49,817 um2; 54.5% starting utilization | 49,817 um2; 54.5% |
| layers | signals on M1 to M7 | none above M7 | none above M7 |
| power over the peak window | no limit; the IR analysis uses it | 76.6 mW, with 45.0 mW of scaled macro estimates | 76.1 mW, with 45.0 mW of scaled macro estimates |
| static IR drop | 3% at 1.25 x peak power, 2.4% at peak | 1.91% VDD, 1.60% VSS | 1.56% VDD, 1.76% VSS |
| Vt mix | SLVT at most 35% of cells | 24.7% | 19.3% |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 | 0 new markers; LVS 7 of 7 |
| throughput | at most 9,400 cycles a pass at 6 lanes | 9,308 cycles, 9.3 us, at every legal z_min | 9,309 cycles at every legal z_min |
| FP32 multiply-add | dependent result within 5 cycles | 5 stages | 5 stages |
| TAP in shift mode | IEEE 1149.1: data register held outside Capture-DR and Shift-DR | passes on the RTL and the final netlist, and the scan shift check reads IDCODE through Pause-DR | the same |
| verification | bench on RTL and netlists, 90% coverage, mutants 26 of 30 and 14 of 20 | 12 runs pass on the RTL and both netlists; 99.0% lines, 97.8% branches; 28 of 30 and 18 of 20 mutants (run 37); 12 fault patches caught | 12 runs; 99.0%, 97.7%; 28 of 30 and 18 of 20; 7 fault patches |
| size | about 50,000 cells planned, at most 75,000 at sign-off | 74,204 by sign-off's count (74,441 at synthesis), 14,183 registers | 74,240 (74,479 at synthesis), 14,182 registers |

Closed in 4.3: the solver that stopped refining when a kept pass's column
scale missed its records, with the bench cases `depth_bound_zero` and
`step_below_scale` held to the double-precision reference (on release 4.2
they end after 40 attempts with bit 26 at 12,234 and 120,332 px^2, against
48.6 and 0.035), and ten more such scenes in `python3 -m model.problem`,
which now runs in CI. This is the repeat that design review rows N1 and N2
proposed, for kept passes only.

Open:

- The block is 74,204 cells by sign-off's count (74,441 at synthesis)
  against the requirements' planned 50,000, within sign-off's bar of 75,000
  by about 800 cells. The six lanes cost 1,925 cells over release 3.0's four
  (run 28), the port repairs about 500 (run 32), and the depth bound about
  2,100, of which the trimmed shadow gives back about 100 (run 34). The
  repeat of missed passes added about 40 (run 36).
  Synthesis moved by up to 400 cells between runs of nearly the same RTL,
  so a later RTL change may meet the bar.
- The depth bound's error E is 2.7 cm plus 1/256 of a record's coordinate
  sum, about 2 m for a camera 256 m from the world origin. A problem with a
  record within about 2E of z_min or of the camera runs the pass at its
  starting pose twice when it attempts a solve, and an accepted step that
  halves the nearest depth or multiplies it by 16 adds a pass. Such a
  problem takes one pass longer for each repeat.
- One column scale serves every record of a pass, so a record 2^k times
  further than the nearest keeps about 17 - k bits in its translation
  columns. A scene whose depths span more than about 2^12 (one record at
  1 cm and the rest at 40 m) refines its translation from the near records
  alone, as releases 4.1 and 4.2 did. No test holds such a scene to the
  double-precision reference.
- The repeat of a missed pass must give the cost and saturation of the pass
  it repeats, because neither depends on the scale; the model asserts it,
  and the RTL takes neither from the repeat and does not check it.
- In `python3 -m model.problem` the scene of ten records crossing z_min
  (seed 3) ends 9.2e-4 above the double-precision optimum against a limit
  of 1e-3 (3.6e-4 at worst in release 4.2), so the check has little margin
  there.
- The bound's safety rests on the error analysis in the plan and a model
  sweep of 3,000 configurations and 144,000 records
  (`python3 -m model.depth_bound`, in CI), not on a formal proof.
- Error bit 26 is also set when an attempt converges right after a run of
  bad pivots, not only when the limit ends the problem. The interface note
  states it, and the RTL and model are unchanged.
- The solver's unit testbench measures 809 cycles from an attempt command
  to its candidate pass, and the plan's parts sum to 798; the 11 cycles
  between them have not been traced.
- Power and IR figures rest on estimated macro power, the specification's
  800 MHz figures scaled with the clock (4.375 mW per 256x128, 2.5 mW per
  256x64), and paths through the macros on their typical-only timing views.
  Antenna rules and current density are not checked, because the kit has
  neither.
- Sign-off's comparison of the RTL with the netlist leaves 945 of 44,070
  compare points in the accumulator lanes to 20,000 random cycles rather
  than a proof (917 of 44,031 in release 4.1). The
  comparison of the accumulator array with release 1.1's runs at four and six
  lanes but is bounded to the first 10 cycles, with the multipliers replaced
  in both copies, and is not a proof. It cannot see the group boundary,
  which the accumulator's unit testbench checks.
- The mutant check leaves 2 of 30 and 2 of 20 alive on the release 4.3
  RTL and testbench (mutants 0, 1, 92 and 104; run 37). Mutants 0, 92 and
  104 are planted by fault patches that their unit testbenches catch, and
  mutant 1 changes only an opcode that no program word holds. Mutant 7 (a
  bit of the depth bound's product) survived run 36, because a repeat hid
  it, and the case `depth_bound_edge` catches it from run 37. Sign-off's own
  mutant runs use the top-level testbench on a flattened copy without
  assertions, so the unit checks do not move its count.
- At five and seven lanes some pair sums still cross between the groups,
  whatever the boundary, because even products fall on odd lanes in
  alternate cycles. The block is built at six lanes, where none does.
- The plan's restaging for 1 GHz (a third multiply stage, faster recurrences,
  a faster multiply-add datapath and a buffered `m_axis_tready` spine) was
  not built, because sizing at 1.0 ns closed every path. The worst margin is
  +41.4 ps (run 36).
- Groups that still hold through a multiplexer, because their load is not
  known a cycle ahead in their unit: the parameter registers of the
  projection and the robust weight unit, the projection's point capture on
  `rec_valid` (131 flops), the pass counters of the accumulator and pass
  control, and, by design review G1, the result stream's output stage. The
  unit gates of release 1.1 stay open through a whole pass.
- The worst hold slack is +5.5 ps at FF, between the two stages of the BIST
  link's acknowledge synchronizer, which the flow does not buffer.
- The port strip is a placement region that keeps other logic out of its
  15 um, so about 3,200 um2 under the north pins hold only the 530 pin and
  skid-buffer flops and their two clock gates.
- The shift-mode TAP test of the top-level testbench holds `rst_n` low while
  the chains shift, because the RTL has no chains and its enable assertions
  would fail with every gate open. The scan shift check on the final netlist
  covers the case with `rst_n` high.
- The TAP, the BIST controller and the reset synchronizers sit about two
  fifths of the way from the west end of the die (x of 113 to 125 um of
  298), not at the west end that the plan gives them, as in releases 3.0
  and 4.0.
- The top-level testbench checks `status_busy` around dropped record
  packets only on an idle block, not around packets cut by a reset or sent
  while a problem is held, and its loading-rule check of the summary word
  skips the three cases whose packets it cannot split into problems. Only
  six cases (`zmin_zero`, `zmin_zero_plane`, `zmin_crossing`,
  `depth_bound_zero`, `step_below_scale` and `depth_bound_edge`) are held to
  the double-precision reference in the bench.
- A configuration packet that ends short raises `status_busy` until the
  loader takes its last beat; the interface note does not say whether it
  should.
- CI takes about 31 minutes against the 20 minute aim (on 6236815); the
  mutant step is most of it.

Release 4.0 stays buildable from its own commit: `git checkout f457d40 &&
make signoff` rebuilds it and signs it off (`runs/30_release_4_0.rst`).
Release 3.0 builds the same way from commit 59441ff
(`runs/27_release_3_0.rst`).
Release 2.1 builds from commit 06198ab, where `make signoff` rebuilds release
2.0 and the TAP ECO on top of it (`runs/23_release_2_1.rst`). Release 2.0
builds the same way from commit f049432 (`runs/21_release_2_0.rst`) and
release 1.1 from commit 7aa24a4 (`runs/17_release_1_1.rst`).

Release 4.1 builds the same way from commit d4e37e8
(`runs/33_release_4_1.rst`), and release 4.2 from commit f4a61b8
(`runs/35_release_4_2.rst`).

The IR drop maps of the six-lane peak window are `runs/ixora_pru_ir_vdd.png`
and `runs/ixora_pru_ir_vss.png`, from run 36's layout.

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

It checks that the generated files match their generators, runs the
model's checks against double precision and the unit benches, compares the six-lane accumulator array with release 1.1's for the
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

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

The routed block of release 4.1 (`runs/32_first_full_pass_4_1.rst`): the
record and result macros along the south edge, the 268 vision-fabric pins on
the north edge, and under them the port strip that holds the stream and
status pin flops and the input skid buffer.

## Release 4.1

Release 4.1 is the block at the six accumulator lanes that the specification
plans, at 1 GHz at SS, 0.63 V, 100 C, in the outline, pins, bump feeds and
power grid of release 1.0. A pass over 1,024 correspondences takes 9,309
cycles, 9.3 us at 1 GHz. It repairs three rules of the interface note that
release 4.0 broke:

- A configured count above 1,024 with as many records no longer reports a
  short record packet. The loader counts the records received, not those
  written.
- A record packet with no configuration no longer raises `status_busy`,
  which now comes from the units' busy terms, the problem control and a
  running BIST.
- A problem at a legal z_min far below its records (a z_min of 0 included)
  now refines to the optimum. The translation columns of the Jacobian take
  their scale from the depths of the records of the pass before, and a pass
  whose records miss its scale runs once more. A problem whose nearest
  record lies 64 times z_min or more ahead runs its starting pass twice.

Sign-off is the machine's `signoff` command, and only its `SIGNOFF PASS`
counts. Release 4.1 is commit d4e37e8. `make signoff SIGNOFF_FLAGS=--release`
in a fresh clone of it rebuilt the layout from synthesis, bit for bit the
layout of the first full pass (run 32), and ended in `SIGNOFF PASS` with the
release bars, with the project's own checks passing in the same run
(`runs/33_release_4_1.rst`).

| target | requirement | release 4.1 (runs 32 and 33) | release 4.0 (runs 29 and 30) |
|---|---|---|---|
| core clock, setup | 1 GHz at SS; 35 ps uncertainty, 5% OCV | +47.5 ps, from `m_axis_tready` | +45.0 ps, on a lane pair sum |
| hold | met at FF, 10 ps uncertainty | +4.6 ps in both modes | +5.1 ps in both modes |
| scan shift clock | 100 MHz, every input timed from the edge | +862.5 ps setup | +823.3 ps setup |
| scan hops between gated subtrees | hold at FF | +7.0 ps over 440 hops | +11.3 ps over 447 hops |
| port budgets | 500 ps in, 550 ps out, 625 ps status | met; `m_axis_tready` +47.5 ps, outputs +144.8 ps or more at SS | met; `m_axis_tready` +75.9 ps, outputs +132.7 ps or more |
| port registers | within 30 ps of the mean clock arrival | 12.2 ps at SS on clk (sign-off's bar 50 ps); mean 484 ps | 20.1 ps; mean 367 ps |
| outline | about 1.8:1 at 54% starting utilization, frozen at the 1.0 RTL freeze; die at most 49,818 um2 | same die and pins, 49,817 um2; 54.0% starting utilization | 49,817 um2; 53.9% |
| layers | signals on M1 to M7 | none above M7 | none above M7 |
| power over the peak window | no limit; the IR analysis uses it | 76.3 mW, with 45.0 mW of scaled macro estimates | 75.6 mW, with 45.0 mW of scaled macro estimates |
| static IR drop | 3% at 1.25 x peak power, 2.4% at peak | 1.75% VDD, 1.50% VSS | 1.53% VDD, 1.64% VSS |
| Vt mix | SLVT at most 35% of cells | 26.5% | 26.9% |
| DRC, LVS | no class beyond a stock block's | 0 new markers; LVS 7 of 7 | 0 new markers; LVS 7 of 7 |
| throughput | at most 9,400 cycles a pass at 6 lanes | 9,309 cycles, 9.3 us | 9,309 cycles, 9.3 us |
| FP32 multiply-add | dependent result within 5 cycles | 5 stages, each +59.3 ps or more | 5 stages, each +52.7 ps or more |
| TAP in shift mode | IEEE 1149.1: data register held outside Capture-DR and Shift-DR | passes on the RTL and the final netlist, and the scan shift check reads IDCODE through Pause-DR | the same |
| verification | bench on RTL and netlists, 90% coverage, mutants 26 of 30 and 14 of 20 | 12 runs pass on the RTL and both netlists; 98.9% lines, 97.8% branches; 27 of 30 and 19 of 20 mutants (run 33); 7 fault patches caught | 12 runs; 98.8%, 97.5%; 27 of 30 and 18 of 20; 7 fault patches |
| size | about 50,000 cells planned, at most 75,000 at sign-off | 72,499 by sign-off's count (72,750 at synthesis), 14,169 registers | 71,987 at synthesis, 14,157 registers |

Closed in 4.1: the short-packet error above 1,024 records, `status_busy`
on a dropped record packet and the refinement at a z_min far below the
scene, each with a test in the top-level testbench that fails on release
4.0 (cases `count_1500`, `records_dropped` and `zmin_zero`, the last held
to the double-precision reference); design review rows M1 to M5 on the new
column scale; the interface note's gaps and false sentences at the ports;
the locked planned size of 50,000 cells, whose sign-off bar of 75,000 the
block meets.

Open:

- The block is 72,499 cells by sign-off's count against the requirements'
  planned 50,000, within sign-off's bar of 75,000. The six lanes cost 1,925
  cells over release 3.0's four (run 28), and the repairs about 500 more
  (run 32).
- A problem whose nearest record lies 64 times z_min or more ahead runs its
  starting pass twice, so a host that sends a z_min of 0 pays one pass per
  problem (design review M1). A candidate pass that brings the nearest
  record to a quarter of its depth (from a half, with the rounding to bit
  lengths), or moves it 32 times further (from 16 times), also runs
  twice. Until the first accepted step the starting pass's sums may keep a
  scale up to four bits coarser than its records call for.
- Error bit 26 is also set when an attempt converges right after a run of
  bad pivots, not only when the limit ends the problem. The interface note
  states it, and the RTL and model are unchanged.
- The plan's cycle counts give at most 798 cycles from an attempt command
  to its candidate pass, but the solver's unit testbench measures up to
  1,410 (mean 752 over 65 attempts) on the release 4.0 and 4.1 RTL alike.
  The longest attempt has not been traced.
- Power and IR figures rest on estimated macro power, the specification's
  800 MHz figures scaled with the clock (4.375 mW per 256x128, 2.5 mW per
  256x64), and paths through the macros on their typical-only timing views.
  Antenna rules and current density are not checked, because the kit has
  neither.
- Sign-off's comparison of the RTL with the netlist leaves 917 of 44,031
  compare points in the accumulator lanes to 20,000 random cycles rather
  than a proof (942 of 43,995 in release 4.0). The
  comparison of the accumulator array with release 1.1's runs at four and six
  lanes but is bounded to the first 10 cycles, with the multipliers replaced
  in both copies, and is not a proof. It cannot see the group boundary,
  which the accumulator's unit testbench checks.
- The mutant check leaves 3 of 30 and 1 of 20 alive on the release 4.1
  RTL and testbench (mutants 0, 1, 31 and 92; run 33). Each is planted by a
  fault patch that its unit testbench catches, and mutant 1 changes only an
  opcode that no program word holds. Mutant 13 (the residual-saturated flag
  never set) survived in run 32 and is caught by the case
  `residual_saturated`, added after that run. Sign-off's own mutant runs use
  the top-level testbench on a flattened copy without assertions, so the
  unit checks do not move its count.
- At five and seven lanes some pair sums still cross between the groups,
  whatever the boundary, because even products fall on odd lanes in
  alternate cycles. The block is built at six lanes, where none does.
- The plan's restaging for 1 GHz (a third multiply stage, faster recurrences,
  a faster multiply-add datapath and a buffered `m_axis_tready` spine) was
  not built, because sizing at 1.0 ns closed every path. The worst margin is
  +47.5 ps.
- Groups that still hold through a multiplexer, because their load is not
  known a cycle ahead in their unit: the parameter registers of the
  projection and the robust weight unit, the projection's point capture on
  `rec_valid` (131 flops), the pass counters of the accumulator and pass
  control, and, by design review G1, the result stream's output stage. The
  unit gates of release 1.1 stay open through a whole pass.
- The worst hold slack is +4.6 ps at FF, between the two stages of the TAP's
  `trst_n` synchronizer on `tck`, which the flow does not buffer.
- The tree builder gave release 4.1 a deeper tree above the ungated
  registers than release 4.0 (14 cells to a port register against 10), so
  the mean clock arrival that the SoC balances against rose from 367 ps to
  484 ps at SS (integration notes).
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
  `zmin_zero`, `zmin_zero_plane` and `zmin_crossing` are held to the
  double-precision reference in the bench.
- A configuration packet that ends short raises `status_busy` until the
  loader takes its last beat; the interface note does not say whether it
  should.
- CI takes about 30 minutes against the 20 minute aim; the mutant step is
  most of it.

Release 4.0 stays buildable from its own commit: `git checkout f457d40 &&
make signoff` rebuilds it and signs it off (`runs/30_release_4_0.rst`).
Release 3.0 builds the same way from commit 59441ff
(`runs/27_release_3_0.rst`).
Release 2.1 builds from commit 06198ab, where `make signoff` rebuilds release
2.0 and the TAP ECO on top of it (`runs/23_release_2_1.rst`). Release 2.0
builds the same way from commit f049432 (`runs/21_release_2_0.rst`) and
release 1.1 from commit 7aa24a4 (`runs/17_release_1_1.rst`).

The IR drop maps of the six-lane peak window are `runs/ixora_pru_ir_vdd.png`
and `runs/ixora_pru_ir_vss.png`, from the views of run 32's layout.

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

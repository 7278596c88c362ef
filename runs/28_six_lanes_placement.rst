Run 28: six lanes, synthesis and placement at 1.0 ns
=====================================================

The first build of the six-lane block: ``ACC_LANES`` = 6 at the top, the
accumulator's groups split on an even lane (4 + 2) and a copy of the cycle
word in each group (commit 5874da8), with every script, the floorplan, the
pins, the port strip and the grid of release 3.0. We ran ``make place`` and
then ``make final`` on 8 threads in an empty build folder. Synthesis to
placement took about two minutes, and the rest of the flow to GDS about ten.

Synthesis
---------

::

  Note: [FLOW-040] 71999 cells, 14157 of them registers, area 24468.5; the clock of 1000 ps is missed
    by 27 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

Cells, registers and standard-cell area by unit, from ``scripts/unit_cells.py``
on the two synthesis netlists (release 3.0 rebuilt from 59441ff in the same
way):

.. list-table::
   :header-rows: 1

   * - unit
     - cells 3.0
     - cells 4.0
     - registers 3.0
     - registers 4.0
     - area 3.0 (um2)
     - area 4.0 (um2)
   * - projection
     - 18,307
     - 18,151
     - 2,388
     - 2,388
     - 2,542.8
     - 2,530.8
   * - solver
     - 16,934
     - 16,922
     - 3,740
     - 3,740
     - 2,618.4
     - 2,618.9
   * - robust weight unit
     - 16,503
     - 16,777
     - 2,686
     - 2,686
     - 2,301.7
     - 2,341.0
   * - accumulator array
     - 8,848
     - 10,826
     - 2,305
     - 2,417
     - 1,451.1
     - 1,721.9
   * - stream output
     - 2,117
     - 1,987
     - 817
     - 817
     - 370.5
     - 362.4
   * - everything else
     - 7,365
     - 7,336
     - 2,109
     - 2,109
     - 1,137.3
     - 1,134.1
   * - total
     - 70,074
     - 71,999
     - 14,045
     - 14,157
     - 10,421.8
     - 10,709.1

The accumulator grows by 1,978 cells and 112 registers: two lanes of
partial-product and pair registers, the second group's operand copies
narrowing from 14 to 12, and 18 bits of cycle-word copies. The other units
keep their registers, and their cell counts move by synthesis noise only.
Every unit keeps its latency in cycles. The accumulator's own trial
synthesis had given 72,699 cells on 3 threads, so the thread count moves the
total by about 1%.

The scan netlist's cell area is 11,741.0 um2 against 11,445.6, which gives
53.9% starting utilization in the frozen outline (3.0: 53.3%), as the plan
expected (about 54.0%). The outline, pins and feeds are unchanged::

  cell_area_um2 11741.0
  macro_area_um2 14044.8
  core_um 293.274 163.080
  utilization 0.5391

Placement
---------

Placement with ideal clocks at SS, scan flops, clock gates, OCV and
uncertainty in::

  worst slack max -216.3      (before repair; 3.0: -301.6)
  [INFO RSZ-0094] Found 1830 endpoints with setup violations.
  [INFO RSZ-0051] Resized 27695 instances: 7247 up, 0 up match, 3168 down, 17280 VT
  worst slack max 34.9        (after repair; 3.0: +45.3)
  worst slack min 4.8

The block places with +34.9 ps, well inside 5% of the 1.0 ns period. The
worst endpoints by unit, from ``make placed-endpoints`` on both placed
databases (endpoints under 120 ps):

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints 3.0
     - worst 3.0 (ps)
     - endpoints 4.0
     - worst 4.0 (ps)
   * - accumulator array
     - 118
     - 57.8
     - 246
     - 34.9
   * - robust weight unit
     - 315
     - 45.3
     - 353
     - 37.7
   * - projection
     - 472
     - 47.1
     - 627
     - 41.4
   * - solver
     - 104
     - 75.4
     - 197
     - 63.8
   * - stream output
     - 109
     - 58.4
     - 127
     - 71.3
   * - all
     - 1,121
     - 45.3
     - 1,557
     - 34.9

The accumulator is now the worst unit, on the two paths that the review
named:

- Pair sums (L1). The worst endpoint of the block is lane 2's pair
  register, which adds lane 3's product, both in group 0::

    34.9 u_accumulator.g_group[0].g_lane[2].pair_q[35]  from g_group[0].g_lane[3].u_lane.low_q[0]
    43.7 u_accumulator.g_group[1].g_lane[0].pair_q[34]  from g_group[1].g_lane[0].u_lane.low_q[0]
    47.8 u_accumulator.g_group[0].g_lane[0].pair_q[35]  from g_group[0].g_lane[0].u_lane.low_q[1]

  No pair crosses between the groups, so no pair path runs between flops
  under two group gates.
- Operand select (L2). 172 of the 246 accumulator endpoints start at a
  group's copy of the cycle word and end in a lane's partial products::

    37.1 u_accumulator.g_group[0].g_lane[2].u_lane.high_q[23]  from g_group[0].select_copy_q[0]
    37.5 u_accumulator.g_group[0].g_lane[2].u_lane.low_q[21]   from g_group[0].select_copy_q[3]
    41.7 u_accumulator.g_group[1].g_lane[1].u_lane.low_q[26]   from g_group[1].select_copy_q[2]

  No endpoint under 120 ps starts at ``select_slot_q`` itself, which now
  drives only the stage registers and the enable flops.

The weight unit's roots and divider follow within 3 ps, as in release 3.0.
The FP32 multiply-add is not among the 1,557 endpoints under 120 ps.

The flow went on through the clock tree and routing with the same margins
as release 3.0::

  worst slack max 22.0, worst slack min 3.4     (clock tree; 3.0: +25.1, +2.9)
  worst slack max 23.9                          (global route)
  [INFO GRT-9011] Tightest area (73.0, 3.4) (75.2, 5.7) um: 123% of what detailed routing can fill;
    1.6% of the die is above 100%.               (3.0: 124%, 2.6%)
  [INFO DRT-0199]   Number of violations = 0.
  worst slack max 39.7, worst slack min 4.7     (routed, flow's extraction; 3.0: +38.2, +5.0)

The tightest global-route cell is in a macro channel at the south edge, as
in release 3.0, and the share of the die above 100% fell. The global placer
put the front end the other way round from release 3.0, which its floorplan
leaves free (only the macros, the port strip and the channels are fixed).
The 10th to 90th percentile of each unit's cell positions in the placed DEF:

.. list-table::
   :header-rows: 1

   * - unit
     - release 3.0, x (um)
     - six lanes, x (um)
   * - projection
     - 175 to 269
     - 18 to 119
   * - robust weight unit
     - 51 to 117
     - 173 to 231
   * - accumulator, group 0 and group 1
     - 20 to 41, 15 to 40
     - 256 to 282, 251 to 272
   * - solver
     - 136 to 255
     - 53 to 179

The data still flows projection, weight unit, accumulator along the band, and
each accumulator group sits together. Nothing in the congestion report, the
paths or the picture called for a floorplan change.

SLVT share of all instances:

.. list-table::
   :header-rows: 1

   * - stage
     - release 3.0
     - release 4.0
   * - synthesis
     - 20.8%
     - 21.2%
   * - placement
     - 21.0%
     - 19.3%
   * - final
     - 23.8%
     - 24.8%

IR drop at the first layout that sign-off can judge
---------------------------------------------------

Sign-off's power and IR checks cannot judge a placed layout::

  signoff run signoff/ixora_pru.toml -D layout=place --only power,ir
  ERROR power        0 of 1 items passed, 837 s
        error run: extraction found no routed net

Since the flow reaches a routed layout in ten minutes, we read the drop
there (``--only power,ir`` on ``final.def``, 22 minutes), with the six-lane
workload's activity over its peak window (1,439.5 to 2,206.5 ns)::

  PASS  power        4 of 4 items passed
        total: 75.64 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.5323 % (at most 2.4), 10.7 mV at clkbuf_0_u_accumulator__01117_ (258.282, 125.01)
        drop/VSS: 1.6427 % (at most 2.4), 11.5 mV at clkbuf_leaf_0_u_accumulator_g_group_1__g_lane_0__u_lane__0001_ (265.194, 146.34)

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 26)
     - six lanes
   * - power over the peak window
     - 70.94 mW
     - 75.64 mW
   * - macros (45.0 mW of it scaled estimates)
     - 49.4 mW
     - 49.6 mW
   * - sequential, clock, combinational, leakage
     - 7.7, 4.4, 9.5, 1.9 mW
     - 8.9, 4.3, 12.9, 1.9 mW
   * - static drop VDD, VSS
     - 1.56%, 1.34%
     - 1.53%, 1.64%

The logic adds 4.7 mW, less than the 9 mW that the plan expected, because
the clock power did not grow with the lanes. The worst points are the
accumulator's clock buffers, as in release 3.0, now at the east end where
the placer put the array, 50.6 um (VDD) and 78.0 um (VSS) from their nearest
feeds. Both rails stay below the plan's
trigger of about 2% for a grid change, so the grid of release 3.0 is kept,
and the M7 tracks stay as they are.

Pass length
-----------

``signoff run --only lock,design,bench`` on the six-lane RTL passed the
twelve runs of the locked testbench::

  PASS  bench        16 of 16 items passed, 423 s
  figures: bench_peak_start_ns=1439.5 bench_peak_end_ns=2206.5 bench_pass_cycles=9309

That is 9,309 cycles against the limit of 9,400, or 9.3 us at 1 GHz.

Not run here: sign-off timing with extracted parasitics, DRC, LVS, the
gate-level, coverage and mutant runs and the project's own checks. They
belong to the first full pass (run 29).

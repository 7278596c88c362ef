Run 25: the block rebuilt at 1.0 ns
===================================

Run 24 found 2,266 endpoints of the routed release 2.1 database failing at
1.0 ns, every one of them on a path that the 2.1 flow had sized for 1.25 ns
and no further. Before restaging any RTL we rebuilt the block with synthesis
and every layout stage at 1.0 ns: the 2.1 RTL with the TAP patch folded in,
the same floorplan, pins, port strip, grid and clock structure, on 8
threads. Synthesis to GDS took under three minutes.

Placement
---------

Placement with ideal clocks at SS, scan flops, clock gates, OCV and
uncertainty in, before and after the flow's setup repair::

  worst slack max -301.6      (placement before repair)
  [INFO RSZ-0094] Found 2262 endpoints with setup violations.
  [INFO RSZ-0051] Resized 32225 instances: 8459 up, 0 up match, 3375 down, 20391 VT
  worst slack max 45.3        (placement after repair)

The failing groups before repair are those of run 24: the weight unit's scale
and shared multipliers, its divider and norm root, the projection's shared
multipliers and reciprocal, and the accumulator's pair sums. Repair closes all
of them by sizing and by swapping about 20,000 cells to SLVT, which is the
cause that run 24 pointed to. The first rebuild placed with +36.5 ps, its
worst endpoint a projection multiplier register, and the multiply-add was not
among the twenty worst; the figures above are those of the last rebuild,
after the scan enable fixes below.

Sign-off timing of the routed block
-----------------------------------

``signoff run signoff/ixora_pru.toml --only timing`` on the first rebuild
passed slack, clocks, port budgets, exceptions and constraints in both modes
and at SS, TT and FF, with setup +35.5 ps and hold +4.0 ps, and failed one
check::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 50 pins over; worst u_projection.u_reciprocal.u_divisor_gate.u_icg/SE
        0.4009 ns (at most 0.32), u_set_b.g_bank[2].u_sram.u_clock_gate.u_icg/SE 0.4008 ns (at most 0.32)

The 50 pins are the loads of two leaves of the clock gates' test enable
tree. The leaves were cut on the gates' places at global placement, and the
gates then move onto their flops, so two leaves ended up spread over the die.
The fix cuts the leaves again once the gates have moved, and the leaf buffers
follow (``flow/scan.tcl``). That left 25 pins over on the leaves of the macro
gates, which stay at their macros along the whole south edge, so a leaf now
takes twelve gates in place of 24. With both fixes::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=1 setup_slack_ns=0.048093 hold_slack_ns=0.004953

The worst setup endpoints by unit on the routed block, from
``checks/endpoint_slack.tcl`` at SS:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints under 120 ps
     - worst slack (ps)
   * - robust weight unit (divider and norm root remainders)
     - 294
     - 48.1
   * - result stream output (``m_axis_tready`` to ``m_axis_tdata``)
     - 123
     - 52.0
   * - projection (shared multipliers)
     - 512
     - 53.0
   * - accumulator array (lane products)
     - 324
     - 55.0
   * - solver
     - 142
     - 77.3

The multiply-add's stages meet with +77.3 ps (stage 1 product sum), +87.5 ps
(stage 3 magnitude), +95.2 ps (stage 1 carry), +100.6 ps (result) and more
than +105 ps elsewhere, so it keeps its five stages and its forwarding
unchanged. ``m_axis_tready`` reaches the output data flops with +52.0 ps at
SS, so it needs no buffered spine. Sign-off's slack check also times the
clock gates' enables, each with the synchronized reset on it, and passes.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 at 1.25 ns (run 22)
     - 3.0 rebuild at 1.0 ns
   * - synthesized cells, registers
     - 67,756, 14,045
     - 70,074, 14,045
   * - projection, solver, weight unit, accumulator cells at synthesis
     - 17,906, 17,016, 15,076, 8,401
     - 18,307, 16,934, 16,503, 8,848
   * - SLVT share at synthesis, placement, final (all instances)
     - 10.5%, 9.5%, 10.1%
     - 20.8%, 21.0%, 23.8%
   * - scan-netlist cell area, starting utilization in the 1.0 outline
     - 11,202.5 um2, 52.8%
     - 11,445.6 um2, 53.3%
   * - placed design area after repair
     - 25,865 um2 (54%)
     - 26,257 um2 (55%)
   * - flow's setup at placement, clock tree, routing (ps)
     - +65.3, +54.9, +70.2
     - +45.3, +25.1, +38.2
   * - flow's hold after the clock tree and routing (ps)
     - +4.0, +5.5
     - +2.9, +5.0
   * - sign-off setup and hold (ps)
     - +81.5, +5.3
     - +48.1, +5.0

The unit cell counts come from ``scripts/unit_cells.py`` on the netlists;
the final count holds fillers and taps (6,923 in both). No register was
added, so each unit keeps its release 2.1 latency, and the pass stays at
14,429 cycles in the bench runs of CI.

Not run here: power, IR drop, DRC, LVS, the gate-level and mutant runs and
the project's own checks on the final netlist. They belong to the first full
sign-off pass at 1.0 ns.

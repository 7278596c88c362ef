Run 02: placement and placed timing
===================================

Floorplan, scan swap, global placement, scan stitching, detailed placement
and placed timing of the netlist of run 01. Timing is at SS with ideal
clocks, the scan flops and clock gates in place, 5% derates and 35 ps of
setup uncertainty.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 300.9 x 169.6 um
   * - core
     - 296.6 x 165.2 um, 1.795:1
   * - starting utilization
     - 53.85% (12,350 um2 of cells and 14,045 um2 of macros)
   * - bump feeds
     - 6 VDD and 6 VSS bumps, 12 feed points per rail
   * - scan
     - 14,297 scan flops in 16 chains of 893 and 894
   * - global placement overflow
     - 0.0994

Timing before repair
--------------------

After buffering for slew and load, 608 endpoints missed setup. The worst
paths run through the accumulator lanes and the robust weight unit's scale
multipliers. The worst starts at the lane operand select and passes a
multiplexer into the partial products::

  u_accumulator.g_group[1].g_lane[0].u_lane.high_q[25]$_SDFFE_PP0P_/D  1182.65 1321.21 -138.56 (VIOLATED)
  u_accumulator.sum_q[1][0]$_SDFFE_PP0P_/D                            1191.02 1305.80 -114.79 (VIOLATED)
  u_robust_weight.g_scale[2].u_scale_multiplier.low_q[27]$_SDFFE_PP0P_/D 1180.65 1288.42 -107.76 (VIOLATED)

On the worst path the select register drives its fan-out through an
inverter and a buffer, which take 166 ps before the first operand gate, and the rest is
the compressor tree of the first multiply stage.

Fix
---

The placement step now repairs setup after detailed placement, by resizing
and buffering only, so that the netlist keeps its logic for the equivalence
check.

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - worst setup slack
     - -138.6 ps
     - +72.6 ps
   * - total negative slack
     - -23,627 ps
     - 0
   * - worst hold slack at FF
     -
     - -3.7 ps
   * - cell area with macros
     -
     - 27,037 um2 (55%)

The worst endpoints after repair are the square-root and divider remainders
of the robust weight unit, from +72.6 ps::

  u_robust_weight.u_norm_sqrt.remainder_q[17]$_SDFFE_PP0P_/D  1178.46 1105.90   72.56 (MET)
  u_robust_weight.u_norm_sqrt.remainder_q[3]$_SDFFE_PP0P_/D   1179.07 1104.32   74.75 (MET)

Not checked
-----------

The clock tree, routing, extraction, hold repair and the IR drop were not
run. Hold at ideal clocks is only a pointer, since the tree will move it.
The timing of the paths that leave the accumulator's operand select should
be watched after the tree, because repair spent most of its buffers there.

Run 20: sign-off of release 2.0 with the synchronizer nets held
===============================================================

The layout of run 19 was made again from the clock tree stage on, with the
nets between synchronizer stages held from repair (commit 4303687), on 8
threads. ``make signoff SIGNOFF_FLAGS=--record`` then ran on the same
build. It renewed ``runs/signoff.csv`` and passed every step in 52 minutes.

::

  pass    final (2 s)
  pass    signoff (2474 s)
  pass    check-scan (109 s)
  pass    check-reset (4 s)
  pass    check-bist (242 s)
  pass    check-targets (123 s)
  pass    check-sync (2 s)
  pass    ir-report (11 s)
  pass    check-floorplan-final (36 s)
  pass    check-scan-hops (97 s)
  pass    check-sync-bad (2 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 28 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults, record; 11 steps passed, 0 listed in signoff/pending, 0 failed

``check-sync`` passes on the final netlist (6 synchronizers, 13 stages, each
D on the previous stage's QN), and ``check-sync-bad`` finds the seven cells
between stages in the release 1.1 synthesis netlist, for example::

  FAIL u_reset_sync stage 3 (rst_n) D is not stage 2 QN, through INVx1 _6478_
  FAIL u_bist_link.u_trst_sync stage 2 (q) D is not stage 1 QN, through INVx1 u_bist_link.u_trst_sync._03_
  SYNC FAIL: 6 synchronizers, 13 stages in build/release11/synth/ixora_pru.v

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 17)
     - release 2.0
   * - cells at synthesis (sign-off's count)
     - 74,550
     - 67,744
   * - standard-cell area (um2)
     - 12,615
     - 12,139
   * - starting utilization in the frozen outline
     - 53.9%
     - 52.8%
   * - setup, func SS and FF
     - +56.6, +393.3 ps
     - +81.5, +398.2 ps
   * - hold, func SS and FF
     - +24.4, +9.2 ps
     - +21.6, +5.3 ps
   * - setup, shift SS and FF
     - +1,150.5, +1,192.4 ps
     - +1,163.5, +1,204.5 ps
   * - hold, shift SS and FF
     - +24.4, +9.2 ps
     - +18.4, +5.3 ps
   * - hold at FF over the 427 scan hops between gated subtrees
     -
     - +10.1 ps
   * - port skew at SS, clk and tck
     - 13.0, 34.8 ps
     - 12.8, 28.2 ps
   * - clock gates
     - 114
     - 239
   * - power over the peak window
     - 62.2 mW
     - 56.4 mW
   * - of which macros, sequential, clock, combinational
     - 39.9, 10.4, 4.9, 7.1 mW
     - 39.9, 6.0, 3.7, 6.8 mW
   * - static drop, VDD and VSS
     - 1.74%, 1.58%
     - 1.15%, 1.08%
   * - SLVT share
     - 11.2%
     - 11.0%
   * - signal wire, vias
     - 696,076 um, 933,812
     - 706,212 um, 877,067
   * - DRC markers beyond the stock block's, LVS
     - 0, 7 of 7
     - 0, 7 of 7
   * - coverage, lines and branches
     - 98.6%, 97.0%
     - 98.7%, 97.1%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 27 of 30, 18 of 20

The worst hold path at FF in both modes is now the hop between the two
stages of the acknowledge synchronizer on ``tck`` (+5.3 ps), which the
flow no longer buffers. Power over the peak window fell by 5.8 mW, 9%: the
sequential power by 4.4 mW and the clock power by 1.2 mW, as the clock pins
of the gated groups toggle once per load. The worst drop is 8.06 mV on VDD
(12.18 mV in 1.1), at an accumulator lane register 55 um from a VDD feed.

Clock gate duty
---------------

``make gate-duty`` ran the workload run of the top-level testbench on the
2.0 RTL (241 gates in the RTL; synthesis removes two pair gates of lanes
that never write at 4 lanes). No gate stays closed through the whole run.
Over the 768-cycle peak window the new gates open as their schedules say:

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - schedule at 4 lanes
     - duty over the peak window
   * - accumulator term sums, cost record, low and sum, operand copies
     - 40
     - 1 in 14
     - 0.070 to 0.072
   * - accumulator lane products and pairs
     - 8
     - every cycle of a record
     - 1.000
   * - projection single-stage groups
     - 17
     - 1 in 14
     - 0.070 to 0.072
   * - projection accumulators, reciprocal steps, prediction
     - 4
     - 6, 7 and 2 in 14
     - 0.427, 0.501, 0.142
   * - projection parameter scale and exponent
     - 2
     - per parameter write
     - 0 (0.001 over the run)
   * - robust weight single-stage groups
     - 25
     - 1 in 14
     - 0.070 to 0.072
   * - robust weight buffer entries
     - 16
     - 1 in 56
     - 0.017 to 0.018
   * - robust weight roots, divider, multipliers
     - 8
     - 5 or 6 in 14
     - 0.358 to 0.430
   * - robust weight k and k squared
     - 2
     - per write of k
     - 0 (0.0001 over the run)
   * - result stream count, problem control, BIST address, TAP
     - 5
     - per problem, per read, per BIST run, per TAP access
     - 0 (at most 0.0003 over the run)

The unit gates that were there in 1.1 stay open through the peak window,
as a unit is busy in every cycle of a pass.

Views
-----

``make views-check`` wrote the views from this layout and its sign-off run
and read them back in 3.6 minutes::

  pass  lib.ss.setup   setup against the netlist with ss SPEF, worst m_axis_tready: Liberty 28.80 ps, netlist 29.00 ps
  pass  sdc.func.reference.clk   port delays from u_robust_weight.g_buffer[0].g_cluster[1].operand_bits_q[48]$_DFF_P_/CLK at 452.2 ps
  VIEWS PASS: 42 passed, 0 failed

The abstract's die, pins and supply pins are those of release 1.0's
outline (309 of 309 signal pins equal).

Not run here
------------

The mutant survivors and the 830 compare points that the RTL check leaves
to random cycles are listed in the test plan and the README.

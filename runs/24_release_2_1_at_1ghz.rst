Run 24: the routed release 2.1 block timed at 1.0 ns
=====================================================

Release 3.0 runs ``clk`` at 1.0 ns at SS with every other target of release
2.1. Before any change we timed the routed 2.1 database (``tap_eco.def`` of
the release 2.1 build) under the 3.0 constraints and limits, with
sign-off's own extraction, in both modes at SS, TT and FF::

  signoff run signoff/ixora_pru.toml --only timing -D layout=tap_eco

  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.16848 ns (at least 0), u_accumulator.stage1_slot_q[8]$_SDFF_PP0_/QN to
        u_accumulator.g_group[1].g_lane[0].pair_q[36]$_SDFF_PP0_/D; 2266 of 29425 endpoints miss, by 132.5 ns in all
  PASS  corners      11 of 11 items passed

Only setup in the functional mode at SS fails. Hold is +5.3 ps at FF in both
modes, as in release 2.1, and shift-mode setup keeps +913 ps, since ``tck``
is unchanged. The clock tree gives 44 ps of skew and 28 ps at the port
registers.

Failing endpoints by unit
-------------------------

``checks/endpoint_slack.tcl`` reads the run's layout and SS parasitics again
and lists every failing endpoint, and ``checks/endpoint_units.py`` groups
them. The 2,266 endpoints equal sign-off's count.

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - worst slack (ps)
     - total (ns)
   * - accumulator array
     - 771
     - -168.5
     - -27.2
   * - robust weight unit
     - 359
     - -166.3
     - -32.5
   * - projection
     - 713
     - -165.2
     - -52.7
   * - solver (84 of them in the multiply-add)
     - 295
     - -138.6
     - -15.2
   * - result stream output
     - 128
     - -85.0
     - -5.0

458 endpoints miss by more than 100 ps and 1,081 by more than 50 ps. The
worst register groups are the lane pair sums (-168.5 ps), the weight unit's
shared multiplier (-166.3 ps), the reciprocal's remainder (-165.2 ps), the
projection's product registers ``product_b_q`` and ``product_c_q`` (-162.5
and -158.2 ps), the weight unit's norm (-161.0 ps), the projection's shared
multipliers (-153.4 ps), the square roots' and divider's remainders (-151.3
and -150.1 ps) and the multiply-add's stage 3 magnitude (-138.6 ps). The
multiply-add's stages miss by 138.6, 85.1, 60.7 and 56.4 ps at their worst
(stages 3, 4, 1 and 2) and its result register by 18.5 ps. Set B's read
registers, which the placement estimate had listed, pass here.

The 128 failing endpoints of the result stream output are the output
register's ``m_axis_tdata`` flops, each from ``m_axis_tready``, which loads
the output stage directly. That path has 465 ps after the 500 ps input
budget and 35 ps of uncertainty, and needed 550 ps in the 2.1 layout.

Cause and planned fix
---------------------

Every failing path was repaired in release 2.1 for 1.25 ns and no further:
the 2.1 flow stopped sizing and swapping thresholds as soon as a path met
800 MHz, and 11% of the cells were SLVT. The slacks above therefore measure
how far the 2.1 sizing is from 1.0 ns, not how far the RTL is. The first fix
for every group is the same and cheap: synthesis and every flow stage at
1.0 ns, with the floorplan, grid, pins and clock structure unchanged. Each
group that still misses after that is restaged in the RTL as the plan lays
out (a third multiply stage, a faster recurrence, a faster multiply-add
datapath), and ``m_axis_tready`` gets a buffered spine along the port strip
if it stays above 400 ps. Run 25 gives the outcome.

Not checked here: power and IR drop, which need the 1.0 ns bench activity,
and the port budgets' own check (``constrained``), which this ``--only``
left out.

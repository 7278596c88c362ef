Run 29: first full sign-off of the six-lane block
=================================================

We cloned main at commit a98bb88 (the six-lane RTL of run 28 with its
documents) into an empty folder, linked an empty build folder under
``/var/cache`` and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It
rebuilt the block from synthesis to GDS at 1.0 ns, ran the whole sign-off in
both modes at SS, TT and FF, and then the project's own checks. Sign-off
passed, and one of the project's checks failed, on its own trace rather than
on the layout (below). The run took 85 minutes::

  pass    final (216 s)
  pass    signoff (3155 s)
  pass    check-scan (128 s)
  pass    check-reset (4 s)
  pass    check-bist (215 s)
  pass    check-targets (133 s)
  pass    check-sync (3 s)
  pass    check-gates (3 s)
  pass    ir-report (12 s)
  FAIL    check-floorplan-final (42 s)
  pass    check-scan-hops (112 s)
  pass    equivalence (35 s)
  pass    check-sync-bad (25 s)
  pass    check-gates-bad (4 s)
  pass    check-scan-tap-bad (132 s)
  pass    tap-shift-bad (830 s)
  make signoff: FAIL; sign-off: SIGNOFF PASS ixora_pru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record; 15 steps passed, 0 listed in signoff/pending, 1 failed

The figures went into ``runs/signoff.csv``.

The floorplan check's scan trace
--------------------------------

::

  FAIL  scan_chains            13301 of 14083 scan flops on 16 chains chain 4 does not reach scan_out[4]
  FAIL  scan_balance           chain lengths 98 to 881

The check follows each chain from ``scan_in`` through SI and QN and through
buffers and inverters, which it matched as ``BUF`` or ``INV`` followed by
``x``. Chain 4 leaves ``u_projection.stage_q[3]`` through a
``CKINVDCx20_ASAP7_75t_SL`` that repair put on that flop's QN net, which also
drives the projection's stage logic, so the trace stopped after 98 flops.
The chain itself is whole: the scan shift simulation of the same run
(``check-scan``) shifted all 16 chains, 880 or 881 flops each. The scan hop
and synchronizer checks already took clock inverters and hold buffers as
pass-through cells, and the floorplan check now does the same. On this
run's final DEF it then passes 17 of 17::

  pass  scan_chains            14083 of 14083 scan flops on 16 chains
  pass  scan_balance           chain lengths 880 to 881
  check_floorplan: 17 passed, 0 failed

The release run (run 30) runs it inside ``make signoff``.

What was read
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 (run 26)
     - six lanes (run 29)
   * - setup at SS, worst path
     - +48.1 ps, weight unit divider
     - +45.0 ps, lane 3's product into lane 2's pair register
   * - hold at FF, both modes
     - +5.0 ps
     - +5.1 ps, ``u_tap.u_trst_sync``
   * - shift setup at SS
     - +855.9 ps
     - +823.3 ps
   * - worst output at SS
     - +140.9 ps, ``status_done``
     - +132.7 ps, ``m_axis_tdata[46]``
   * - ``m_axis_tready`` into the output data flops, SS, TT, FF
     - +52.0, +160.5, +215.3 ps
     - +75.9, +181.1, +233.9 ps
   * - mean clock arrival at the port registers on ``clk``, SS, TT, FF
     - 447, 331, 265 ps
     - 367, 271, 217 ps
   * - port registers off their mean on ``clk`` at SS
     - 16.9 ps
     - 20.1 ps (bar 50 ps)
   * - clock gates, tree depth
     - 239, 13 to 16 cells
     - 242, 11 to 16 cells
   * - power over the peak window
     - 70.9 mW
     - 75.6 mW
   * - static drop VDD, VSS
     - 1.56%, 1.34%
     - 1.53%, 1.64%
   * - SLVT share of placed instances
     - 25.9%
     - 26.9% (21,361 of 79,334)
   * - cells at synthesis, registers
     - 70,062, 14,045
     - 71,987, 14,157
   * - starting utilization
     - 53.3%
     - 53.9%
   * - pass length
     - 14,429 cycles
     - 9,309 cycles (goal at most 9,400)
   * - DRC, LVS
     - 0 new markers, 7 of 7
     - 0 new markers, 7 of 7
   * - gate-level runs, coverage
     - 24 of 24, 98.8% lines, 97.5% branches
     - 24 of 24, 98.8% lines, 97.5% branches
   * - mutants, faults
     - 27 of 30 and 18 of 20, 4 of 4
     - 27 of 30 and 18 of 20, 5 of 5
   * - scan hops between gated subtrees, hold at FF
     - +12.7 ps over 409
     - +11.3 ps over 447
   * - RTL bench time
     - 40.3 s
     - 32.9 s

Sign-off lines::

  PASS  slack        36 of 36 items passed
        setup/func/SS: 0.045016 ns, u_accumulator.g_group[0].g_lane[3].u_lane.low_q[0] to
          u_accumulator.g_group[0].g_lane[2].pair_q[35]
        output_setup/func/SS: 0.13268 ns, u_stream_out.m_axis_tdata[46] to m_axis_tdata[46]
        hold/func/FF: 0.005122 ns, u_tap.u_trst_sync.first to u_tap.u_trst_sync.q_n
  PASS  clocks       13 of 13 items passed
        port_skew/func/SS/clk: 0.020148 ns (at most 0.05), mean 0.3667; 0 of 304 port registers over
  PASS  power        4 of 4 items passed
        total: 75.64 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.5323 % (at most 2.4), 10.7 mV at clkbuf_0_u_accumulator__01117_ (258.282, 125.01)
        drop/VSS: 1.6427 % (at most 2.4), 11.5 mV at clkbuf_leaf_0_u_accumulator_g_group_1__g_lane_0__u_lane__0001_
  PASS  goals        2 of 2 items passed
        bench_pass_cycles: 9309 (at most 9400)
        die_area_um2: 49817 (at most 49818)

Worst paths by unit
-------------------

Setup endpoints under 120 ps at SS in the functional mode, from
``checks/endpoint_slack.tcl`` on this run's layout and extracted parasitics:

.. list-table::
   :header-rows: 1

   * - unit
     - endpoints
     - worst (ps)
     - worst register group
   * - accumulator array
     - 233
     - 45.0
     - lane 2's pair sum in group 0
   * - robust weight unit
     - 305
     - 51.2
     - scale multiplier 1
   * - solver
     - 154
     - 52.7
     - multiply-add stage 3 magnitude
   * - projection
     - 503
     - 54.1
     - shared multiplier 3
   * - stream output
     - 119
     - 75.9
     - ``m_axis_tready`` into ``m_axis_tdata``

The two accumulator paths of the design review, by name:

- Pair sums (L1). ``g_group[0].g_lane[2].pair_q`` +45.0 ps, from lane 3 in
  the same group; ``g_group[1].g_lane[0].pair_q`` +51.6 ps;
  ``g_group[0].g_lane[0].pair_q`` +54.1 ps. Their hold at FF is +14.1 ps or
  more.
- Operand select (L2). The copies' paths into the partial products meet with
  +52.6 ps (``g_group[1].select_copy_q[5]`` to lane 0 of group 1) and
  +54.3 ps (``g_group[0].select_copy_q[5]`` to lane 2).

The multiply-add's worst stage is now stage 3 at +52.7 ps (run 25: +87.5 ps
for the same stage, +77.3 ps worst), on a different placement of the same
RTL. Hold at FF by unit in both modes: the TAP's ``trst_n`` synchronizer
+5.1 ps, the BIST acknowledge synchronizer +5.4 ps, set B's read valid
+7.6 ps, the projection +7.9 ps and every other unit +7.3 ps or more.

Clock arrival
-------------

The mean arrival at the port registers fell by 80 ps at SS against release
3.0. The tree builder gave the ungated registers of this placement a
shallower tree: the clock path of ``m_axis_tdata[46]`` has the port buffer,
the test clock multiplexer and 8 buffers (10 cells, 344 ps with the early
derate of the setup check), where release 3.0 had 11 buffers (13 cells,
423 ps). The
integration notes give the new figures, which the SoC's tree must follow.

On the release 3.0 layout ``make check-targets`` had printed a mean
insertion delay of 548 ps on ``clk`` (525 to 577 ps) against sign-off's
447 ps. The check timed the tree with the placement estimate, whose clock
wire resistance is the platform's and not M5's. The same script with the
extracted SS parasitics of run 27 gives a mean of 446.5 ps over all 13,971
registers (429 to 463 ps) and 443.6 to 463.4 ps at the 273 port registers,
so the two figures differed by their parasitics only, not by the registers
that they count. ``check-targets`` now takes the extracted parasitics of
``make signoff``'s own run of the same DEF, and says which it used.

Not run here: the views and their read-back, which follow in the release run.

Run 30: release 4.0 sign-off
============================

Release 4.0 is commit f457d40, the six-lane RTL frozen at 5874da8 with the
records of run 29 and ``runs/signoff.csv`` recorded there. We cloned it into
an empty folder, linked an empty build folder under ``/var/cache`` and ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, then ``make views``,
``make views-check`` and ``make views-check-bad`` in the same build.

The flow rebuilt the layout from synthesis, and its ``final.def`` is bit for
bit that of run 29 (sha256 28dea6bd...). The GDS differs from run 29's only
in the dates of its library and structure records (1 BGNLIB and 200 BGNSTR
records of 17,384,877).

Sign-off and the project's checks
---------------------------------

::

  PASS  faults       7 of 7 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS ixora_pru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the record equals run 29's: setup +45.0 ps, hold +5.1 ps,
75.64 mW, 71,987 cells at synthesis, 59,610 timed endpoints and a pass of
9,309 cycles. The fault check now plants seven faults, the two of the
accumulator among them::

  accumulator_group_boundary pass ... 'BENCH FAIL: term 1 pairs lanes 2 and 3 across the group boundary at lane 3 (width 48)'
  accumulator_select_copy pass ... 'cycle word copy of lane group 1 differs from select_slot_q'

Sign-off's comparison of the RTL with the final netlist proves 13,264 of
14,206 register next states and leaves 942 of 43,995 compare points, all in
the accumulator lanes, to 64 random runs of 20,000 cycles, with no
difference.

The project's own checks all passed in the same run, with the floorplan
check's fixed chain trace (17 of 17) and ``check-targets`` on the sign-off
run's extracted parasitics::

  pass  check-floorplan-final
  info  insertion_delay        14083 registers of clk, 346 to 384 ps, mean 367 ps at SS, parasitics extracted,
          build/signoff/ixora_pru/parasitics/SS.spef
  pass  port_register_skew     273 registers, 368 to 376 ps           target within 30 ps of the mean 367 ps  (worst 9 ps off)
  info  clock_tree             242 gates (12 beside their macros), up to 1385 registers a gate, 11 to 16 cells deep

Its mean of 367 ps over every register of ``clk`` is now the same as
sign-off's mean at the port registers (366.7 ps).

The whole run took 84 minutes::

  pass    final (222 s)
  pass    signoff (3113 s)
  pass    check-scan (149 s)
  pass    check-reset (5 s)
  pass    check-bist (218 s)
  pass    check-targets (138 s)
  pass    check-sync (3 s)
  pass    check-gates (3 s)
  pass    ir-report (11 s)
  pass    check-floorplan-final (43 s)
  pass    check-scan-hops (119 s)
  pass    equivalence (40 s)
  pass    check-sync-bad (27 s)
  pass    check-gates-bad (5 s)
  pass    check-scan-tap-bad (133 s)
  pass    tap-shift-bad (875 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 30 passed; not applicable: frozen,
    antenna, rebuilt, levels; 16 steps passed, 0 listed in signoff/pending, 0 failed

Views
-----

::

  pass  lib.corner.order             clock-to-output ff < tt < ss on 152 of 152 outputs (status_done ss 500.9, tt 363.5, ff 285.1 ps)
  pass  sdc.func.reference.clk       port delays from u_stream_out.header[0][99]$_SDFF_PP0_/CLK at 366.2 ps
  VIEWS PASS: 42 passed, 0 failed

``make views-check-bad`` swapped two north pins in a copy of the abstract and
failed as it must (``VIEWS FAIL: 7 passed, 3 failed``). The timing models,
abstract and netlist equal those written from run 29's build byte for byte.

Release 4.0 against release 3.0
-------------------------------

The 3.0 column comes from runs 26 and 27, the 4.0 column from runs 28 to 30.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 4.0
   * - lanes, cycles a correspondence
     - 4, 14
     - 6, 9
   * - pass over 1,024 correspondences
     - 14,429 cycles, 14.4 us
     - 9,309 cycles, 9.3 us
   * - latency: set read, projection, weight unit, accumulator (last record to ``pass_done``)
     - 2, 23, 30, 17 cycles
     - 2, 23, 30, 12 cycles
   * - cells at synthesis (sign-off), registers
     - 70,062, 14,045
     - 71,987, 14,157
   * - accumulator cells, registers, area at synthesis
     - 8,848, 2,305, 1,451.1 um2
     - 10,826, 2,417, 1,721.9 um2
   * - starting utilization in the 1.0 outline
     - 53.3%
     - 53.9%
   * - SLVT share at synthesis, placement, final
     - 20.8%, 21.0%, 25.9%
     - 21.2%, 19.3%, 26.9%
   * - setup at SS, hold at FF
     - +48.1 ps, +5.0 ps
     - +45.0 ps, +5.1 ps
   * - worst unit at SS
     - robust weight unit
     - accumulator array (pair sums)
   * - ``m_axis_tready`` path at SS
     - +52.0 ps
     - +75.9 ps
   * - mean clock arrival at the port registers, SS
     - 447 ps
     - 367 ps
   * - power over the peak window
     - 70.9 mW
     - 75.6 mW
   * - sequential, clock, combinational, leakage power
     - 7.7, 4.4, 9.5, 1.9 mW
     - 8.9, 4.3, 12.9, 1.9 mW
   * - static drop VDD, VSS
     - 1.56%, 1.34%
     - 1.53%, 1.64%
   * - DRC, LVS
     - 0 new markers, 7 of 7
     - 0 new markers, 7 of 7

The SLVT figures at synthesis and placement count the instances of
``scripts/unit_cells.py`` on the flow's netlists; the final figure is
``check-targets``' count over placed instances.

Not run: antenna and current-density checks, for which the kit has no
rules; the four-lane accumulator comparison, which stays outside CI.

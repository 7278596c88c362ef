Run 32: first full sign-off of the port repairs
===============================================

We cloned main at commit 1cd16bc (the release 4.1 RTL frozen at 4b70290,
with the new tests and documents) into an empty folder, linked an empty
build folder under ``/var/cache`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It rebuilt the block from synthesis to GDS at
1.0 ns with release 4.0's floorplan, grid and scripts, ran the whole
sign-off in both modes at SS, TT and FF, and then the project's own checks.
Everything passed in 88 minutes, and the figures went into
``runs/signoff.csv``. Against release 4.0's record every main figure lies
within 2% (synthesized cells +1.1%, power +0.9%, setup +2.4 ps), so the
record check would also have passed against the old file::

  pass    final (244 s)
  pass    signoff (3188 s)
  pass    check-scan (108 s)
  pass    check-reset (7 s)
  pass    check-bist (222 s)
  pass    check-targets (163 s)
  pass    check-sync (3 s)
  pass    check-gates (3 s)
  pass    ir-report (11 s)
  pass    check-floorplan-final (35 s)
  pass    check-scan-hops (99 s)
  pass    equivalence (26 s)
  pass    check-sync-bad (18 s)
  pass    check-gates-bad (4 s)
  pass    check-scan-tap-bad (105 s)
  pass    tap-shift-bad (744 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record; 16 steps passed, 0 listed in signoff/pending, 0 failed

What was read
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (run 29)
     - port repairs (run 32)
   * - setup at SS, worst path
     - +45.0 ps, lane 3's product into lane 2's pair register
     - +47.5 ps, ``m_axis_tready`` into ``m_axis_tdata[79]``
   * - ``m_axis_tready`` into the output data flops, SS, TT, FF
     - +75.9, +181.1, +233.9 ps
     - +47.5, +161.5, +219.9 ps
   * - worst output at SS
     - +132.7 ps, ``m_axis_tdata[46]``
     - +144.8 ps, ``status_error``
   * - hold at FF, both modes
     - +5.1 ps, ``u_tap.u_trst_sync``
     - +4.6 ps, the same hop
   * - shift setup at SS
     - +823.3 ps
     - +862.5 ps
   * - scan hops between gated subtrees, hold at FF
     - +11.3 ps over 447 hops
     - +7.0 ps over 440 hops
   * - mean clock arrival at the ``clk`` port registers, SS, TT, FF
     - 367, 271, 217 ps
     - 484, 357, 284 ps
   * - port registers on ``clk`` from their mean at SS
     - 20.1 ps
     - 12.2 ps
   * - cells (sign-off's count, buffers and ties aside), registers
     - 71,987 synthesized, 14,157
     - 72,499 (72,750 synthesized), 14,169; bar 75,000
   * - cell area, placed utilization
     - 12,685 um2
     - 12,785 um2, 56.5%
   * - SLVT share of cells
     - 26.9%
     - 26.5%
   * - power over the peak window
     - 75.6 mW
     - 76.3 mW (macros 49.6, sequential 8.9, clock 4.8, combinational 13.0)
   * - static drop, VDD and VSS
     - 1.53%, 1.64%
     - 1.75%, 1.50%
   * - DRC, LVS, router violations
     - 0 new, pass, 0
     - 0 new, pass, 0
   * - RTL comparison on random cycles
     - 942 of 43,995 points
     - 917 of 44,031 points, 0 differences in 64 runs of 20,000 cycles
   * - coverage, lines and branches
     - 98.8%, 97.5%
     - 98.9%, 97.6%
   * - mutants caught
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - bench, pass cycles and simulated time
     - 9,309 cycles, 32.9 s
     - 9,309 cycles, 32.6 s

The setup margin moved from the accumulator's pair sums to the input port
``m_axis_tready``, whose fan-out into the 128 output data flops now meets
with +47.5 ps at SS against +75.9 ps. The tree builder gave this placement a
deeper tree above the ungated registers: a port register's clock passes the
port buffer, the test clock multiplexer and 12 buffers (14 cells, against
10 in release 4.0), and ``make check-targets`` gives 13 to 18 cells for
registers behind gates. The mean arrival that the SoC balances against
therefore rises from 367 ps to 484 ps at SS, while the port registers lie
closer to their mean (12.2 ps). The integration notes give the new figures.

Worst paths by unit
-------------------

Setup endpoints under 120 ps at SS in the functional mode, from
``checks/endpoint_slack.tcl`` and ``checks/endpoint_units.py`` on this run's
layout and extracted parasitics (1,554 endpoints)::

  unit                     endpoints  worst ps
  u_stream_out                   131      47.5   m_axis_tdata from m_axis_tready
  u_robust_weight                342      47.9   divider remainder
  u_accumulator                  298      51.8   lane 0 of group 0, low partial product
  u_projection                   613      54.1   shared multiplier operand A
  u_solver                       169      59.3   multiply-add stage 3 magnitude
  u_stream_in                      1      79.8

The new logic of the repair is not near the worst: the column exponents
``jac_exp_q`` meet with +65.8 ps or more, and no endpoint of the depth
tracker, the scale exponent or the problem control's repeat is under
120 ps.

Mutants
-------

The mutant draw follows the RTL, so it changed with the repairs. It left
mutants 0, 1, 13 and 31 alive in the whole draw and 92 and 103 in the
control draw. Mutant 13 (the projection's residual-saturated flag never
set) is new: no case had a residual that saturates. The bench case
``residual_saturated`` (commit 47be088, after this run) puts four such
records in the converge run and fails on that fault. Mutant 92 (row 73's
gate enable without its reset term) is planted by the fault patch
``solver_row_reset``, which the solver unit testbench catches. Mutants 0,
1, 31 and 103 are the survivors of every draw since release 2.0.

After the run, ``make picture`` and ``make views-check`` in the same build
drew the layout picture and read the views back clean (``VIEWS PASS: 42
passed, 0 failed``). The mutant count with the new case comes from the
release run (run 33).

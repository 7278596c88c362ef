Run 27: release 3.0 from a clean checkout
=========================================

Release 3.0 is commit 59441ff, the state of run 26 with the IR report's
macro figures printed as the limits give them and ``runs/signoff.csv``
recorded from run 26. We cloned it into an empty folder, linked an empty
build folder under ``/var/cache`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``. Every step passed in 83 minutes::

  pass    final (226 s)
  pass    signoff (3326 s)
  pass    check-scan (115 s)
  pass    check-reset (6 s)
  pass    check-bist (225 s)
  pass    check-targets (135 s)
  pass    check-sync (2 s)
  pass    check-gates (2 s)
  pass    ir-report (11 s)
  pass    check-floorplan-final (43 s)
  pass    check-scan-hops (105 s)
  pass    equivalence (28 s)
  pass    check-sync-bad (19 s)
  pass    check-gates-bad (4 s)
  pass    tap-shift-bad (723 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 30 passed; not applicable: frozen,
    antenna, rebuilt, levels; 15 steps passed, 0 listed in signoff/pending, 0 failed

The final DEF is bit for bit that of run 26 (sha256 125baa57...), so every
figure of run 26 and of the layout picture belongs to the released layout.
``--release`` compared the run's figures with ``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
        setup_slack_ns : 0.048093, recorded as 0.048093 (within 0.02)
        power_mw : 70.944, recorded as 70.944 (within 1.42)
  SIGNOFF PASS ixora_pru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

In the same build, ``make views views-check`` wrote every view from the
final layout and its sign-off run and read them back::

  pass  lib.corner.order             clock-to-output ff < tt < ss on 152 of 152 outputs (status_done ss 601.9, tt 442.2, ff 349.8 ps)
  VIEWS PASS: 42 passed, 0 failed

``make views-check-bad`` swapped two north pins in a copy of the abstract
and failed as it must (``VIEWS FAIL: 7 passed, 3 failed``). The IR view
lists the macro figures as the specification's estimates scaled with the
clock rate, 4.375 mW for each 256x128 macro and 2.5 mW for each 256x64.

Release 3.0 against release 2.1
-------------------------------

The 2.1 column comes from runs 22 and 23 and, for cells by unit, run 25's
count of the 2.1 netlist. The 3.0 column comes from runs 26 and 27.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - clock period at SS
     - 1.25 ns
     - 1.0 ns
   * - latency: set read, projection, weight unit, accumulator (4 lanes)
     - 2, 23, 30, 17 cycles
     - 2, 23, 30, 17 cycles
   * - FP32 multiply-add
     - 5 stages, result forwarded
     - 5 stages, result forwarded
   * - pass over 1,024 correspondences
     - 14,429 cycles, 18.0 us
     - 14,429 cycles, 14.4 us
   * - cells at synthesis: projection, solver, weight unit, accumulator
     - 17,906, 17,016, 15,076, 8,401
     - 18,307, 16,934, 16,503, 8,848
   * - cells at synthesis, all units
     - 67,756
     - 70,074
   * - flops
     - 14,045
     - 14,045
   * - SLVT share of the final cells (check-targets)
     - 11.0%
     - 25.9%
   * - scan-netlist cell area, starting utilization in the 1.0 outline
     - 11,202.5 um2, 52.8%
     - 11,445.6 um2, 53.3%
   * - cell area in sign-off
     - 12,139 um2
     - 12,413 um2
   * - power over the peak window
     - 56.4 mW
     - 70.9 mW
   * - of which macros, sequential, clock, combinational
     - 39.9, 6.0, 3.7, 6.8 mW
     - 49.4, 7.7, 4.4, 9.5 mW
   * - static drop at the peak window, VDD and VSS
     - 1.15%, 1.08%
     - 1.56%, 1.34%
   * - worst setup, func SS
     - +81.5 ps
     - +48.1 ps, ``u_robust_weight.cauchy_q`` to
       ``u_robust_weight.u_divider.remainder_q[19]``
   * - worst hold, FF, both modes
     - +5.3 ps, ``u_tap.u_trst_sync`` first to second stage
     - +5.0 ps, the same path
   * - worst output, func SS
     - met
     - +140.9 ps, ``status_done``
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20, the same survivors
   * - views read back
     - 42 of 42
     - 42 of 42

The synthesis counts by unit are those of ``scripts/unit_cells.py``, which
counts every instance; sign-off's own count is 67,744 for 2.1 and 70,062 for
3.0. Power over the peak window rises by 14.5 mW. Of that, 9.5 mW are the
macro estimates, which scale with the clock by assumption, and 5.1 mW the
cells, 31% more than in 2.1 against 25% more cycles a second. The cells are
larger and more often SLVT, but how much of the excess each accounts for was
not measured. Leakage is 1.9 mW of the 3.0 total.

Failed or unchecked
-------------------

Nothing failed. Left unchecked or estimated, as in release 2.1: the macro
power, which rests on scaled estimates, and paths through the macros, which
rest on typical-only timing views; antenna rules and current density, which
the kit does not have; 825 of 43,659 compare points of the accumulator lanes,
which sign-off compares on random cycles only; and the worst setup path of
release 2.1 at 1.25 ns, which runs 20 to 23 do not name. The bench's twelve
runs took 40.3 s on the RTL, at sign-off's 40 s note.

CI (``.ci/run`` in another clean clone of main at d4cca86, with an empty
home, on five cores beside this run's own checks) passed its 11 steps in
30 minutes, 22 of them in sign-off's lock, design, bench, coverage and
mutant checks, against the 20 minutes that CI aims at.

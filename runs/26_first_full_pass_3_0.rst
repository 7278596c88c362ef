Run 26: first full sign-off of release 3.0
==========================================

We cloned main at 3.0's first complete state (commit ddbb1b5, the rebuild of
run 25 with the scan enable fixes) into an empty folder, linked an empty build
folder under ``/var/cache`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. It rebuilt the block from synthesis to GDS at
1.0 ns, ran the whole sign-off in both modes at SS, TT and FF, and then the
project's own checks on the final netlist and DEF. Every step passed in
83 minutes::

  pass    final (180 s)
  pass    signoff (3307 s)
  pass    check-scan (106 s)
  pass    check-reset (7 s)
  pass    check-bist (192 s)
  pass    check-targets (115 s)
  pass    check-sync (3 s)
  pass    check-gates (3 s)
  pass    ir-report (10 s)
  pass    check-floorplan-final (42 s)
  pass    check-scan-hops (111 s)
  pass    equivalence (35 s)
  pass    check-sync-bad (24 s)
  pass    check-gates-bad (5 s)
  pass    tap-shift-bad (816 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, record; 15 steps passed, 0 listed in signoff/pending, 0 failed

The figures went into ``runs/signoff.csv``, which now holds only the 3.0
rows, because the TAP ECO's configuration is retired.

What the issue asked to read
----------------------------

Sign-off lines::

  PASS  power        4 of 4 items passed
        total: 70.94 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.5576 % (at most 2.4), 10.9 mV at clkbuf_0_u_accumulator__01003_ (35.748, 123.39)
        drop/VSS: 1.34 % (at most 2.4), 9.38 mV at clkbuf_0_u_accumulator__00990_ (43.47, 129.6)
  PASS  slack        36 of 36 items passed
        setup/func/SS: 0.048093 ns, u_robust_weight.cauchy_q to u_robust_weight.u_divider.remainder_q[19]
        output_setup/func/SS: 0.14094 ns, u_stream_out.status_done to status_done
        hold/func/FF: 0.004953 ns, u_tap.u_trst_sync.first to u_tap.u_trst_sync.q_n
  PASS  clocks       13 of 13 items passed
        port_skew/func/SS/clk: 0.016871 ns (at most 0.05), 0 of 304 port registers over

- IR drop. The peak window draws 70.9 mW, of which 45.0 mW are the scaled
  macro estimates (4.375 mW for each 256x128 macro, 2.5 mW for each
  256x64). The static drop is 1.56% on VDD and 1.34% on VSS, against 2.4% at
  the peak power, so 1.95% and 1.68% at 1.25 times it, against 3%. Review
  row S4 expected about 1.6% at 75 to 80 mW. The grid is kept, since the
  figure is below the 2% at which the plan re-sizes it.
- Port budgets. Sign-off's ``constrained`` check passes 19 of 19, so every
  port is timed against its budget. The worst output is ``status_done`` with
  +140.9 ps at SS. The ``m_axis_tready`` path into the output data flops is
  the worst setup path at TT (+160.5 ps) and FF (+215.3 ps); at SS it meets
  with +52.0 ps (run 25 lists it on the same layout), so no buffered spine
  is built.
- Port-register skew on ``clk``: 16.9 ps from the mean at SS in sign-off,
  and 10 ps in ``make check-targets`` (273 registers, 547 to 558 ps).
- Hold and scan hops. Hold at FF is +5.0 ps in both modes, on the same
  synchronizer hop on ``tck`` as in release 2.1 (+5.3 ps). The 409 scan hops
  between gated subtrees hold with +12.7 ps at FF in shift mode (2.1: +10.1 ps
  over 427 hops).
- SLVT share, cells, utilization. ``make check-targets`` counts 25.9% SLVT
  (20,273 of 78,375 cells, against at most 35%). Synthesis gives 70,062
  cells, 14,045 of them registers, and the starting utilization in the 1.0
  outline is 53.3%.

Nothing in these reports calls for an RTL change, so the 3.0 RTL is frozen
as it stands, with release 2.1's RTL plus the TAP patch.

The rest of the sign-off
------------------------

DRC adds no marker beyond the stock block's 14 rules (0 judged), LVS passes
7 of 7, routing has no violation with 712,966 um of wire and nothing above
M7. The gate-level runs pass 24 of 24 on the synthesized and final
netlists, the bench 16 of 16, coverage 98.8% of lines and 97.5% of branches.
The mutant check catches 27 of 30 and 18 of 20, with the survivors of
release 2.0's draw (0, 1, 31, 93 and 103). Four of them are caught by the
checks bound into their units, and sign-off's fault check plants them and
sees each unit testbench fail (4 of 4). Survivor 1, opcode bit 2 of the
solver's halt decode, changes only an opcode that no microcode word holds,
so no simulation can show it.

The project's own checks: every one of the 16 chains shifts 64 bits through
(873 and 874 flops), no flop is unknown after the four-state reset run, BIST
reports ``0003`` after 2,891 ``clk`` cycles and names macro 9 when a fault is
injected, 6 synchronizers with 13 stages are found, 0 of 239 gates break the
test enable rule, and the final netlist is proved equal to the RTL with
``scan_en`` and ``test_mode`` at 0. The three must-fail rules saw their
checks fail for the stated reasons.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (runs 22 and 23)
     - release 3.0 (this run)
   * - clock period
     - 1.25 ns
     - 1.0 ns
   * - setup at SS, func and shift
     - +81.5, +1,163 ps
     - +48.1, +855.9 ps
   * - hold at FF, both modes
     - +5.3 ps
     - +5.0 ps
   * - power over the peak window
     - 56.4 mW
     - 70.9 mW
   * - of which macros, sequential, clock, combinational
     - 39.9, 6.0, 3.7, 6.8 mW
     - 49.4, 7.7, 4.4, 9.5 mW
   * - static drop, VDD and VSS
     - 1.15%, 1.08%
     - 1.56%, 1.34%
   * - SLVT share (check-targets)
     - 11.0%
     - 25.9%
   * - synthesized cells, registers
     - 67,744, 14,045
     - 70,062, 14,045
   * - cell area in sign-off
     - 12,139 um2
     - 12,413 um2
   * - signal wire
     - 706,212 um
     - 712,966 um
   * - coverage, lines and branches
     - 98.8%, 97.5%
     - 98.8%, 97.5%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Not checked or estimated
------------------------

- Power and IR drop rest on the macro estimates, scaled from the
  specification's 800 MHz figures, and on activity from a run without cell
  delays, so glitch power is left out.
- Paths through the SRAMs rest on their typical-only timing views.
- The kit has no antenna rules and no current-density limits.
- The equivalence in sign-off leaves 825 of 43,659 compare points in the
  accumulator lanes to 20,000 random cycles.
- The bench's twelve runs took 41 s on the RTL, just over sign-off's
  40 s note; the gate-level and mutant runs still finished inside the run.

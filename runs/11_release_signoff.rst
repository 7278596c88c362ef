Run 11: whole sign-off from a clean checkout
============================================

``make signoff`` in a fresh clone of commit f7b355e, with ``--record``:
every stage rebuilt to GDS, the whole sign-off in both modes at SS, TT and FF,
then the project's own checks on the final netlist and DEF. The layout has
the denser M8 and M9 mesh of run 10 and the hold repair of run 09. The
sign-off took 33 minutes on 8 threads.

Verdict
-------

::

  SIGNOFF OPEN ixora_pru (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
  OPEN  goals  0 of 1 items passed
        fail bench_pass_cycles: 14429 (at most 9400) [open: the limit of 9,400 cycles states 6 lanes ...]
  make signoff: PASS; 7 steps passed, 0 listed in signoff/pending, 0 failed

The only open item is the throughput goal, which the locked limit writes for
6 lanes while the lane rule picked 4 (run 05). Everything else passed:
gatesim 24 of 24 (both netlists, three random starts and all ones), mutants
(27 of 30, 15 of 20), coverage (98.6% of lines, 97.0% of branches), rtl and
equiv, crossings, slack 36 of 36, clocks, electrical, drc (0 markers beyond
the stock classes, 90,125 stock markers), lvs 7 of 7, routing (0 violations),
power and ir.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +56.8 ps
   * - hold slack, worst (func and shift, FF)
     - +9.1 ps
   * - setup slack, shift SS
     - +1,161 ps
   * - port-register skew
     - 34.2 ps (bar 62.5 ps); the own check counts 13 ps from the mean of the port registers alone
   * - clock skew, latency, slew
     - 44.9 ps, 375 ps, 24.8 ps
   * - power at the workload
     - 56.4 mW, of which 36.0 mW are the macro estimates
   * - IR drop
     - VDD 1.56% (10.9 mV), VSS 1.42% (9.9 mV), limit 2.4%
   * - utilization with taps and macros
     - 56.0%
   * - cells, synthesis
     - 74,450 logic cells
   * - signal wire
     - 695 mm, none above M7

Own checks
----------

::

  pass    check-scan      16 chains, a pattern through each
  pass    check-reset     0 flops unknown after both resets at minimum length
  pass    check-bist      passing and injected-fault runs, every macro clock pin toggling
  pass    check-targets   10 passed, 0 failed (aspect 1.778:1 die, SLVT 6.8%, bumps 6 and 6)
  pass    ir-report       VDD 10.90 mV at (138.7, 160.7) um, 90.0 um from the nearest VDD feed;
                          VSS 9.92 mV at (142.0, 149.0) um, 74.5 um from the nearest VSS feed

The drop map of VDD is ``runs/ixora_pru_ir_vdd.png`` (blue no drop, red at
the limit, white the feed points, black the worst point): the drop rises
toward the north edge, away from the two feeding bump rows.

Not checked
-----------

Antenna rules (the kit has none), the inside of the SRAM macros (no layout in
the platform; black boxes with their LEF pins), current density (no limit in
the kit), and scan capture beyond the bench's test-mode run. The macro power
figures are estimates, and paths through the macros rest on typical-only
timing views with a 10% derate.

Run 12: whole sign-off from a clean checkout, and the first timing ECO round
============================================================================

``make signoff`` in a fresh clone of commit d1df1f8, with ``--record``. Since
run 11 the routing stage takes its repair on extracted routes from a hook
file, and the filler list moved to the settings; the commands themselves are
unchanged. The layout reached GDS in 134 s and the sign-off took 43 minutes,
both on 8 threads. Every figure equals run 11's, and the recorded
``runs/signoff.csv`` came out unchanged, so the flow repeats exactly at this
thread count.

Verdict
-------

::

  SIGNOFF OPEN ixora_pru (not signed off): 27 passed; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
  make signoff: not signed off; sign-off: SIGNOFF OPEN ixora_pru (not signed off): 27 passed;
    open: goals; ...; 7 steps passed, 0 listed in signoff/pending, 0 failed

The open item is still the throughput goal of 9,400 cycles, which the locked
limit writes for 6 lanes, against 14,429 cycles at the 4 lanes that the lane
rule picked (run 05).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup slack, func SS
     - +56.8 ps
     - +56.8 ps
   * - hold slack, worst (FF)
     - +9.1 ps
     - +9.1 ps
   * - setup slack, shift SS
     - +1,161 ps
     - +1,161 ps
   * - port-register skew, clock skew
     - 34.2 ps, 44.9 ps
     - 34.2 ps, 44.9 ps
   * - power at the workload
     - 56.4 mW
     - 56.4 mW
   * - IR drop, VDD and VSS
     - 1.56%, 1.42%
     - 1.56%, 1.42%
   * - signal wire
     - 695 mm
     - 695 mm
   * - routing violations
     - 0
     - 0

Own checks
----------

::

  pass    check-scan      16 chains, 64 bits through each
  pass    check-reset     0 flops unknown after the resets
  pass    check-bist      passing run 0003; fault on macro 9 gives 2001
  pass    check-targets   10 passed, 0 failed
  pass    ir-report       VDD 10.90 mV, VSS 9.92 mV at 74.5 um from the nearest VSS feed

Timing ECO round
----------------

``make eco`` was then run on this build's final database. Its first version
timed the block on placement estimates, because extraction alone does not
reach the timer, and saw hold at -40.6 ps. Setup repair on that clean block
resized 12,764 cells. The round now reads its extraction back as a SPEF and
repairs only a check that misses:

.. list-table::
   :header-rows: 1

   * - trial
     - cells changed
     - setup before, after
     - hold before, after
     - routing violations
   * - first version, estimates
     - 5,297
     - +92.3, +34.2 ps
     - -40.6, +7.0 ps
     - not read
   * - committed version, hold aim 4 ps
     - 0
     - +44.4, +44.4 ps
     - +9.5, +9.5 ps
     - none to route
   * - scratch copy, hold aim 15 ps
     - 4,613 (4,531 hold buffers)
     - +44.4, +44.2 ps
     - +9.5, +16.2 ps
     - 131 at the first pass, 0 at the end

The last trial shows that the round legalizes and routes a large change in
under a minute. Its database was not given to sign-off, so the round's
slack is the router's view only, which read setup 12 ps worse than sign-off
on the same layout.

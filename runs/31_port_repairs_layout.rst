Run 31: the repaired RTL through the flow to GDS
================================================

We ran ``make final THREADS=8`` on main at commit f62a925, the first commit
with all three port repairs in the RTL (the loader's received count, the
busy terms and the column scale that follows the records), on release 4.0's
floorplan, grid and scripts. It reached GDS in about 12 minutes. The run
decided that the repairs need no floorplan or flow change and no ECO, so the
release is a new run from synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - release 4.0 (run 28)
     - this run
   * - synthesis, cells and registers
     - 71,999 and 14,157
     - 72,311 and 14,169 (the flow's own count)
   * - placement, worst setup before and after repair
     - -216.3 ps, +34.9 ps
     - -168.1 ps, +33.8 ps
   * - placement, design area and utilization
     - 26,449 um2
     - 26,455 um2, 55%
   * - clock tree, worst setup
     - not recorded
     - +18.6 ps
   * - global route, worst setup and hold
     - not recorded
     - +12.7 ps, +4.2 ps; overflow 3 tracks on 3 edges after repair
   * - routed, worst setup and hold (flow's estimate)
     - +39.7 ps
     - +40.6 ps, +5.0 ps, no negative slack
   * - router violations
     - 0
     - 0

The projection's depth tracker, its saturation select after the fx/z'
product and the repeat logic in the problem control did not appear among the
worst paths. The change that came after this run (records of prior weight 0
do not set the scale, commit 4b70290) adds one 16-bit zero test to the
tracker's condition and was judged too small to need a run of its own; the
sign-off of run 32 builds it.

Nothing else was checked on this layout: no sign-off ran on it, and its
figures are the flow's own.

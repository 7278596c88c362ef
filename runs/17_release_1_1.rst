Run 17: release 1.1
===================

Release 1.1 is commit 7aa24a4. ``make signoff SIGNOFF_FLAGS=--release`` ran
in a fresh clone of it on 8 threads. It rebuilt the release 1.0 database from
the frozen flow, found its final DEF equal to release 1.0's (sha256
994206fe..., ``make check-base``), built the scan re-stitch ECO on it (DEF
sha256 2a665151..., the same as in run 16), and signed off the ECO's layout
with the release bars. ``make views-check`` then wrote the views from the
ECO's layout and read them back on the same build.

Verdict
-------

::

  pass    final (169 s)
  pass    base (1 s)
  pass    restitch (57 s)
  pass    signoff (2608 s)
  pass    check-scan (108 s)
  pass    check-reset (4 s)
  pass    check-bist (218 s)
  pass    check-targets (120 s)
  pass    check-sync (2 s)
  pass    ir-report (11 s)
  pass    check-sync-bad (2 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru_restitch: 30 passed; not applicable:
    antenna, rebuilt, levels, faults; 11 steps passed, 0 listed in signoff/pending, 0 failed

The record check passed on all 18 figures against ``runs/signoff.csv``, and
the frozen check on 18 of 18 items, with 0 cells added, removed, resized or
moved and 3 nets rerouted.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 14)
     - release 1.1
   * - setup, func SS and FF
     - +56.6, +393.3 ps
     - +56.6, +393.3 ps
   * - hold, func SS and FF
     - +24.4, +9.2 ps
     - +24.4, +9.2 ps
   * - setup, shift SS and FF
     - +1,150.5, +1,192.4 ps
     - +1,150.5, +1,192.4 ps
   * - hold, shift SS and FF
     - +24.4, +9.2 ps
     - +24.4, +9.2 ps
   * - port skew
     - 34.78 ps
     - 34.78 ps
   * - power over the peak window
     - 62.198 mW
     - 62.198 mW
   * - static drop, VDD and VSS
     - 1.74%, 1.58%
     - 1.74%, 1.58%
   * - signal wire, vias
     - 696,069 um, 933,810
     - 696,076 um, 933,812
   * - synchronizer check
     - fails at ``u_bist_link.u_trst_sync`` stage 1
     - passes
   * - views read back
     - 36 passed, 11 failed
     - 42 passed, 0 failed

Mutants (28 of 30 and 16 of 20), coverage (98.6% of lines, 97.0% of
branches), ``bench_pass_cycles`` (14,429) and the die (49,817 um2) are as in
release 1.0.

Views read back
---------------

::

  pass  lib.ss.setup             ... m_axis_tready within 0.2 ps at every corner
  pass  sdc.shift.reference.tck  port delays from u_accumulator.sum_q[4][12]$_SDFFE_PP0P_/CLK at 373.7 ps;
                                 source constraints give u_robust_weight.buffer_q[0][0]$_SDFFE_PP0P_/CLK
                                 at 373.7 ps (SS), +0.0 ps (tolerance 10 ps)
  VIEWS PASS: 42 passed, 0 failed

``make views-check-bad`` failed on the two swapped north pins, as intended.
The abstract and the pin order are byte for byte release 1.0's, and the
netlist differs in the three SI connections of chain 2.

Failed or not checked
---------------------

Nothing failed. Not checked, as in release 1.0: antenna rules and current
density (the kit has neither), the SRAM internals, and timing through the
SRAMs beyond their typical-only views. Sign-off's equivalence of the RTL
leaves 851 of 43,464 compare points to random cycles. Capture through the
new scan hops is not simulated. The weaknesses that the ECO leaves for the
next full rebuild are listed in run 16 and in the README.

Run 33: release 4.1
===================

We cloned main at commit d4e37e8, the release 4.1 commit (the RTL frozen at
4b70290, the bench with the case ``residual_saturated`` and the figures of
run 32 in ``runs/signoff.csv``), into an empty folder, linked an empty build
folder under ``/var/cache`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``. It rebuilt the block from synthesis to GDS and
ended in ``SIGNOFF PASS`` with the release bars, nothing pending, in 87
minutes::

  pass    final (201 s)
  pass    signoff (3098 s)
  pass    check-scan (98 s)
  pass    check-reset (5 s)
  pass    check-bist (211 s)
  pass    check-targets (131 s)
  pass    check-sync (2 s)
  pass    check-gates (3 s)
  pass    ir-report (9 s)
  pass    check-floorplan-final (37 s)
  pass    check-scan-hops (107 s)
  pass    equivalence (32 s)
  pass    check-sync-bad (23 s)
  pass    check-gates-bad (3 s)
  pass    check-scan-tap-bad (108 s)
  pass    tap-shift-bad (722 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels; 16 steps passed, 0 listed in signoff/pending, 0 failed

The final DEF is bit for bit that of run 32 (sha256 d4bf3127...), and the
GDS differs only in its record dates. The record check passes 18 of 18
against run 32's figures, and the fault check sees all seven patches fail
their tests. ``make views-check`` in the same build reads the views back
clean (``VIEWS PASS: 42 passed, 0 failed``), and ``make views-check-bad``
fails on its moved pin (``VIEWS FAIL: 7 passed, 3 failed``), as it must.

What changed against run 32
---------------------------

Only the bench: the case ``residual_saturated`` joined the converge run
after run 32. The mutant check now catches mutant 13, and the other figures
are run 32's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 32
     - run 33
   * - mutants caught, whole draw and control draw
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20 (mutant 103 set aside)
   * - survivors
     - 0, 1, 13, 31; 92, 103
     - 0, 1, 31; 92
   * - branch coverage
     - 97.6%
     - 97.8%
   * - bench simulated time
     - 32.6 s
     - 29.3 s

Mutants 0, 31 and 92 are planted by the fault patches ``loader_copy_decode``,
``reciprocal_first_remainder`` and ``solver_row_reset``, which their unit
testbenches catch, and mutant 1 changes an opcode that no program word holds.
Antennas are not applicable, because the kit has no antenna rules.

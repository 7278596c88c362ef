Run 37: release 4.3
===================

We cloned main at commit 6236815, the release 4.3 commit (the RTL frozen at
e5549c3, the bench with the cases ``depth_bound_zero``, ``step_below_scale``
and ``depth_bound_edge``, the fault list of 12 patches and the figures of
run 36 in ``runs/signoff.csv``), into an empty folder, linked an empty build
folder under ``/var/cache`` and ran ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS=--release``. It rebuilt the block from synthesis to GDS and
ended in ``SIGNOFF PASS`` with the release bars, nothing pending, in 77
minutes::

  pass    final (165 s)
  pass    signoff (3042 s)
  pass    tap-shift-bad (720 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels; 16 steps passed, 0 listed in signoff/pending, 0 failed

The final DEF is bit for bit that of run 36 (sha256 c93568c5e85f...). The
record check passes 18 of 18 against run 36's figures, and the fault check
sees all 12 patches fail their tests. ``make views-check`` in the same build
reads the views back clean (``VIEWS PASS: 42 passed, 0 failed``), and
``make views-check-bad`` fails on its moved pin (``VIEWS FAIL: 7 passed, 3
failed``), as it must.

What changed against run 36
---------------------------

The bench gained ``depth_bound_edge`` in the converge run, and the fault list
the patch ``depth_bound_point_bit``. The case converges at 44.58 px^2
against the reference's 44.79 in 11 attempts, with every gap within a
tenth of its bound::

  depth_bound_edge problem 0: cost 44.582 px^2 (reference 44.786, bound 0.814), rotation gap 2.46e-06
    (bound 1.61e-04), translation gap 1.18e-04 m (bound 2.34e-03 m), 11 attempts, converged 1

Mutant 7, which survived run 36, is now caught: 28 of 30 in the whole draw
and 18 of 20 in the control draw, with survivors 0 and 1 and 92 and 104 as
in release 4.2. Mutants 0, 92 and 104 are planted by the fault patches
``loader_copy_decode``, ``solver_row_reset`` and ``loader_config_beat``,
which their unit testbenches catch, and mutant 1 changes an opcode that no
program word holds. Coverage is run 36's (99.0% of lines, 97.8% of
branches), and so is every recorded figure. The bench's simulated time was
33.5 s against 30.0 s, under sign-off's 40 s.

CI ran ``.ci/run`` in a fresh clone of 6236815 with an empty HOME on seven
other cores while this run went on: 15 of 15 steps passed, the function step
in 1,179 s and the whole in about 31 minutes.

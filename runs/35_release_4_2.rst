Run 35: release 4.2
===================

We cloned main at commit f4a61b8, the release 4.2 commit (the RTL frozen at
dc6d7f3, the bench with the cases ``zmin_zero_plane`` and ``zmin_crossing``
and the figures of run 34 in ``runs/signoff.csv``), into an empty folder,
linked an empty build folder under ``/var/cache`` and ran ``make signoff
THREADS=8 CPUS=0-7 SIGNOFF_FLAGS=--release``. It rebuilt the block from
synthesis to GDS and ended in ``SIGNOFF PASS`` with the release bars,
nothing pending, in 80 minutes::

  pass    final (430 s)
  pass    signoff (2736 s)
  pass    check-scan (94 s)
  pass    check-reset (4 s)
  pass    check-bist (176 s)
  pass    check-targets (118 s)
  pass    check-sync (2 s)
  pass    check-gates (2 s)
  pass    ir-report (9 s)
  pass    check-floorplan-final (30 s)
  pass    check-scan-hops (94 s)
  pass    equivalence (25 s)
  pass    check-sync-bad (16 s)
  pass    check-gates-bad (3 s)
  pass    check-scan-tap-bad (98 s)
  pass    tap-shift-bad (742 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels; 16 steps passed, 0 listed in signoff/pending, 0 failed

The final DEF and netlist are bit for bit those of run 34 (DEF sha256
8eb657ee82b1...), and the GDS differs only in its record dates. The record
check passes 18 of 18 against run 34's figures, and the fault check sees all
seven patches fail their tests. ``make views-check`` in the same build
reads the views back clean (``VIEWS PASS: 42 passed, 0 failed``), and
``make views-check-bad`` fails on its moved pin (``VIEWS FAIL: 7 passed, 3
failed``), as it must.

What changed against run 34
---------------------------

Only the bench: the cases ``zmin_zero_plane`` and ``zmin_crossing`` joined
the converge run after run 34, with their double-precision reference
checks. The mutant draw and its result are run 34's (28 of 30 and 18 of 20,
survivors 0 and 1 in the whole draw and 92 and 104 in the control draw),
and so are the coverage (99.0% of lines, 97.7% of branches) and every
recorded figure. The bench's simulated time fell from 33.2 s to 28.1 s,
which follows the machine's load rather than the bench.

Mutants 0, 92 and 104 are planted by the fault patches
``loader_copy_decode``, ``solver_row_reset`` and ``loader_config_beat``,
which their unit testbenches catch, and mutant 1 changes an opcode that no
program word holds. Antennas are not applicable, because the kit has no
antenna rules.

CI ran ``.ci/run`` in a fresh clone of f4a61b8 with an empty HOME on seven
other cores while this run went on: 14 of 14 steps passed, the function
step in 1,070 s and the whole in about 30 minutes.

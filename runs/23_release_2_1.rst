Run 23: release 2.1 from a clean checkout
=========================================

Release 2.1 is commit 06198ab. We cloned it into an empty folder, linked an
empty build folder, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``. The run rebuilt the release 2.0 layout from
synthesis, found its final DEF equal to release 2.0's (sha256 cff79402...),
synthesized the patched RTL, made the ECO and signed it off with the release
bars. Every step passed in 75 minutes::

  pass    final (173 s)
  pass    base (1 s)
  pass    eco-synth (12 s)
  pass    tap-eco (24 s)
  pass    signoff (2965 s)
  pass    check-scan (100 s)
  pass    check-reset (5 s)
  pass    check-bist (205 s)
  pass    check-targets (121 s)
  pass    check-sync (4 s)
  pass    check-gates (3 s)
  pass    ir-report (12 s)
  pass    check-floorplan-final (40 s)
  pass    check-scan-hops (96 s)
  pass    equivalence-eco (31 s)
  pass    check-sync-bad (17 s)
  pass    check-gates-bad (5 s)
  pass    tap-shift-bad (674 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru_tap_eco: 31 passed; not applicable:
    antenna, rebuilt, levels; 18 steps passed, 0 listed in signoff/pending, 0 failed

``--release`` compares the run's figures with ``runs/signoff.csv`` (record
18 of 18, against the rows of run 22). The ECO's DEF of this run is bit for
bit that of run 22 (sha256 ad7d22fb...), so the layout of release 2.1 is
the one whose figures runs 22 and the README give.

Sign-off lines::

  PASS  frozen       6 of 6 items passed, 297 s
  PASS  slack        36 of 36 items passed, 940 s
  PASS  gatesim      24 of 24 items passed, 2502 s
  PASS  mutants      2 of 2 items passed, 2882 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       4 of 4 items passed, 67 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS ixora_pru_tap_eco: 31 passed; not applicable: antenna, rebuilt, levels

The must-fail rules saw their checks fail for the stated reason:
``check-sync-bad`` on the release 1.1 synthesis netlist, ``check-gates-bad``
on both TAP gates of the 2.0 final netlist, and ``tap-shift-bad`` at the
IDCODE reads through Pause-DR on the 2.0 RTL and the 2.0 final netlist.

``make views-check`` in the same build then wrote the views from the ECO
layout and read them back: ``VIEWS PASS: 42 passed, 0 failed``.

CI (``.ci/run`` in another clean clone of 06198ab, with an empty home, on
five cores beside this run) passed its 11 steps in 27.5 minutes.

Run 21: release 2.0
===================

Release 2.0 is commit f049432. ``make signoff SIGNOFF_FLAGS=--release`` ran
in a fresh clone of it on 8 threads, with an empty build folder. The layout
it built is the one of run 20 bit for bit (``final.def`` sha256
cff79402...), and ``make views-check`` then wrote the views from it and read
them back on the same build.

::

  pass    final (177 s)
  pass    signoff (2566 s)
  pass    check-scan (102 s)
  pass    check-reset (5 s)
  pass    check-bist (212 s)
  pass    check-targets (135 s)
  pass    check-sync (3 s)
  pass    ir-report (11 s)
  pass    check-floorplan-final (41 s)
  pass    check-scan-hops (117 s)
  pass    check-sync-bad (17 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 29 passed; not applicable: frozen,
    antenna, rebuilt, levels, faults; 11 steps passed, 0 listed in signoff/pending, 0 failed
  VIEWS PASS: 42 passed, 0 failed

The record check passed on all 16 figures against ``runs/signoff.csv``, each
equal to run 20's. The whole run took 56 minutes. CI on a clean clone of the
same commit passed its 11 steps in 27 minutes.

Figures
-------

The figures are those of run 20 and its comparison with release 1.1: setup
+81.5 ps at SS, hold +5.3 ps at FF in both modes, shift setup +1,163.5 ps,
hold +10.1 ps over the 427 scan hops between gated subtrees, port skew
12.8 ps at SS on ``clk``, power over the peak window 56.4 mW against
62.2 mW, static drop 1.15% on VDD and 1.08% on VSS, SLVT 11.0%, 0 DRC
markers beyond the stock block's and LVS 7 of 7. The clock tree has 239
gates, none outside its registers' box, 15 to 19 cells deep, with an
insertion delay of 499 to 555 ps (mean 521 ps) and the port registers at
most 11 ps off the mean (``make check-targets``).

Bad inputs
----------

On the run 20 build the new bad-input targets failed as intended::

  check-floorplan-bad   FAIL  port_strip   1 of 532 pin and skid-buffer flops outside the strip 15.1 um deep {status_busy$_SDFF_PP0_}
  gate-duty-bad         gate duty: FAIL build/duty/bad/gate_duty.trace: no clock record, so the run did not finish
  check-scan-hops-bad   scan hops: worst hold slack -29.9 ps at FF in shift mode over 427 hops between gated subtrees

Not run
-------

The gate duty and the accumulator comparison are not part of ``make
signoff``; their results are those of runs 20 and 19, on the same RTL.

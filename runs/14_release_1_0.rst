Run 14: release 1.0
===================

Release 1.0 is commit 0294d97. ``make signoff SIGNOFF_FLAGS=--release``
ran in a fresh clone of it on 8 threads, so the sign-off ran with the release
bars and compared its figures with ``runs/signoff.csv``. ``make views`` and
``make views-check`` then ran on the same build. The layout is the one of
run 13, rebuilt from the same inputs (final DEF sha256 994206fe...); since
run 13 only the power window of sign-off, the hand-off views and their
checks changed.

Verdict
-------

::

  SIGNOFF PASS ixora_pru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 29 passed; ...; 7 steps passed,
    0 listed in signoff/pending, 0 failed

The record check passed on all 18 figures against ``runs/signoff.csv``. The
layout reached GDS in 131 s and the sign-off took 41 minutes.

Power over the peak window
--------------------------

The IR view showed that sign-off took its activity from the whole workload
run (0 to 195,461 ns), so power and drop were the run's mean and not the
peak that the limits name. The sign-off configuration now gives the window
that the testbench marks (``peak_start_ns`` to ``peak_end_ns``, 1,776.9 to
2,735.6 ns, the accumulation pass while the other set loads). A sign-off run
of the power check alone with ``--record`` renewed ``power_mw`` in
``runs/signoff.csv`` before the release run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13, whole run
     - release, peak window
   * - power
     - 56.5 mW
     - 62.2 mW
   * - logic and clock tree, by Liberty
     - 20.5 mW
     - 26.2 mW
   * - static drop, VDD and VSS
     - 1.57%, 1.42%
     - 1.74%, 1.58%
   * - at 1.25 times the power (3% limit)
     - 1.96%, 1.77%
     - 2.18%, 1.98%

Figures
-------

Every other figure equals run 13's, on the same final DEF: setup +56.6 ps
at SS, hold +9.2 ps at FF in both modes, shift setup +1,151 ps, 12,615 um2
of cells, 696 mm of signal wire, 0 routing violations, DRC with no new
class, LVS 7 of 7, 28 of 30 and 16 of 20 mutants, coverage 98.6% of lines
and 97.0% of branches, gatesim 24 of 24, 14,429 pass cycles and a die of
49,817 um2.

Own checks
----------

::

  pass    check-scan      16 chains, 64 bits through each
  pass    check-reset     flops unknown after the resets: 0
  pass    check-bist      passing run 0003; fault on macro 9 gives 2001
  pass    check-targets   10 passed, 0 failed (SLVT 11.2%, port registers 446 to 470 ps)
  pass    ir-report       VDD 12.18 mV (1.74%), VSS 11.07 mV (1.58%), limit 2.4%

Views read back
---------------

``make views`` wrote every view, the IR report included, and ``make
views-check`` read each one back in a fresh session (``readback.txt`` in
the views folder):

::

  pass  lef.pins            309 DEF signal pins, 311 LEF pins, missing 0, extra 0
  pass  lef.pin.geometry    309 of 309 signal pins equal in direction, layer and rectangle
  pass  lef.supply.VDD      24 of 24 feed points under a VDD pin shape and none of VSS
  pass  lef.supply.VSS      24 of 24 feed points under a VSS pin shape and none of VDD
  pass  lib.ss.late         clock-to-output max, worst m_axis_tdata[30]: 542.00 against 541.49 ps
  FAIL  lib.ss.setup        worst m_axis_tready: Liberty 164.10 ps, netlist 155.04 ps, +9.06 ps
  FAIL  lib.ss.hold         worst m_axis_tready: Liberty 188.39 ps, netlist 180.74 ps, +7.65 ps
  FAIL  lib.tt.setup        m_axis_tready +6.80 ps;  FAIL lib.tt.hold m_axis_tready +4.94 ps
  FAIL  lib.ff.setup        m_axis_tready +5.53 ps;  pass lib.ff.hold m_axis_tready +2.93 ps
  pass  lib.corner.order    clock-to-output ff < tt < ss on 152 of 152 outputs
  pass  sdc.func.exceptions 8 of 8;  pass sdc.shift.exceptions 4 of 4; no machine paths
  FAIL  sdc.shift.reference.tck  u_tap.data_shift[16] at 352.2 ps; source gives
                                 u_stream_out.issue_index[3] at 371.2 ps (SS), -19.0 ps
  VIEWS FAIL: 36 passed, 11 failed

Before release the read-back found the models' clock-to-output arcs 5% off
the netlist's own timing at every corner (exactly 1.05 late and 0.95 early),
while the input arcs carried the derates. The models are now written from
constraints without derates, and every clock-to-output arc agrees within
0.5 ps. Two mismatches remain and make the check fail; both are open:

- ``m_axis_tready``'s setup and hold arcs are 5 to 9 ps larger than the
  netlist's port timing at SS and TT, and its setup arc 5.5 ps at FF. They
  are pessimistic for the SoC. The cause was not found.
- The shift SDC counts its port delays from a TAP register, 19 ps ahead of
  the core tree's mean arrival at SS, against 10 ps allowed. The view
  session reads the shift constraints before the mode has scenes. Reading
  them after the scenes picks a core register behind a clock gate, whose
  rising edge OpenSTA does not pass in shift mode, so that was not taken.

The bad-input targets were run once on this build: ``views-check-bad``
(two north pins swapped in a copy of the abstract) and ``ir-view-bad`` (a
sign-off report without its power figures) both failed as they must.

IR view
-------

::

  rail  at 62.20 mW        limit  at 1.25 x 62.20 mW  limit
  VDD   12.18 mV, 1.740%    2.4%   15.23 mV, 2.175%    3%     within
  VSS   11.07 mV, 1.581%    2.4%   13.83 mV, 1.976%    3%     within
  worst VDD at clkbuf_leaf_60_u_robust_weight__02211_ (138.672, 160.650), 90.0 um from a feed
  worst VSS at clkbuf_leaf_10_u_accumulator__00930_ (163.350, 155.520), 85.8 um from a feed
  Sign-off counted the activity in that window only, so the drops above are at the
  power of the peak window.

Not checked or estimated
------------------------

- Antenna rules (the kit has none), SRAM internals (black boxes), current
  density (no limit in the kit).
- Macro power (3.5 and 2.0 mW each, estimates) and paths through the macros
  (typical-only views with a 10% derate).
- Sign-off's equivalence of the RTL with the final netlist is not a full
  proof: 853 of 43,464 compare points, all in the accumulator lanes, rest on
  20,000 random cycles, and it compares with ``scan_en`` at 0 only.
- DRC ran on sign-off's sample of windows, and markers in rules that stock
  blocks also break are not judged.
- The flow's own repair reads the shift constraints before the shift mode
  has scenes too, so it times the shift-mode port delays from a TAP register
  (19 ps early at SS) and pads some stream inputs more than sign-off needs.
  Sign-off times them itself and is not affected.

Run 09: first whole sign-off
============================

``make signoff`` rebuilt the layout to GDS, ran the whole sign-off
(``signoff run signoff/ixora_pru.toml -j 8``) and then the project's own
checks on the final netlist and DEF. The layout had been rebuilt from
synthesis after an RTL change, so it is not the layout of run 08. The whole
target took 38.5 minutes on 8 threads, 33 of them in sign-off, with a peak of
15 GB in one process.

Result
------

::

  FAIL  slack        35 of 36 items passed, 873 s
          fail hold/func/FF: -0.000938 ns (at least 0), s_axis_tdata[49] to u_stream_in.port_beat[49]$_SDFF_PP0_/D;
            4 of 29354 endpoints miss, by 0.002279 ns in all
  FAIL  ir           0 of 2 items passed, 1727 s
          fail drop/VDD: 2.7699 % (at most 2.4), 19.4 mV at clkbuf_leaf_5_u_accumulator__00929_ (138.402, 160.65)
          fail drop/VSS: 3.7087 % (at most 2.4), 26 mV at clkbuf_leaf_68_u_robust_weight__02211_ (141.912, 149.04)
  FAIL  gatesim      0 of 22 items passed, 1751 s
          fail synth/test=workload: fails from ones: BENCH FAIL 4 check(s) failed in test workload, after: 1.875 ns,
            m_axis: unexpected beat ffffffffffffffffffffffffffffffff (tuser 1 tlast 1)
  FAIL  mutants      2 of 3 items passed, 1963 s
          fail pending/all: nothing fails under the pending row ixora_pru:mutants:all: remove the row
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ixora_pru: run once with --record, and commit it
  SIGNOFF FAIL ixora_pru (not signed off): 23 passed; failed: mutants, gatesim, ir, slack, record; open: goals

  pass    check-scan (75 s)
  pass    check-reset (2 s)
  pass    check-bist (166 s)
  pass    check-targets (85 s)
  pass    ir-report (7 s)

The layout checks (drc, lvs, routing, placement, grid, macros, clocks) and
the logic checks (equiv, crossings, structure, rtl) passed. Setup slack was
+57.4 ps at SS. The drop figures belong to the grid before the denser M8 and
M9 straps landed.

Hold at the stream inputs
-------------------------

The four hold misses were stream inputs into ``u_stream_in.port_beat`` at FF.
The routing session, with both corners loaded, had read them at +2.9 ps or
better and left them alone, because the extracted-wire hold repair aimed just
below zero. Sign-off, with one corner loaded, read them about 4 ps worse.

The extracted-wire hold repair now aims at 4 ps. It took 685 hold buffers and
3 detailed-route passes to a clean route. Sign-off's slack and electrical
checks on that layout:

.. list-table::
   :header-rows: 1

   * - figure
     - aim just below zero
     - aim 4 ps
   * - hold slack, sign-off
     - -0.9 ps
     - +9.0 ps
   * - setup slack, sign-off
     - +57.4 ps
     - +57.4 ps
   * - hold slack, routing session
     - +2.9 ps
     - +9.6 ps
   * - slack items
     - 35 of 36
     - 36 of 36

Final layout
------------

The denser M8 and M9 straps landed meanwhile, so the flow was rebuilt from the
floorplan with the new hold aim (642 hold buffers, a clean route). Sign-off's
slack, electrical, drc, lvs and routing checks then passed on the final GDS
(``--only slack,electrical,drc,lvs,routing``, 12 minutes)::

  PASS  lvs          7 of 7 items passed, 263 s
  PASS  electrical   13 of 13 items passed, 394 s
  PASS  slack        36 of 36 items passed, 396 s
  PASS  routing      5 of 5 items passed, 671 s
  PASS  drc          3 of 3 items passed, 722 s
          note: the deck ran on 102 of the die's 510 windows; --seed draws others
          note: 90125 markers lie in 14 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack
     - hold slack
   * - func, SS
     - +56.8 ps
     - +25.8 ps
   * - func, TT
     - +356.6 ps
     - +16.4 ps
   * - func, FF
     - +424.8 ps
     - +9.1 ps
   * - shift, SS
     - +1,161.0 ps
     - +25.8 ps
   * - shift, FF
     - +1,194.5 ps
     - +9.1 ps

Signal wire came to 695 mm with 930,965 vias and no router violation.

Open
----

- The IR drop exceeded its limit on both rails on the old grid. The IR
  drop, power, bench, gate-level and logic checks were not run again on the
  final layout with the new grid.
- Gate-level simulation from an all-ones or random start shows an
  ``m_axis`` beat at 1.875 ns, before the reset has acted. That belongs to
  the reset behaviour of the result stream and the bench, not to the layout.
- The mutant row in ``signoff/pending`` no longer covers a miss and must be
  removed.
- ``runs/signoff.csv`` needs a first row from a whole run with
  ``--record``. That run was not made.

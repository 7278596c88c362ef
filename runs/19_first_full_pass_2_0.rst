Run 19: first full pass of release 2.0
======================================

The 2.0 RTL of run 18 went through the whole flow on 8 threads and then
through ``make signoff SIGNOFF_FLAGS=--record`` on the same build (commit
0b22104). Sign-off passed, and one of the project's own checks did not: the
router's hold repair had put a buffer between the two stages of both ``tck``
synchronizers.

Layout
------

Three layouts came before this one, each judged at the targets check:

.. list-table::
   :header-rows: 1

   * - layout
     - finding
     - change
   * - first 2.0 netlist, 1.1 flow with the new strip and stitch
     - 5 clock gates outside their registers' box; the accumulator's
       common gate 5 um above its registers, pulled by its 27 sub-gates
     - each gate is placed at the centre of its own registers
   * - gates centred at placement
     - the common gate still 2 um out: repair upsized it after the tree
       (ICGx2 to ICGx6p67DC) and legalization moved it
     - gates centred again after the tree
   * - gates centred after the tree too
     - clock arrivals spread from 464-520 ps to 494-619 ps, port registers
       45 ps off the mean
     - no move after the tree; gates held from repair (dont-touch) once
       centred
   * - gates held from repair
     - sign-off's slew check: ``load_slew5800/A`` 335 ps and a gate's SE
       321 ps against 320 ps, all 239 gates' test enables on the
       ``scan_en`` pin's net
     - the gates' test enables on leaf buffers of up to 24 gates

The layout of this run:

::

  utilization 0.5279          (53.9% in release 1.0, same outline)
  port strip 41.3-256.4 x 150.1-165.2 um, 532 members, 0 outside
  chains 3 of 874 and 13 of 873 flops, 13,971 in all
  insertion delay 499 to 555 ps, mean 521 ps; port registers 11 ps off the mean
  239 gates (12 beside their macros), 0 outside their registers' box, 15 to 19 cells deep
  route: setup +70.2 ps, hold +6.1 ps in the flow's own timing; 0 violations

Sign-off
--------

::

  PASS  crossings    9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS ixora_pru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench's 12 runs passed on the RTL, the synthesized netlist and the final
netlist, each from four start states, with ``pass_cycles`` 14,429. Coverage
is 98.7% of lines and 97.1% of branches, and the mutant check catches 27 of
30 and 18 of 20. The record check wrote the new figures to
``runs/signoff.csv``.

Own checks
----------

::

  pass    check-scan (83 s)
  pass    check-reset (4 s)
  pass    check-bist (180 s)
  pass    check-targets
  FAIL    check-sync
          FAIL u_bist_link.u_acknowledge_sync stage 2 (q_n) D is not stage 1 QN, through BUFx2 hold6302
          FAIL u_tap.u_trst_sync stage 2 (q_n) D is not stage 1 QN, through BUFx2 hold6902
  pass    ir-report (9 s)
  pass    check-floorplan-final (35 s)
  pass    check-scan-hops (91 s)
  pass    check-sync-bad (15 s)

The RTL and the synthesized netlist connect each stage's QN straight to the
next D. Both failing synchronizers run on ``tck``, and both stages of each
hang on one leaf buffer of its 17-level tree. The flow's hold repair aims at
4 ps on the extracted wires and added a buffer of 11.1 ps. Sign-off's FF
corner reads that hop at +16.5 ps with the buffer, so about +5 ps without
it.

Fix: the flow marks the net from each synchronizer stage to the next as
dont-touch before the first repair, so that no buffer can land between
stages. Run 20 takes the layout again from placement.

Other checks of this pass
-------------------------

- The equivalence check of CI proves the placed netlist equal to the 2.0
  RTL in 1.3 minutes.
- ``make accumulator-equivalence`` compares the 2.0 accumulator array with
  the 1.1 one by bounded model checking with the multipliers replaced by
  one cheap function in both copies: no difference in the first 10 cycles
  (20 steps, 2.3 minutes). That covers a reset, a pass start and the first
  record's writes, not a whole pass. A miter that let the pass start's
  look-ahead rise in reset failed at step 3 on an enable assertion; problem
  control holds it low in reset, and the miter now assumes the same. No
  induction was tried, so the comparison is bounded, not a proof.
- CI on a clean clone of this commit passed its 11 steps in 25 minutes.

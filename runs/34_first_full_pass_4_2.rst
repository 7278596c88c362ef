Run 34: first full sign-off of release 4.2
==========================================

Release 4.1 ran the starting pass of an ordinary scene twice when z_min lay
far below its records, because the starting pass had only z_min's scale for
the Jacobian's translation columns. Release 4.2 bounds every record's depth
at the starting pose while the records load, takes the starting scale from
the bound, moves the scale only with a kept pass, and lets a record below
the scale add no translation terms in its pass. The first version of this
RTL (commit 893aa29) rejected a candidate that missed its scale and let a
record within the bound's error of z_min pull the starting scale down to
z_min's; the review of that version (design review, N1 and N2) found that
both stop the refinement, and commit 3c366b8 replaced them.

Synthesis decided two things before this run. The bound's three 10 x 18
products and sum came to about 2,100 cells, and the block to 74,716 cells
against sign-off's bar of 75,000 at synthesis; rounding the row instead of
truncating it took it to 74,877, so the row stays truncated and the shadow
no longer holds the three reserved configuration words (74,329). The RTL of
this run synthesizes to 74,479 cells.

We cloned main at commit c23cf8c (the release 4.2 RTL, frozen from
dc6d7f3) into an empty folder, linked an empty build folder under
``/var/cache`` and ran ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS=--record``. It rebuilt the block from synthesis to GDS with
release 4.0's floorplan, grid and scripts, ran the whole sign-off in both
modes at SS, TT and FF, and then the project's own checks. Everything passed
in 87 minutes::

  pass    final (477 s)
  pass    signoff (3141 s)
  pass    check-scan (109 s)
  pass    check-reset (5 s)
  pass    check-bist (208 s)
  pass    check-targets (126 s)
  pass    check-sync (2 s)
  pass    check-gates (2 s)
  pass    ir-report (9 s)
  pass    check-floorplan-final (32 s)
  pass    check-scan-hops (100 s)
  pass    equivalence (30 s)
  pass    check-sync-bad (17 s)
  pass    check-gates-bad (4 s)
  pass    check-scan-tap-bad (112 s)
  pass    tap-shift-bad (736 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record; 16 steps passed, 0 listed in signoff/pending, 0 failed

What was read
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.1 (run 32)
     - release 4.2 (run 34)
   * - setup at SS, worst path
     - +47.5 ps, ``m_axis_tready`` into ``m_axis_tdata[79]``
     - +29.2 ps, robust weight unit, stage register into scale multiplier 1
   * - worst output at SS
     - +144.8 ps, ``status_error``
     - +126.1 ps, ``m_axis_tdata[47]``
   * - hold at FF, both modes
     - +4.6 ps, ``u_tap.u_trst_sync``
     - +5.0 ps, the same hop
   * - shift setup at SS
     - +862.5 ps
     - +868.9 ps
   * - scan hops between gated subtrees, hold at FF
     - +7.0 ps over 440 hops
     - +10.4 ps over 416 hops
   * - mean clock arrival at the ``clk`` port registers, SS, TT, FF
     - 484, 357, 284 ps
     - 466, 346, 277 ps
   * - port registers on ``clk`` from their mean at SS
     - 12.2 ps
     - 6.9 ps
   * - cells at synthesis, sign-off's count without buffers and ties,
       registers
     - 72,750, 72,499, 14,169
     - 74,479, 74,240, 14,182; bar 75,000
   * - cell area, placed utilization, starting utilization
     - 12,785 um2, 56.5%, 54.0%
     - 13,049 um2, 57.1%, 54.5%
   * - SLVT share of cells
     - 26.5%
     - 19.3%
   * - power over the peak window
     - 76.3 mW
     - 76.1 mW (macros 49.6, sequential 8.8, clock 4.4, combinational 13.3)
   * - static drop, VDD and VSS
     - 1.75%, 1.50%
     - 1.56%, 1.76%
   * - DRC, LVS, router violations
     - 0 new, pass, 0
     - 0 new, pass, 0
   * - RTL comparison on random cycles
     - 917 of 44,031 points
     - 945 of 44,070 points
   * - coverage, lines and branches
     - 98.9%, 97.6%
     - 99.0%, 97.7%
   * - mutants caught, whole draw and control draw
     - 26 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench pass cycles, simulated time
     - 9,309 cycles, 32.6 s
     - 9,309 cycles, 33.2 s

The pass length is 9,309 cycles on ``pass_n1024`` and on both scenes of the
test plan's Pass length at z_min 0 and 0.1 m, where release 4.1 gave
13,947. The worst setup path moved into the robust weight unit's scale
multipliers, which this release does not change: their endpoints meet with
+29.2 to +36.6 ps in this placement. The SLVT share fell from 26.5% to
19.3%, and the clock tree came out shallower (13 to 17 cells behind the
gates, mean arrival 466 ps against 484 ps at SS).

Worst paths by unit
-------------------

Setup endpoints under 120 ps at SS in the functional mode, from
``checks/endpoint_slack.tcl`` and ``checks/endpoint_units.py`` on this run's
layout and extracted parasitics (1,772 endpoints)::

  unit                     endpoints  worst ps
  u_robust_weight                358      29.2   scale multiplier 1, low half
  u_projection                   632      43.1   prediction register
  u_accumulator                  395      43.4   lane 1 of group 0, high partial product
  u_loader                        29      44.5   depth bound, first stage
  u_solver                       225      53.1
  u_stream_out                   132      62.3
  u_stream_in                      1      69.4

The depth bound's single-cycle products and sum meet with +44.5 ps into
``depth1_q``, its worst endpoint.

Mutants
-------

The draw follows the RTL and changed with it. Mutants 10 and 23 were set
aside by sign-off's rule and redrawn. The survivors are 0 and 1 in the whole
draw and 92 and 104 in the control draw. Mutant 104 (the loader's
configuration beat counter loading on every beat) is the change that
release 4.1's draw numbered 103: the fault patch ``loader_config_beat``
plants it and the io unit testbench catches it, and sign-off's faults check
passes 7 of 7. Mutants 0 (the loader's copy decode) and 92 (row 73's gate
enable without its reset term) are planted by ``loader_copy_decode`` and
``solver_row_reset`` in the same way. Mutant 1 changes only an opcode that
no program word holds, which the solver decode testbench covers on a ROM of
its own.

Views
-----

``make picture`` and ``make views-check`` ran in the same build after the
sign-off: ``VIEWS PASS: 42 passed, 0 failed``. The models' clock-to-output
agrees with the netlist's port timing within 0.65 ps at every corner
(``status_done`` 602.2, 439.7 and 345.8 ps at SS, TT and FF), and both
SDCs' reference registers lie within 0.4 ps of the source constraints'.
The layout picture and the drop maps in ``runs/`` come from this build.

Not run or not checked
----------------------

- Antenna rules and current density, as in every release: the kit has
  neither.
- Sign-off's comparison of the RTL with the netlist leaves 945 of 44,070
  compare points to random cycles.

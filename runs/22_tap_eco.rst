Run 22: the TAP test enable ECO on the release 2.0 layout
=========================================================

Release 2.0 gave every clock gate ``scan_en`` as its test enable, the TAP's
two gates included, although no TAP flop is on a scan chain. In shift mode
bits 31:8 of the TAP's data register therefore loaded on every ``tck``, and
an IDCODE read through Pause-DR returned shifted bits. Release 2.1 ties those
two test enables low by a functional ECO on the routed 2.0 database. The 2.0
RTL and scripts are unchanged, and ``make signoff`` first rebuilds the 2.0
layout and checks its ``final.def`` against release 2.0's hash (cff79402...).

``make signoff SIGNOFF_FLAGS=--record`` ran on 8 threads on a build whose
2.0 stages were already in place, so the rebuild and the ECO were found up to
date, and passed its 18 steps in 74 minutes. It added the
``ixora_pru_tap_eco`` rows to ``runs/signoff.csv``::

  pass    final (1 s)
  pass    base (1 s)
  pass    eco-synth (1 s)
  pass    tap-eco (1 s)
  pass    signoff (3715 s)
  pass    check-scan (2 s)
  pass    check-reset (7 s)
  pass    check-bist (266 s)
  pass    check-targets (143 s)
  pass    check-sync (2 s)
  pass    check-gates (3 s)
  pass    ir-report (12 s)
  pass    check-floorplan-final (46 s)
  pass    check-scan-hops (115 s)
  pass    equivalence-eco (33 s)
  pass    check-sync-bad (5 s)
  pass    check-gates-bad (5 s)
  pass    tap-shift-bad (56 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru_tap_eco: 30 passed; not applicable:
    antenna, rebuilt, levels, record; 18 steps passed, 0 listed in signoff/pending, 0 failed

Gate audit
----------

``checks/gate_test_enables.py`` traces the 16 chains of a netlist from
``scan_in`` to ``scan_out``, follows each gate's output through the tree's
buffers and any gates below it to the flops and macros it clocks, and holds
the gate to the rule: SE tied low where the gate clocks flops and none of
them is on a chain, SE on the ``scan_en`` tree everywhere else. On the 2.0
final netlist it found 239 gates and 13,971 flops on chains. The rule takes
exactly the TAP's two gates. The twelve macro gates clock one macro each and
no flop, and keep ``scan_en``. Every one of the other 225 gates clocks only
flops that are on chains, so no gate has a mix::

  u_tap.u_middle_gate.u_icg 8 (0) 0 0 scan_enable_gates_0 tied_low FAIL
  u_tap.u_upper_gate.u_icg 16 (0) 0 0 scan_enable_gates_0 tied_low FAIL
  u_set_a.g_bank[0].u_sram.u_clock_gate.u_icg 0 (0) 1 0 scan_enable_gates_0 scan_en ok
  GATES FAIL: 2 of 239 gates break the rule

The columns are flops clocked (of them on chains), macros, gates below, the
SE net, the rule and the verdict. The same script gives the ECO its plan, and
``make check-gates-bad`` requires it to fail on both TAP gates of the 2.0
netlist. On the ECO netlist it passes, 0 of 239.

The ECO
-------

``flow/tap_eco.tcl`` reads release 2.0's ``final.odb``. For each gate of the
plan it takes the run of abutting fillers in one row whose width is exactly a
TIELOx1's (3 sites), nearest the gate and within 5 um, removes those fillers,
places the tie cell there, and moves the gate's SE pin from its ``scan_en``
leaf net to the tie net. The gates are held from repair, so the hold is
lifted for the reconnection and put back. Only the leaf net and the two new
nets lose their wires and are routed again. The stage took 18 s::

  tap_eco: u_tap.u_middle_gate.u_icg/SE from scan_enable_gates_0 to u_tap.u_middle_gate.test_enable,
    tie cell at (100.818, 74.790) um, 0.51 um from the gate, in place of fillers FILLER_269_1827 FILLER_269_1829
  tap_eco: u_tap.u_upper_gate.u_icg/SE from scan_enable_gates_0 to u_tap.u_upper_gate.test_enable,
    tie cell at (96.984, 74.250) um, 0.24 um from the gate, in place of fillers FILLER_267_1756 FILLER_267_1758
  tap_eco: 3 nets to route again: scan_enable_gates_0 u_tap.u_middle_gate.test_enable u_tap.u_upper_gate.test_enable
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DPL-0001] Placed 0 filler instances.

The sign-off configuration ``signoff/ixora_pru_tap_eco.toml`` freezes the 2.0
database's ports, clock tree, placement, pins, pin order and outline. Its
goals count the cells that sign-off compares, and sign-off leaves fillers out
of them: four fillers went and no filler was added, and the goals count
neither. The ``scan_en`` leaf net runs on M1 to M7 and was routed again, so no
wire layer is frozen. The frozen check and the goals::

  PASS  frozen       6 of 6 items passed (ports, clock_tree, placement, pins, pin_order, outline: 0 changes)
  cells_added pass 2 (at most 2)
  cells_removed pass 0 (at most 0)
  cells_resized pass 0 (at most 0)
  cells_moved pass 0 (at most 0)
  nets_rerouted pass 3 (at most 3)

The shift-mode TAP test
-----------------------

The ECO's patch, ``eco/tap_test_enable.patch``, changes the two gates in a
copy of ``rtl/pru_tap.sv`` and adds the shift-mode test to a copy of the
testbench, run as ``+test=tap +tap_shift`` (the test plan, TAP in shift
mode). On the patched RTL and the ECO netlist the run passes: sign-off's
bench passes it on the RTL and its gate-level runs pass it on the synthesized
patched RTL and on the ECO netlist, each from three random starts and from all
ones. ``make tap-shift-bad`` runs the same bench on the 2.0 RTL and on the 2.0
final netlist, and both fail at every read through Pause-DR, as they must::

  14545.800 ns, cycle 11164: BENCH FAIL tap shift: IDCODE through Pause-DR (3 cycles after bits 1, 22)
    read 0x40d06401 expected 0x1a0ce001
  15055.800 ns, cycle 11215: BENCH FAIL tap shift: IDCODE through Pause-DR (5 cycles after bits 10, 17)
    read 0xb834e001 expected 0x1a0ce001
  tap-shift-bad: the release 2.0 rtl fails the shift-mode TAP test, as it must
  tap-shift-bad: the release 2.0 netlist fails the shift-mode TAP test, as it must

Equivalence holds ``scan_en`` at 0, so neither sign-off's comparison nor the
project's equivalence run (``equivalence-eco``, the ECO netlist against the
patched RTL, EQUIVALENT) can see the change. The structural gate check and
the shift-mode runs show it, and ``check-scan`` shifts all 16 chains through
the ECO netlist (4 of 874 and 12 of 873 flops, as in 2.0).

Mutant survivors
----------------

The five survivors of release 2.0's draw got tests (the test plan, Checks
bound into the units). The mutant check ran with the same draw before and
after, on the 2.0 bench (run 21) and on the ECO configuration's bench in this
run:

.. list-table::
   :header-rows: 1

   * - figure
     - run 21 (2.0 bench)
     - run 22 (2.1 bench)
   * - all modules
     - 27 of 30, survivors 0, 1, 31
     - 27 of 30, survivors 0, 1, 31
   * - control logic
     - 18 of 20, survivors 93, 103
     - 18 of 20, survivors 93, 103

The count does not move, for reasons of two kinds:

- Survivors 0, 103 (loader), 93 (solver row 73) and 31 (reciprocal) are
  caught by checks bound into their units, which the unit testbenches run.
  Sign-off's mutant runs simulate a flattened copy of the RTL without
  assertions and with the top-level testbench, which sign-off holds to the
  ports, so no bound check runs there. The four fault patches in
  ``tests/faults/`` plant these changes, and sign-off's faults check passes
  4 of 4: each unit testbench fails with its check's message, for example
  ``BENCH FAIL loader: set read of row 0 outside a configuration copy``.
- Survivor 31 also stays invisible at the ports with the new case
  ``depth_power_two``: with the mutant the reciprocal's quotient is
  2^24 + 2^16 instead of 2^24, and the clamp turns both into 0xFFFFFF.
- Survivor 1 (opcode bit 2 ignored in the solver's halt decode) changes
  only opcode 20, which no word of the microcode ROM holds, so no
  simulation can show it and no fault patch was written. It stays a
  survivor. The test it would need is a proof over the ROM's contents.

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (run 21)
     - release 2.1 ECO (run 22)
   * - setup, func SS and FF
     - +81.5, +398.2 ps
     - +81.5, +399.1 ps
   * - hold, func SS and FF
     - +21.6, +5.3 ps
     - +21.6, +5.3 ps
   * - setup, shift SS and FF
     - +1,163.5, +1,204.5 ps
     - +1,163.5, +1,204.5 ps
   * - hold, shift SS and FF
     - +18.4, +5.3 ps
     - +18.6, +5.3 ps
   * - hold at FF over the 427 scan hops between gated subtrees
     - +10.1 ps
     - +10.1 ps
   * - port skew at SS, clk and tck (functional)
     - 12.8, 26.7 ps
     - 12.8, 26.8 ps
   * - worst slew (SS), capacitance (SS)
     - 311.1 ps, 12.59 fF
     - 311.1 ps, 12.59 fF
   * - power over the peak window
     - 56.43 mW
     - 56.43 mW
   * - static drop, VDD and VSS
     - 1.15%, 1.08%
     - 1.15%, 1.08%
   * - placed cells, standard-cell area
     - 76,077, 12,139.42 um2
     - 76,079, 12,139.51 um2
   * - wire length, vias
     - 706,212 um, 877,067
     - 706,206 um, 877,060
   * - DRC markers in stock classes, new classes
     - 93,769, 0
     - 93,777, 0
   * - coverage, lines and branches
     - 98.7%, 97.1%
     - 98.8%, 97.5%
   * - bench runs, gate-level runs
     - 12, 24 of 24
     - 12 (``tap`` with ``+tap_shift``), 24 of 24

The worst hold path of shift mode at SS is still ``tdi`` into
``u_tap.data_upper[15]``, which now has its gate enabled by its own flop in
shift mode as in the functional mode. The sign-off's count at synthesis is
67,864 for the patched RTL against 67,744 for 2.0: synthesis of the changed
RTL took other choices elsewhere, and that netlist serves only the
equivalence check, since the layout is 2.0's with two tie cells.

Hand-off views
--------------

``make views`` and ``make views-check`` on the same build wrote the views
from ``tap_eco.odb`` and read them back: ``VIEWS PASS: 42 passed, 0 failed``.
The abstract's die and pins, the models' clock-to-output (``status_done``
602.5 ps at SS, 440.4 at TT, 346.9 at FF) and both modes' reference pins are
those of release 2.0.

Not checked
-----------

- The bench's total run time was 37.4 s on the RTL in this run against 28.2
  s in run 21, under the 40 s that sign-off asks for.
- No ATPG was run, and no pattern was simulated through the TAP while the
  chains shift on the ECO netlist beyond the shift-mode TAP test itself.

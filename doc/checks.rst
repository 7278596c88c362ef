Project checks
==============

The sign-off command judges timing, layout, power and the testbench on the
netlist, but it does not shift the scan chains, look for unknown state after
reset, run memory BIST on the netlist or measure the floorplan targets of the
specification. We cover those with short scripts in ``checks/``, run by make.
Each check takes the latest stage that the flow has written, which is the
netlist of ``final``, ``route``, ``cts``, ``place`` or
``global_place`` in that order, and the layout DEF in the same order. ``CHECK_NETLIST`` and
``CHECK_DEF`` name another one.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - run time
   * - ``check-scan``
     - netlist
     - about 1.5 minutes, most of it building the model
   * - ``check-reset``
     - netlist
     - under 10 seconds
   * - ``check-bist``
     - netlist
     - about 3 minutes, most of it building the model
   * - ``check-targets``
     - floorplan DEF, latest DEF, pin-order file, power sources
     - about 1.5 minutes with a clock tree, seconds without
   * - ``check-floorplan``, ``check-floorplan-final``
     - global placement DEF or final DEF, pin-order file, flow settings
     - about 35 seconds
   * - ``check-scan-hops``
     - final netlist, FF parasitics of the sign-off run
     - about 1.5 minutes
   * - ``check-sync``
     - netlist, RTL
     - seconds
   * - ``check-gates``
     - netlist
     - seconds
   * - ``tap-shift-bad``
     - release 2.0 RTL and final netlist, the ECO's patched testbench
     - about 12 minutes to build both models, a minute to run
   * - ``check-scan-tap-bad``
     - final netlist
     - about 1.5 minutes, most of it building the model
   * - ``gate-duty``
     - RTL and the top-level testbench
     - about a minute to build the model, 15 seconds to run
   * - ``accumulator-equivalence``
     - accumulator RTL of this release and of release 1.1
     - about 2.5 minutes at 4 lanes and 3.5 at 6
   * - ``ir-report``
     - ir and power output of a whole sign-off run
     - seconds
   * - ``views-check``
     - hand-off views, final DEF, power sources, constraints
     - about 3 minutes on four sessions at a time

``make -k checks`` runs the first four, each to its end. Everything they
write is under ``build/checks/``. The run times of the netlist and layout
checks were measured in release 1 on its clock tree netlist of about 92,000
instances, on four threads; those of the checks new in release 2.0 come
from run 20.

``make signoff`` builds the layout to GDS and signs it off with
``signoff/ixora_pru.toml``. It then runs ``check-scan``,
``check-reset``, ``check-bist``, ``check-targets``, ``check-sync``,
``check-gates``, ``ir-report``, ``check-floorplan-final`` and
``check-scan-hops`` on ``final.v`` and ``final.def``, the equivalence
run of the final netlist against the RTL, and last the four rules that
must see their check fail: ``check-sync-bad`` on release 1.1's netlist,
``check-gates-bad`` and ``check-scan-tap-bad`` on copies of the final netlist
whose TAP gates take ``scan_en`` again, and ``tap-shift-bad``, the
shift-mode TAP run on copies of the RTL and the final netlist with the same
change. ``check-floorplan-final`` is the
floorplan check on the routed layout, with the utilization left out,
because the tree, the repair buffers and the fillers fill the rows. CI runs
``check-floorplan`` after global placement. ``gate-duty`` and
``accumulator-equivalence`` are run by hand, and ``make signoff`` runs
neither. CI runs the six-lane task of ``accumulator-equivalence``.
Releases 2.1, 2.0 and 1.1 are rebuilt and signed off from their own commits
with ``git checkout 06198ab && make signoff``, ``git checkout f049432 &&
make signoff`` and ``git checkout 7aa24a4 && make
signoff``.

Netlist simulation
------------------

The three netlist checks simulate the layout netlist with the kit's cell
models and the corrected macro models in ``tb/models``. The cell models are
written at run time into ``build/checks/cells`` by ``checks/cell_models.py``
from the kit's RVT Verilog, once under the LVT and once under the SLVT suffix.
Two changes are made to the copy, because the kit's models are not safe in a
zero-delay simulation:

- The flops and latches of the kit are sequential primitives, which update at
  once. In a chain of zero-delay scan flops a bit then ran through three flops
  on one edge. Each of them is replaced by a process with a non-blocking
  update.
- The delayed copies of the pins that the timing checks drive become plain
  wires, so the models work with the timing checks off.

``checks/sim_netlist.py`` copies the netlist for simulation. The scan enable
tree names each buffer after the net it drives, which Verilog does not allow
and Verilator refuses, so those instances get a ``_cell`` suffix in the copy.
The copy says how many were renamed.

``checks/netlist_probes.py`` lists the flops and the macro clock pins of the
netlist for the testbenches in ``tests/netlist``.

Scan shift
~~~~~~~~~~

``checks/scan_chains.py`` traces each of the 16 chains from ``scan_in[k]``
through SI and QN, and through buffers and inverters, to ``scan_out[k]``. It
prints each chain's length and whether it inverts. It fails on a chain that is
cut, forks into two scan inputs, ends on another port, or loops, and on any
scan flop that is on no chain, before the simulation is built.

``tests/netlist/scan_tb.sv`` then runs in Verilator with ``test_mode`` and
``scan_en`` high and ``tck`` at 100 MHz. It shifts a pseudo-random sequence,
different for each chain, into all chains at once for the longest chain plus
64 cycles, and compares 64 bits of each ``scan_out`` with the bits that went
in exactly one chain length earlier, inverted where the trace says so. A flop
that does not shift, a chain of the wrong length or a wrong inversion shows
as wrong bits.

The same run reads the TAP while the chains shift. The core tree runs from
``tck`` in test mode, so the TAP and the chains share every edge. ``rst_n``
stays high and the core loads whatever the chains carry, which the top-level
testbench cannot do on the RTL. The accesses go through the top-level
testbench's driver (``tb/pru_tap_driver.sv``), compiled in unchanged:

- ``trst_n`` is low for the first 4 ``tck`` cycles, then an IDCODE read
- four IDCODE reads with two or three stays of 3 to 8 cycles in Pause-DR,
  one of them after the last bit, with random ``tdi`` in the pause states
- a 64-bit scan through IDCODE with pauses after bits 10, 31, 40 and 63, in
  which the first 32 bits out must be the IDCODE value and the next 32 the
  first 32 bits sent
- twice, BYPASS loaded (Capture-IR must give ``0001``, and a 16-bit scan
  must come back one bit late behind a 0), then a ``trst_n`` pulse of 4
  ``tck`` cycles after 5 or 40 bits of a 64-bit Shift-DR, then an IDCODE read
  and an IDCODE read through Pause-DR

Every IDCODE read must return the value of the interface note (Test access
port). The accesses end within the longest chain plus 64 cycles, and the
shift goes on until they are done in any case. The run prints a ``tap:`` line
with the number of reads and pulses, and each failed TAP check gives a
``BENCH FAIL tap:`` line. On the release 3.0 final netlist the run takes 9 us of simulated
time and the check about as long as before, since the model build dominates.

Not covered: capture, so the path from D in test mode is not exercised, and
timing, since the cells have no delay. The TAP accesses use one fixed set of
pause positions from one start state, and BIST_CTRL and BIST_STATUS are not
accessed in shift mode.

Reset
~~~~~

``tests/netlist/reset_tb.sv`` runs in the four-state simulator from all X.
``rst_n`` is held low for 4 ``clk`` cycles and ``trst_n`` for 4 ``tck``
cycles, both from the start, which are the minimum lengths of the interface
note, Resets. After 4 more ``tck`` cycles every flop of the netlist and every
control output (``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser``, ``status_*``, ``tdo``) must be known, and the outputs stay
known for 16 more ``clk`` cycles. Unknown flops are listed by name, up to
50.

Not covered: other orders and offsets of the two resets, resets in
mid-traffic, and the macro contents, which stay unknown.

Memory BIST
~~~~~~~~~~~

``tests/netlist/bist_tb.sv`` runs in Verilator. After both resets it writes
BIST_CTRL through the TAP and polls BIST_STATUS, once for a passing run and
once with a fault injected on macro 9 (``+fault_macro=N`` selects another).
The first run must answer ``0003`` and the second ``0001`` with the macro's
fail bit. In each run every one of the twelve macro clock pins must see
exactly 2,560 rising edges, one per March C- operation (design review, R6),
and halfway through the run ``s_axis_tready`` and ``m_axis_tvalid`` must be
low and ``status_busy`` high.

Not covered: the bound of 2,600 cycles a run, which the polling is too coarse
to measure, and aborted and refused runs, which the unit test covers.

Synchronizer stages
-------------------

``checks/sync_stages.py`` finds every synchronizer in the netlist by query.
The synchronizer modules (``pru_sync`` and ``pru_reset_sync``) and their
instance names come from the RTL, and each of their stage registers must be
a flop of the netlist under one of those instances. The number of instances
found must equal the number that the RTL hierarchy makes. For each stage the
check lists the cells between it and the next stage's D, its scan hop, and
every pin that its output reaches outside its own synchronizer, following
buffers, inverters and the synchronizer's own gates.

Two rules fail a stage:

- The D pin of every stage after the first must be on exactly the net of the
  previous stage's QN. A cell between them, or another driver, is a failure,
  and the line names the cell. Only D is read, so the scan hop to SI in a
  layout netlist does not count as the connection.
- A stage ahead of the synchronizer's first declared output may hold a
  metastable value, so it must feed only its own next stage (D and SI). Any
  other pin it reaches is a failure. A stage that drives a declared output,
  directly or through an ``assign`` of its inverse, may reach anything. In
  ``pru_sync`` that is the last stage. In ``pru_reset_sync`` the second stage
  (``port_reset``, shown inverted as ``port_rst_n``) is already an output,
  because the port flops take their reset from it, so its loads outside are
  listed and allowed. Sign-off's crossing check reads the reset synchronizer
  the same way, as two stages.

``make check-sync`` prints the table and ``SYNC PASS`` or ``SYNC FAIL``, and
writes it to ``build/checks/sync/stages.txt``. ``CHECK_SYNC_DESIGN`` names
another design file, whose RTL is then read relative to it.

``make check-sync-bad`` extracts the RTL and design file of release 1.1
(commit ``7aa24a4``) into ``build/release11``, synthesizes it with the
current script and constraints, and runs the check on that netlist. Release
1.1 has an inverter or a reset gate in front of every stage after the first,
so the check must fail there with seven lines such as::

  FAIL u_bist_link.u_trst_sync stage 2 (q) D is not stage 1 QN, through INVx1 u_bist_link.u_trst_sync._03_
  FAIL u_reset_sync stage 3 (rst_n) D is not stage 2 QN, through INVx1 _6478_

The rule succeeds only when the check fails and both of these lines are
found. The rebuilt netlist is identical to the release 1.1 synthesis netlist.

Not covered: the check reads structure only, so timing between the stages is
not judged. It finds synchronizers through their wrapper modules, and a
crossing built without a wrapper is left to sign-off's crossing check.

Layout targets
--------------

``checks/targets.py`` reads the DEF files and prints each figure with its
target. It fails on any miss.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - from
   * - starting utilization
     - at most 55%, one point above the 54% at which the outline was frozen
     - floorplan DEF, taps left out
   * - die size
     - 297.594 x 167.4 um, the outline frozen at the release 1.0 RTL freeze
     - floorplan DEF
   * - aspect ratio of the die
     - 1.8:1 within 0.05, long side north
     - floorplan DEF
   * - SLVT share of the standard cells
     - at most 35%
     - latest DEF
   * - pin edges
     - clock, resets, TAP, ``test_mode``, ``scan_en`` and ``scan_in`` west,
       ``scan_out`` east, the rest north
     - latest DEF
   * - north pins
     - 268 pins in the pin-order file's order, 0.768 um apart, on M5
     - latest DEF
   * - signal layers
     - M1 to M7
     - routed wires, or the flow's layer settings before routing
   * - port register clock arrival
     - within 30 ps of the mean arrival of all ``clk`` registers
     - latest DEF with a clock tree
   * - clock gate position
     - every gate inside the box of its registers, widened by two rows
     - latest DEF with a clock tree
   * - bump feeds
     - every VDD site at even i + j and every VSS site at odd i + j of the
       feeding rows has a source, and no source lies elsewhere
     - floorplan DEF and the sign-off power sources

The port registers are the registers reached from the stream inputs and those
that drive the stream and status outputs, traced through the layout.
``checks/port_clocks.tcl`` measures their clock arrival at SS in OpenROAD,
using the same helper as the constraints' port budgets (midway between early
and late). Inside ``make signoff`` it reads the extracted SS parasitics of
the sign-off run that judged the same DEF (``CLOCK_SPEF_RUN``), and fails if
that run judged another DEF or has no SS parasitics. Run by hand without it,
it estimates the wires from the placement, which puts every clock arrival
later (548 ps against 447 ps at the port registers of release 3.0) because
the estimate takes the platform's clock wire resistance. The report says
which parasitics it used. Sign-off measures skew at the port registers
again on its own. The bump rule
is that of the integration notes, Placement: the die's lower-left corner sits
at a VDD site minus (25, 25) um.

The outline is fixed and no longer follows the netlist, so the starting
utilization has only an upper bound and a smaller netlist passes.

For the clock gates, ``checks/port_clocks.tcl`` follows each gate's output
through the tree's buffers and inverters to its registers, stopping at the
next gate. A gate fails when it lies outside the bounding box of its
registers widened by two rows (0.54 um) on every side. A gate that drives a
macro is counted as a macro gate and is not judged, because it stands beside
its macro, and a gate that drives only other gates is not judged either. The
check also prints the number of gates, the largest number of registers
under one gate, and the depth of the tree as the range of cells between the
``clk`` pin and the registers' clock pins. These figures have no target. A
clock report without them fails.

Not covered: a gate that is inside its box but far from the centre of its
registers, and the position of gates that drive other gates.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` in OpenROAD on
the global placement DEF (``DEF`` names another one). It holds the placed
design and the flow's settings to the floorplan and scan targets and prints
one line for each check. Any failed check fails the run.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - ``utilization``
     - the placed cells less taps and the scan enable and ``scan_out``
       buffers, with the macros, fill more than 55.5% of the core
   * - ``outline``
     - the die is not 297.594 x 167.4 um
   * - ``aspect``
     - the core is off 1.8:1 by more than 0.05, or the long side is not north
   * - ``bump_columns``
     - the die is within 6 um of taking another bump column
   * - ``macro_legal``, ``macro_row``, ``macro_orientation``
     - a macro is outside the core, not fixed, or overlaps another, the row
       order or south-edge placement differs, or a pair is not MY and R0
       about a channel of 10 um within 0.5 um
   * - ``keep_outs``
     - a macro channel has no placement blockage with its mouth
   * - ``north_pins``, ``north_order``, ``pin_sides``
     - a pin of the pin-order file is off the north edge or off M5, out of
       order, off the 0.768 um pitch or not centred, or a side pin is on the
       wrong edge
   * - ``port_strip``
     - a member of the north port strip is unplaced or not wholly inside the
       strip, or the strip has no members
   * - ``routing_layers``
     - a layer setting reaches above M7, or a signal pin is above M7
   * - ``supply``
     - a supply pin is off VDD or VSS
   * - ``scan_chains``, ``scan_balance``, ``scan_coverage``
     - a chain does not reach its ``scan_out`` pin or ends on a synchronizer
       stage, the chains miss a scan flop, their lengths differ by more than
       2, or a flop outside the TAP is left unscanned. The trace passes
       buffers, inverters, clock inverters and hold buffers, since repair
       puts all of them on data nets
   * - ``scan_enable_tree``
     - a scan flop takes SE straight from the ``scan_en`` pin

The ``utilization`` check counts the placed netlist, which has the scan
flops, while the starting utilization of ``check-targets`` counts the
floorplan DEF. Both bounds sit above the 54% of the frozen outline.

The port strip check finds the strip and its members with the flow's own
procedures (see Port strip in the floorplan chapter of the plan), so the
flow and the check agree on both. A flop that the member search misses is
missed by both.

Not covered: the port strip is checked on the global placement only, since
``make signoff`` does not run this check on the final layout. The distance
from a member to its own pin inside the strip is not measured.

Clock gate duty
---------------

``make gate-duty`` builds the top-level testbench with the RTL in Verilator
and runs its workload test at the 1.0 ns clock with seed 1. The model is
compiled without optimization, which is faster overall for one run.
``tests/duty/gate_duty.sv`` binds a monitor into every ``pru_clock_gate``.
The monitor samples the gate's enable at each rising edge of the core clock
at the root of the gated tree, writes every change of it to
``build/duty/gate_duty.trace``, and counts the rising edges of the gated
clock. A second monitor beside the clock multiplexer counts the root cycles
and their times.

``checks/gate_duty.py`` reads the trace and the run log and writes
``build/duty/gate_duty.txt`` with one row for each gate:

- its duty over the whole run and over the peak window, which the testbench
  marks with its ``peak_start_ns`` and ``peak_end_ns`` figures
- the number of openings in the peak window, and the duty as a schedule of
  one cycle in N
- the number of gated edges
- a note for a gate that never closes or that stays open through the peak

The script fails when the testbench fails or its log lacks ``BENCH PASS``,
a figure line or the cycle count, when the trace cannot be read or lacks the
final clock and edge records of a finished run, when the root cycles of the
trace and the log differ, when the root clock's mean period is off the
log's period by more than 0.1%, when the peak window lies outside the run, and
when a gate passed more edges than it had enabled cycles, which shows a trace
out of step with the gate's latch.

Not covered: a gate that never closes or stays open is noted but does not
fail, so the table must be read against the schedules of the unit chapters.
The run is the RTL and one seed of one test, and the gates' latch timing on
the netlist is not seen.

Accumulator against release 1.1
-------------------------------

``make accumulator-equivalence`` compares the accumulator array of this
release with that of release 1.1 at 4 and at 6 lanes by bounded model
checking in Yosys with sby, one task per lane count
(``accumulator-equivalence-4`` and ``-6``). The rule takes
``pru_accumulator`` and ``pru_acc_lane`` from commit ``7aa24a4`` with their
modules renamed, and fails at once if the package or the clock gate wrapper
has changed since that release. A miter in
``checks/accumulator_equivalence`` drives both arrays from the same inputs,
under the input rules that their neighbours guarantee, and asserts in every
cycle after the first that ``pass_done``, ``acc_sum``, ``acc_cost`` and
``acc_saturated`` are equal. The assertions inside both arrays are checked
too, so the 2.0 enable flop assertions and the 4.0 cycle word copy
assertion take part. The check fails on any assertion that fails within 20
steps, and on a task that runs past 900 s. The clock toggles once a step, so
that is 10 clock cycles from power-up.

Every multiplier in both arrays is replaced by the same cheap function of its
operands, because the solver stalled on the real ones. The note in the
check's folder (Accumulator equivalence) records the outcome, the engines
tried, an inverted ``rw_cost`` that failed at step 15 at 4 lanes and a
negated operand in lane group 1 that failed at step 15 at 6 lanes.

Not covered: the multipliers themselves, lane counts other than 4 and 6, and
everything after the first 10 cycles, which holds a second record, the end
of a pass and ``pass_done`` of a non-empty pass. The result is a bounded
check and not a proof of equivalence.

Cell and held-flop counts
-------------------------

``scripts/held_flops.py`` reads a netlist and prints the cells, flops, held
flops and clock gates of each top-level unit, and the cells of each class.
A flop counts as held when its own output reaches its D pin through at most
four cells, and the search stops at flops. ``--list`` writes the names of
the held flops. The script judges nothing. It compares the synthesis of one
release with another's.

IR report
---------

``checks/ir_report.py`` reads the folder of a whole ``signoff run``
(``SIGNOFF_RUN``, by default ``build/signoff/ixora_pru``, the run of
the final layout): ``report.json``, ``power/instances.tsv`` and
``ir/*.voltage.csv``. For each rail it gives the worst drop against the
specification's 2.4%, where it is, and its distance to the nearest feed of
the rail, and it draws a drop map (``build/checks/ir/drop_NET.png``). The
power table lists the twelve macros with their Liberty power and the
estimate that sign-off adds (3.5 mW per 256x128 and 2.0 mW per 256x64
macro). The drop is judged by the sign-off's own ir check, so the report
fails only when its inputs are missing or incomplete.

Hand-off views
--------------

``make views-check`` reads every view back in a fresh OpenSTA session, as
chip integration will, and writes ``build/ixora_pru/views/readback.txt`` with
one line for each item and one for each mismatch. It fails on any mismatch,
on a missing view and on any session line that it does not recognize.

- The abstract against the final DEF: every signal pin with the same
  direction, layer and rectangle, no extra pin, and SIZE equal to the die.
  Each of the 24 feed points of a rail in the power sources must lie under a
  pin shape of its own net and under none of the other.
- Each corner's Liberty model, read alone: every netlist port with its
  direction, ``clk`` and ``tck`` as clock pins, and setup, hold and
  clock-to-output arcs on clk for the stream, status and scan ports. The
  arcs are compared with the final netlist's own port timing at that corner,
  from the view's SPEF and the functional constraints without driving cells
  and derates, as the models are written,
  timed from the clk edge at its pin at zero slew, zero load and without
  clock uncertainty. The table entry at the smallest slew and load must agree
  within 3 ps, and clock-to-output must fall from SS to TT to FF on every
  output.
- Each mode's SDC, read on the netlist: no error or warning, no path of the
  build machine, and every exception of the source constraints. Both files
  are written out again by the same session type before they are compared.
  The reference pin of the port delays must sit within 10 ps of the clock
  arrival at the pin that the source constraints choose at SS. These
  sessions read copies of the kit's sequential libraries without the
  condition ``(ENA) + (!ENA * SE)`` on the clock gates' CLK to GCLK arcs.
  With ``scan_en`` at 1, OpenSTA reads that condition so that every register
  behind a gate sees only a falling edge, and the source's choice could
  never be a gated register, as sign-off's is. On the release 1.0 views the
  check fails here (the TAP register at -21.5 ps).

The 3 ps bound holds because both sides are the same timer on the same
parasitics, so only table interpolation and SPEF rounding remain. A wrong
corner, a lost derate or a clock uncertainty moves a value by 10 ps or more.
Timing against ``tck`` (``tms``, ``tdi``, ``tdo``), the exceptions on
``rst_n`` and ``trst_n``, and the table entries away from the smallest slew
and load are not compared. The GDS, the netlist and the pin-order file are
copies and are not read back.

Scan hops between gated subtrees
--------------------------------

``checks/scan_hops.py`` traces every chain of the final netlist and lists
each scan input whose previous flop hangs under another clock gate, found
through the tree's buffers and inverters (427 of 13,955 hops in release
2.0). ``checks/scan_hops.tcl`` times those inputs for hold at FF in shift
mode, in OpenSTA, on the FF parasitics of the sign-off run in
``SIGNOFF_RUN``, with the same copies of the sequential libraries as the
views read-back. The check fails when any of them misses hold, when the
report has fewer endpoints than the list, or when a chain cannot be traced.
Sign-off's own hold check covers every path; this check only gives the
margin of the hops that the stitch order creates between gated subtrees.

Clock gate test enables
-----------------------

``checks/gate_test_enables.py`` traces the 16 chains of a netlist, follows
each clock gate's output through the tree's buffers and inverters and any
gates below it to the flops and macros that it clocks, and checks the gate's
SE pin. A gate that clocks flops, none of them on a chain, must have SE on
the output of a tie-low cell or on a constant 0. Every other gate, the macro
gates included, must have SE on the ``scan_en`` tree, reached from the port
through buffers and an even number of inverters. The check fails on any
other gate, on a chain that cannot be traced and on a netlist without gates.
The ECO takes its list of gates to tie from the same rule applied to the 2.0
final netlist.

Bad inputs
----------

Each target below runs its check on a copy with one fault put in on purpose
and is expected to fail. ``check-sync-bad``, ``check-gates-bad``,
``check-scan-tap-bad`` and ``tap-shift-bad`` are the exceptions, since they
succeed only when the check fails as stated. Each target was seen to give the
failure listed; those new in release 2.0 are recorded in runs 20 and 21,
those of release 2.1 in run 22, and the gate and TAP rules on release 3.0's
copies in run 26. ``check-scan-tap-bad`` was seen to fail as listed on the
release 3.0 final netlist.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - failure
   * - ``check-scan-bad``
     - SE of ``u_loader.config_beat[1]`` tied to 0
     - the chain through that flop shows wrong bits at ``scan_out``
   * - ``check-reset-bad``
     - D of the ``status_busy`` flop fed from its own QN, as a flop without
       reset
     - the flop and ``status_busy`` are unknown
   * - ``check-bist-bad``
     - clock pin of macro 6 (``u_set_b``, bank 2) tied to 0
     - that macro sees no clock edge and reports a fail
   * - ``check-targets-bad``
     - ``status_busy`` and ``status_done`` swap places
     - the north pin order fails
   * - ``check-floorplan-bad``
     - the first member in the floorplan's port strip report moved to
       (150, 80) um, about the middle of the core, in a copy of the global
       placement DEF
     - ``port_strip`` fails with that member outside the strip
   * - ``check-sync-bad``
     - none added: the release 1.1 synthesis netlist, rebuilt from its
       commit
     - stage 2 of ``u_bist_link.u_trst_sync`` and stage 3 of
       ``u_reset_sync`` have an inverter in front of D
   * - ``check-gates-bad``
     - none added: the release 2.0 final netlist
     - both TAP gates fail, with SE on ``scan_enable_gates_0``
   * - ``tap-shift-bad``
     - none added: the release 2.0 RTL and final netlist, with the ECO's
       testbench
     - every IDCODE read through Pause-DR in shift mode returns shifted
       bits
   * - ``check-scan-tap-bad``
     - SE of both TAP gates on ``scan_en`` in a copy of the netlist that
       ``check-scan`` reads
     - all 16 chains pass, and every IDCODE read through Pause-DR returns
       shifted bits, the first as "IDCODE through Pause-DR (3 cycles after
       bits 1, 16) read 0xdad06401"
   * - ``gate-duty-bad``
     - the trace of ``gate-duty`` cut to its first half
     - the script stops on the missing clock record
   * - ``check-scan-hops-bad``
     - 40 ps more hold uncertainty than the specification's 10 ps
     - the hops between gated subtrees fail hold (-29.9 ps)
   * - ``ir-report-bad``
     - no sign-off run
     - the report stops on the missing file
   * - ``ir-view-bad``
     - a sign-off report without its power figures
     - the IR view stops on the missing figure and writes nothing
   * - ``views-check-bad``
     - ``status_busy`` and ``status_done`` swap shapes in a copy of the
       abstract
     - both pins fail the LEF against DEF comparison

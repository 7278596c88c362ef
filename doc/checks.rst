Project checks
==============

The sign-off command judges timing, layout, power and the testbench on the
netlist, but it does not shift the scan chains, look for unknown state after
reset, run memory BIST on the netlist or measure the floorplan targets of the
specification. We cover those with short scripts in ``checks/``, run by make.
Each check takes the latest stage that the flow has written: the netlist of
``restitch`` (the scan ECO), ``final``, ``route``, ``cts``, ``place`` or ``global_place`` in that order,
and the layout DEF in the same order. ``CHECK_NETLIST`` and ``CHECK_DEF`` name
another one.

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
   * - ``check-sync``
     - netlist, RTL
     - seconds
   * - ``check-base``
     - final DEF
     - seconds
   * - ``ir-report``
     - ir and power output of a whole sign-off run
     - seconds
   * - ``views-check``
     - hand-off views, final DEF, power sources, constraints
     - about 3 minutes on four sessions at a time

``make -k checks`` runs the first four, each to its end. Everything they
write is under ``build/checks/``. The run times are those of the clock tree
netlist of about 92,000 instances on four threads.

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

Not covered: capture, so the path from D in test mode is not exercised, and
timing, since the cells have no delay.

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
Synthesis takes about 25 seconds on one thread. ``make signoff`` runs
``check-sync`` on the netlist of the scan ECO, and then ``check-sync-bad``.

Base layout
-----------

``make check-base`` compares the SHA-256 of the rebuilt ``final.def`` with
that of release 1.0's final DEF (run 14). The scan ECO is a change on that
database, so ``make signoff`` fails when the base is not the release layout.
It was seen to fail with the ECO's DEF in place of ``final.def``.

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
     - 54% within one point
     - floorplan DEF, taps left out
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
   * - bump feeds
     - every VDD site at even i + j and every VSS site at odd i + j of the
       feeding rows has a source, and no source lies elsewhere
     - floorplan DEF and the sign-off power sources

The port registers are the registers reached from the stream inputs and those
that drive the stream and status outputs, traced through the layout.
``checks/port_clocks.tcl`` measures their clock arrival at SS in OpenROAD,
with placement parasitics, using the same helper as the constraints' port
budgets (midway between early and late). Sign-off measures skew at the port
registers again on the final layout with extracted parasitics. The bump rule
is that of the integration notes, Placement: the die's lower-left corner sits
at a VDD site minus (25, 25) um.

IR report
---------

``checks/ir_report.py`` reads the folder of a whole ``signoff run``
(``SIGNOFF_RUN``, by default ``build/signoff/ixora_pru_restitch``, the run of
the ECO's layout): ``report.json``, ``power/instances.tsv`` and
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

Bad inputs
----------

Each check was seen to fail on a copy with one fault put in on purpose. The
targets below repeat this and are expected to fail.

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
   * - ``check-sync-bad``
     - none added: the release 1.0 final netlist
     - stage 1 of ``u_bist_link.u_trst_sync`` drives the SI of
       ``u_stream_in.port_beat[58]``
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

Ixora-PRU integration notes
===========================

Ixora-PRU is one hard block, ``ixora_pru``, instantiated twice in the SoC, once
per vision cluster. These notes give what chip integration needs to place,
supply, clock and test it. They describe release 4.3, the block at the six
accumulator lanes that the specification plans, at 1 GHz. It replaces
release 4.2, and with it every earlier release, in the same footprint.

Changes from release 4.2
------------------------

- Nothing changes in the footprint, the pins, their order, the bump anchor,
  the power grid or the stream protocol.
- A problem that release 4.2 left with a zero pivot in every attempt now
  refines. A kept pass whose column scale missed its records runs once more
  at the same pose before it is solved (interface note, Refinement), which
  adds one pass, about 9.3 us for 1,024 records, to the problems that need
  it. The starting pass runs once, so the pass length and the time of a
  problem with a limit of 0 are unchanged, and the first attempt of a
  problem takes 11 cycles more.
- The results of problems that repeat a pass differ from release 4.2's.
  Every other problem gives the results of release 4.2.
- The layout is new, so the scan chains have a new order, and the mean clock
  arrival at the port registers falls from 466 ps to 421 ps at SS (below).
  The SoC's tree must be balanced to the new figure, and the timing models
  change with it.
- Power over the peak window is 76.6 mW at 1 GHz (76.1 mW in release 4.2),
  and the worst static drop 1.91% on VDD (1.76% on VSS in release 4.2).

Placement
---------

- Each instance is placed unrotated and unmirrored (orientation N), with its
  lower-left die corner at a VDD bump site of the package minus (25, 25) um.
  The bump sites lie on a 50 um grid, VDD where i + j is even. The block's own
  sites at (25 + 50i, 25 + 50j) um then carry the nets that its grid and its
  IR analysis assume. A corner that only matches the grid modulo 50 um can put
  VSS where VDD is expected.
- The north edge abuts the vision-fabric port. Its 268 pins are on M5 at a
  0.768 um pitch, centred on the edge, in the order of the pin-order file
  delivered with the views.
- The highest bump row over the block carries other blocks' signals and feeds
  nothing in the block.

Supply
------

- VDD and VSS only, at 0.7 V. The block's grid reaches M9, and it is fed only
  at the 6 VDD and 6 VSS bump sites that the source script lists for the
  frozen outline, 24 feed points a rail under the bump pads.
- The static drop budget is 3% per rail at 1.25 times the peak workload's
  power, or 2.4% at that power, and the whole of it is spent inside the
  block. Release 4.3 reads 1.91% on VDD and 1.60% on VSS at the peak
  window's 76.6 mW at 1 GHz, so 2.39% and 2.00% at 1.25 times that power
  (run 36). The worst points are clock buffers of the accumulator array near
  the east end of the logic band. A drop in the package, the bumps or a grid above the block
  comes on top and must be budgeted by the SoC out of the 3%, since the
  specification gives the whole of it to the block.
- The macro power in the IR analysis is an estimate: 4.375 mW for each
  256x128 macro and 2.5 mW for each 256x64 macro, the specification's 800 MHz
  figures scaled with the clock, added to each macro's Liberty power.

Clocks
------

- ``clk`` at up to 1 GHz and ``tck`` at up to 100 MHz are asynchronous. Both enter
  on the west edge. In test mode the core tree runs from ``tck`` through the
  block's clock multiplexer.
- The SoC balances its tree against the mean clock arrival at the block's
  port registers, the latency from the ``clk`` pin to their clock pins with
  extracted parasitics and the midpoint of the early and late derates.
  Sign-off reads it on the layout of release 4.3 (run 36) as:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - SS
     - TT
     - FF
   * - ``clk``, functional
     - 421 ps
     - 312 ps
     - 250 ps
   * - ``tck``, functional (TAP)
     - 442 ps
     - 330 ps
     - 266 ps
   * - ``tck``, shift (core tree)
     - 443 ps
     - 329 ps
     - 263 ps

- The SS figure on ``clk``, 421 ps, is the one to balance against: SS,
  0.63 V, 100 C, functional mode, sign-off's extracted parasitics. It is
  45 ps earlier than in release 4.2 (466 ps). Registers behind clock gates
  are 13 to 18 cells deep, and a stage costs about 30 to 35 ps at SS.
- ``make check-targets`` prints a mean insertion delay over every register
  of ``clk``, not only the port registers. Inside ``make signoff`` it times
  the tree with the sign-off run's extracted SS parasitics, and gives 421 ps
  over all 14,109 registers (run 36), the same as sign-off's mean at the
  port registers.
- The port registers on ``clk`` lie within 18.3 ps of their mean at SS,
  15.5 ps at TT and 13.7 ps at FF.
- The worst hold slack inside the block is +5.5 ps at FF in both modes, on
  the hop between the two stages of the BIST link's acknowledge
  synchronizer on ``clk``. The timing models carry each port's own setup, hold and
  clock-to-output arcs, which the SoC times against its own skew and wires.
  Flat timing of a block inside its top can read hold a few ps worse than the
  block alone.
- Paths through the SRAMs rest on their typical-only timing views, with a 10%
  derate at the other corners.

Resets
------

- ``rst_n`` and ``trst_n`` are asynchronous at the pins and synchronized
  inside, ``rst_n`` in three stages on ``clk`` and ``trst_n`` in two stages on
  ``tck`` and on ``clk``.
- ``rst_n`` must stay low for at least 4 ``clk`` cycles and ``trst_n`` for at
  least 4 ``tck`` cycles and 4 ``clk`` cycles. Their effects are in the
  interface note, Resets.
- The stream ports close from the third ``clk`` edge after ``rst_n`` falls and
  open at the third edge after it rises.

Timing at the ports
-------------------

The stream and status ports are timed against the mean clock arrival at the
block's port registers. The block assumes that its inputs arrive 500 ps after
the clock edge, and that its stream outputs are needed 550 ps and its status
outputs 625 ps before the next edge, with the drivers and loads of the
specification's limits. Every input is held to a hold check from the edge
(minimum input delay 0) in both modes, since the vision-fabric port keeps
switching while the chains shift.

At 1 GHz the block meets every port budget at SS (run 36). The outputs meet
with at least +111.5 ps (``status_converged``). The tightest input path is
``m_axis_tready`` into the 128 output data registers, with +55.2 ps at SS,
+166.9 ps at TT and +225.7 ps at FF. The clock-to-output of the timing
models, at the smallest load and clock slew, the larger of the model's two
arcs, is:

.. list-table::
   :header-rows: 1

   * - output
     - SS
     - TT
     - FF
   * - ``status_done``
     - 593.8 ps
     - 435.2 ps
     - 344.5 ps
   * - latest ``m_axis_tdata`` bit (``[1]`` at SS and TT, ``[33]`` at FF)
     - 674.5 ps
     - 493.9 ps
     - 395.1 ps

These figures count from the clock pin, so they hold the block's clock
insertion delay of the table in Clocks. They are 8 to 34 ps earlier than
release 4.2's (602.2 ps and 708.8 ps at SS), with the insertion delay.

Test
----

- Test mode is entered with ``rst_n`` low: raise ``test_mode``, then release
  ``rst_n``. The core then runs on ``tck``. In functional mode tie
  ``test_mode`` and ``scan_en`` low.
- 16 scan chains run from ``scan_in[15:0]`` on the west edge to
  ``scan_out[15:0]`` on the east edge, shifted by ``tck`` with ``test_mode``
  and ``scan_en`` high. In release 4.3 chains 0 to 12 hold 882 flops and
  chains 13 to 15 hold 881, 14,109 in all. The scan flops have only an
  inverted output, so a chain of 881 flops inverts its data and a chain of
  882 does not.
- The TAP and the ``tck`` side of the BIST crossing are not on the chains.
- From release 2.1 the TAP works in shift mode as in functional mode: an
  IDCODE read, and the IDCODE register's path from ``tdi`` to ``tdo``, hold
  through Pause-DR while the chains shift, and a ``trst_n`` pulse resets the
  TAP as usual. A BIST_STATUS read in shift mode returns an undefined value,
  because the answer it captures comes from scanned flops. In release 2.0
  bits 31:8 of the TAP's data register shifted on every ``tck`` in shift
  mode, so a read through Pause-DR returned shifted bits. Release 2.1 made
  the change as an ECO on the 2.0 layout, and release 3.0 holds it in the
  RTL.
- Release 4.3 is a new layout, so every chain has a new order. Within a
  chain a synchronizer's stages follow each other in stage order, and the
  flops under one clock gate of up to 96 flops follow each other where the
  placement allows. The order is that of the 4.3 netlist (``ixora_pru.v``),
  and a pattern generator written for an earlier release must be
  regenerated from it.
- Memory BIST is started and read through the TAP (interface note, Test access
  port), with ``clk`` running and the block idle:

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - result
   * - 1
     - pulse ``trst_n`` and hold ``tms`` high for 3 ``tck`` cycles, or hold
       ``tms`` high for 5 ``tck`` cycles
     - Test-Logic-Reset, IDCODE selected
   * - 2
     - shift ``1000`` into the instruction register
     - BIST_CTRL selected
   * - 3
     - shift ``0x01`` into the data register and pass Update-DR
     - run request high, BIST starts within a few ``clk`` cycles
   * - 4
     - wait at least 2,600 ``clk`` cycles
     - March C- over all twelve macros
   * - 5
     - shift ``1001`` into the instruction register, then read 16 bits
     - ``0x0003`` is done and pass; bit 3 means refused, bits 15:4 name
       failing macros
   * - 6
     - select BIST_CTRL again and shift ``0x00``
     - request low, answer cleared

- The IDCODE manufacturer field is 0 and must be set by the SoC if a JEDEC
  code is wanted.

Hand-off views
--------------

``make views`` writes the views from the final database of release 4.3 and
from the sign-off run of the same layout. Release 4.3 is a new layout in
release 1.0's outline: the die, the north pins, the side pins, the bump feeds
and the power grid are those of release 1.0, so the SoC's footprint and the
abutting vision-fabric port are unchanged. The abstract's pin shapes equal
the layout's.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``ixora_pru.gds``
     - the block with the cells' layouts merged; the SRAMs stay empty cells
   * - ``ixora_pru.lef``
     - the abstract; its supply pins are the M9 strap pieces under the 12
       feeding bumps' pads (24 a net) and the straps' ends at the die edge
   * - ``ixora_pru_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - a timing model for each corner
   * - ``ixora_pru_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the extracted wires for each corner
   * - ``ixora_pru.v``
     - the final netlist, without fillers, with the 4.3 chain order
   * - ``ixora_pru_func.sdc``, ``ixora_pru_shift.sdc``
     - the constraints of each mode as the final database reads them
   * - ``ixora_pru_north_pins.txt``
     - the north pin order, west to east
   * - ``ixora_pru_ir.rst``, ``_ir_vdd.png``, ``_ir_vss.png``
     - the static IR drop of both rails from the sign-off run of the final
       DEF, with the power by group, the feed points and a drop map of each
       rail

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast model took the slow corner's
clock-to-output and would hide hold misses at the top. The models are timed
without the ports' driving cells and without on-chip-variation derates, so
that the SoC's own drivers and its own derates count once: the SoC applies
its 5% early and late derates to the models' arcs. Inputs of a gate that
share a net are timed one by one, as sign-off times them. No port path passes
through an SRAM.

Both SDCs count their port delays from the register nearest the mean clock
arrival in their own mode. In release 4.3 these are an accumulator
register (``u_accumulator.g_group[0].g_operand[13].g_used.copy_q[12]`` at
422.8 ps at SS in the functional mode) and a solver register
(``u_solver.g_row[15].row_inverted[23]`` at 444.7 ps in shift mode). The kit's sequential
Liberty puts the condition ``(ENA) + (!ENA * SE)`` on the clock gates' CLK
to GCLK arc, and OpenSTA read with it gives every gated register only a
falling edge while ``scan_en`` is 1, so the reference pin has no arrival.
Time the shift SDC with a copy of the library without that condition, as
sign-off and the read-back do.

``make views-check`` reads every view back in a fresh session. On release
4.3 the abstract, every arc of the three models, both SDCs' exceptions and
both modes' reference pins match the layout, the netlist's own port timing
and the source constraints: 42 items pass (the views of run 36's layout).
The models' arcs agree with the netlist's port timing within 0.5 ps at
every corner.

Not checked
-----------

- Antenna rules. The kit has none, so no antenna check ran and no diode was
  placed. Nets that cross into the block from the SoC must be checked at the
  top.
- The SRAM internals. The twelve macros are black boxes in the GDS, DRC and
  LVS, and only their LEF pins and obstructions were checked.
- Timing through the SRAMs. Their views are typical only, so paths that start
  or end at a macro carry a 10% derate in place of real slow and fast views.
- Macro power. The 4.375 mW and 2.5 mW a macro in the power and IR figures
  are estimates scaled from the specification's 800 MHz figures, not
  characterized values.
- Current density. The kit gives no limit, so the grid and the signal wires
  were not checked for electromigration.

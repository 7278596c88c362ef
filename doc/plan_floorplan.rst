Floorplan, pins, power grid and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ixora-PRU is one flat block with twelve SRAM macros in a row along the south
edge, the stream ports along the north edge and the test pins on the west
edge. The outline was frozen with the release 1.0 RTL, and release 2.0 keeps
it together with the pins, the bump feeds and the grid. The flow takes the
die size from its settings (``die_size``) and derives the other sizes below
from it and the package bump rule.

Outline
^^^^^^^

The outline was sized at the release 1.0 freeze for 54% starting
utilization, counted as the standard-cell area of the scan netlist plus the
macro area, over the core area. Each DFFHQN of the synthesized netlist counts
at the area of its SDFH twin, because the scan swap follows the floorplan.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, release 1.0 scan netlist
     - 11,750 um2
   * - macros (8 x 1,404.5 + 4 x 702.2)
     - 14,045 um2
   * - core area at 54%
     - 47,770 um2
   * - core, rounded to sites and rows
     - 293.274 x 163.08 um (47,827 um2, 1.798:1, 53.9%)
   * - margin, core to die
     - 2.16 um (8 rows, 40 sites)
   * - die
     - 297.594 x 167.4 um

At the freeze the core width was rounded up to whole sites and the height to
an even number of rows. The margin is a multiple of the M4 track pitch, so
the macros' M4 pins land on tracks when the macros sit on the core's south
edge.

A bump is used only if its 20 um pad lies wholly inside the die, so a die
narrower than 285 um would lose the east column. The 297.6 um die takes six
columns, and a seventh would need 335 um.

The release 2.0 netlist is smaller, because register groups are gated in
place of their hold multiplexers. An outline derived again from it at 54%
would be narrower than 285 um, so it would lose the east bump column and one
feed a rail, and the centred port would move against the abutting
vision-fabric port (design review, G2). We keep the release 1.0 outline and
report the netlist's starting utilization in it instead. The floorplan step
writes it to ``reports/outline.rpt``, counted as above.

.. list-table::
   :header-rows: 1

   * - netlist
     - starting utilization in the frozen outline
   * - release 1.0
     - 53.9%
   * - release 2.0 (RTL freeze, commit 3e071b2)
     - 52.8%

The project checks hold the die to the frozen size and bound the starting
utilization from above only.

Macro row
^^^^^^^^^

The macros stand in one row on the core's south edge. All pins of both
macro types are on the left edge on M4, so each pair is mirrored (MY on the
west, R0 on the east) and both pin edges face a shared channel of 10 um.
Pairs stand back to back 0.938 um apart (0.96 um rounded down to the site
grid), and the two macros of a result stack stand 0.96 um apart. A sliver
between the M4 obstructions of two macros breaks the spacing rule, and the
upper macro's lowest pin needs room for its wire.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - position
   * - set A
     - four fakeram_256x128, two pairs
     - flush with the core's west edge
   * - result store
     - four fakeram_256x64, two stacks of two
     - centred, the stacks mirrored about their channel
   * - set B
     - four fakeram_256x128, two pairs
     - flush with the core's east edge

The flow finds the macros by master name and by instance path (``u_set_a``,
``u_set_b``, ``u_result_store``). Soft placement blockages cover the five
channels and a 5 um mouth above each, so that global placement keeps logic out
and the hold buffers that the macro inputs need can still be placed there.
Rows are cut 1.08 um around each macro.

Pins
^^^^

The 268 north pins follow the vision-fabric port order, west to east:

- ``status_error``, ``status_converged``, ``status_done``, ``status_busy``
- ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tready``, ``s_axis_tvalid``
- 256 data slots, even slots ``s_axis_tdata`` and odd slots
  ``m_axis_tdata``, bit 8 x (15 - (j mod 16)) + (j div 16) for j = k div 2
- ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``

``scripts/north_pin_order.py`` writes the pin-order file from this list, and
the flow places the pins on M5 at 0.768 um (16 tracks), centred on the north
edge, so the port spans 205.4 um. The clock, resets, TAP, ``test_mode``,
``scan_en`` and ``scan_in`` pins are on M4 on the west edge above the macro
row, because sets A and B stand flush with the west and east core edges and
block M4 there. ``scan_out`` is on the east edge. No step places the TAP or
the synchronizers near these pins.

Port strip
^^^^^^^^^^

The stream and status pin flops and the input skid buffer are placed in a
strip under the north pins, as the stream chapter plans, so that the port
budgets see short wires. In release 1.0 these flops had no region, and in
the layout of run 13 the input port flops lay 19 to 101 um above the die's
south edge, with wires from the north pins of up to about 150 um.

The floorplan creates a placement region and a group, both named
``port_strip``. The strip spans the stream and status pins in x, widened by
5 um on each side and clipped to the core, which makes it about 215 um wide.
It reaches 15 um down from the core's north edge, rounded up to whole rows
(56 rows, 15.12 um). The members are found from the ports:

- every flop whose D a stream or status input reaches, and every flop that
  drives a stream or status output, through buffers and at most one logic
  cell
- every flop of the input stream unit (``u_stream_in``), which holds the
  port flops, both skid entries and the ready flop
- every clock gate whose gated clock drives only members

The floorplan writes the strip and its members to ``reports/port_strip.rpt``,
and the floorplan check holds every member inside the strip after global
placement.

Power grid
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - share of tracks
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rails)
     -
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 7%
   * - M6
     - horizontal
     - 0.288
     - 8.64
     - 9%
   * - M7
     - vertical
     - 0.544
     - 12.8
     - 10%
   * - M8
     - horizontal
     - 1.5
     - 5
     - power only
   * - M9
     - vertical
     - 1.5
     - 5
     - power only

The M8 and M9 straps of each net are 5 um apart and stand 1.25 um and
3.75 um from every bump centre, so that four straps of each net lie wholly
under each 20 um pad, with the 1.0 um spacing of wide metal between them. M9
is thin (0.4 ohm a square), and with half this density the north strip
dropped 4% at the workload's power (run 10). The mesh has the same density
over the north strip as elsewhere. Vias between M6 and M7
use a cut pitch of 0.078 um and those between M8 and M9 0.114 um, which keeps
the arrays inside the rule deck's via spacing. The macros' supply bars on M4
are picked up by the M5 straps that cross them.

Bump feeds
^^^^^^^^^^

The package bumps lie at (25 + 50i, 25 + 50j) um from the die's lower-left
corner, VDD at even i + j and VSS at odd. Both instances in the SoC sit
unrotated and unmirrored, with their lower-left corner at a VDD bump site
minus (25, 25) um, so this rule holds for both. The highest row inside the die carries other
blocks' signals and feeds nothing.

``scripts/bump_sources.py`` counts the feeds of the current outline from the
floorplan and writes each feed point, where a strap of the bump's net passes
under its pad on M9, as the sign-off sources.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - columns inside the die
     - 6 (x = 25 to 275 um)
   * - rows inside the die
     - 3, of which rows 0 and 1 feed
   * - VDD bumps, feed points
     - 6, 24
   * - VSS bumps, feed points
     - 6, 24
   * - farthest point from a VDD feed
     - 120 um, at the north-west corner
   * - farthest point from a VSS feed
     - 120 um, at the north-east corner

IR budget
^^^^^^^^^

The static drop limit is 3% per rail at 1.25 times the power of the peak
workload. Drop is linear in current, so this is 2.4% at the workload's power,
which is what sign-off measures. The block takes the whole 2.4%: at the
typical corner's 0.7 V that is 16.8 mV per rail. The macros add 36 mW by the
estimates of 3.5 mW per 256x128 and 2.0 mW per 256x64 macro, on top of their
own Liberty power. They sit on the two feeding rows, and the longest lateral
path runs from the north corners to the second bump row, through the M8 and
M9 mesh. On the release 1.0 layout sign-off measured 1.56% (10.9 mV) on VDD
and 1.42% (9.9 mV) on VSS at the workload's 56.4 mW (run 12), with the worst
points near the middle of the north strip, 90 um and 75 um from the nearest
feed of their net.

Clocks
^^^^^^

``clk`` enters on the west edge and passes the test clock multiplexer, whose
output is the root of the core tree. ``tck`` clocks the TAP directly and, in
shift mode, the whole core through the same multiplexer. Each unit has a
clock gate, and the register groups below it have gates of their own (the
plan, Clock gates), all with their test enable on ``scan_en``. Each SRAM's
clock comes from the clock gate in its wrapper, so the macro is the one sink
of a gated branch with its own BUFx12, which the tree step balances with the
registers' branches.

Placement is timed with ideal clocks. The tree step estimates clock wires on
M5 and bounds skew at 30 ps, and then reads the constraints again with the
tree built, so that the port budgets count from the tree's mean arrival.
The shift constraints are read too, as a second mode, so that hold repair
also covers the paths from the unscanned TAP registers into the core, which
share ``tck`` with the core in shift mode. The shift scenes are defined
before the shift constraints are read. The port delays count from the
register nearest the mean clock arrival on the scenes that exist at that
moment, and on the functional scenes ``tck`` reaches only the TAP registers.
For the same reason the routing step estimates the wires from the global
routes before it reads the modes.

Clock gate placement
^^^^^^^^^^^^^^^^^^^^

Global placement leaves a gate between the source of its enable and its
registers. At the start of detailed placement each gate is moved to the
centre of the registers below it, found through buffers and inverters. A gate
that drives only other gates goes to the centre of those gates, and a gate
that drives a macro stays beside its macro. The tree then branches from
inside each group.

Every gate is then marked dont-touch, so that repair cannot resize it.
Repair had upsized a gate after the tree, and legalization then moved it out
of its group. Gates are not moved again after the tree, because moving them
there spread the clock arrivals. The target check finds each gate's
registers on the layout with a tree and fails on a gate outside their box
widened by two rows.

Scan
^^^^

Every flop outside the TAP is swapped for its SDFH twin after the floorplan,
under its own name. Flops clocked straight from ``tck`` and those of the
TAP stay plain. After a first global placement the scan flops are grouped
into stitch units:

- the stages of one synchronizer (instances that match ``scan_sync`` in the
  flow settings), kept together in stage order, which is traced from each
  stage's D, directly or through one cell, back to the QN of the stage
  before
- the flops under one clock gate that drives at most ``scan_gate_group`` (96)
  flops, kept together
- every other flop alone

The units are sorted by the height of their centres and cut into 16
horizontal bands of about equal flop count, and each band is stitched west
to east from ``scan_in[k]`` to ``scan_out[k]``. A band edge may split a
gate's flops but never a synchronizer, so a chain enters a synchronizer at
its first stage and leaves it only from its last. The last flop of a chain is
never a synchronizer stage. SDFH has only QN, so each chain inverts at every
flop. ``scan_en`` drives a root buffer, one buffer per chain and one leaf
buffer for every 24 flops, while the clock gates take ``scan_en`` from the
pin. Placement repair
then rebuffers the net for its slew and load limits, so the routed tree
differs from this one.

Once the tree is built, each chain keeps its flops but visits them group by
group, west to east, with the same units. The flops of a gate group stay
together, the other flops are grouped by their leaf clock net, and a
synchronizer stays one group in stage order. Most scan hops then stay on one
leaf buffer. In run 04 ordering by leaf net alone cut the hold buffers from
6,314 to 1,173.

In release 1.0 a chain left one synchronizer from its first stage, and
release 1.1 corrected that chain by a metal-only ECO on the release 1.0
layout, which the stitch rules above make unnecessary.

Floorplan, pins, power grid and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ixora-PRU is one flat block with twelve SRAM macros in a row along the south
edge, the stream ports along the north edge and the test pins on the west
edge. The flow derives every size below from the synthesized netlist and the
package bump rule. The outline was frozen with the RTL, and the figures here
are those of the frozen netlist (runs 11 and 12 in runs/).

Outline
^^^^^^^

The core is sized for 54% starting utilization, counted as the standard-cell
area of the scan netlist plus the macro area, over the core area. Each DFFHQN
of the synthesized netlist counts at the area of its SDFH twin, because the
scan swap follows the floorplan.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, scan netlist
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

The core width is rounded up to whole sites and the height to an even number
of rows. The margin is a multiple of the M4 track pitch, so the macros' M4
pins land on tracks when the macros sit on the core's south edge.

A bump is used only if its 20 um pad lies wholly inside the die, so a die
that falls just short of the next bump column loses it. When the die width is
within 6 um of taking another column, the flow widens the die to take it,
which moves utilization by under one point. At 297.6 um the next column would
need 335 um, so no widening applies.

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
the synchronizers near these pins: in the routed block the TAP sits about
100 um east of them.

The stream port flops are not held in a strip under the north edge either,
as the stream chapter plans. In the layout of run 13 the input port flops lie
19 to 101 um above the die's south edge and the output registers 104 to
148 um, so the wires from the north pins run up to about 150 um. The port
budgets are met with them, but a tighter input budget would need a placement
region for these flops.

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
M9 mesh. Sign-off measured 1.56% (10.9 mV) on VDD and 1.42% (9.9 mV) on VSS
at the workload's 56.4 mW (run 12), with the worst points near the middle of
the north strip, 90 um and 75 um from the nearest feed of their net.

Clocks
^^^^^^

``clk`` enters on the west edge and passes the test clock multiplexer, whose
output is the root of the core tree. ``tck`` clocks the TAP directly and, in
shift mode, the whole core through the same multiplexer. Each unit, lane
group and solver row has its own clock gate, with its test enable on
``scan_en``. Each SRAM's clock comes from the clock gate in its wrapper, so
the macro is the one sink of a gated branch with its own BUFx12, which the
tree step balances with the registers' branches.

Placement is timed with ideal clocks. The tree step estimates clock wires on
M5 and bounds skew at 30 ps, and then reads the constraints again with the
tree built, so that the port budgets count from the tree's mean arrival.
The shift constraints are read too, as a second mode, so that hold repair
also covers the paths from the unscanned TAP registers into the core, which
share ``tck`` with the core in shift mode. In run 04 the core tree had 1,104
buffers, 423 to 440 ps of latency and 17 ps of skew at the registers. The
frozen layout's tree has 918 buffers and 382 to 411 ps of latency at the tree
step, and sign-off reads 44.9 ps of skew on the routed block (run 12).

Scan
^^^^

Every flop outside the TAP is swapped for its SDFH twin after the floorplan,
under its own name. Flops clocked straight from ``tck`` and those of the
TAP stay plain. After a first global placement the scan flops are cut into
16 horizontal bands of equal count, and each band is stitched west to east
from ``scan_in[k]`` to ``scan_out[k]``. A chain never ends on a synchronizer
stage. SDFH has only QN, so each chain inverts at every flop. ``scan_en``
drives a root buffer, one buffer per chain and one leaf buffer for every 24
flops, while the clock gates take ``scan_en`` from the pin. Placement repair
then rebuffers the net for its slew and load limits, so the routed tree
differs from this one.

Once the tree is built, each chain keeps its flops but visits them leaf clock
net by leaf clock net, west to east, so that most scan hops stay on one leaf
buffer. In run 04 this cut the hold buffers from 6,314 to 1,173.

The stitch rule keeps synchronizer stages off a chain's tail only, so a chain
can leave a synchronizer from its first stage, as chain 2 did in release 1.0.
Release 1.1 re-stitches that chain by a metal-only ECO (``make restitch``) so
that the first stage's scan successor is its own second stage, and ``make
check-sync`` holds every synchronizer to that. The stitch itself is left as it
is, so that the flow still rebuilds the 1.0 database; the next full rebuild
should stitch each synchronizer's stages in order.

Ixora-PRU plan
==============

Ixora-PRU is the robust pose refinement unit of an automotive camera SoC. It
refines a camera pose against up to 1,024 3D-2D correspondences by
iteratively reweighted Levenberg-Marquardt on SE(3). It is one flat ASAP7
block, ``ixora_pru``, clocked at 1 GHz at the slow corner (800 MHz up to
release 2.1), with twelve SRAM macros and a power grid fed from the package
bumps. The SoC carries two of them, one per vision cluster.

This plan is the specification of the block. The interface note gives what is
seen at the ports and registers, the unit note the modules and the signals
between them, and the chapters below each unit's pipeline and formats.

Data flow
---------

A problem arrives on the 128-bit correspondence stream as a configuration
packet and a record packet. The loader parses the configuration into a shadow
copy and writes the records, one beat per cycle, into whichever of the two
SRAM sets is free. Each set is four 256x128 macros with a registered 4:1 bank
mux. While one problem is refined from one set, the next loads into the
other.

A pass reads every record of the problem's set once. The projection pipeline
transforms the point by the current pose, divides by depth, applies the
intrinsics and forms the residual and the 2x6 Jacobian in 18-bit block-scaled
fixed point. The robust weight unit forms ``w = prior x robust weight``,
scales residual and Jacobian by ``s = sqrt(w)`` so that every product carries
w once, and forms the cost from the unscaled residual. The accumulator array
sums the 21 distinct terms of ``H = J^T W J`` and the 6 of ``g = J^T W r``,
two products each, into 48-bit accumulators, with ``ACC_LANES`` 18x18
multiply lanes, and sums the cost beside them.

After a pass the FP32 solver converts the sums, damps the diagonal, factors
the 6x6 system by Cholesky, solves for the twist and applies it through a
series-form exponential map. The next pass's cost decides whether the step
stands. When the problem ends, a final pass at the accepted pose writes each
record's weight and residual norm to four 256x64 result macros. The header
(pose and summary) is copied into its own registers and streams out on the
result stream, followed by the entries.

.. list-table::
   :header-rows: 1

   * - unit
     - rate and latency
     - chapter
   * - stream input and loader
     - one beat per cycle; 1,024 records load in 1,024 cycles
     - Stream ports, loader and result path
   * - record sets A and B
     - one read per record; data two cycles after the request
     - Stream ports, loader and result path
   * - pass control
     - one record every ``P = max(7, ceil(54 / ACC_LANES))`` cycles, 9 at
       six lanes
     - Projection
   * - projection
     - one record every 7 cycles, fixed latency
     - Projection
   * - robust weight
     - one record every 7 cycles, fixed latency
     - Robust weight
   * - accumulator array
     - ``ceil(54 / ACC_LANES)`` cycles per record, 9 at six lanes
     - Accumulator array
   * - FP32 solver and problem control
     - a few thousand cycles per solve attempt
     - Solver
   * - result store and stream output
     - two entries per beat
     - Stream ports, loader and result path
   * - memory BIST and TAP
     - under 2,600 cycles per BIST run
     - Clocks, resets and test

Refinement schedule
-------------------

The schedule, the accept rule, the damping, the iteration limit and the
convergence rule are stated in the interface note, Refinement, because the
bench checks them. The points that the unit chapters depend on are:

- Every solve attempt counts against the iteration limit, including one whose
  pivot is not positive or not finite. A rejected attempt solves the stored
  undamped equations again with the new damping, without a pass.
- A candidate is always compared with the accepted cost, never with the last
  rejected one.
- A point below z_min contributes no terms but a fixed cost (prior x rho at
  4,096 px), so that a step cannot lower the cost by pushing points behind
  the camera.
- The starting pass takes its translation columns' scale from a bound on
  the records' depths that the loader forms while they load, the scale then
  follows the records of each kept pose, and a record below the scale adds
  no translation terms in that pass. The solver solves only the equations of
  a pass that fits its records: a kept pass that missed them runs once more
  at its own scale before the next attempt (Pass control and projection,
  Column exponents). The starting pass runs once, and a candidate pass
  repeats only when it is accepted and missed.
- A pass takes ``n x P`` cycles plus the pipeline fill. The block is built
  with six lanes, where ``P`` is 9, so a 1,024-record pass takes 9,216
  cycles plus the fill, and the limit allows 184 cycles of fill (at most
  9,400 in all). Up to release 3.0 the block had four lanes, a ``P`` of 14
  and a limit of 14,520.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - record point X, Y, Z
     - signed 24 bits, LSB 2^-14 m
   * - observation u, v
     - unsigned 16 bits, LSB 2^-4 px
   * - prior weight
     - unsigned 16 bits, LSB 2^-16
   * - pose and intrinsics to the front end
     - signed 32 bits: R at 2^-30, t and z_min at 2^-14 m, fx fy cx cy and k at 2^-8 px
   * - residual
     - signed 18 bits, LSB 2^-4 px
   * - Jacobian column j
     - signed 18 bits, LSB ``2^jac_exp[j]`` for the whole pass
   * - scale s
     - unsigned 18 bits, 17 fraction bits, at most 1.0
   * - cost of one record
     - unsigned 32 bits, LSB 2^-8 px^2
   * - term and cost sums
     - 48 bits, saturating
   * - solver
     - IEEE 754 binary32, one rounding per multiply-add

With 18-bit operands every product is below 2^34, and a term sums at most
2,048 of them, so a 48-bit accumulator saturates only if the scale is wrong.
The exponents of the rotation columns follow from fx and fy, and those of the
translation columns from the depths of the last pass's records, so that the
largest translation entry of a pass uses at least 2^10 of its 2^17 LSBs
whatever z_min is.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``clk``
     - 1.0 ns (1.25 ns up to release 2.1)
     - west pin, through the test clock mux
     - every core flop, the macros
   * - ``tck``
     - 10 ns
     - west pin
     - TAP and BIST control; in shift mode the core tree through the mux

``clk`` and ``tck`` are asynchronous. Only the BIST request and acknowledge
and the synchronized ``trst_n`` cross between them. Each reset has a
synchronizer in its own domain; the core reset has three stages, so that the
stream port flops leave and enter reset one edge before the logic behind
them. In ``func`` mode ``test_mode`` and ``scan_en`` are 0; in ``shift`` both
are 1 and every scan flop shifts on ``tck``. Clock gating is used throughout,
with every gate's enable including the synchronized reset.

Clock gates
~~~~~~~~~~~

Each unit has a gate on its whole clock, open while the unit has work. Below
it, every register group of 8 bits or more whose load cycle is known one
cycle ahead has a gate of its own in place of a hold multiplexer, 239 gates
in all at 4 lanes (run 18). Six lanes add the product and pair gates of the
added lanes. A group gate's enable comes from an enable flop that is
high exactly in the load cycle, ORed with the unit's synchronized reset. No
other logic lies on that path, because the gate is clocked ahead of its
registers by the depth of its own subtree. A gate drives at most 64 flops,
so a larger group has one gate per cluster, all from one enable flop. A
gate whose flops are all off the scan chains (the TAP's two) takes a constant
0 as its test enable, and every other gate takes ``scan_en``, the twelve
macro gates included. Every gated register keeps its
synchronous reset and takes the same value in the same cycle as it would
behind a hold multiplexer, in reset too. Each enable flop asserts in the RTL
that it is high exactly when its group's load condition holds. A group whose
load depends on a port or on a same-cycle handshake keeps its multiplexer,
as the result stream's output stage does. The unit chapters list each unit's
gates.

Synchronizers
~~~~~~~~~~~~~

Every synchronizer is a chain of flops in which each stage's QN drives the
next stage's D with no cell between. The kit's flops have only a QN output, so
the stored polarity alternates from stage to stage, and the RTL writes every
second stage as the inverse of the one before. No reset sits between stages.
Where a synchronizer has a reset input, it clears the first stage only,
through the gate at that stage's D. One inverter follows the last stage of
the core reset synchronizer, so that the core ``rst_n`` has its usual
polarity.

.. list-table::
   :header-rows: 1

   * - instance
     - module, clock
     - reset input
     - output
   * - ``u_reset_sync``
     - ``pru_reset_sync``, ``clk``
     - none, the ``rst_n`` pin is its data
     - ``port_rst_n`` (stage 2), core ``rst_n`` (stage 3)
   * - ``u_tap.u_trst_sync``
     - ``pru_sync``, ``tck``
     - none, the ``trst_n`` pin is its data
     - ``tap_rst_n``
   * - ``u_bist_link.u_trst_sync``
     - ``pru_sync``, ``clk``
     - none, the ``trst_n`` pin is its data
     - ``trst_sync_n``
   * - ``u_bist_link.u_request_sync``
     - ``pru_sync``, ``clk``
     - core ``rst_n``
     - the run request seen in ``clk``
   * - ``u_bist_link.u_seen_sync``
     - ``pru_sync``, ``clk``
     - core ``rst_n``
     - the acknowledge as ``tck`` has seen it
   * - ``u_bist_link.u_acknowledge_sync``
     - ``pru_sync``, ``tck``
     - ``tap_rst_n``
     - the acknowledge seen in ``tck``

The timing below counts edges of the synchronizer's own clock. Edge 1 is the
first edge at which the reset input is seen low or, for the three
synchronizers without one, at which the first stage samples its pin low (one
edge later if that stage resolves late). Release is counted the same way from
the first edge that sees the input high.

.. list-table::
   :header-rows: 1

   * - instance
     - output at its reset value, 1.1
     - 2.0
     - after release, 1.1 and 2.0
   * - ``u_reset_sync``
     - ``port_rst_n`` after edge 2, ``rst_n`` after edge 3
     - unchanged
     - ``port_rst_n`` high after edge 2, ``rst_n`` after edge 3
   * - both ``u_trst_sync``
     - after edge 2
     - unchanged
     - high after edge 2
   * - ``u_request_sync``, ``u_seen_sync``, ``u_acknowledge_sync``
     - after edge 1
     - after edge 2
     - 0 after edge 1, the data sampled at edge 1 after edge 2

The three synchronizers with a reset input clear their output one edge later
than in release 1.1, because their second stage no longer has a reset gate.
We checked every load of those outputs for the extra edge:

- Every load of the request and of the seen acknowledge in ``clk`` is still
  held by the core ``rst_n`` at edge 2. The answer register, which only
  ``trst_n`` clears, loads only with ``bist_answer``, and that is low from
  edge 1.
- Every load of the acknowledge in ``tck`` is still held by ``tap_rst_n`` at
  edge 2. Its copy into ``clk`` falls one ``tck`` period later, which the
  ``clk`` side cannot tell from a slower ``tck``. With ``tck`` stopped it does
  not fall at all, and the handshake already covers that case, because a
  stale acknowledge only delays the next answer.
- These loads therefore need their reset input low for two edges. A ``rst_n``
  of 4 ``clk`` cycles holds the core ``rst_n`` low for at least three ``clk``
  edges, and a ``trst_n`` of 4 ``tck`` cycles holds ``tap_rst_n`` low for at
  least three ``tck`` edges, so the minimum lengths in the interface note
  stay as they are.

Nothing moves at the ports, and the testbench's reset runs at the minimum
lengths pass on the RTL.

Timing budget per stage
-----------------------

At SS, 0.63 V, 100 C the period is 1,250 ps. We subtract 35 ps of setup
uncertainty, about 120 ps of scan-flop clock-to-output and setup, and about
95 ps of skew and 5% OCV on a 1,000 ps path, which leaves about 1,000 ps of
logic and wire per stage. An 18x18 multiply takes two stages and a 48-bit
accumulate one. The FP32 multiply-add is five stages with its result
forwarded to the next dependent operation, which bounds the Cholesky loop.
The SRAM clock-to-output is 218 ps, 240 ps with the 10% derate of a
typical-only view, and is registered after the bank mux.

Port budgets count from the mean clock arrival at the port registers: inputs
arrive 500 ps into the cycle, stream outputs are needed 550 ps and status
outputs 625 ps before the next edge. ``m_axis_tready`` drives the output
stage's load enable directly, with about 685 ps of path after its budget.
The port registers must be clocked within 30 ps of the mean arrival.

Size and outline
----------------

The planned size is that of the first synthesis at 4 lanes, about 75,000
cells (the lane-count record, run 05):

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 4 lanes
     - estimate before synthesis
   * - projection
     - 19,756
     - 13,000
   * - robust weight
     - 17,633
     - 5,000
   * - solver and problem control
     - 17,322
     - 14,000
   * - accumulator array
     - 11,542
     - 12,000 at 6 lanes
   * - stream ports, loader, record sets, result path
     - 7,185
     - 7,500
   * - BIST, TAP and crossing
     - 628
     - 4,500
   * - top (clock mux, reset synchronizer, glue)
     - 1,608
     -
   * - pass control
     - 153
     -
   * - total
     - 75,827
     - 56,000 at 6 lanes

Before synthesis we estimated about 56,000 cells at 6 lanes and about 1,000
cells a lane, and planned to set ``ACC_LANES`` within 4 to 8 to come nearest
the requirements' 50,000 cells. The projection and the robust weight unit
came out well over their estimates, and a lane costs about 1,170 cells, so
no lane count comes near 50,000 (78,199 cells at 6 lanes, 80,503 at 8). The
rule picks 4 lanes. The design is neither padded nor cut to reach a count.

The release 2.0 clock gates removed hold multiplexers and their inverters,
and its first synthesis gave 67,756 cells at 4 lanes, 69,844 at 6 and 72,110
at 8 (run 18). The rule still picks 4 lanes, and the outline stays the one
frozen for release 1.0. Release 4.0 sets aside the rule and builds the six
lanes that the requirements plan, in the same outline (Release 4.0: six
lanes).

The outline is a rectangle of about 1.8:1, long side north, at 54% starting
utilization: the standard-cell area of the scan netlist plus the macro area
(8 x 1,404.5 + 4 x 702.2 = 14,045 um2), over the core area. With the
11,750 um2 of the scan netlist the core is about 293 x 163 um. The bump sites lie at
(25 + 50i, 25 + 50j) um from the die's lower-left corner, and a site is used
only if its 20 um pad lies inside the die, so a die narrower than 285 um loses
the east column. A width within 6 um short of a whole column is widened to
take it. The floorplan chapter gives the frozen outline and its feeds.

Power and IR budget
-------------------

The static drop limit is 3% per rail at 1.25 times the peak workload's power,
which is 2.4% at the workload's power because static drop is linear in
current. The whole 2.4% belongs to this block. The peak workload is the
accumulation pass with every lane busy on random data while the other set
loads at one beat per cycle; the bench's workload run marks that window. The
macros are counted at 3.5 mW per 256x128 and 2.0 mW per 256x64 (36 mW for the
twelve, an estimate) on top of their Liberty power.

RTL freeze
----------

The RTL is frozen from commit 82f02d8, the last change to ``rtl/`` (the
BIST crossing's inject fields cleared by the synchronized ``trst_n``, for the
four-state reset check). Since then a change to the RTL needs a reason from a
report, a review or a failing test, named in its commit. The outline is
frozen with it:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 297.594 x 167.4 um
   * - core
     - 293.274 x 163.08 um, 1.798:1, long side north
   * - starting utilization
     - 53.9% (11,750 um2 of scan-netlist cells and 14,045 um2 of macros)
   * - bump feeds
     - 6 VDD and 6 VSS bumps on rows 0 and 1, 24 feed points per rail

Release 2.0 RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The release 2.0 RTL is frozen from commit 3e071b2, the accumulator's term
and cost-sum gates taking the pass start from an enable flop. The first full
pass of 2.0 (run 19) called for no further RTL change. The outline above
stays frozen, and the 2.0 netlist fills 52.8% of its core (11,203 um2 of
scan-netlist cells and 14,045 um2 of macros). The same rule applies from
here: an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

Release 2.1 ECO
~~~~~~~~~~~~~~~

Release 2.1 changes one rule of the clock gates by a functional ECO on the
routed 2.0 layout, whose RTL and scripts stay frozen so that make rebuilds
that layout bit for bit. The patch ``eco/tap_test_enable.patch`` gives the
TAP's two gates a constant 0 as test enable and adds the shift-mode TAP test
to the testbench; make applies it to copies under ``build/eco``. In the
layout each of the two SE pins leaves its ``scan_en`` leaf net for a tie cell
placed on fillers next to its gate, and only the three changed nets are
routed again. The outline, pins, chains, clock tree and grid are release
2.0's. The ECO had its own sign-off configuration with the same limits.
Release 2.1 is rebuilt and signed off from its own commit (06198ab).

Release 3.0: 1 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 runs ``clk`` at 1.0 ns at SS, 0.63 V, 100 C. Every other target
stands as before, so the 3.0 block also meets the 800 MHz targets and fits
the same footprint. The port budgets keep their picoseconds, because the
vision fabric and the control fabric do not get faster with the block, so
the block's own share falls to 500 ps in, 450 ps out and 375 ps on the
status lines. The estimated macro power at the peak workload scales with the
clock to 4.375 mW per 256x128 and 2.5 mW per 256x64 macro. The TAP's two
clock gates take a constant 0 as test enable in the RTL, as the release 2.1
ECO made them, so the ECO stage is retired.

At 1.0 ns about 850 ps remain per stage for logic and wire, after 35 ps of
uncertainty and about 115 ps of clock-to-output, setup, skew and OCV.
``m_axis_tready`` has 465 ps after its 500 ps input budget and the
uncertainty, and about 435 ps once the capture register's setup and skew are
taken out, for its 131 loads across the port strip.

Timed at 1.0 ns, the routed 2.1 database misses setup at 2,266 endpoints by
up to 168 ps (run 24). Every one of those paths had been sized for 1.25 ns
and no further. With synthesis and every flow stage at 1.0 ns, and the
floorplan, grid, pins and clock structure unchanged, placement meets 1.0 ns
with +45 ps and sign-off's timing of the routed block passes in both modes at
SS and FF (run 25). No register stage is added, so each unit keeps its
release 2.1 latency:

.. list-table::
   :header-rows: 1

   * - unit
     - latency
     - interval
   * - record set read, macro and bank mux register
     - 2 cycles
     - 1 cycle
   * - projection, ``rec_valid`` to ``pr_valid``
     - 23 cycles
     - 7 cycles
   * - robust weight unit, ``pr_valid`` to ``rw_valid``
     - 30 cycles
     - 7 cycles
   * - accumulator array, last ``rw_valid`` to ``pass_done``
     - C + 3 cycles (17 at 4 lanes)
     - C cycles (14 at 4 lanes)
   * - FP32 multiply-add, operand to dependent operand
     - 5 stages, result forwarded into the operand read
     - 1 cycle

The pass over 1,024 correspondences stays at 14,429 cycles, inside the 14,520
that the 3.0 goal allows. The cost of the faster clock is in the cells: about
a fifth of them are SLVT after synthesis and about a quarter after routing,
against about a tenth in release 2.1, within the 35% limit. The RTL
restaging that this chapter first planned (a third multiply stage, faster
recurrences, a faster multiply-add datapath and a buffered ``m_axis_tready``
spine) is held back, since no path asks for it. It comes back unit by unit
if a later report shows a path that sizing cannot close.

Power over the peak window rises from 56.4 mW to 70.9 mW, 45.0 mW of it
the scaled macro estimates, and the static drop from 1.15% to 1.56% on VDD
and 1.34% on VSS (run 26). That is below the 2% at which the grid would be
re-sized, so the grid of release 2.0 stays.

The clock gates' test enables hang on leaf buffers of twelve gates each. The
leaves are cut again once the gates have moved onto their flops, because the
macro gates spread along the whole south edge and two leaves of 24 broke the
slew limit at 1.0 ns.

Release 4.0: six lanes
~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 builds the block with ``ACC_LANES`` = 6, the lane count that the
requirements plan, at the 1.0 ns clock of release 3.0. Every other target of
release 3.0 stands: the port budgets, the 5-cycle multiply-add, the outline,
pins, bump feeds and grid, the scaled macro estimates, the IR limit and the
SLVT share. The block replaces release 3.0 in the same footprint, and
release 3.0 stays buildable from its own commit (59441ff).

The first synthesis took four lanes, the count nearest the planned 50,000
cells, though no count came near it. Two more lanes cost little. The release 2.0 RTL
synthesized to 67,756 cells at four lanes and 69,844 at six (run 18), about
3% more, and a record then takes 9 cycles in place of 14. The RTL stays legal
from four to eight lanes.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 3.0
     - release 4.0
   * - ``ACC_LANES``
     - 4
     - 6
   * - read period, accumulator cycles a record
     - 14, lanes busy in 54 of 56 lane-cycles
     - 9, every lane busy in every cycle
   * - projection and weight unit
     - 7-cycle slot, a record every 14 cycles in a pass
     - the same 7-cycle slot, a record every 9 cycles in a pass
   * - lane groups
     - lanes 0 and 1, lanes 2 and 3
     - lanes 0 to 3, lanes 4 and 5
   * - cycle word of the operand multiplexers
     - ``select_slot_q`` for every lane
     - one copy per group, asserted equal to ``select_slot_q``
   * - accumulator, last ``rw_valid`` to ``pass_done``
     - 17 cycles
     - 12 cycles
   * - pass over 1,024 records
     - 14,429 cycles, at most 14,520
     - 9,309 cycles, at most 9,400

The RTL change of the release is the lane count at the top and, in the
accumulator, the even group boundary and the groups' copies of the cycle
word (commit 5874da8). The boundary keeps every pair sum inside one group,
and the copies split the cycle word's fan-out, which the accumulator's trial
synthesis names as its worst path (design review, L1 and L2). The
accumulator chapter, Lane groups, gives both. No other unit changes.

The RTL of release 4.0 is frozen from commit 5874da8. A later change to
``rtl/`` names its reason in its commit message: a report, a design review
row or a failing test.

Latency and pass length
^^^^^^^^^^^^^^^^^^^^^^^

No register stage is added, so each unit keeps its latency, and only the
accumulator's follows C:

.. list-table::
   :header-rows: 1

   * - unit
     - latency
     - interval in a pass
   * - pass control, ``pass_start`` to the first read
     - 1 cycle
     - 9 cycles
   * - record set read, macro and bank mux register
     - 2 cycles
     - 9 cycles
   * - projection, ``rec_valid`` to ``pr_valid``
     - 23 cycles
     - 9 cycles (slot of 7)
   * - robust weight unit, ``pr_valid`` to ``rw_valid``
     - 30 cycles
     - 9 cycles (slot of 7)
   * - accumulator array, last ``rw_valid`` to ``pass_done``
     - C + 3 = 12 cycles
     - C = 9 cycles
   * - FP32 multiply-add, operand to dependent operand
     - 5 stages, result forwarded into the operand read
     - 1 cycle

From ``pass_start`` to ``pass_done`` a pass over n records therefore takes
(n - 1) x 9 + 1 + 2 + 23 + 30 + 12 = 9n + 59 cycles, which is 9,275 for
1,024 records. The bench's ``pass_cycles`` (test plan, Pass length) also
keeps the solver's own work around each pass, 34 cycles, so it reads
9,216 + 59 + 34 = 9,309. The same parts give release 3.0's 14,429
(14,336 + 59 + 34). The bench's workload run gives 9,309 on the six-lane
RTL, and the limit of 9,400 (1,024 x 9 and 184 of fill) leaves 91 cycles
over it. A register stage added later for timing costs fill cycles and never
the interval, and the table above then changes with it.

What else six lanes change
^^^^^^^^^^^^^^^^^^^^^^^^^^

- The projection and the weight unit already take a record every 7 cycles,
  but at four lanes a pass fed them one every 14. The 9-cycle rate is now
  the normal case of the top-level testbench, and the unit testbenches keep
  the 7-cycle case.
- The peak window has every lane busy in every cycle, with the front end at
  14/9 of its release 3.0 rate. The window opens 256 records into the second
  problem's load, which leaves the first pass at least 256 cycles of fill,
  256 ns at 1 GHz. The lanes start 57 cycles after ``pass_start``.
- The extra power is logic in the band above the macro row. The static drop
  is read at the first six-lane placement with the six-lane workload's
  activity, as early as sign-off's IR check can judge a layout, and any grid
  change is decided there rather than after routing (design review, L3).
  Power over the peak window and the drop on each rail are recorded from
  that placement and from the 4.0 sign-off.
- The floorplan, the port strip, the macro row, the grid and the clock
  structure of release 3.0 are kept. The starting utilization of the
  six-lane netlist in the frozen outline is reported from its first
  placement, and the congestion map is read there before any change.
  Synthesis and every stage run at 1.0 ns, with the SLVT share reported at
  each stage.

Release 4.1: repairs at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.1 repairs three rules of the interface note and keeps every figure
of release 4.0 (1 GHz at SS, six lanes, a pass of at most 9,400 cycles, the
solver program's cycle counts):

- The loader counts every record received, up to 2,047, and sets the
  short-packet error when that count is below the configured count. A count
  above 1,024 with as many records is then surplus and not short (Stream
  ports, loader and result path, Loader).
- ``status_busy`` is the registered OR of the units' busy terms, the problem
  control and a running BIST, so a dropped record packet leaves it low. The
  BIST idle check keeps its own terms (Stream ports, loader and result path,
  Idle and busy).
- The translation columns take their scale from the depths of the records,
  not from z_min alone, so a problem at a z_min of 0 refines to the
  double-precision optimum.

The RTL of release 4.1 is frozen from commit 4b70290. The block is built
again from synthesis with the floorplan, grid and scripts of release 4.0,
and no ECO is needed.

Release 4.2: every pass once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.2 runs every pass once for every legal problem and keeps every
figure of release 4.1 (1 GHz at SS, six lanes, a pass of at most 9,400
cycles, the solver program's cycle counts, at most 75,000 cells at
synthesis):

- The loader bounds each record's depth at the starting pose from below
  while the records load, and the starting pass takes its column scale from
  the bound (Stream ports, loader and result path, Depth bound). No record
  whose bound counts lies nearer than that scale.
- The scale moves to the records of a kept pass only, the starting pass and
  each accepted candidate. A record below the scale adds no translation
  terms in that pass, where its columns saturated before, and every
  candidate is judged by its cost alone (Pass control and projection,
  Column exponents, and Solver and problem control, Iteration control).
- The shadow configuration no longer holds the reserved words 25 to 27,
  which pays for part of the depth bound's 2,100 cells.

The RTL of release 4.2 is frozen from commit dc6d7f3. The block is built
again from synthesis with the floorplan, grid and scripts of release 4.0.

Release 4.3: kept passes fit their scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.3 refines every legal problem that release 4.2 left with a zero
pivot in every attempt, and keeps every figure of release 4.2 (1 GHz at SS,
six lanes, one record every 9 cycles in every pass, the starting pass once
and a pass of at most 9,400 cycles, the solver program's cycle counts, at
most 75,000 cells at synthesis). In release 4.2 the solver could keep
equations whose translation terms the column scale had lost, in two ways:

- A record within the bound's error of the camera (at a z_min below 2^-8 m,
  a bound of 0) set the starting scale to 2^-14 m, and the records metres
  away kept no translation bits.
- A candidate step that brought the records nearer than the kept scale was
  accepted with no translation terms at all.

No pass ran again at the moved scale, so every later attempt met a zero
pivot. Release 4.3 checks each kept pass against the scale of its own
records when it is kept, and a pass that missed runs once more at the same
pose before the solver factors its equations (Pass control and projection,
Column exponents, and Solver and problem control, Iteration control). The
depth bound, the scale rules and the pass are unchanged. The program gains a
keep command and a branch condition, the first attempt of a problem 11
cycles, and a repeat 45 cycles besides its pass. A problem whose limit is 0
runs its starting pass once, so the pass length is unchanged. The bench's
``pass_cycles`` reads 9,308, one below release 4.2's, because such a problem
now leaves the start through a limit check that no branch targets, which
waits one cycle less (run 36).

Unit chapters
-------------

.. include:: plan_stream.rst
.. include:: plan_projection.rst
.. include:: plan_robust.rst
.. include:: plan_accumulator.rst
.. include:: plan_fma.rst
.. include:: plan_solver.rst
.. include:: plan_test.rst
.. include:: plan_floorplan.rst

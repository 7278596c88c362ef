Run 10: power grid sized for the static IR drop
================================================

Sign-off's IR check of the routed layout failed on both rails at the peak
workload's power of 60.0 mW (the twelve macros included at their estimated
power)::

  FAIL  ir           0 of 2 items passed
    fail drop/VDD: 2.9127 % (at most 2.4), 20.4 mV at clkbuf_3_0__f_u_accumulator__01201_ (66.69, 159.57)
    fail drop/VSS: 4.0046 % (at most 2.4), 28 mV at clkbuf_leaf_16_u_solver__02829_ (76.464, 156.6)
    note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 12 points of power.sources

Both worst points lie in the north strip, which the two feeding bump rows
reach only through the mesh. They are 85 um (VDD) and 96 um (VSS) from the
nearest bump of their net.

Method
------

We ran sign-off's own drop analysis (the analysis script, its layer
resistances and its per-instance power of the failing run) on scratch copies
of the routed database. For the diagnosis, one group of layers at a time was
given a resistance near zero. For each candidate grid, the supply wiring of
the copy was removed, the candidate grid script was run on it with the cells
and signal wires kept, and the feed points were written again by the source
script from that layout. The current grid rebuilt in this way gave exactly
sign-off's figures (2.91% and 4.00%), so the rebuild adds no error.

Cause
-----

.. list-table::
   :header-rows: 1

   * - current grid, with near-zero resistance on
     - VDD drop
     - VSS drop
   * - nothing
     - 2.91%
     - 4.00%
   * - M8, M9 and their vias
     - 0.49%
     - 0.38%
   * - M9 only
     -
     - 0.47%
   * - M8 only
     -
     - 2.91%
   * - M1 to M7 and all vias up to M8
     - 0.58%
     - 1.94%

Nearly all of the drop is in M9, the north-south layer. The local rails, the
M5 to M7 straps and the vias down to the rails add under 3.5 mV. M9 is thin
(0.401 ohm a square in sign-off), so a 1.6 um strap has 0.25 ohm per um, and
each rail had only one such strap every 10 um.

The feed points make it worse. Each rail has 12 points, two straps under
each of its six pads, so each point carries 6 to 9.6 mA. In sign-off's model
that current leaves the point on its own strap, northward only (the strap
just south of every point carries no current), up to the next crossing with
an M8 strap of the same net. That crossing is 2.5 um away for VDD but 7.5 um
for VSS, which gives 7.1 mA x 1.9 ohm = 13.3 mV on VSS before any current has
spread. This is the flat 13.5 mV that remains on VSS when everything below
M8 is ideal, and it is why VSS is worse than VDD. Spreading each VSS feed over
the 20 um of strap under its pad brought the VSS drop to 1.9%, which
confirms that the feed points count, but the feed rule was left as it is.

Change
------

The M8 and M9 meshes are made twice as dense. Each net now has a strap every
5 um on both layers, 1.5 um wide, with 1.0 um between the straps of the two
nets, which is the spacing of the technology's wide-metal rule for this width
and run length. The straps are offset 1.25 um from the bump centres, so four
straps of each net lie wholly under every pad (edges 0.5 um inside it). The
next M8 strap of the same net north of a feed point is now 1.25 um away for
VDD and 3.75 um for VSS. The cut pitches of 0.078 um (M6 to M7) and 0.114 um
(M8 to M9) are kept. The source script needed no change, and it now finds 24
feed points per rail.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - M8, M9 strap width
     - 1.6 um
     - 1.5 um
   * - M8, M9 pitch of a net
     - 10 um
     - 5 um
   * - M8, M9 area covered
     - 32%
     - 60%
   * - feed points per rail
     - 12
     - 24
   * - M7 to M8 via arrays per net
     - 368 (VDD), 391 (VSS)
     - 759
   * - M8 to M9 via arrays per net
     - 480 (VDD), 510 (VSS)
     - 1,947 (VDD), 1,980 (VSS)

M5 to M7 are unchanged (7%, 9% and 10% of their tracks). M8 and M9 carry no
signals, so the change takes no signal routing capacity. The new M7 to M8
vias stand on the existing M7 straps, which are lengthened by a few microns
at their ends (see below).
The density is the same over the north
strip as elsewhere.

Result
------

.. list-table::
   :header-rows: 1

   * - grid, drop at 60.0 mW
     - VDD
     - VSS
   * - current grid
     - 2.91% (20.4 mV)
     - 4.00% (28.0 mV)
   * - M9 only at 5 um
     - 2.04%
     - 2.56%
   * - M8 and M9 at 5 um, 1.4 um straps
     - 1.60%
     - 1.92%
   * - M8 and M9 at 5 um, 1.5 um straps
     - 1.54% (10.8 mV)
     - 1.50% (10.5 mV)

The limit is 2.4%, and all rows are sign-off's analysis on scratch copies of
the routed layout. Note that this model is sensitive to where a feed point
falls against the via arrays: 1.4 um straps at the same centres read 0.4
points more on VSS, spread evenly over the die.

Sign-off itself then judged the chosen grid (``--only power,ir``, 11
minutes), with the layout rebuilt as above and the 24 feed points per rail
that the source script wrote from it::

  PASS  power        4 of 4 items passed, 503 s
  PASS  ir           2 of 2 items passed, 675 s
        note: static, with ideal supplies: VDD at the 24 points of power.sources; VSS at the 24 points of power.sources
  figures: power_mw=60.055

.. list-table::
   :header-rows: 1

   * - sign-off, at 60.0 mW
     - VDD
     - VSS
   * - current grid
     - 2.91%, 20.4 mV
     - 4.00%, 28.0 mV
   * - new grid
     - 1.55%, 10.8 mV
     - 1.50%, 10.5 mV
   * - highest segment current, current grid
     - 9.6 mA
     - 8.3 mA
   * - highest segment current, new grid
     - 2.3 mA
     - 2.6 mA

The worst points stay in the north strip, at clock buffers of the
accumulator (VDD) and the solver (VSS). At 1.25 times the workload's power the new grid
drops 1.9% against the 3% limit.

Not checked
-----------

- The grid was rebuilt on a copy of the routed database, not by the flow
  from the floorplan. The patched grid script gave the same supply wiring as
  the variant that sign-off judged, but placement and routing were not rerun
  on it.
- The router's checker, run bare over the whole die on both rebuilt
  copies, found no marker on M8 or M9. It found 27 markers on M7 that the
  current grid does not have (944 against 917 in all, the rest alike on
  both). All 27 are at the ends of the M7 straps. The grid generator now
  lengthens each M7 strap to meet the outermost M8 straps of its net, by
  1.2 um at the south end and by up to 2.7 um at the north end (VDD now runs
  from 5.5 to 167.0 um), and these ends reach signal wires that had been
  routed beside the old grid. In the flow the grid is built before routing,
  so the router sees the longer straps, but the flow was not rerun to show
  it.
- Sign-off's DRC, LVS and routing checks were not run on the new grid, and
  there is no GDS of it.
- Current density was not judged, because the kit gives no limit.

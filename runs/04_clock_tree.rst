Run 04: clock tree and repair
=============================

The clock tree step on the placed database of run 02: the tree is built on
M5 wire estimates with a 30 ps skew bound, the functional constraints are
read again with the tree built, and setup and hold are repaired. Timing is
on placement estimates with propagated clocks, setup at SS and hold at FF.

Tree
----

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency
     - skew at the registers
   * - ``clk``
     - 14,309
     - 1,104
     - 423 to 440 ps
     - 17 ps
   * - ``tck``
     - 73
     - 32
     - 52 to 461 ps
     - 409 ps

The tree of ``tck`` is balanced against the core tree behind the clock
multiplexer, which ``tck`` also reaches, so its TAP branch is late and
uneven.

First run
---------

With the TAP ports constrained against the bare ``tck`` edge, hold failed
by 295 ps at the TAP's data register::

  Startpoint: tdi (input port clocked by tck)
  Endpoint: u_tap.data_shift[31]$_SDFFE_PP0P_
          -295.25   slack (VIOLATED)

The TAP ports now take their budgets from the test clock's mean arrival, as
the stream ports do from the core clock's. The worst hold slack before
repair became -71.6 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - worst setup slack
     - +46.3 ps
     - +46.2 ps
   * - total negative slack
     - 0
     - 0
   * - worst hold slack
     - -71.6 ps
     - +3.6 ps
   * - hold buffers
     -
     - 6,314 (on 1,921 endpoints)
   * - cell area with macros
     - 27,037 um2
     - 27,771 um2 (57%)
   * - SLVT share
     - 10.0%
     - 7.7%

In the first run, 1,889 of the 1,963 endpoints that missed hold were scan-data
inputs, where a chain runs from one flop straight to the next across the
skew of their branches. Only 53 of the 1,412 macro inputs missed hold.

Restitching by leaf
-------------------

The chains were stitched after global placement, before the tree, so
neighbours on a chain often sat on different leaf buffers. The tree step now
keeps each chain's flops and visits them leaf net by leaf net, west to east,
before hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - chains from global placement
     - restitched by leaf
   * - endpoints repaired for hold
     - 1,921
     - 283
   * - hold buffers
     - 6,314
     - 1,173
   * - worst setup slack after repair
     - +46.2 ps
     - +45.8 ps
   * - worst hold slack after repair
     - +3.6 ps
     - +2.0 ps
   * - cell area with macros
     - 27,771 um2
     - 27,338 um2 (56%)
   * - SLVT share
     - 7.7%
     - 10.4%

The floorplan check passes on the layout after the tree too, with all
14,297 scan flops on 16 chains of 893 and 894, and the netlist after the
tree and repair is equivalent to the RTL with ``scan_en`` and ``test_mode``
held at 0.

Shift mode
----------

Timed in shift mode, the repaired layout still missed hold by up to 14.7 ps
on 14 endpoints, all paths from the TAP's BIST control registers into the
core side of the BIST link, which share ``tck`` with the core in that mode::

  u_bist_link.inject_macro[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  303.79  289.11  -14.68 (VIOLATED)

The tree step now reads the shift constraints as a second mode with scenes
at SS and FF, and repairs hold across both modes.

.. list-table::
   :header-rows: 1

   * - figure
     - functional repair only
     - both modes
   * - worst setup slack, functional at SS
     - +45.8 ps
     - +49.5 ps
   * - worst hold slack, functional at FF
     - +2.0 ps
     - +2.0 ps
   * - worst hold slack, shift at FF
     - -14.7 ps
     - +2.0 ps
   * - worst setup slack, shift at SS
     - +1,088.8 ps
     - +1,088.8 ps
   * - hold buffers
     - 1,205
     - 1,305
   * - cell area with macros
     - 27,338 um2
     - 27,311 um2

Open
----

- The ``tck`` tree's spread of 409 ps has not been examined in shift mode.
- Routing, extraction and sign-off timing were not run.

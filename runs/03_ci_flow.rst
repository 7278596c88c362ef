Run 03: the CI flow
===================

``make ci-flow`` synthesizes, floorplans and globally places the block, runs
the early sign-off on the placed DEF, proves the placed netlist equal to the
RTL, and runs the floorplan check.

First early sign-off
--------------------

The first early run failed on port budgets::

  FAIL  sdc          13 of 21 items passed, 149 s
    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
    fail driver/shift: clk, m_axis_tready, rst_n and 151 more: driven by
      BUFx2_ASAP7_75t_L, and no [[timing.port]] gives its driver

The limits file budgets only the stream and status ports in the functional
mode. The sign-off configuration now gives budgets, drivers and loads for
the test ports in both modes and for the stream and status ports in shift
mode, equal to what the constraints set.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - early sign-off on the placed DEF
     - SIGNOFF PARTIAL: lock, placement, constrained, exceptions and sdc pass
   * - equivalence of the placed netlist with the RTL
     - equivalent, with ``scan_en`` and ``test_mode`` held at 0
   * - floorplan check
     - 16 passed, 0 failed
   * - whole target on 8 threads from an empty build folder
     - 3 min 57 s

Early sign-off notes that ``rst_n`` and ``trst_n`` are timed by their
maximum delay alone, as the constraints intend.

The floorplan check fails on bad input. On a copy of the placed DEF with the
places of ``s_axis_tdata[120]`` and ``m_axis_tdata[120]`` swapped it gave::

  FAIL  north_order  west to east in file order at 0.768 um, centred within
        0.021 um, m_axis_tdata[120] lies west of s_axis_tdata[120]
  check_floorplan: 15 passed, 1 failed

and exited with 1.

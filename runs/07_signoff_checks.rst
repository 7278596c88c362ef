Run 07: sign-off checks of the routed layout
============================================

Sign-off's slack and electrical checks on the routed layout of run 06
(``signoff run signoff/ixora_pru.toml -D layout=route --only
slack,electrical``), with parasitics that sign-off extracts itself, both
modes and the SS, TT and FF corners.

First run
---------

The first run failed both checks::

  FAIL  electrical   12 of 13 items passed
    fail port_buffers: 53 ports meet logic with no buffer or pad between: m_axis_tready, rst_n,
      s_axis_tdata[102], s_axis_tdata[109], s_axis_tdata[10] and 48 more
  FAIL  slack        31 of 36 items passed
    fail hold/func/FF: -0.003957 ns (at least 0), u_solver.convert_offset[4]$_SDFF_PP0_/QN to
      u_projection.acc_y_q[60]$_SDFFE_PP0P_/SI; 13 of 30134 endpoints miss, by 0.02322 ns in all
    fail hold/shift/SS: -0.004983 ns (at least 0), tdi to u_tap.data_shift[31]$_SDFFE_PP0P_/D;
      3 of 30134 endpoints miss, by 0.01197 ns in all

Setup passed with 56 ps to spare. The hold misses were ends that had met hold
narrowly on the global routes' estimates, mostly scan hops and the TAP's
``tdi`` input.

Fix
---

- Every switching port gets a buffer before placement repair, and
  ``test_mode`` and ``scan_en`` get theirs by hand, since they are held by
  case analysis in the functional mode.
- After detailed routing, hold is repaired once more on extracted wires,
  aiming 3 ps past zero at the ends that miss and leaving the others alone.

Result
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup slack
     - hold slack
   * - func, SS
     - +87.7 ps
     - +12.4 ps
   * - func, TT
     - +367.5 ps
     - +6.4 ps
   * - func, FF
     - +441.4 ps
     - +1.6 ps
   * - shift, SS
     - +1,159.6 ps
     - +9.5 ps
   * - shift, TT
     - +1,183.3 ps
     - +6.4 ps
   * - shift, FF
     - +1,194.8 ps
     - +1.6 ps

Both checks passed (36 of 36 slack items, 13 of 13 electrical items). The
detailed route stayed free of violations. Paths through the SRAM macros
rest on their typical-only timing views and are estimates.

Logic checks
------------

On the same layout, sign-off's structure and equivalence checks passed, the
latter with ``scan_en`` at 0 and the scan outputs left out. The crossing
search first found one crossing with no entry, the acknowledge that the
handshake returns from ``tck`` into ``clk``
(``u_bist_link.u_acknowledge_sync.q`` to ``u_bist_link.u_seen_sync.first``).
It is a two-stage synchronizer and is now listed, and all nine crossing items
pass. The first logic run also stopped in its netlist reader, because the
scan enable buffers had the names of their own nets; they are now named
apart.

Layout checks
-------------

Sign-off's placement, grid, macro, routing and clock checks passed on the
same layout (``--only clocks,placement,macros,grid,routing``, 14 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization with taps and macros
     - 55.9%
   * - router violations
     - 0
   * - signal wire
     - 749 mm, none above M7
   * - clock latency, worst
     - 460 ps
   * - clock skew
     - 46 ps
   * - port-register skew
     - 30.5 ps
   * - clock slew at the registers
     - 26 ps

Not checked
-----------

Antennas, the IR drop, DRC, LVS, the bench on the netlist and the rest of
sign-off were not run on this layout, and there is no GDS yet.

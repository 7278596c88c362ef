Run 01: first synthesis of the whole RTL
========================================

The first synthesis of the complete RTL, with the design file list of the
repository at that time, at 1,250 ps with the functional constraints. Flops
and clock gates are kept under their RTL names.

Result
------

Synthesis gave 79,022 cells, 14,369 of them registers, and 25,062 um2 with
the macros. By its own estimate of the layout it met the 1,250 ps clock with
16 ps to spare.

Cells by unit, counted from the instance paths of the flat netlist
(``scripts/unit_cells.py``). The top row holds the cells that synthesis did
not place in a unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``u_projection``
     - 20,616
     - 2,513
   * - ``u_solver``
     - 17,034
     - 3,740
   * - ``u_robust_weight``
     - 17,023
     - 2,647
   * - ``u_accumulator``
     - 14,488
     - 2,546
   * - ``u_stream_out``
     - 2,005
     - 817
   * - ``u_loader``
     - 1,859
     - 1,071
   * - top
     - 1,726
     - 1
   * - ``u_set_a``, ``u_set_b``
     - 961, 956
     - 156, 156
   * - ``u_stream_in``
     - 815
     - 395
   * - ``u_result_store``
     - 580
     - 73
   * - ``u_bist``, ``u_tap``, ``u_bist_link``
     - 272, 225, 132
     - 62, 53, 48
   * - ``u_problem_ctrl``, ``u_pass_ctrl``
     - 172, 152
     - 60, 28
   * - total
     - 79,022
     - 14,369

SLVT cells are 7,937, or 10.0% of the cells, against the limit of 35%.

Findings
--------

- The block is 79,000 cells against a planned 56,000 and the requirement of
  about 50,000. The four datapath units hold 87% of the cells. The
  projection pipeline is 1.6 times its estimate and the robust weight unit
  3.4 times. The size check of sign-off allows up to 100,000 cells, so the
  flow goes on, but the size is open with the owners of those units.
- The standard-cell area of the scan netlist is 12,350 um2, against 9,500
  um2 in the plan, which widens the outline from the plan's 280 x 156 um to
  301 x 170 um.
- The RTL was still changing while this run was made, so the figures move
  with each landing until RTL freeze.

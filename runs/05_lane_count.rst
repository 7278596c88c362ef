Run 05: lane count from the first synthesis
===========================================

The plan sets ``ACC_LANES`` after the first synthesis, within 4 to 8, to come
nearest 50,000 cells. We synthesized the whole RTL of commit 9c0727b three
times with the flow's synthesis script at 1,250 ps, changing only the lane
count, 4 threads each.

.. list-table::
   :header-rows: 1

   * - ``ACC_LANES``
     - cells
     - registers
     - area (um2)
     - cycles per record
   * - 4
     - 75,827
     - 14,039
     - 24,665
     - 14
   * - 6
     - 78,199
     - 14,133
     - 24,919
     - 9
   * - 8
     - 80,503
     - 14,336
     - 25,242
     - 7

A lane costs about 1,170 cells, close to the plan's 1,000. No lane count comes
near 50,000: the block is about 50% over the plan's estimate, mostly in the
robust weight unit (17,633 cells against 5,000) and the projection (19,756
against 13,000). The rule picks 4 lanes, which the requirements accept, and
the throughput target follows: a 1,024-record pass takes 14 x 1,024 = 14,336
cycles plus the fill.

Cells by unit at 4 lanes (``scripts/unit_cells.py``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - projection
     - 19,756
     - 13,000
   * - robust weight
     - 17,633
     - 5,000
   * - solver, problem control
     - 17,322
     - 14,000
   * - accumulator (4 lanes)
     - 11,542
     - 12,000 at 6 lanes
   * - stream ports, loader, sets, result store, output
     - 7,185
     - 7,500
   * - BIST, TAP, crossing
     - 628
     - 4,500
   * - top (clock mux, reset synchronizer, glue)
     - 1,608
     -
   * - pass control
     - 153
     -

The pass control row was missing from the first copy of this table; its 153
cells are the rest of the 75,827, and the netlist of the frozen RTL gives it
154.

The locked throughput goal of this run (9,400 cycles) was written for 6
lanes and stood in the pending list. The specification's goal now follows the
lane rule: at most 14,520 cycles, 14 x 1,024 = 14,336 plus 184 of fill. The
planned size is now this synthesis, about 75,000 cells at 4 lanes, and the
design is neither padded nor cut to reach a count.

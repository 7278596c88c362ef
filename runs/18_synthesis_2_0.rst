Run 18: first synthesis of release 2.0
======================================

Release 2.0 gives each register group that loads in a known cycle its own
clock gate in place of its hold multiplexer (the plan, chapter "Release 2.0:
register clock gates and the rebuild"). We synthesized the 2.0 RTL with the
flow's synthesis script at 1,250 ps on 8 threads and compared it with the
synthesis of release 1.1's RTL (commit 7aa24a4) by ``scripts/held_flops.py``,
which counts a flop as held when its own output reaches its D pin through at
most four cells.

Cells, flops, held flops and gates by unit
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells 1.1
     - cells 2.0
     - flops 1.1
     - flops 2.0
     - held 1.1
     - held 2.0
     - gates 1.1
     - gates 2.0
   * - projection
     - 18,631
     - 17,906
     - 2,373
     - 2,388
     - 1,629
     - 752
     - 1
     - 24
   * - robust weight
     - 17,403
     - 15,076
     - 2,671
     - 2,686
     - 2,636
     - 49
     - 1
     - 52
   * - solver
     - 17,099
     - 17,016
     - 3,740
     - 3,740
     - 185
     - 181
     - 80
     - 80
   * - accumulator
     - 11,650
     - 8,401
     - 2,273
     - 2,305
     - 2,230
     - 679
     - 3
     - 49
   * - result stream
     - 2,002
     - 1,992
     - 817
     - 817
     - 164
     - 153
     - 3
     - 4
   * - loader, sets, input, result store
     - 5,245
     - 5,341
     - 1,851
     - 1,851
     - 37
     - 37
     - 24
     - 24
   * - BIST, TAP, BIST link
     - 611
     - 596
     - 163
     - 166
     - 132
     - 100
     - 1
     - 4
   * - problem and pass control
     - 326
     - 300
     - 88
     - 88
     - 81
     - 62
     - 1
     - 2
   * - top, reset synchronizer, clock mux
     - 1,595
     - 1,128
     - 4
     - 4
     - 0
     - 0
     - 0
     - 0
   * - total
     - 74,562
     - 67,756
     - 13,980
     - 14,045
     - 7,094
     - 2,013
     - 114
     - 239

The 1.1 count here is 7,094 held flops against the plan's 7,082, because
the cone depth of the script differs slightly from the one the plan used.

Not every flop that the script still counts holds through a multiplexer.
The gated accumulators read their own output through their adder: 620 term
sum bits and 24 cost bits in the accumulator array, 126 bits of the two
projection accumulators and 9 step counters in the robust weight unit. What
still holds through a multiplexer is a group whose load is not known a cycle
ahead or that is under 8 bits: the projection's and robust weight unit's
parameter registers (495 and 36 flops), the projection's point capture on
``rec_valid`` (131), the accumulator's pass counters (35), the result
stream's output stage (design review, G1), the TAP's low data bits, and the
BIST link's answer registers.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - 1.1
     - 2.0
   * - flops
     - 13,980
     - 14,045
   * - clock gates
     - 114
     - 239
   * - AND-OR and OR-AND
     - 29,211
     - 24,572
   * - inverters
     - 13,284
     - 9,370
   * - other logic
     - 13,386
     - 14,946
   * - adders
     - 4,475
     - 4,412
   * - buffers
     - 99
     - 159
   * - standard-cell area (um2)
     - 24,490
     - 23,938

The count came out 6,806 cells below 1.1, about 3,300 to 4,800 below the
plan's 71,000 to 72,500. The plan kept one cell at each gated bit's D for the
AND with the reset. In the accumulator array and the robust weight unit the
reset merged into the last cell of the new value (a NOR2 or AOI gate in
"other logic", up by 1,560), so both the AO32 hold cell and the QN inverter
went: the accumulator lost 1,943 AND-OR cells and 1,661 inverters for 2,230
gated bits. The top's own logic also fell by 467 cells, which we did not
trace; repeated syntheses of one RTL are equal, but each RTL edit moved the
total by a few hundred cells in units it did not touch.

Lane rule
---------

We synthesized the 2.0 RTL again at 6 and 8 lanes (``ACC_LANES`` changed in
a scratch copy, 2 threads each):

.. list-table::
   :header-rows: 1

   * - ``ACC_LANES``
     - cells
     - flops
     - area (um2)
     - synthesis estimate
   * - 4
     - 67,756
     - 14,045
     - 23,938
     - met, 27 ps to spare
   * - 6
     - 69,844
     - 14,139
     - 24,209
     - met, 15 ps to spare
   * - 8
     - 72,110
     - 14,313
     - 24,502
     - met, 26 ps to spare

4 lanes stays nearest 50,000, so ``ACC_LANES`` stays 4 and the pass stays
14,429 cycles.

Checks at this point
--------------------

- The top-level testbench's 12 runs pass on the 2.0 RTL, with
  ``pass_cycles`` 14,429 and every enable assertion holding.
- The unit benches pass, the accumulator at 4 to 8 lanes.
- Gate-level runs, equivalence and sign-off follow in the first full pass
  (run 19).

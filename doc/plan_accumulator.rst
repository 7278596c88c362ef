Accumulator array
~~~~~~~~~~~~~~~~~

``pru_accumulator`` sums the normal equations of a pass. Every record brings
the 14 scaled terms of the robust weight unit, and their 54 products (27
terms of two products each, the u row and the v row) run over ``ACC_LANES``
18x18 multiply lanes in ``C = ceil(54 / ACC_LANES)`` cycles. The sums are
kept in 27 signed accumulators of 48 bits and one unsigned cost accumulator
of 48 bits. ``ACC_LANES`` may be 4 to 8, and every value elaborates and
passes the unit test. The block is built with six lanes, where C is 9 and
every lane is busy in every cycle of a record.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, synchronous reset, test enable of the clock gates
   * - ``pass_start``, ``pass_count[10:0]``
     - in
     - clear the sums and take ``pass_count`` records
   * - ``pass_done``
     - out
     - one cycle, the sums of the pass are final
   * - ``rw_valid``, ``rw_sj_u[0:5]``, ``rw_sj_v[0:5]``, ``rw_sr_u``,
       ``rw_sr_v``, ``rw_cost[31:0]``
     - in
     - one weighted record (unit note, Robust weight to accumulator and result
       store)
   * - ``acc_sum[0:26]``, ``acc_cost``, ``acc_saturated``
     - out
     - the sums and the saturation flag (unit note, Accumulator to solver),
       from flops

A second parameter, ``ACC_WIDTH``, sets the accumulator width and is 48 in
the block. The unit test also builds the array at 40 bits (see Saturation).

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - operand (``rw_sj``, ``rw_sr``)
     - signed 18 bits, LSB of its column or of the residual
   * - partial products of a lane
     - signed 27 bits each, the operand times the low or high nine bits
   * - product
     - signed 36 bits, magnitude at most 2^34
   * - pair register
     - signed 37 bits, the sum of a term's two products or one of them
   * - term sum ``acc_sum``
     - signed ``ACC_WIDTH`` bits, saturating, sign-extended to 48 at the port
   * - record cost ``rw_cost``
     - unsigned 32 bits, LSB 2^-8 px^2
   * - cost sum ``acc_cost``
     - unsigned ``ACC_WIDTH`` bits, saturating

Lane schedule
^^^^^^^^^^^^^

Product ``p = 2t + row`` of term t (terms in the order of the unit note, H
upper triangle row by row, then g) runs in cycle ``p div ACC_LANES`` of the
record on lane ``p mod ACC_LANES``. Its operands are ``sj[j]`` and ``sj[k]``
of that row for an H term ``(j, k)``, and ``sj[j]`` and ``sr`` for ``g_j``.
The lane of an even product writes term t. When the odd product of the term
lies on the next lane in the same cycle, the two products are added first.
When the even product is on the last lane, the odd one comes on lane 0 of the
next cycle and writes alone. Every accumulator therefore takes at most one
write per cycle for any lane count.

.. list-table::
   :header-rows: 1

   * - ``ACC_LANES``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - cycles per record, C
     - 14
     - 11
     - 9
     - 8
     - 7
   * - record period, ``max(7, C)``
     - 14
     - 11
     - 9
     - 8
     - 7
   * - cycles of a 1,024-record pass
     - 14,336
     - 11,264
     - 9,216
     - 8,192
     - 7,168
   * - idle lane slots per record
     - 2
     - 1
     - 0
     - 2
     - 2
   * - terms split over two cycles
     - 0
     - 5
     - 0
     - 4
     - 0
   * - accumulator writes per cycle, at most
     - 2
     - 3
     - 3
     - 4
     - 4

At 5 lanes terms 2, 7, 12, 17 and 22 are the split ones, and at 7 lanes
terms 3, 10, 17 and 24. The pass cycles exclude the pipeline fill of the
front end.

At the six lanes of the block cycle c carries terms 3c, 3c + 1 and 3c + 2,
and no term is split. An even lane multiplies the u row of its term and the
odd lane beside it the v row. The even lane writes the term with both
products added, so lanes 0, 2 and 4 each write one accumulator in every
cycle and lanes 1, 3 and 5 never write.

.. list-table::
   :header-rows: 1

   * - cycle
     - lanes 0 and 1, lane 0 writes
     - lanes 2 and 3, lane 2 writes
     - lanes 4 and 5, lane 4 writes
   * - 0
     - H00
     - H01
     - H02
   * - 1
     - H03
     - H04
     - H05
   * - 2
     - H11
     - H12
     - H13
   * - 3
     - H14
     - H15
     - H22
   * - 4
     - H23
     - H24
     - H25
   * - 5
     - H33
     - H34
     - H35
   * - 6
     - H44
     - H45
     - H55
   * - 7
     - g0
     - g1
     - g2
   * - 8
     - g3
     - g4
     - g5

Pipeline
^^^^^^^^

A record is captured in the cycle of ``rw_valid``. Its C schedule cycles
follow at once, each passing through three stages:

- Stage 0 selects each lane's two operands for the cycle from its group's
  copy of the record, steered by the group's copy of the cycle word, and
  registers the two partial products of the 18x18 product (the high and low
  nine bits of the second operand).
- Stage 1 adds the partial products, and those of the next lane when they
  belong to the same term, into the lane's 37-bit pair register.
- Stage 2 reads the target accumulator, adds the pair and writes the
  saturated sum.

The schedule cycle travels with the stages as a one-hot word
(``select_slot_q``, ``stage1_slot_q``, ``stage2_slot_q``), which selects the
operands and the accumulators directly. Each lane that writes in a cycle
owns one adder, which reads its accumulator through a multiplexer of at most
C inputs. The record's cost is added to the cost accumulator in two halves,
the low 24 bits in stage 2 of its first cycle and the upper bits with the
carry in stage 2 of its second cycle, so that the 48-bit carry chain and the
saturation are not in one cycle.

``rw_valid`` must come at least C cycles after the previous one, which the
record period of pass control gives, and an assertion in the RTL checks it.
The operand copy of a record is read until its last schedule cycle and
replaced when the next record arrives.

Lane groups
^^^^^^^^^^^

The lanes are built in two groups. The first holds lanes 0 to
``HALF - 1`` with ``HALF = 2 x ceil(ACC_LANES / 4)``, and the second the
rest. Each group has its own clock gate and its own copy of the operands
that its lanes read, so the scaled terms fan out once per group.

.. list-table::
   :header-rows: 1

   * - ``ACC_LANES``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - first group
     - 0, 1
     - 0 to 3
     - 0 to 3
     - 0 to 3
     - 0 to 3
   * - second group
     - 2, 3
     - 4
     - 4, 5
     - 4 to 6
     - 4 to 7
   * - operand copies, first + second
     - 14 + 14
     - 14 + 13
     - 14 + 12
     - 14 + 14
     - 14 + 14
   * - terms whose pair crosses the groups
     - 0
     - 5
     - 0
     - 4
     - 0

The boundary sits on an even lane because a pair register adds the product
of the next lane. Split at ``ceil(ACC_LANES / 2)``, six lanes would form
groups of three, and in every cycle lane 2's pair register would add lane
3's product (H01 in cycle 0, nine of the 27 terms in all). That path would
start at flops under the second group's gate and end under the first's,
and the pair sums were already the block's worst group when the routed
release 2.1 layout was timed at 1.0 ns (run 24). With
an even boundary no pair crosses at four, six or eight lanes. At five and
seven lanes the even products fall on odd lanes in alternate cycles, so a
few pairs still cross there. The block is not built at those counts, and
the unit test still passes at both.

At six lanes the second group reads neither ``sj[4]`` of the u row nor that
of the v row, so it holds 12 operand copies against the first group's 14.

Each group also keeps its own copy of the one-hot cycle word
(``g_group[g].select_copy_q``). It is loaded from the same ``accept`` as
``select_slot_q`` and shifted with it, and it alone steers the group's
operand multiplexers. The word steers both operands of every lane, 216
multiplexer inputs at six lanes against 144 at four, and the path from it
through the operand multiplexer into the partial products is the worst of
the trial synthesis below. With the copies the first group's word drives
144 inputs and the second's 72. ``select_slot_q`` still gives
``select_valid``, the product load enable and the use check. An assertion in
the RTL checks in every cycle outside reset that each copy equals
``select_slot_q``, and names the group when one differs. Synthesis runs with
a register policy that keeps the RTL's registers, so the copies are not
merged into one.

Pass control
^^^^^^^^^^^^

``pass_start`` clears the sums, the cost and ``acc_saturated`` and takes
``pass_count``. The array then takes the next ``pass_count`` records and
ignores any ``rw_valid`` beyond them or outside a pass. The last write of a
record is made at the end of cycle C + 2, counted from the cycle of its
``rw_valid``, in stage 2 of its last schedule cycle. ``pass_done`` is high
for one cycle, C + 3 cycles after the ``rw_valid`` of the last record, when
that write is visible at the outputs. At six lanes that is 12 cycles (17 at
four). A pass of 0 records gives ``pass_done`` in the cycle after
``pass_start``. The sums stay as they are until the next ``pass_start``.

Saturation
^^^^^^^^^^

A write whose exact sum lies above ``2^47 - 1`` or below ``-2^47`` stores that
limit and sets ``acc_saturated``. The cost accumulator stops at ``2^48 - 1``
in the same way and also sets the flag. Because the limit is applied on every
write, the sums of a saturating pass depend on the write order, and the
model (``accumulate`` in ``model/accumulate.py``) follows the schedule above
exactly.

With 18-bit terms a product is at most 2^34 and a pair 2^35, so 2,047
records give at most 2^46 per term and 2^43 of cost. A 48-bit array cannot
saturate in any pass that the block can start, and the flag guards against
a scale that was chosen wrongly. To test the rule, the unit test runs a
second array of 40 bits on the same records, against the model at 40 bits.

Clock gating
^^^^^^^^^^^^

Each lane group has its own ``pru_clock_gate`` (Lane groups). The two
operand copies hold 26 to 28 of the 14 operands between them at any lane
count, where groups of two lanes would need 38 to 54. The group gates are
enabled from the capture of a record to its last pair sum.
The accumulators, the cost, the schedule counter and the pass state sit
behind one more gate, enabled from ``pass_start`` to ``pass_done``.

Below these unit gates every register group that loads in a known cycle has
its own gate and no hold multiplexer. A gate drives at most 64 flops. Its
enable is an enable flop, high exactly in the load cycle, ORed with
``!rst_n``. The enable flops run on the common clock and are formed one cycle
ahead from the slot words or, for the record copies, from ``rw_valid_next``
and the next values of ``running_q``, ``records_taken_q`` and
``pass_count_q``. When the common gate is closed the array is idle and every
look-ahead is low, so no load is missed. The schedule column gives the load
rate while records stream at the six lanes of the block. At other lane
counts the record copies and sums load once per record period, and a split
term's sum twice.

.. list-table::
   :header-rows: 1

   * - gate instance
     - parent
     - enable flop
     - flops, 6 lanes
     - schedule, 6 lanes
   * - ``g_term[t].u_term_gate``
     - common
     - ``g_term[t].write_q``, stage 2 write cycles of term t
     - 27 x 48
     - 1 in 9
   * - ``g_group[*].g_cluster[*].g_used.u_operand_gate``
     - group
     - ``record_load_q`` (``accept``)
     - 10 gates, 36 to 54 each
     - 1 in 9
   * - ``g_group[*].g_lane[*].u_lane.u_product_gate``
     - group
     - ``product_load_q`` (``select_valid``)
     - 6 x 54
     - 9 in 9
   * - ``g_group[*].g_lane[*].u_pair_gate``
     - group
     - ``pair_load_q`` (``stage1_valid``)
     - 3 x 37
     - 9 in 9
   * - ``u_cost_record_gate``
     - common
     - ``record_load_q``
     - 32
     - 1 in 9
   * - ``u_cost_low_gate``
     - common
     - ``cost_low_load_q`` (``stage2_slot_q[0]``)
     - 25
     - 1 in 9
   * - ``u_cost_sum_gate``
     - common
     - ``cost_sum_load_q`` (``stage2_slot_q[1]``)
     - 48
     - 1 in 9

Lanes with an odd index never write at an even lane count, so synthesis
removes their pair registers and pair gates. An operand cluster is three
operands of one group, and a cluster that the group does not read has no
gate. The lane registers load in all C cycles of a record, which is the
whole record period at every lane count, so their gates close only in gaps
between records and outside a pass.

Notes on the gated groups:

- ``pass_start`` clears the term sums and the cost sum. It reaches the unit
  with no look-ahead, straight from a flop in problem control, so it joins
  ``!rst_n`` on the enables of those 28 gates instead of passing through an
  enable flop.
- The cost registers ``cost_q``, ``cost_low_q`` and ``cost_carry_q`` do not
  load on ``pass_start``. A pass must therefore start while no record is in
  the array. Release 1.1 relied on this too, because the writes of a record
  in flight land in the cleared sums.
- The pass counters, ``running_q``, ``pass_done``, ``acc_saturated``, the
  slot words and the groups' copies of the cycle word stay on the common
  clock. The counters load on ``pass_start``, which has no look-ahead here.

Every gated register keeps its synchronous reset and loads the same value in
the same cycle as in release 1.1. Each enable flop has an assertion in the
RTL that it equals its group's release 1.1 load condition, so every bench run
on the RTL checks it. ``scan_en`` is the test enable of every gate, and every
flop has a synchronous reset.

Verification
^^^^^^^^^^^^

The unit test runs 22 passes: passes of 0, 1, 2, 3 and 5 records, twelve
random passes of up to 40 records, passes of 1,024 random and 1,024 extreme
records, 300 records of all-negative Jacobians with positive residuals,
2,047 extreme records and a last pass of 7. Terms are random over the whole
18-bit range, small, zero or at both limits, and costs up to ``2^32 - 1``.
Records arrive at the record period, with random longer gaps. At each
``pass_done`` the test checks the timing of the pulse and every sum, the
cost and the flag of both arrays bit for bit, then offers one record beyond
the count and checks that the sums are held. Six passes saturate the 40-bit
array. In the first 1,024-record pass ``rst_n`` falls for four cycles after
record 500. The test checks that every sum, the cost, the flag and
``pass_done`` are 0 after it, and then runs the pass again from its
``pass_start``. For each lane count:

.. code-block:: sh

   python3 -m model.accumulator_vectors --out build/unit/accumulator --lanes 6
   verilator --binary -j 2 --timing --assert -Wno-fatal -GLANES=6 \
       -f tests/unit/accumulator.f \
       --top-module accumulator_tb -Mdir build/unit/accumulator/obj6 -o accumulator_tb
   build/unit/accumulator/obj6/accumulator_tb \
       +vectors=build/unit/accumulator/accumulator_vectors_6.hex

It passes at 4, 5, 6, 7 and 8 lanes and ends in ``BENCH PASS``, in
Verilator at every lane count and in the four-state simulator at 4, 6 and 8
lanes. Build and run take about 10 s at 6 lanes.

With the even group boundary and the cycle word copies, ``make
unit-accumulator`` passes at all five lane counts in Verilator, with the
copies' assertion in force and ``pass_done`` checked at C + 3 cycles. The
four-state runs were not repeated on this RTL.

Trial synthesis
^^^^^^^^^^^^^^^

One synthesis of the array alone at the slow corner, LVT, 1,250 ps, with the
smallest drive strengths excluded, at three lane counts:

.. list-table::
   :header-rows: 1

   * - ``ACC_LANES``
     - cells
     - registers
     - slack by the estimate
   * - 4
     - 11,949
     - 2,273
     - 40 ps
   * - 6
     - 13,670
     - 2,367
     - 21 ps
   * - 8
     - 16,420
     - 2,542
     - 18 ps

At 6 lanes the plan estimated 12,000 cells. The 27 accumulators and the cost
hold about 1,400 registers in every configuration, and each pair of lanes
adds about 2,200 cells: two multipliers of about 870 cells, an adder with its
accumulator multiplexer, and the pair register. The worst paths run from the
one-hot cycle through a lane's operand multiplexer into its partial products.
Synthesis spends spare time on area, and by its own guess a build for speed
would have about 430 to 450 ps to spare at every lane count.
The figures are from synthesis alone, without placement or scan.

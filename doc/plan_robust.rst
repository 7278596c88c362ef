Robust weight
~~~~~~~~~~~~~

``pru_robust_weight`` takes the residual and Jacobian of one record from the
projection and returns them scaled by ``s = sqrt(w)``, with
``w = prior x robust weight``, so that every product in the accumulator
carries w once. Beside them it forms the record's cost, ``prior x rho(|r|)``
from the unscaled residual, and the 64-bit result entry of the interface note,
Result beats. It accepts a record in any cycle that is at least seven cycles
after the previous one, and ``rw_valid`` follows ``pr_valid`` by exactly 30
cycles. It cannot stall.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, synchronous reset, test enable of the unit's clock gate
   * - ``param_we``, ``param_addr[4:0]``, ``param_data[31:0]``
     - in
     - solver parameter port, of which the unit keeps k (address 17) and the
       function select (address 18, bit 0)
   * - ``pr_valid``, ``pr_index``, ``pr_res_u``, ``pr_res_v``, ``pr_res_sat``,
       ``pr_jac_u[0:5]``, ``pr_jac_v[0:5]``, ``pr_prior``, ``pr_excluded``,
       ``pr_behind``
     - in
     - one record from the projection (unit note, Projection to robust weight)
   * - ``rw_valid``, ``rw_index``, ``rw_sj_u[0:5]``, ``rw_sj_v[0:5]``,
       ``rw_sr_u``, ``rw_sr_v``, ``rw_cost[31:0]``, ``rw_entry[63:0]``
     - out
     - the weighted record (unit note, Robust weight to accumulator and result
       store), all from flops

Every output holds its value from ``rw_valid`` until the same output of the
next record is written, at least seven cycles later.

Functions
^^^^^^^^^

With k the threshold and ``|r|`` the residual norm, the unit computes the
functions of the interface note, Refinement:

- Huber: weight 1 and ``rho = |r|^2/2`` for ``|r| <= k``, else weight
  ``k/|r|`` and ``rho = k(|r| - k/2)``.
- Cauchy: weight ``1/(1 + x)`` and ``rho = (k^2/2) ln(1 + x)``, with
  ``x = |r|^2/k^2``.

A record with ``pr_excluded`` gives zero scaled terms, zero cost and an entry
with weight 0 and norm 0. A record with ``pr_behind`` (and not excluded) is
weighed as if ``|r|`` were 4,096 px: its cost is ``prior x rho(4,096 px)``,
its scaled terms and its weight are 0, and its entry carries the norm
4,096 px. The entry flags are those of the interface note. The saturated flag
is cleared for a record behind z_min or excluded, and the behind flag for an
excluded record, because their residuals are not used.

Number formats
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - residual ``r_u``, ``r_v``
     - signed 18 bits, LSB 2^-4 px
   * - squared norm ``n2 = r_u^2 + r_v^2``
     - unsigned 36 bits, LSB 2^-8 px^2, and 2^32 for a record behind z_min
   * - k (``K``)
     - unsigned 17 bits, LSB 2^-8 px, with a written 0 raised to 1
   * - ``K2 = K^2``
     - unsigned 35 bits, LSB 2^-16 px^2
   * - norm root
     - unsigned 24 bits, LSB 2^-10 px, of which the entry keeps the upper 22
   * - divider quotient ``q``
     - unsigned 25 bits, 24 fraction bits, 0 to 1.0
   * - weight w
     - unsigned 24 bits, 24 fraction bits, saturating at 0xFFFFFF
   * - ``s``
     - unsigned 18 bits, 17 fraction bits, at most 1.0
   * - ``ln(1 + x)`` (Cauchy)
     - unsigned 29 bits, 24 fraction bits
   * - prior times normalized k or ``K2``
     - unsigned 24 bits, the upper bits of the 40-bit product
   * - cost
     - unsigned 32 bits, LSB 2^-8 px^2, saturating

Methods
^^^^^^^

The reference model, ``model/robust.py``, performs each step below with the
same integer operations and truncations, and the unit matches it bit for bit.

- The squared norm is exact. The inlier test ``n2 x 2^8 <= K2`` compares it
  with k squared, also exactly.
- The norm is the floor square root of ``n2 x 2^12`` by a restoring
  recurrence, four steps per cycle. It has two more fraction bits than the
  entry, so that the Huber weight loses less to the truncated root.
- The weight quotient comes from a restoring divider, four steps per cycle,
  as ``q = floor(N x 2^24 / D)`` with ``N <= D < 2^24``. For Huber,
  ``N = 4K`` and D is ``4K`` for an inlier and the norm root otherwise, so
  ``q = k/|r|``. For Cauchy, ``K2 + n2 x 2^8`` and ``K2`` are both shifted
  so that their leading one is at bit 23 (truncating), and N is halved when it
  exceeds D. Then ``1/(1 + x) = q x 2^-shift``, with ``shift`` the difference
  of their bit lengths, less one when N was halved.
- The weight is ``w = floor(prior x q / 2^(16 + shift))``, and
  ``s = floor((isqrt(w x 2^12) + 1) / 2)``, the root to 18 fraction bits
  rounded to 17. The entry holds w itself. The products in the accumulator
  carry ``s^2``, which differs from w by at most 2^-17.
- The scaled terms are ``(s x J + 2^16) >> 17``, rounded half up, which
  never exceeds the magnitude of J.
- The cost of a Huber inlier is ``(prior x n2) >> 17``. Otherwise the prior
  first scales k or K2, normalized to a leading one at bit 23 (``K'``,
  ``K2'``), and the product keeps its upper 24 bits,
  ``c = (prior x K') >> 16`` or ``(prior x K2') >> 16``. The cost is then
  ``(c x (2 x root - 4K)) >> (35 - len(K))`` for a Huber outlier and
  ``(c x L) >> (57 - len(K2))`` for Cauchy, with L the logarithm below and
  ``len`` the bit length. Both saturate at 32 bits. Forming the cost in two
  products of 24 bits lets it share the weight's multiplier. The
  truncation of c costs a relative error of at most 2^-7 divided by the
  prior's code, about 3e-5 for a prior of 1/256.

The Cauchy logarithm is ``ln(1 + x) = shift x ln 2 - ln(q x 2^-24)``. With
``d = 1 - q x 2^-24``, which lies in 0 to 1/2 after the normalization, the
second term is ``d x psi(d)`` with ``psi(d) = -ln(1 - d)/d``. psi runs only
from 1 to 1.386 and is smooth, so a table of 66 entries at steps of 1/128,
linearly interpolated on the 17 bits of d below the index, gives it to a
relative error of 1.7e-5. Because d multiplies the table value, the
logarithm keeps that relative accuracy as x goes to 0, which a table of
``ln`` itself would not. The table is ``rtl/pru_robust_log_table.sv``,
written by ``python3 -m model.robust_table``, and the model reads the same
values.

The per-problem values ``K2``, the bit lengths of K and K2 and their
normalized forms are derived by the unit itself in the three cycles after a
write of k. The u squarer forms ``K^2`` then, so that no multiplier is spent
on it. The unit
note requires every parameter write to end before ``pass_start``, and the
first record reaches this unit more than 20 cycles after that.

Pipeline
^^^^^^^^

Stage 0 is the cycle of ``pr_valid``. Each iterative unit and each
multiplier is used by one record within a window of seven cycles, so records
seven or more cycles apart never meet on it. A value that must live longer
than six cycles is copied forward, the prior and the flags at stages 6, 12
and 18. An output is loaded in stage 23 or later, when the previous record's
value has been presented.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - capture residual, prior, flags and index, and write the Jacobian and
       residual into a four-entry buffer
   * - 1 to 2
     - square the magnitudes of ``r_u`` and ``r_v`` (three registered 9x9
       products each), form ``n2``
   * - 3 to 8
     - norm root (24 steps), with the inlier test and the Cauchy denominator
       in stage 3 and its normalization in stage 4
   * - 9 to 14
     - divider (24 steps)
   * - 15 to 16
     - weight on the shared multiplier, table lookup in stage 15
   * - 16 to 21
     - on the shared multiplier: table slope (16), prior times ``K'`` or
       ``K2'`` (17), ``d x psi`` (18) and the cost (20, registered in 21)
   * - 17 to 21
     - square root of the weight (20 steps for 18 bits), ``s`` registered in
       stage 22
   * - 23
     - ``rw_cost``, ``rw_entry`` and ``rw_index`` registered
   * - 23 to 29
     - three multipliers scale the 14 buffered operands in stages 23 to 28,
       and the rounded products are registered in stages 24 to 29
   * - 30
     - ``rw_valid``

The buffer holds four records because a record's operands are last read in
its stage 28, and the fifth record can arrive no earlier than that.

Accuracy
^^^^^^^^

``python3 -m model.robust_vectors --accuracy 200000`` compares the model with
double precision on 200,000 random records (k from 0.25 to 256 px, residuals
from 0 to saturation, all cases but excluded and behind). The worst errors:

.. list-table::
   :header-rows: 1

   * - quantity
     - Huber
     - Cauchy
   * - weight w (absolute)
     - 1.7e-3
     - 1.9e-7
   * - ``s`` (absolute)
     - 8.9e-4
     - 2.4e-4
   * - cost, absolute
     - 0.38 px^2
     - 0.33 px^2
   * - cost, relative, for costs of 1 px^2 and more
     - 3.8e-3
     - 3.8e-3

The Huber weight error comes from the norm root's LSB of 2^-10 px. It is
largest at the smallest k, 0.25 px, where an outlier's norm is under 1 px,
and falls to about 6e-4 for k of 1 px and more. The error of ``s`` at small
weights is that of the weight's LSB. A weight below 2^-24 is 0, and its root
can be 2^-12. The relative cost errors of about 4e-3 are one LSB of a cost
near 1 px^2. The Cauchy cost loses most for large k and small x, where
``ln(1 + x)`` is below 1e-4 and the 24-bit normalized denominator limits the
quotient. The largest absolute errors of both functions belong to costs of
10^4 px^2 and more.

Clocking and reset
^^^^^^^^^^^^^^^^^^

The unit gate (``u_clock_gate``) is enabled by ``pr_valid``, a parameter
write, any record in the pipeline, the derivation after a write of k, or
``!rst_n``. Below it, every register group of 8 or more bits whose load is
known one cycle ahead has a gate of its own and no hold multiplexer. The
enable of such a gate is its enable flop ORed with ``!rst_n``, and its test
enable is ``scan_en``. No gate drives more than 64 flops, so the buffer
entries and the shared multiplier are split into clusters that share one
enable flop. Every flop keeps its synchronous reset and takes the same value
in the same cycle as before the gates. After reset k is one LSB and the
function is Huber.

The enable flops are of three kinds:

- Most groups load on one stage bit or derive bit, which is itself a flop
  that is high exactly in the load cycle, so that bit drives the gate.
- The input capture and the four buffer entries load on ``pr_valid``. Their
  enable flops take ``pr_valid_next``, and an entry's flop also compares the
  write pointer of the next cycle with the entry. These five flops run on
  the free clock, because the look-ahead of the first record after an idle
  spell arrives while the unit gate is still closed.
- The squarers, the multipliers, the two roots and the divider form their
  own enable flops from a look-ahead input (the stage bit one cycle before
  their start), and the roots and the divider add their step count.

Every enable flop that is not a stage or derive bit carries an assertion
that it is high exactly when its group's load condition of release 1.1
holds, so every bench run on the RTL checks the schedules below.

.. list-table::
   :header-rows: 1

   * - gate
     - enable flop
     - flops
     - loads at 6 lanes (8 lanes)
   * - ``u_capture_gate``
     - ``capture_load_q``
     - 47
     - 1 in 9 cycles (1 in 7)
   * - ``g_buffer[e].g_cluster[0:3].u_gate``, for each entry
     - ``buffer_load_q[e]``
     - 4 x 63
     - 1 in 36 (1 in 28)
   * - ``u_square_u.u_product_gate``
     - ``u_square_u.load_q``
     - 55
     - 1 in 9 (1 in 7), and after each write of k
   * - ``u_square_v.u_product_gate``
     - ``u_square_v.load_q``
     - 55
     - 1 in 9 (1 in 7)
   * - ``u_norm_squared_gate``
     - ``stage_q[2]``
     - 36
     - 1 in 9 (1 in 7)
   * - ``u_total_gate``
     - ``stage_q[3]``
     - 46
     - 1 in 9 (1 in 7)
   * - ``u_norm_sqrt.u_step_gate``
     - ``u_norm_sqrt.active_q``
     - 54
     - 6 in 9 (6 in 7)
   * - ``u_cauchy_gate``
     - ``stage_q[4]``
     - 54
     - 1 in 9 (1 in 7)
   * - ``u_hop1_gate``, ``u_hop2_gate``, ``u_hop3_gate``
     - ``stage_q[6]``, ``stage_q[12]``, ``stage_q[18]``
     - 29, 58, 53
     - 1 in 9 (1 in 7) each
   * - ``u_norm_gate``
     - ``stage_q[9]``
     - 56
     - 1 in 9 (1 in 7)
   * - ``u_divider.u_step_gate``
     - ``u_divider.active_q``
     - 52
     - 6 in 9 (6 in 7)
   * - ``u_divider.u_operand_gate``
     - ``u_divider.start_q``
     - 25
     - 1 in 9 (1 in 7)
   * - ``u_log_gate``, ``u_cost_setup_gate``
     - ``stage_q[15]``
     - 61, 61
     - 1 in 9 (1 in 7)
   * - ``u_shared_multiplier.u_product_gate``, ``u_high_gate``
     - ``u_shared_multiplier.load_q``
     - 41, 40
     - 5 in 9 (5 in 7)
   * - ``u_weight_gate``
     - ``stage_q[16]``
     - 46
     - 1 in 9 (1 in 7)
   * - ``u_psi_gate``
     - ``stage_q[17]``
     - 21
     - 1 in 9 (1 in 7)
   * - ``u_weight_sqrt.u_step_gate``
     - ``u_weight_sqrt.active_q``
     - 44
     - 5 in 9 (5 in 7)
   * - ``u_log_value_gate``
     - ``stage_q[19]``
     - 29
     - 1 in 9 (1 in 7)
   * - ``u_cost_gate``
     - ``stage_q[21]``
     - 32
     - 1 in 9 (1 in 7)
   * - ``u_scale_gate``
     - ``stage_q[22]``
     - 18
     - 1 in 9 (1 in 7)
   * - ``u_entry_gate``, ``u_output_gate``
     - ``stage_q[23]``
     - 64, 42
     - 1 in 9 (1 in 7)
   * - ``g_scale[0:2].u_scale_multiplier.u_product_gate``
     - ``load_q`` of each multiplier
     - 56 each
     - 6 in 9 (6 in 7)
   * - ``g_result[s].u_gate``, s = 0 to 4
     - ``stage_q[24+s]``
     - 54, 54, 54, 54, 36
     - 1 in 9 (1 in 7)
   * - ``u_k2_gate``, ``u_k_normal_gate``
     - ``derive_q[2]``, ``derive_q[3]``
     - 35, 59
     - after each write of k

A few registers stay on the unit gate with their multiplexers. k and the
function select load on a parameter write, which is not known a cycle
ahead, and so does the k branch of the u squarer's input register, so that
register keeps its multiplexer too. The write and read pointers are 2 bits
each. The stage and derive bits shift in every cycle of the unit gate.

Verification
^^^^^^^^^^^^

Assertions in the RTL check that records come at least seven cycles apart
and that k is written only while no record is in the unit, three cycles or
more before the next one. The unit test drives the RTL with records from the
model and compares every output bit for bit, with the latency:

.. code-block:: sh

   python3 -m model.robust_vectors --out build/unit/robust
   verilator --binary -j 2 --timing --assert -Wno-fatal -f tests/unit/robust.f \
       --top-module robust_tb -Mdir build/unit/robust/obj -o robust_tb
   build/unit/robust/obj/robust_tb +vectors=build/unit/robust/robust_vectors.hex

The vectors hold 16 parameter sets (Huber and Cauchy, k of 0.25, 1, 1.17, 4
and 256 px and six random values) of 250 records each: inliers, outliers,
residuals spread over 2^-8 to 2^13 px, saturated residuals, zero residuals,
residuals at k, records behind z_min, excluded records and both, with prior
weights of 0 and 65535/65536 among random ones. Records arrive seven cycles
apart, with random longer gaps. After record 2,100 ``rst_n`` falls for four
cycles with records in flight. None of them may come out, and the test then
writes the parameters again and goes on. The test passes on the other
records and ends in ``BENCH PASS``, in Verilator and in the four-state
simulator. Build and run take about 5 s.

Trial synthesis
^^^^^^^^^^^^^^^

One synthesis of the unit alone at the slow corner, LVT, 1,250 ps, with the
smallest drive strengths excluded:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - whole unit
     - 17,925 (2,624 registers)
   * - two squarers
     - about 1,070
   * - shared multiplier, 25x30
     - about 1,700
   * - three scale multipliers, 18x19
     - about 2,720
   * - norm root, weight root, divider
     - about 3,240
   * - two table copies
     - about 360
   * - registers elsewhere: operand buffer (1,008), outputs (359), copies
       forward, per-problem values and control, with the shared multiplier's
       operand selection
     - the rest, about 8,800

The estimate met the clock with 15 ps to spare, on the first cycle of the
weight's square root, with the scale multipliers' operand selection next.
Synthesis spends spare time on area, and by its own guess a build for speed
would have about 320 ps to spare. The unit is 3.6 times the plan's estimate of 5,000 cells. Registers
cost about three cells each in this library (flop, output inverter, reset and
hold gate), and the four-record operand buffer alone holds 1,008 of them. The
buffer's depth follows from the 28 cycles between a record's arrival and the
last read of its operands, which the norm root, the divider and the weight
root set. The figures are from synthesis alone, without placement or scan.
